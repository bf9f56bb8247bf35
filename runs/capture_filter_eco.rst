Capture error filter ECO
========================

The error filter of CAPTURE_CONTROL bit 2 was made as a functional ECO on release 1.0's final layout
(``build/pcs_monitor/7_eco.odb``), by the stage ``flow/capture_filter_eco.tcl`` that ``make capture-filter`` runs.
The stage has three passes: the edit, then a repair pass in the functional mode and one in scan shift mode, each on
the extraction of the pass before, at SS, TT and FF. This record covers the first two tries of the edit pass and the
run that the sign-off record was written from.

The edit
--------

The netlist change is made by hand, from the registers of the frozen netlist, which keep their synthesized names.

- One SDFHx1 flop, ``u_register_file.capture_filter$_SDFFE_PN0P_``, the name that synthesis of the patched RTL gives
  it. It hangs on ``clknet_leaf_60_clk_core_regs``, the ungated leaf of the other CAPTURE_CONTROL flops, takes their
  scan enable net, and is stitched into the scan chain between ``capture_source`` and ``trigger_arm[0]``, both on
  clk_core.
- Six gates decode a write to address 0x020 from the inverted outputs of the access address, valid and write flops,
  and three load the bit (an OA211 with the reset, as synthesis builds the neighbouring bits). The reset comes from
  the buffered copy of ``core_reset_n`` nearest to the flop (``net2973``).
- Three gates merge the bit into read data bit 2 for a read of address 0x020.
- Five gates form the kept valid, ``!(pending_valid[1] & keep)``, from the filter bit, the four flags of the pending
  entry, the selected trigger's fired bit and the triggered flop. The two functional loads of ``pending_valid[1]``
  move to it. Its third load, a hold buffer that feeds only the next scan input, stays on the flop, so the scan path
  is not gated.

That is 18 cells: 1 flop and 17 gates. Detailed placement put them among the locked cells with a largest move of
1.1 um, and 46 nets were routed again.

Bound on cells added
~~~~~~~~~~~~~~~~~~~~

The sign-off configuration's goal ``cells_added`` is at most 48. The edit adds 18 cells. The change creates six new
timing endpoints or new drivers at endpoints: the flop's D and SI pins, the SI pin of ``trigger_arm[0]``, the D pin of
read data bit 2, and the two moved loads of ``pending_valid[1]``. The specification's hold plan allows about five hold
buffers for a fast endpoint (a macro input), so repair may add up to 6 x 5 = 30 buffers, and 18 + 30 = 48. The goal
``cells_moved`` is 0.

First try: the router stopped on pin access
-------------------------------------------

The first edit pass legalized the 18 cells and routed the 46 nets, and the detailed router stopped in its third
iteration::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 100% with 283 violations.
    [INFO DRT-0195] Start 1st optimization iteration.
        Completing 100% with 115 violations.
    [INFO DRT-0195] Start 2nd optimization iteration.
    [ERROR DRT-1231] Pin g_tap\[1\].u_receiver.block_gray\[3\]$_SDFF_PN0_/D does not have access point

The flop lies at x = 308 um, and every net of the change lies west of x = 71 um. A second run, stopped after the
second iteration, wrote the router's markers: of 115, 81 were spacing markers between a supply rail and a wire on M1,
M2 or M6, and most involved the roots of the clock trees (``clknet_0_rx_clk1``, ``clknet_0_u_tap_counters...``,
``clk_core_regs``), which carry the tree builder's non-default rule of double spacing. The router checks the whole die
again in an ECO route, finds those roots against the rails, and rips up untouched nets far from the change, where it
then failed on pin access. Release 1.0's own routing had ended with no marker, and the sign-off's routing and drc
checks pass on it.

Fix: the stage takes the non-default rules off the 34 clock nets that carry them before the detailed router runs, and
puts them back after it. The wires do not change. With that, the router went from 195 to 33, 23 and 0 markers in four
iterations (13 minutes), and no untouched net was ripped up.

Second try: names
-----------------

The next layout's netlist named some new cells and nets alike (``eco_filter_data``), which Yosys and Icarus refuse in
a Verilog netlist::

    ERROR: Cannot add cell `\eco_filter_data' because a signal with the same name was already created

The sign-off's equiv, rtl, structure and crossings checks stopped on it. The nets of the change are now named
``eco_bit*`` and the cells ``eco_filter_*``.

Result
------

The stage was then run by ``make capture-filter-gds`` from release 1.0's database. Before and after, at the three
corners, with the layout's own extraction:

==================  ==================  ==================
Figure              Release 1.0         ECO layout
==================  ==================  ==================
Setup WNS, SS       +59.1 ps            +59.1 ps
Setup WNS, TT       +239.2 ps           +236.7 ps
Hold WNS, SS        +25.6 ps            +25.6 ps
Hold WNS, TT        +14.5 ps            +14.8 ps
Hold WNS, FF        +6.0 ps             +6.3 ps
Shift hold, FF      +6.0 ps             +6.3 ps
Worst slew slack    12.2% of the limit  12.2% of the limit
==================  ==================  ==================

Neither repair pass found anything to repair, so the ECO added no hold, setup or slew buffer, and the 18 cells of the
edit are all that it added. The hold-buffer share is therefore release 1.0's count over a cell area 18 cells larger.
