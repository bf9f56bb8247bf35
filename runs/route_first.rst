First routing
=============

``pcs_monitor`` was taken from the placed database through clock tree synthesis, global and
detailed routing to ``6_final.odb`` and its GDS with ``make cts route gds``, at 8 threads. The
power grid was rebuilt first with M8 straps, and placement was run again on it. Timing figures are
at the slow corner (SS, 0.63 V, 100 C) unless marked, with 5% OCV, 10% on the SRAM macros and the
SDC's uncertainties. The SRAM timing rests on their typical-only views, so every figure that passes
through a macro is an estimate.

Power grid
----------

The placement run left the grid without M8, because pdngen stopped with PDN-0179 whenever an M8
strap shared a grid with the followpin rails. M8 runs east-west, parallel to the rails, so the M8
straps now sit in a grid of their own, without followpins, joined to the M9 straps with a cut pitch
of 0.114 um. That grid does not see the rails' via stacks, and the first attempt (straps 0.288 um
wide, centered between rails) put 664 M8 pads of VSS stacks inside VDD straps. A short check of the
M8 shapes found them, because ``check_power_grid`` reports only opens. Each strap is now centered on
a rail of its own net, at a pitch of 22 rows, and the check found no overlap::

    M8 straps 71 pads 10730 overlaps 0
    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

Placement was repeated on the new grid and gave the same cells and slack as before (+64.5 ps on
clk_core with ideal clocks).

Clock tree
----------

The SRAM clock pins were taken off the port nets before the tree and hung on the nearest leaf net
of their clock after it (store RAMs 9 to 10 um from their leaf buffer, tap buffers 1 to 18 um). The
capture RAMs stay behind their clock gate. The tree builder used LVT BUFx12 only, with clock wires
estimated on M5.

The first tree failed the specification's clock-pin slew at the typical corner on clk_half::

    clock_tree: clk_half   160 sinks  insertion  227.7 ps (mean  210.6, least  200.7)  skew  27.0 ps  slew  85.9 ps  FAIL

clk_half has too few registers for leaf clusters, and five of its last-level nets span the output
registers along the north edge. A smaller cluster diameter for the whole tree changed nothing on
clk_half and cost clk_core 10 ps of setup and 63 more hold buffers, and ``repair_clock_nets`` at
25 um pushed clk_core's skew to 113 ps. The stage now splits each leaf net whose clock-pin slew
exceeds 60 ps at the slow corner into two halves by x, each behind its own buffer, so that every
sink keeps the same depth. clk_half was then padded with four LVT BUFx4 at its root, from a mean of
186.1 ps to 288.4 ps against clk_core's 291.8 ps.

``scripts/clock_tree.tcl`` on ``5_cts.odb`` (placement parasitics), one corner a session:

=========  ===================  ===================  ===================
Clock      SS insertion/skew    TT insertion/skew    FF insertion/skew
=========  ===================  ===================  ===================
clk_core   322.2 / 60.7         246.4 / 53.4         203.2 / 49.3
clk_half   323.7 / 54.9         241.7 / 41.0         194.8 / 33.5
rx_clk0    129.2 / 17.3          94.5 / 13.0          75.2 / 11.2
rx_clk1    149.5 / 22.2         111.5 / 18.0          90.4 / 16.1
rx_clk2    126.2 / 20.7          92.0 / 15.9          72.9 / 13.5
rx_clk3    122.0 / 19.3          89.2 / 14.8          70.8 / 12.3
=========  ===================  ===================  ===================

The clk_core and clk_half means differ by +3.8, +1.4 and +0.0 ps, and the worst clock-pin slew at
the typical corner is 41.4 ps. The script fails, as it must, on the placed database
(``FAIL clk_core has no propagated tree: 4454 of 5480 sinks on the port net``) and on a skew limit
of 5 ps.

Timing repair
-------------

With the tree built, the SDC was read again with ``clock_tree_built`` set, and setup and hold were
repaired in one session with the slow and fast corners loaded and the HB delay cells freed::

    [INFO RSZ-0046] Found 1195 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 979 hold buffers.

