Release 1.1 capture filter ECO
==============================

These are the scripts, patches and sign-off configuration of release 1.1, which added the capture error filter as an
ECO on release 1.0's final layout. Releases 1.2 and later carry the filter in the RTL and are built from RTL, so
neither make nor CI reads these files. They run as they stand at commit ``23519f1``, where ``eco/``, ``flow/`` and
``signoff/`` hold them: check out that commit and run ``make signoff``, then ``make eco-handoff``.
