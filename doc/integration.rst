PCS monitor integration notes
=============================

These notes are for you if you place ``pcs_monitor`` in a chip. The ports and registers are in the PCS monitor
interface, and the behaviour is in the PCS monitor specification.

Block outline and pins
----------------------

The block is a strip with a 5:1 aspect ratio and its long axis east-west, because its neighbours sit on both long
sides. The outline is fixed at the first synthesis for a starting utilization of 54% of standard cells and macros over
the core. Its size is given in the README and in the floorplan script.

=================================================== ===================== ===========================================
Pins                                                Edge                  Neighbour
=================================================== ===================== ===========================================
clk_core, clk_half                                  north, middle         chip PLL and clock generator
rx_clkN, tapN_rst_n, tapN_valid, tapN_sym0/1        south, east half      line-side receive DSP (tap 0 westmost)
out_valid, out_block, out_tap, out_flags, out_ready north, centre-west    capture and host block
trig_out                                            north, centre-west    capture and host block
reg_req, reg_write, reg_addr, reg_wdata, reg_ack,   west                  host register bus
reg_rdata
core_rst_n, half_rst_n, scan_en, test_mode,         west                  chip reset and test controller
scan_in
scan_out                                            east                  test controller
=================================================== ===================== ===========================================

Signals use M1 to M7. The power grid uses M1 and M2 followpin rails, straps on M8 and M9 and two rings on M8 and M9 in
the die margin. The block's VDD and VSS pins are its M9 straps, 0.96 um wide at 3 um for each net, which run from the
south to the north die edge. Chip-level routing over the block must stay above M7.

Supply
------

The block's static IR drop was analysed with the supplies fed at an assumed bump map: a 25 um checkerboard of VDD and
VSS bumps centred on the core, two rows high, with 16 um pads, so that the bumps of one net stand 50 um apart along both
axes. Each pad feeds the M9 straps of its net that lie under it. If your bump map is sparser, or joins fewer straps,
check the drop again at chip level, because the worst drop sits at the tap buffers on the south edge, which no M8
strap crosses. The feed points are generated from the grid settings into the sign-off configuration's bump file.

Clocks
------

``clk_core`` comes from the chip PLL. ``clk_half`` must be divided from it by the chip clock generator and arrive
edge-aligned with it at the pins, because every path between the two is timed as synchronous in both directions. The
block's clock trees are balanced so that the insertion delays of ``clk_core`` and ``clk_half`` match within 30 ps.
The four ``rx_clkN`` come from the taps' clock and data recovery and may be up to 100 ppm fast. They are asynchronous to
everything else.

Electrical assumptions
----------------------

The block was timed with every input driven by a BUFx4_ASAP7_75t_L (LVT) and every output loaded with 4 fF. A stronger
load needs a buffer outside the block.

Resets and test
---------------

Each reset input may be asserted at any time, with its clock running or stopped, and is released through the block's own
synchronizer. Hold a reset for at least four cycles of its clock. In mission mode, tie ``scan_en`` and ``test_mode`` low.
In scan shift, drive every clock input with the tester's shift clock at up to 200 MHz and hold ``scan_en`` and
``test_mode`` high.

Sizing
------

The pass engine's parallelism P sets most of the decoder's size. The RTL accepts 6, 8, 12 and 16, and P = 8 is built.
Each value was synthesized with the flow's own synthesis script (the top's ``LANES`` parameter overridden in a scratch
copy of the script). The placed count at P = 8 is from the first placement, before the clock tree and hold repair,
which are expected to add a few thousand cells.

=== ================== ====================== ============= ============== ============================
P   Synthesized cells  Standard-cell area um2 chien_search  payload_packer Placed cells
=== ================== ====================== ============= ============== ============================
6   45,389             5,840                  4,285         1,452          not placed
8   46,521             5,985                  5,219         1,656          44,242 before the clock tree
12  48,322             6,220                  6,478         2,136          not placed
16  50,645             6,512                  8,532         2,417          not placed
=== ================== ====================== ============= ============== ============================

P = 8 is kept. With the clock tree and hold repair it is expected to land between 46,000 and 49,000 placed cells, near
the planned 50,000. P = 12 would come out about 1,800 cells larger and gains no output throughput, because the output
port binds at one block per two core cycles, and P = 16 adds 4,100 cells for nothing at the output. P = 6 leaves the
least margin in the worst-case buffering (2.20 us of waiting against 2.91 us of storage).


Hand-off files
--------------

``make handoff`` collects the signed-off block in ``build/pcs_monitor/handoff``. It builds every stage up to the ECO
and the views when they are out of date, but it does not run the sign-off. Run ``make signoff`` first, because the
target stops when the sign-off report or the own checks' summary is missing, older than the ECO layout or not
passing. It then runs ``make sdc-check`` and writes ``SHA256SUMS`` over the files below. ``make views`` builds the
views alone, in ``build/pcs_monitor/views``.

================================ ============================================================ ================
File                             Contents                                                     Built by
================================ ============================================================ ================
pcs_monitor.odb                  routed OpenROAD database after the ECO                       ``make eco``
pcs_monitor.gds                  layout after the ECO                                         ``make eco``
pcs_monitor.lef                  abstract                                                     ``make views``
pcs_monitor.v                    netlist of the ECO layout                                    ``make views``
pcs_monitor.spef                 parasitics extracted from the ECO layout                     ``make views``
pcs_monitor_MODE_CORNER.lib      timing model, MODE ``func`` or ``shift``, CORNER ss, tt, ff  ``make views``
pcs_monitor_MODE_CORNER.sdc      stand-alone constraints of the same mode and corner          ``make views``
signoff.log                      report of the whole sign-off run                             ``make signoff``
own_checks_summary.txt           verdicts of the project's own checks                         ``make signoff``
SHA256SUMS                       checksums of every file above                                ``make handoff``
================================ ============================================================ ================

``func`` is the mission mode, with ``scan_en`` and ``test_mode`` low, and ``shift`` is scan shift at 200 MHz with both
held high. The GDS has no layout for the ``fakeram_256x64`` and ``fakeregfile_64x64`` macros, whose views are
abstract only, so their cells stream empty.

Each timing model was written in an OpenROAD session of its own, with one corner loaded. Its library has the name of
its file (for example ``pcs_monitor_func_ss``), and its cell is ``pcs_monitor``. The models were written without the
driving cells, so that every arc starts at the pin. They contain no on-chip variation derate, so apply your own
derates to them as to any other cell. Every arc through a macro rests on the macros' typical view.

The SDC files need no script of the flow. Every value in them is resolved, with times in ps and loads in fF
(``set_units``), and they keep the comments and the exceptions' reasons of the flow's SDC. The port delays against
``clk_core`` and ``clk_half`` count from the clock pin of one register (``-reference_pin``), the one whose clock
arrival is nearest the mean at that corner. This pin can differ between corners, so use the file of the corner that
you time. The files keep the driving cells and output loads of the sign-off, so that the netlist, the SPEF and one SDC
re-time the block as it was signed off. At chip level, replace the port delays and the port environment with your
own.

``make sdc-check`` reads each SDC in a fresh OpenROAD session with nothing but the database, the corner's Liberty and
the SPEF. It compares the worst setup slack, the total negative slack and the worst hold slack with the flow's own
report on the same layout, and fails on a difference of more than 0.1 ps. It also fails unless the session reads the
same constraints as the flow's session. ``make sdc-check-fails`` must see the check fail on a copy of the functional
SDC at SS with a 1 ps larger setup uncertainty on ``clk_core``.
