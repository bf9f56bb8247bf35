PCS monitor integration notes
=============================

``pcs_monitor`` is a receive-only PCS monitor for the four line-side symbol streams of two full-duplex links. It is one
flat block in ASAP7 with eight SRAM macros, built with P = 16, and its core runs at 1.125 GHz. These notes are for you
if you place the block in a chip. The ports and registers are in the PCS monitor interface, and the behaviour is in the
PCS monitor specification.

Where a figure can only come from a routed layout, these notes give the figure of release 1.3, signed off in the
release run that the README names. Release 1.3 is built from RTL in release 1.0's outline, with release 1.0's pin places
and macro places, so everything that you see at the block's edge is as in releases 1.0 to 1.2.

Block outline and pins
----------------------

The block is a strip five times as wide as high, with its long axis east-west, because its neighbours sit on both long
sides. The outline is derived in the PCS monitor specification (section "Floorplan") from a starting utilization of 54%
of standard cells and macros over the core. Coordinates in these notes count from the south-west corner of the die.

=============== ==============================================================
Item            Size
=============== ==============================================================
Die             334.80 x 66.96 um (22,418 um2), 5.000:1
Core            319.46 x 62.64 um, from (9.18, 2.16) to (328.64, 64.80) um
Margins         9.18 um west, 6.16 um east, 2.16 um north and south
=============== ==============================================================

The pin placer places every pin inside the span of its group below, at least two tracks from the next pin and 2 um
clear of the die corners. Pins on the north and south edges are on M5, and pins on the west and east edges are on M4.
The spans are x ranges on the north and south edges. The abstract gives the position of every pin.

=================================================== ====== ===== ============================ =====================
Pins                                                Edge   Layer Span                         Connects to
=================================================== ====== ===== ============================ =====================
clk_core, clk_half                                  north  M5    165.4 to 169.4 um            chip PLL and clock
                                                                                              generator
out_valid, out_block, out_tap, out_flags, out_ready north  M5    86.9 to 116.9 um             capture and host
                                                                                              block
trig_out                                            north  M5    86.9 to 116.9 um             capture and host
                                                                                              block
rx_clk0, tap0_rst_n, tap0_valid, tap0_sym0/1        south  M5    238.2 to 254.6 um            tap 0
rx_clk1, tap1_rst_n, tap1_valid, tap1_sym0/1        south  M5    254.6 to 270.9 um            tap 1
rx_clk2, tap2_rst_n, tap2_valid, tap2_sym0/1        south  M5    270.9 to 287.3 um            tap 2
rx_clk3, tap3_rst_n, tap3_valid, tap3_sym0/1        south  M5    287.3 to 303.7 um            tap 3
reg_req, reg_write, reg_addr, reg_wdata, reg_ack,   west   M4    whole edge                   host register bus
reg_rdata
core_rst_n, half_rst_n                              west   M4    whole edge                   chip reset control
scan_en, test_mode, scan_in                         west   M4    whole edge                   test controller
scan_out                                            east   M4    whole edge                   test controller
=================================================== ====== ===== ============================ =====================

The clock span is 4 um around the middle of the core. The output span is 30 um wide, centred over the output region of
the floorplan, because its 75 pins need that much edge. Each tap's span is the width of its tap buffer and channel
(16.36 um), with tap 0 westmost, so that the tap's pins lie under its own buffer.

Signals inside the block use M1 to M7. The power grid uses the M1 and M2 followpin rails, M8 and M9 straps over the core
and two rings on M8 and M9 in the margin. The abstract obstructs every layer from M1 to M9 over the whole outline, so
chip-level wires must route around the block.

Supply and bump map
-------------------

The supply pins are the block's M9 straps of VDD and VSS. Each strap is 0.96 um wide and runs over the full die height,
from the south to the north edge. The straps of one net stand 3 um apart, and the two nets alternate every 1.5 um,
starting with VDD at x = 9.93 um and VSS at x = 11.43 um. Under them, M8 straps of 0.288 um run east-west on every third
rail of each net and carry current between the M9 straps. The two rings, 0.8 um wide on M8 and M9, lie in the margin
and join the straps at their ends. They are not pins.

The M8 straps stop at every macro. Over the four tap buffers on the south edge, each strap line that a buffer
interrupts is carried across it wherever the line clears the via stacks of the buffer's M4 supply pins, and it is joined
to every M9 strap of its net that crosses the buffer. A tap buffer therefore draws its current through those M8 lines
as well as down the M9 straps above it.