Global routing ended with no overflow (15.8% of the derated resources used). On its parasitics
clk_core lost 12.6 ps of setup on ``u_chien_search.evaluated_records``, which two resized cells
recovered, and 57 more hold buffers went in at the fast corner.

=====================  =========  =========  =========  ========  ========  ========
Stage                  SS setup   SS hold    FF hold    Overflow  Cells     Area um2
=====================  =========  =========  =========  ========  ========  ========
Placement (ideal)      +64.5      n/a        n/a        n/a       44,239    6,291.5
Tree, before repair    +33.3      -42.8      -42.6      n/a       n/a       n/a
Clock tree stage       +37.7      +24.6      +7.9       n/a       46,255    6,570.3
Global route stage     +26.4      +27.5      +5.5       0         46,316    6,576.9
=====================  =========  =========  =========  ========  ========  ========

Slack is in ps, cells leave out fill, taps and macros, and TNS was 0 at every stage. The hold
buffers take 1.52% of the standard-cell area at the tree stage (``scripts/hold_share.tcl``), and SLVT
cells 1.2% (``scripts/vt_share.tcl``).

Detailed routing and finish
---------------------------

The detailed router took 56 minutes (pin access included) and 16.7 GB, and converged in five
iterations::

    [INFO DRT-0199]   Number of violations = 13248.
    [INFO DRT-0199]   Number of violations = 1276.
    [INFO DRT-0199]   Number of violations = 599.
    [INFO DRT-0199]   Number of violations = 8.
    [INFO DRT-0199]   Number of violations = 0.

Most of the first markers were end-of-line keep-outs and spacing on M2, with 796 spacing markers on
M6 around the grid's via stacks. The router wrote 248,605 um of wire (M2 75,334, M3 86,228,
M4 51,783, M5 7,138, M6 28,067, M7 56) and 479,918 vias, and ``check_antennas`` found nothing. The
finish stage filled the rows, found no unrouted signal net, wrote ``6_final.odb``, ``.def``, ``.v``
and the SPEF, and streamed ``6_final.gds`` (the fakeram and fakeregfile cells stream empty). At
8 threads the clock tree stage took 7 minutes, global routing 3, detailed routing 56, and the finish
stage with the GDS 2.

The clock tree check on the routed layout and its SPEF passed at every corner:

=========  ===================  ===================  ===================
Clock      SS insertion/skew    TT insertion/skew    FF insertion/skew
=========  ===================  ===================  ===================
clk_core   300.2 / 56.0         229.8 / 49.3         191.1 / 46.8
clk_half   294.0 / 46.4         220.7 / 34.9         178.6 / 28.9
rx_clk0    118.0 / 19.0          88.3 / 14.5          72.4 / 12.8
rx_clk1    133.6 / 22.6         100.5 / 18.2          82.0 / 16.2
rx_clk2    112.8 / 19.4          83.0 / 14.6          66.2 / 12.3
rx_clk3    112.6 / 23.4          84.1 / 19.0          68.3 / 16.8
=========  ===================  ===================  ===================

The clk_core and clk_half means differ by +8.5, +4.7 and +3.3 ps, and the worst clock-pin slew at
the typical corner is 52.1 ps (clk_core).

Sign-off on 6_final
-------------------

``signoff run`` with the layout checks passed every one of them::

    PASS  placement    4 of 4 items passed, 40 s
    PASS  grid         7 of 7 items passed, 76 s
    PASS  routing      6 of 6 items passed, 432 s
    PASS  macros       11 of 11 items passed, 435 s
    N/A   antenna      the kit has no antenna rules

The timing checks passed corners, parasitics, clocks, sdc, constrained and exceptions, and failed
two:

=========  ==========  ==========  ==========
Mode       SS          TT          FF
=========  ==========  ==========  ==========
func       +67.1       +295.7      +328.7
           / +25.9     / +15.3     / +0.9
