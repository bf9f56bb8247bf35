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

Skew of rx_clk2
---------------

The release run read 51.1 ps of skew on rx_clk2 and 42.6 ps on rx_clk0 at SS, where the sixth routed run had 19.8
and 23.2 ps. The rebuilt release layout gives the same figures, and so does the ECO layout, which changes no rx tree.
The tree report at SS (``scripts/clock_tree.tcl``, and ``report_clock_latency`` and ``report_checks`` through the tree
on ``7_eco.odb`` with ``7_eco.spef``) shows where they come from::

    clock_tree: rx_clk0    176 sinks  insertion  160.9 ps (mean  124.6, least  118.3)  skew  42.6 ps  slew  42.6 ps  PASS
    clock_tree: rx_clk1    176 sinks  insertion  132.8 ps (mean  119.2, least  114.6)  skew  18.1 ps  slew  49.5 ps  PASS
    clock_tree: rx_clk2    176 sinks  insertion  157.9 ps (mean  116.7, least  106.8)  skew  51.1 ps  slew  52.9 ps  PASS
    clock_tree: rx_clk3    175 sinks  insertion  130.7 ps (mean  113.4, least  108.7)  skew  22.0 ps  slew  52.4 ps  PASS

- The earliest sink of rx_clk2 is ``g_tap[2].u_receiver.buffer_write_mask[10]`` at (292.6, 22.8) um, at 106.8 ps,
  on an ordinary leaf (``clknet_4_5__leaf_rx_clk2``, 14.9 um of wire, 5 flops) behind three BUFx12 stages.
- The latest is the write clock pin of tap buffer 2 (``g_tap[2].u_tap_buffer.u_macro/wclk``) at 157.9 ps, with the
  flops ``buffer_write_enable`` (152.9 ps) and ``lost_frames[1]`` (148.2 ps) on the same net. That net, ``net4296``, is
  driven by ``clkbuf_split24305``, a fourth BUFx12 stage under the leaf buffer ``clkbuf_4_3__f_rx_clk2``. The extra
  stage costs 33.5 ps and the 15.7 um of wire to the macro pin (28.3 fF, of which the pin is 25.0 fF) 16.1 ps.

The cause is in the clock tree stage. It takes the macro clock pins off their nets before the tree is built and hangs
each on the nearest leaf afterwards, so the tree builder never sizes a leaf for a 25 fF pin. On rx_clk0 and rx_clk2 that
load takes the leaf's clock-pin slew over the 60 ps split limit (66.1 and 85.5 ps on placement estimates), and the
stage splits the leaf, as ``5_cts.log`` shows (``clknet_4_3__leaf_rx_clk2 split in two, 7 sinks``). The split adds its
two buffers under the leaf buffer, so its sinks get a stage that no other leaf has, and it places the buffer at the
mean of its loads' origins, where the macro's origin lies 25.6 um south of its pin. rx_clk1 and rx_clk3 stay under the
limit and are not split. The sixth run's build is not kept; its figures match unsplit trees, and rx_clk2 crosses the
limit by 6.1 ps here, so a small placement change decides whether the split happens. This part is inferred.

An estimate on this layout with placement parasitics, with the connections changed in memory only, gives 25.2 and
19.1 ps for rx_clk2 and rx_clk0 when both split buffers are driven from the leaf buffer's parent net, at the same slew.
Nothing was changed in release 1.0 for it, and the skew stays inside the 80 ps limit.

What the route changed beyond the change
----------------------------------------

The sign-off counts 85 nets rerouted: the 46 that the stage destroyed and 39 that the router ripped up while it
cleared its markers. A comparison of the two extractions by net (``7_eco.spef`` against ``8_eco.spef``) shows the
largest changes on the nets of the change (up to 5.5 fF more on the pending entry's flag outputs, which now also feed
the new AND gate) and one clock net: the root of clk_half, ``clknet_0_clk_half``, went from 6.42 to 8.44 fF. It was
rerouted while its non-default rule was off, so its new wires have the LEF's spacing, not double spacing. clk_half's
insertion at SS rose from 286.2 to 289.4 ps and its mean from 276.7 to 279.4 ps, so the clk_core and clk_half match
moved from +1.8 to -0.8 ps at SS (-0.5 at TT, +0.3 at FF), against the 30 ps limit. No other clock figure changed.