The sign-off's static IR analysis feeds the supplies at an assumed bump map and holds the drop of each rail to 3%. Its
feed points are generated from the power grid settings into the bump file of the sign-off configuration
(``make bump-sources``).

=============== ==============================================================================================
Item            Assumed bump map
=============== ==============================================================================================
Bumps           24, in 12 columns and 2 rows at a 25 um pitch, centred on the die at (167.40, 33.48) um
Rows            y = 20.98 and 45.98 um
Columns         x = 29.90 to 304.90 um, every 25 um
Nets            a checkerboard of VDD and VSS, with VDD at the south-west bump, so that the bumps of one net
                stand 50 um apart along each row
Pads            16 x 16 um
Feed points     on the five M9 straps of the pad's net that lie under each pad, every 2 um along each strap,
                480 points for each net
=============== ==============================================================================================

On this bump map release 1.3 reads a static drop of 0.88% (6.2 mV) on VDD and 0.89% (6.2 mV) on VSS, against the 3%
limit, with the workload's 30.4 mW. Release 1.1, at 52.7 mW, read 2.13% and 2.17%. Release 1.4's record run, which is
not signed off, reads 0.89% (6.2 mV) on each rail with 30.97 mW. If your bump map feeds fewer straps, or places the bumps of a net farther apart, the sign-off's
analysis does not cover it, and you must check the drop again at chip level.

Clock gates and power
---------------------

Release 1.2 gates every memory clock to its accesses, and the registers of the key equation, the pass engine, the
syndrome banks and the configuration to the cycles in which they can change (PCS monitor specification, section
"Clock gating and power"). Every gate is an integrated clock gate with ``scan_en`` on its test enable, so in shift
mode every gate is open and you see no difference at the scan ports. Nothing changes at the functional ports.

=============================== ================== ============================================================
Gate                            Clock              Placed
=============================== ================== ============================================================
tap buffer N read, write        clk_core, rx_clkN  beside the buffer's clock pins, ICGx5
store RAM M                     clk_core           beside the RAM's clock pin, ICGx5
capture RAMs                    clk_core           among the capture ring's registers (since release 1.0)
key equation, pass engine,      clk_core           among their registers; each is a sink of the clock tree
syndrome banks, configuration,
counter banks
=============================== ================== ============================================================

=============================== ============== ============== ============== =====================================
Power on the workload (TT)      Release 1.1    Release 1.2    Release 1.3    Source
=============================== ============== ============== ============== =====================================
memory clock pins               19.91 mW       2.34 mW        2.34 mW        edge rate times 1.345 pJ
rest of the memories            1.04 mW        1.04 mW        1.04 mW        memory views
clock tree and gates            5.85 mW        3.83 mW        3.90 mW        cells that drive a clock net
registers                       6.84 mW        4.14 mW        4.16 mW        flops and latches
logic                           1.07 mW        0.99 mW        1.00 mW        every other cell
fixed memory figure             18.00 mW       18.00 mW       18.00 mW       the specification's, for IR
total                           52.7 mW        30.3 mW        30.4 mW        the sign-off's power check
=============================== ============== ============== ============== =====================================

The release 1.3 column is from its record run, whose layout the release run rebuilt, and the split is from ``make
power-split`` on that layout and the sign-off's activity (run records "Power analysis of release 1.1" and "Release 1.3
runs"). Half of the registers (3,268 of 6,541) sit behind a clock gate, against 1,024 in release 1.1.

The figures are the sign-off's power on the workload at TT, which adds the specification's fixed memory figure for
IR analysis (18 mW in all) to the power of the cells. The memory views charge 1.345 pJ on every edge of a clock pin,
whatever the enables, so most of the saving is clock energy that these views charge and that a memory which gates its
own clock inside would not draw in the first place. Against such a memory the saving is smaller. The static IR drop
follows the same power, so it fell with it (section "Supply and bump map").

Clocks
------

============== ==================== ============================================= ==================================
Clock          Frequency            Source                                        Relation
============== ==================== ============================================= ==================================
clk_core       1.125 GHz            chip PLL                                      synchronous with clk_half
clk_half       562.5 MHz            chip clock generator, clk_core divided by 2   edge-aligned with clk_core at the
                                                                                  pins
