Second routing
==============

The second run took the design from the power grid to ``6_final`` with ``make gds`` at 8 threads
(69 minutes), after three changes that the first run's sign-off checks called for. The same layout
then went through the sign-off's timing checks. Trial runs of the sign-off's power, IR and logic
checks on the first run's layout decided two further changes, which go into the third run.

Changes from the first run
--------------------------

The first run's KLayout deck found 1,344 V8.S.1-2 markers where the M8 straps' 2 x 14 cut arrays
met the single cut of the rail's stack at every M8 and M9 crossing. Each strap now takes one cut
at the crossing, on the spot of the stack's own cut. pdngen placed 34 stacks a few nanometres off
the strap's center line, and the power grid script moves those strap cuts onto the stack's cut.

Detailed placement now buffers every port before repair::

    Ports: 117 without a buffer
    [INFO RSZ-0027] Inserted 107 BUFx2_ASAP7_75t_L input buffers.
    [INFO RSZ-0028] Inserted 115 BUFx2_ASAP7_75t_L output buffers.
    Ports: 0 without a buffer after buffering

A session in shift mode follows the clock tree stage and repairs hold there, with a 10 ps margin.
In shift mode the tester's clock drives every clock input, so registers on the short rx trees
launch into clk_core registers about 190 ps further down their tree::

    Shift mode, before repair
      ss  setup WNS   2073.2 ps   hold WNS   -149.0 ps
    [INFO RSZ-0046] Found 37 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 90 hold buffers.
    Shift mode, clock tree stage
      ss  setup WNS   2072.4 ps   hold WNS     25.6 ps
      ff  setup WNS   2195.2 ps   hold WNS     10.0 ps

A 20 ps margin was tried first on a copy of the first run's tree. It found 2,937 endpoints and
stopped at the buffer limit after 2,487 buffers, because most scan paths inside clk_core sit
between 10 and 20 ps in both modes, so the margin was set to the functional stage's 10 ps.

Results
-------

The router finished with no violations in 55 minutes. The sign-off's slack, electrical, clocks and
parasitics checks on this layout (``--only``, output in ``build/signoff/run_a_timing``):

===================================  ==================  ==================
Item                                 First run           Second run
===================================  ==================  ==================
Setup, func, SS                      +67.1 ps            +71.2 ps
Hold, func, FF                       +0.9 ps             -1.9 ps, 1 endpoint
Hold, shift, SS                      -146.8 ps           met
Hold, shift, FF                      -104.5 ps           -1.9 ps, 1 endpoint
Output hold, shift                   -64.0 ps            met
Ports without a buffer               60                  0
Clocks                               pass                pass (31 of 31)
===================================  ==================  ==================

The one hold miss is the same path in both modes, from ``u_chien_search.store_read_tap[0]`` to
``g_store[1].u_store.u_macro/addr_in[7]``, 1.9 ps short at FF. The ECO stage repairs such misses
with a 5 ps margin on the routed layout. DRC, LVS and IR were not run on this layout, because the
third run replaces its power grid.

IR drop
-------

The sign-off's power and IR checks were run on the first run's layout with a first bump map of one
row of bumps along the block's center line (``--only power,ir``, ``build/signoff/ir_trial``)::

    PASS  power        8 of 8 items passed, 357 s
    FAIL  ir           0 of 2 items passed, 608 s
            fail drop/VDD: 8.9824 % (at most 3), 62.9 mV at g_store[0].u_store.u_macro (187.856, 41.808)
            fail drop/VSS: 13.766 % (at most 3), 96.4 mV at g_store[1].u_store.u_macro (212.588, 41.424)
    figures: power_mw=51.955

The workload draws 52 mW, and the eight macros take 39 mW of it, because the check adds the
specification's figure (3 mW for a 256x64, 1.5 mW for a 64x64) to each macro's Liberty power, which
is 3.2 mW for a fakeram_256x64 and 3.6 mW for a fakeregfile_64x64 on this workload. The standard
cells take 13 mW. The drop map showed
three causes. The M8 straps, the only east-west supply layer, stopped at every macro and stood
22 rows apart, so the region of the store RAMs and tap buffers had almost no east-west path. The
macro current enters each M4 supply stripe at the macro's center and reaches the M9 straps over
single-cut stacks of about 46 ohm, at most 3 um away with straps 6 um apart. And the macros on the
core edge were fed from one side only.

The third run's grid has M9 straps of 0.96 um at 3 um a net (the widest below the 1 um at which the
M9 spacing doubles), M8 straps on every third rail of each net, and two 0.8 um rings on M8 and M9 in
the die margin, which feed the M9 straps over the edge macros from their outer ends. pdngen leaves
the inner ring open under each macro on the core edge, and the power grid script closes it. The bump
map is now a 25 um checkerboard, two rows high, with 16 um pads, written to its own sign-off file by
``flow/bump_sources.py``. Both the grid and the bump map are checked by the third run's sign-off.

Logic checks
------------

The sign-off's size, structure, equiv, gatesim and rtl checks were run on the first run's layout
(``build/signoff/logic_trial``). All passed but rtl::

    FAIL  rtl          5 of 6 items passed, 487 s
            fail registers: 82 of 6517 registers' next states differ from the RTL: u_chien_search.evaluated_records[1][0], ...

Yosys's memory passes had joined array elements written in the same cycle into wider words, so the
flops of ``evaluated_records`` (eight 5-bit records) came out as two 20-bit words, named
``evaluated_records[0][0..19]`` and ``[1][0..19]``, and those of ``discrepancy_terms`` likewise.
The check paired flops by those names with the wrong RTL elements. The synthesis script now maps
each array to flops one element at a time before generic synthesis. The rtl check on the new
synthesis, through the floorplan (``build/signoff/rtl_test``), passed::

    PASS  rtl          7 of 7 items passed, 394 s
            note: not a full proof: 63 of 20150 compare points rest on 20000 random cycles

The new netlist has 46,816 cells (46,635 before) and 9,650 um2, so the outline derived from it is
0.44 um narrower: the core is 311.90 x 60.48 um.