shift      +2070.9     +2150.2     +2193.9
           / -146.8    / -118.7    / -104.5
=========  ==========  ==========  ==========

Each cell is setup over hold slack in ps. Sign-off gives clock_skew 51.9 ps, clock_latency
253.0 ps, clock_slew 52.1 ps and port_skew 29.8 ps.

* ``slack``: 27 hold endpoints miss in shift mode, all on paths from a tap receiver into the
  core's synchronizers or into scan_out[7]. In shift mode one tester clock drives every clock input,
  so the rx trees (about 100 ps of insertion) launch into clk_core registers (about 290 ps) with
  their full difference as hold skew. The functional SDC leaves hold between those domains untimed,
  so the flow's own repair never saw them.
* ``electrical``: ``fail port_buffers: 60 ports meet logic with no buffer or pad between``. The
  flow had never buffered its ports.

ECO
---

``make eco`` reads ``6_final.odb`` with the sign-off's SS and FF parasitics, in the mode that
``ECO_MODE`` names (shift here), buffers every port that reaches anything but a buffer, and repairs
hold to a 5 ps margin with the placed cells locked. It then destroys and reroutes the wires of every
net on a new or changed cell. Its first two attempts failed and were corrected: ``buffer_ports``
picked the freed HB3xp67 delay cell as the port buffer until it was given BUFx2, and the fillers
could not be removed once every cell was locked (``[ERROR DPL-0036] Detailed placement failed``),
so they are now removed first. The third run reported::

    ECO: 113 ports without a buffer
    [INFO RSZ-0027] Inserted 54 BUFx2_ASAP7_75t_L input buffers.
    [INFO RSZ-0028] Inserted 115 BUFx2_ASAP7_75t_L output buffers.
    [INFO RSZ-0046] Found 29 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 78 hold buffers.

The check counts 113 ports where sign-off counts 60, because it also takes a port that reaches a
register as bare. The 78 ECO hold buffers are named eco_hold<N>.

The ECO's detailed route left 411 markers after its first iteration (the main run's left 13,248),
and was stopped 60% through its second, at 247 markers, when work ended.

What failed or was not checked
------------------------------

* The ECO layout (``7_eco.odb`` and ``7_eco.gds``) was not judged by sign-off, whose configuration
  reads ``6_final.odb`` and ``6_final.gds``. Until it points at the ECO files, the shift-mode hold
  misses and the bare ports above stand as sign-off failures.
* Sign-off's drc failed on ``6_final.gds`` (45 of 224 windows), and lvs passed on it (7 of 7 items,
  with the fakeram and fakeregfile cells as black boxes)::

      fail rule/V8.S.1-2: 1344 of 'Min. spacing between V8 : 57.nm' at (132.69, 54.03) in pcs_monitor, ...

  The markers lie on the M8 straps (y = 54.03 um is a strap's center line). Each strap is centered
  on a rail of its own net, so the single-cut M2 to M9 stack of that rail lands inside the strap's
  2 x 14 M8 to M9 array, 60 nm from its cuts. The M8 grid needs its M8 to M9 cuts where the stacks
  are not, or one cut that coincides with the stack's (``-max_rows 1 -max_columns 1`` gives the
  latter and kept the grid connected, but was not run through the deck). The power grid, and
  everything after it, has to be rebuilt for either.
* The functional hold slack at FF is +0.9 ps at sign-off, against +5.5 ps in the flow's own
  global-route estimate. The port buffers of the ECO add delay to port paths and cannot reduce it,
  but nothing was rerun in functional mode after the ECO.
* The ECO's detailed route was stopped before it converged, so ``7_eco.odb``, its GDS and the
  hand-off views (``make views``) were not produced. ``views.tcl`` and the no-change path of
  ``eco.tcl`` ran only on an unrouted test copy.
* ``make final-timing`` (the flow's own report of each mode and corner) was written but not run;
  the figures above are sign-off's.
* Static IR drop was not analyzed, and the clock trunk's position in rows free of macros was taken
  from the tree builder's placement rather than checked.