rx_clk0 to 3   162.5 MHz +-100 ppm  tap N's clock and data recovery               asynchronous to each other and to
                                                                                  the core
============== ==================== ============================================= ==================================

The rising edges of ``clk_half`` must coincide with rising edges of ``clk_core`` at the pins, because every path
between the two is timed as synchronous in both directions. The core learns the phase of ``clk_half`` from a toggle
register in the half domain, so it needs no phase signal from the clock generator. The four ``rx_clkN`` cross into the
core only through the tap buffers, the Gray-coded block, lost-frame and truncated-frame counts, the synchronized status
and the configuration handshake.

Both clocks enter at the middle of the north edge, and the block balances them itself. The clock trees are built of
BUFx12_ASAP7_75t_L (LVT) buffers. Each macro clock pin is driven by its own clock gate, and every clock gate is a sink
of its clock's tree when the tree is built, the tap buffers' write gates on their rx clocks included. Every branch
longer than 40 um gets buffers along it. The tree builder's delay buffers are then removed, and each gate of ``clk_core`` whose registers arrive more than 20 ps off the
mean of the ungated registers is fed from the clock buffer output that balances them. A leaf net whose sink slew
exceeds 60 ps at SS is split between two buffers. The tree of
``clk_half`` is far smaller, so BUFx4_ASAP7_75t_L pad buffers are inserted at its root, beside the ``clk_half`` pin,
until its mean insertion matches that of ``clk_core``. The project's own clock tree check requires the mean insertions
of the two clocks to match within 30 ps at every corner, every insertion to stay within 350 ps and the skew of each
clock within 80 ps. You therefore only need to align the two clocks at the pins.

The table gives the insertion of each clock at the latest register or macro clock pin, with the mean over those pins in
parentheses. The figures are from the clock tree check on the extracted layout after the ECO, in the functional mode,
and every figure in the SS, TT and FF columns is release 1.3's.

================================ =============== =============== =============== ===========
Clock                            SS (ps)         TT (ps)         FF (ps)         Limit (ps)
================================ =============== =============== =============== ===========
clk_core                         322.9 (289.5)   239.2 (216.2)   198.0 (174.8)   350
clk_half                         322.8 (293.6)   243.7 (221.9)   198.1 (180.3)   350
rx_clk0                          164.5 (156.8)   123.4 (116.7)   100.6 (94.2)    350
rx_clk1                          155.3 (149.0)   115.7 (110.5)   93.6 (89.0)     350
rx_clk2                          144.9 (139.8)   108.2 (103.7)   87.7 (83.4)     350
rx_clk3                          146.5 (142.1)   109.1 (105.5)   88.1 (84.8)     350
clk_core - clk_half, mean        -4.1            -5.7            -5.5            30
================================ =============== =============== =============== ===========

Constraints
-----------

The block is timed in two modes, each with an SDC of its own: ``func``, the mission mode, and ``shift``, scan shift.
Times are in ps and loads in fF. Both files propagate the clocks once the clock tree exists, and they share the
uncertainties, the derates and the port environment.

=================== ========================== ============ ============== ==============
Clock               Period, func               Period,      Setup          Hold
                                               shift        uncertainty    uncertainty
=================== ========================== ============ ============== ==============
clk_core            888.889                    5000         25             8
clk_half            1777.778                   5000         50             8
rx_clk0 to rx_clk3  6153.231 (+100 ppm)        5000         150            8
=================== ========================== ============ ============== ==============

========================== =================================== ==================================================
Setting                    Value                               Reason
========================== =================================== ==================================================
Cell and net derate        0.95 early, 1.05 late               on-chip variation
SRAM macro cell derate     0.90 early, 1.10 late               the macros have a typical view only
Port environment           see section "Port drivers and
                           loads"
========================== =================================== ==================================================

Functional mode
~~~~~~~~~~~~~~~

The port budgets on ``clk_core`` and ``clk_half`` count from the mean clock arrival at the block's registers, not from
the clock pin. A neighbour whose clock reaches its registers earlier or later than the mean insertion in section
"Clocks" moves the budget by the difference. The tap inputs count from the ``rx_clkN`` edge at the pin.

