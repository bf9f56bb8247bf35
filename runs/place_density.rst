Placement density at P = 16
===========================

The first layouts placed the cells at a target density of 0.62, while the cells fill only 44% of the
rows that the macros leave free. Global placement then packs the cells toward the middle of the
strip and leaves the west end and the corners empty, and the detailed router of the P = 8 layouts
started from about 14,000 violations in the decoder's centre. These runs take the P = 16 netlist with
the 5:1 die through global routing at three target densities, and then at two setup margins. Every
run was made with ``make`` in a build folder of its own, at 4 threads, from the same floorplan and
power grid. The figures are at the slow corner (SS) for setup and the fast corner (FF) for hold, on
placement parasitics after the clock tree and on global-route parasitics after global routing.

Density
-------

Global placement now sets its target density a margin above the cells' share of the free rows,
``PLACE_DENSITY_MARGIN`` (in flow/settings.mk). The placement log gives the share::

    Placement: cells fill 43.9% of the free rows, target density 0.499

``flow/region_report.py`` (run after detailed placement, ``reports/place_regions.txt``) gives each
floorplan region's density and the share of its own units' cell area that lies inside it. At 0.62::

    region       x_um width_um  cells_um2  density own_inside
    west         9.13    87.98     1092.7    0.266      58.9%
    output      97.11     9.44      325.8    0.551       5.8%
    decoder    106.55   131.73     3709.9    0.542      92.1%
    taps       238.28    87.40     1694.2    0.373      73.1%

At a margin of 0.06 (target 0.499)::

    region       x_um width_um  cells_um2  density own_inside
    west         9.13    87.98     1706.1    0.415      89.2%
    output      97.11     9.44      272.9    0.461       4.5%
    decoder    106.55   131.73     3008.2    0.439      82.8%
    taps       238.28    87.40     1856.2    0.409      78.5%

The densities now lie within 0.41 to 0.46 in every region, and the west and taps regions hold most
of their own units. The output region is 9.4 um wide, narrower than its units need, and the
descrambler and block decoder settle against it in the decoder region's west end (mean x of 124 and
115 um). The trigger unit is drawn west to the register file, which holds its patterns and masks.
The pictures show the detailed placement at 0.62 (runs/place_density_062.png) and at 0.499
(runs/place_density_050.png).

================ ========= ========= ========= =========
Target density   0.624     0.499     0.469     0.499
Setup margin     0         0         0         35 ps
================ ========= ========= ========= =========
Setup, tree      +25.1 ps  +45.2 ps  +10.3 ps  +45.2 ps
Hold FF, tree    +8.8 ps   +8.1 ps   +7.3 ps   +8.1 ps
Setup, GRT       +1.2 ps   +9.3 ps   +5.5 ps   +43.1 ps
Hold FF, GRT     +10.0 ps  +10.1 ps  +10.0 ps  +10.1 ps
Overflow         0         0         0         0
M2 usage         38.0%     44.8%     44.8%     44.8%
All layers       15.9%     17.8%     17.6%     17.8%
================ ========= ========= ========= =========

The spread placement uses 11% more routing than the packed one, most of it on M2, and global routing
leaves no overflow in any run. A per-gcell congestion map was not drawn, because OpenROAD's heat map
needs its graphical interface. A target of 0.469 left too little room for the repair buffers, and its
setup fell to -27.2 ps before global-route repair. 0.499 gave the best setup at the tree.

Setup margin
------------

At P = 16 the worst paths after global routing are in the Chien search and the payload packer::

    u_chien_search.level2_syndromes[46]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L) 1158.6 1149.3    9.3 (MET)
    u_payload_packer.buffer[157]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1155.2 1143.3   11.9 (MET)

The first runs from ``u_chien_search.kind[0]`` through 14 levels of logic, and the second from
``u_payload_packer.fill[1]`` through a select whose AO221x1 drives 21 loads at a 222 ps slew. Both
lost about 35 ps between the tree (placement parasitics) and global routing, and repair at global
route did nothing, because the slack was still positive. ``SETUP_MARGIN`` now makes the setup repairs
after the tree and at global route work to that many picoseconds above zero. At 35 ps, repair resized
4 cells and inserted 7 buffers, and setup after global routing rose from +9.3 to +43.1 ps, with the
SLVT share at about 1.2% and the hold-buffer share at 1.72% (``scripts/hold_share.tcl`` on
5_1_grt.odb). A margin of 20 ps gave +27.6 ps.

Kept: ``PLACE_DENSITY_MARGIN = 0.06`` and ``SETUP_MARGIN = 35``. Detailed routing was not run in
these folders; the routed result is in the run record of the first P = 16 layout.
