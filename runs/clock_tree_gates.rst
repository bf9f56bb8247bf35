Clock tree with clock gates
===========================

Release 1.2 puts 18 clock gates on ``clk_core`` where release 1.0 had five, and four on the rx clocks where it had
none. The first run of the full flow with the gated RTL (commit ``c948fcb``, release 1.0's flow otherwise) stopped
twice in the clock tree stage and then missed the insertion limit. This record covers what was found and what the
flow now does. Every figure below is from ``scripts/clock_tree.tcl`` at SS, with parasitics estimated from placement
unless a line says that it was routed.

Single-sink gates
-----------------

The stage splits every leaf net whose sink slew at SS is over 60 ps into two halves. A memory's own gate drives one
clock pin of 25 fF, so the split found an empty half and stopped::

    Error: cts.tcl, 67 divide by zero

Such a gate is now sized up to ICGx5 instead, after the splits, since an odb master swap ahead of ``insert_buffer``
left the estimator inconsistent (EST-0104). Six gates were sized: the two store gates and the four read gates of the
tap buffers.

Insertion
---------

With the gates as sinks of the tree, ``clk_core`` came out 50 ps later than in release 1.0 at the same stage::

    release 1.0:  clk_core  5714 sinks  insertion  324.6 ps (mean  303.3, least  288.7)  skew  35.9 ps
    first 1.2:    clk_core  5714 sinks  insertion  376.1 ps (mean  327.8, least  303.7)  skew  72.3 ps  FAIL

The latest sinks were ungated registers at the west end, and the gated ones arrived inside the spread (registers of
the pass engine 313.8 to 342.5 ps, syndrome banks 308.9 to 318.4 ps). The clock path to the latest sink showed the
cause at the root::

    delaybuf_11_clk_core          BUFx12_ASAP7_75t_L     ( 168.7, 56.2) arr   51.3 fanout 2
    delaybuf_12_clk_core          BUFx12_ASAP7_75t_L     ( 168.1, 45.4) arr   77.3 fanout 2
    clkbuf_regs_0_clk_core        BUFx12_ASAP7_75t_L     ( 167.4, 34.3) arr  102.0 fanout 2

In release 1.0 the register tree's root buffer was reached at 68 ps. The tree builder puts every clock gate into a
tree of its own (199 gate sinks hang below ``clkbuf_0_clk_core``, the other branch of the port net), and then delays
the register tree to match it (``CTS-0036 inserted 13 delay buffers``, three in release 1.0). The first routed
layout, built with that tree, read 352.2 ps of insertion against the limit of 350 ps, with 66.8 ps of skew.

Four ways were tried on the same placement:

=============================================================  ===============  ==========
Change to the clock tree stage                                 Insertion (ps)   Skew (ps)
=============================================================  ===============  ==========
none (gates as sinks)                                          376.1            72.3
``-delay_buffer_derate 0``                                     376.1            72.3
gates of over 24 registers copied, one copy for each group     387.0            79.9
copies, hung on the 16 nets above the leaves after the tree    405.9            170.7
copies, delay chain at the register root removed               387.3            114.7
delay chain at the register root removed                       344.1            74.8
=============================================================  ===============  ==========

The derate changed nothing. Copies sat among their registers, but the tree builder still delayed the register tree,
and the copies' own trees were then the latest. Sixteen nets above the leaves were too few to carry 199 gates.
Taking the memory gates off the tree and hanging them on leaves, a fifth try, made the capture RAMs' clock 526.7 ps
late, because their gate then drove a net that the split step cut in two.

The flow now removes the chain of delay buffers between the port and the register tree's root, and keeps the gates
as sinks of the tree. The clock gate check that follows pads any gate whose registers arrive more than 20 ps ahead of
the clock's mean, as in release 1.0.

Rx clocks
---------

The write gates of the tap buffers are sinks of their rx trees when the trees are built, so the write clocks are no
longer hung on a leaf afterwards. On the first routed layout the rx skews were 14.4 to 18.8 ps, against 42.6 ps
(rx_clk0) and 51.1 ps (rx_clk2) in release 1.1.

Hold margin
-----------

The first routed layout met hold at FF by 4.8 ps, under the ECO stage's margin of 5 ps, so the ECO added three hold
buffers and routed them with the clock rules on. The router then stopped on a pin that no change had touched::

    [ERROR DRT-1231] Pin g_tap\[1\].u_receiver.pilot_index\[4\]$_SDFFE_PN0P_/SE does not have access point

Hold repair at the tree stage now works to 15 ps in both modes, where it worked to 10 ps, so that the ECO stage
finds nothing to route. An ECO that has to route with the rules on can still stop this way.

Not checked
-----------

The copies and the hung gates were judged at placement only, and were not routed.