==================================================== ======== ====================== ==========================
Ports                                                Clock    Input delay, min, max  Output delay, max, min
==================================================== ======== ====================== ==========================
reg_req, reg_write, reg_addr, reg_wdata, out_ready   clk_half 0, 890
reg_ack, reg_rdata                                   clk_half                        890, -40
out_valid, out_block, out_tap, out_flags             clk_half                        710, -40
trig_out                                             clk_core                        355, 0
tapN_valid, tapN_sym0, tapN_sym1                     rx_clkN  400, 2800
==================================================== ======== ====================== ==========================

``clk_core`` and ``clk_half`` are timed as one synchronous pair, with no exception between them. The functional SDC
sets no case analysis, so ``scan_en`` and ``test_mode`` are timed as data and the scan paths between flops are timed
at the functional periods as well. Every exception is listed below.

================================= ====================================== ==============================================
Paths                             Exception                              Reason
================================= ====================================== ==============================================
from core_rst_n, half_rst_n,      max delay 888.889, clock latency       the resets assert asynchronously and release
tapN_rst_n                        ignored, and no hold check             through reset_sync. The bound lets a release
                                                                         reach its synchronizer within one clk_core
                                                                         period, and removal is left to the
                                                                         synchronizer.
from scan_en, test_mode, scan_in  max delay 5000, clock latency          the test inputs are static in this mode and
                                  ignored, and no hold check             change only between shift and capture, at
                                                                         least one 200 MHz shift period apart
to scan_out                       max delay 5000, clock latency          the scan outputs are read only by the tester,
                                  ignored, and no hold check             in shift mode
from rx_clk0 to 3 to clk_core     max delay 888.889, clock latency       these paths pass only through sync_cell (Gray
                                  ignored, and no hold check             block and lost-frame counts, lock and reset
                                                                         status) or the configuration handshake. One
                                                                         clk_core period, well under the rx period,
                                                                         keeps at most one Gray bit in flight, and the
                                                                         synchronizers absorb hold.
from clk_core to rx_clk0 to 3     max delay 888.889, clock latency       the Gray read count, which steps at most once
                                  ignored, and no hold check             a core cycle, and the configuration request
                                                                         and its held word, which settles before the
                                                                         synchronized request that qualifies it
================================= ====================================== ==============================================

Shift mode
~~~~~~~~~~

Every clock is created at 5000 ps with one origin, because the tester drives every clock input with the same shift
clock. Case analysis holds the SE pins of the scan flops at 1, so that the scan multiplexers select SI, and
``test_mode`` at 1, which holds every reset synchronizer released so that scan owns the reset flops. The reset inputs
carry no constraint in this mode, because the synchronizers that they feed are held released. The ``scan_en`` port is
left free, because it also drives the test enable of every clock gate, and OpenSTA passes no clock edge through a gate
whose test enable is held constant. The registers behind the gates would then be untimed.

============================================================== ======== ====================== ======================
Ports                                                          Clock    Input delay, min, max  Output delay, max, min
============================================================== ======== ====================== ======================
scan_in, scan_en                                               clk_core 0, 2000
scan_out                                                       clk_core                        2000, 0
============================================================== ======== ====================== ======================

The scan budgets count from the mean arrival of ``clk_core`` at the registers and give the tester 40% of the shift
period on each side. ``scan_en`` gets the same budget, which reaches the clock gates' test enables. Their setup check
against the gate's clock is the tightest path of this mode.

================================= ====================================== ==============================================
Paths                             Exception                              Reason
================================= ====================================== ==============================================
from reg_req, reg_write,          max delay 5000, clock latency          the tester holds the functional ports still
reg_addr, reg_wdata, out_ready,   ignored, and no hold check             while it shifts, so they carry no port budget
tapN_valid, tapN_sym0, tapN_sym1                                         in this mode
to out_valid, out_block, out_tap, max delay 5000, clock latency          as above
out_flags, reg_ack, reg_rdata,    ignored, and no hold check
trig_out
================================= ====================================== ==============================================

Tester interface
----------------

Scan is full. Placement stitches the 6,624 scan flops into eight chains, and chain N runs from ``scan_in[N]`` on the
west edge to ``scan_out[N]`` on the east edge. In scan shift, drive ``clk_core``, ``clk_half`` and the four ``rx_clkN``
with the tester's shift clock at up to 200 MHz, from one origin, hold ``scan_en`` and ``test_mode`` high and hold the
functional inputs still. In mission mode, tie ``scan_en`` and ``test_mode`` low.

A chain takes the clock domains in order of their mean x position, from west to east. Where it changes domain, a
DLLx1_ASAP7_75t_L lockup latch, clocked by the launching domain's clock and open while that clock is low, holds the bit
for half a cycle. No chain ends on the first stage of a synchronizer, and neither does a domain's run within a chain.
Where a run would end on one, that flop trades places with the nearest earlier flop of the run. The twelve
asynchronous flops of the six reset synchronizers are not scanned.

Every scan flop passes the chain on from its inverting output (QN), so a chain inverts the shifted bit once for each
flop. A chain with an odd number of flops therefore delivers the complement of the bit shifted in, and a chain with an even
number delivers it true.

The table gives the chains of release 1.3, which has 5 lockup latches in all.

====== ====== ========================================= ==============
Chain  Flops  Clock domains, in shift order             Lockup latches
====== ====== ========================================= ==============
0      815    clk_half, clk_core                        1
1      816    clk_core                                  0
2      815    clk_core                                  0
3      816    clk_core                                  0
4      815    clk_core                                  0
5      816    clk_core                                  0
6      815    clk_core                                  0
7      816    clk_core, rx_clk0, rx_clk1, rx_clk2,      4
              rx_clk3
====== ====== ========================================= ==============

The sign-off configuration gives the tester's budgets for the scan ports in shift mode. The shift SDC times the same
ports as below.

=================== ==================================== =============================================
Ports               Sign-off configuration               Shift SDC
=================== ==================================== =============================================
scan_in, scan_en    input, 0.5 to 2.0 ns                 input delay 0 to 2000 ps
scan_out            output, 0.0 to 2.0 ns                output delay 2000 ps max, 0 ps min
=================== ==================================== =============================================

The SDC times hold on ``scan_in`` and ``scan_en`` from 0 ps, earlier than the tester's 0.5 ns, so its hold check also
covers the tester's budget.

Resets
------

Each domain has its own active-low reset input.

============== ========== ===================================================================================
Reset          Domain     Clears
============== ========== ===================================================================================
tapN_rst_n     rx_clkN    tap N's receiver, its write count, its lost and truncated frames counts and its
                          configuration copy. The core counts the frames lost before the reset, discards the tap's
                          open frame, which it counts as lost unless the receiver truncated it, and reloads the
                          tap's configuration once the reset has ended. Frames of the tap that are already jobs
                          are still decoded and delivered.
core_rst_n     clk_core   the decoder, store pointers, counters, capture ring and configuration, and empties every
                          buffer. A configuration load in progress ends first, and the core then reloads every
                          tap's configuration with the reset values.
half_rst_n     clk_half   the register port and the output boundary registers. The block held at the output is
                          lost, and every tap's next block carries the gap flag.
============== ========== ===================================================================================

Every reset input is asynchronous and enters a reset synchronizer of its own domain. Its two asynchronous stages clear
at once, and two retiming stages follow them, so that the whole domain enters and leaves reset on one clock edge. The
edges at which a domain's flops enter and leave reset are given in the specification, section "Resets". The domain's
flops reset synchronously, because ASAP7 scan flops have no
asynchronous reset, so a domain is cleared only while its clock runs. With ``test_mode`` high, every synchronizer is
held released.

No port accepts a transfer while the logic behind it is in reset. The receivers ignore their inputs, the register port
gives no acknowledge while either the core or the half domain is in reset, and ``out_valid`` stays low while the half
domain is in reset.

The specification sets no order between the resets, and you can release them in any order. A register request held
across a core reset is performed once the core is out of reset and answered once. A request held across a half reset
is taken again when the half domain is out of reset, so a write may be performed twice. This is harmless, because no
register has a side effect on a repeated write. After a core or a half reset, the next block of every tap carries the
gap flag. The testbench starts every run with all resets low and releases them in an order of its own (PCS monitor
verification, section "Clocks and resets").

Port drivers and loads
----------------------

Both SDC files and the sign-off configuration time the block with every input, clocks included, driven from the Y pin
of a BUFx4_ASAP7_75t_L (LVT), and with a load of 4 fF on every output. Inside the block, every signal port connects
only to a buffer, a BUFx2_ASAP7_75t_L or, on some inputs, an HB delay cell from hold repair. If a port is driven by a
weaker cell or sees a larger load in your chip, time it again with your own values.

Hold at the capture neighbour
-----------------------------

The neighbours that capture the ``clk_half`` outputs are taken to need 40 ps of hold. The functional SDC models this
with a minimum output delay of -40 ps on ``reg_ack``, ``reg_rdata``, ``out_valid``, ``out_block``, ``out_tap`` and
``out_flags``, against the mean arrival of ``clk_half`` at the block's registers. The hold check then requires each of
these outputs to change no earlier than 40 ps after that edge, with the 8 ps hold uncertainty and the early derate
applied. ``trig_out`` has a minimum output delay of 0 ps, so its neighbour is taken to need no hold beyond the edge.

If a neighbour's capture clock arrives later than the mean ``clk_half`` insertion in section "Clocks", the difference
comes off the 40 ps, so balance the neighbour's clock to that insertion or time these outputs again at chip level.

Figures that rest on the SRAM views
-----------------------------------

The block holds four ``fakeram_256x64`` macros (the two store RAMs and the two halves of the capture ring) and four
``fakeregfile_64x64`` macros (the tap buffers). Both have one Liberty view, typical, which the flow reads at SS, TT and
FF alike, and their cells take a 10% derate in place of 5%. Every figure below rests on that view and is an estimate:

- the setup and hold slack of every path that starts or ends at a macro, at the write ports of the tap buffers on
  ``rx_clkN`` and at every macro port on ``clk_core``, with the 50 ps hold time of the macro inputs
- every arc through a macro in the hand-off timing models
- the macros' share of the power on the workload, and so of the static IR drop

Sizing
------

The pass engine's parallelism P sets most of the decoder's size. The RTL accepts 6, 8, 12 and 16, and P = 16 is built,
because it comes nearest the planned 50,000 placed cells. Each value was synthesized with the flow's own synthesis
script, with the top's ``LANES`` parameter changed in a scratch copy of the RTL. The standard-cell area leaves the
macros out.

=== ================== ====================== ============= ============== ==============================================
P   Synthesized cells  Standard-cell area um2 chien_search  payload_packer Placed cells
=== ================== ====================== ============= ============== ==============================================
8   46,849             5,978                  5,230         1,656          46,928 (fifth routed run, final layout)
12  48,481             6,195                  6,379         2,136          not placed
16  50,827             6,477                  8,422         2,417          51,096 (1.0), 51,114 (1.1), 52,406 (1.2), 52,290 (1.3)
=== ================== ====================== ============= ============== ==============================================

The P = 8 placed count is the fifth routed run's, whose synthesis of the RTL before the trigger latency assertion gave
46,816 cells, 33 fewer than now, although the assertion adds no cell. P = 12 gains no output throughput over P = 16
and comes out 2,300 cells smaller, further from the plan. The flow's own synthesis in release 1.0 gave 50,819 cells at P = 16, 8 fewer than the scratch copy; the
difference was not traced. P = 6 was not synthesized again, since it is the smallest value and leaves the least
margin in the worst-case buffering (2.20 us of waiting against 2.91 us of storage). The job length and the buffering at
P = 16 are derived in the PCS monitor specification, section "Throughput and buffering".

Hand-off files
--------------

``make handoff`` collects the signed-off block of release 1.3 in ``build/pcs_monitor/handoff``. It copies the ECO
layout and its sign-off verdicts, builds the views, runs ``make sdc-check`` and writes ``SHA256SUMS`` over the files
below. It does not run the sign-off: run ``make signoff`` first, because the target stops when the sign-off report or
the own checks' summary is missing, older than the layout or not passing. The folders of releases 1.0 and 1.1 are
built from their own release commits, with the targets that the README names. Release 1.2's shift-mode SDC held
``scan_en`` and so left the registers behind clock gates untimed in its hand-off SDC and timing models.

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
own. The shift-mode files hold the SE pins of the 6,524 scan flops by name, in one ``get_pins`` query on a single line
of about 300 kB.

``make sdc-check`` reads each SDC in a fresh OpenROAD session with nothing but the database, the corner's Liberty and
the SPEF. It compares the worst setup slack, the total negative slack and the worst hold slack with the flow's own
report on the same layout, and fails on a difference of more than 0.1 ps. It also fails unless the session reads the
same constraints as the flow's session, and unless both sessions time as many endpoints as the sign-off's session of
that mode and corner. ``make sdc-check-fails`` must see
the check fail on a copy of the functional SDC at SS with a 1 ps larger setup uncertainty on ``clk_core``, on a copy
of the shift SDC at SS that holds ``scan_en`` in place of the scan flops' SE pins, and without the sign-off's output.
