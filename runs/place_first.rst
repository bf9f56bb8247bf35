First placement
===============

The first full netlist of ``pcs_monitor`` was taken from RTL through detailed placement with
``make place``, at 8 threads, in three runs. The runs differ only in macro orientation (and, from the
second run on, in synthesis naming every mapped cell after its unit). All figures below are at the
slow corner (SS, 0.63 V, 100 C) with ideal clocks, the functional SDC, 5% OCV, 10% on the SRAM
macros and the clock uncertainties. The SRAM timing rests on their typical-only views, so every figure
that passes through a macro is an estimate.

Synthesis and floorplan
-----------------------

Synthesis took 3 minutes (ABC 122 s) and gave 46,635 cells and 5,992 um2 of standard cells. The
flops are 6,314 DFFHQNx1 (all swapped to SDFHx1 at the floorplan), 12 DFFASRHQNx1 in the reset
synchronizers and 5 ICGx2 clock gates. ABC mapped 8,718 cells to LVT, 21,830 to RVT and 16,079
(34.5%) to SLVT.

=================  ======  ========
Unit               Cells   um2
=================  ======  ========
key_equation        9,752   1,272.5
tap_counters        7,033     892.4
chien_search        5,219     723.5
syndrome_unit       4,826     633.8
tap_reader          4,677     577.1
tap_receiver (x4)   4,854     602.3
register_file       2,983     358.8
payload_packer      1,656     202.5
capture_ring        1,620     198.3
host_interface      1,464     204.1
descrambler         1,126     153.7
decoder_control       629      73.2
block_decoder         354      42.8
trigger_unit          266      38.3
=================  ======  ========

The capture_ring figures leave out its two RAMs. The floorplan script printed::

    Scan flops: 6314 swapped
    Outline: cells 6456.2 um2, macros 3745.3 um2, core 312.34 x 60.48 um
    [INFO IFP-0104] Effective utilization:                0.540

The core is 312.34 x 60.48 um (5.16:1) in a 316.66 x 64.80 um die. Its height is a multiple of
2.16 um so that every macro sits on the M4 tracks and flush with a core edge, which leaves the
aspect ratio 3% off 5:1 at exactly 54% utilization. The regions came out at 103.5 um (west),
5.5 um (output), 117.9 um (decoder) and 85.5 um (taps). Global placement stitched
``Scan: 6314 flops in 8 chains, 5 lockup latches``, chains of 789 and 790 flops.

Macro orientation
-----------------

In the first run the store RAMs faced west, toward the decoder. ``scripts/check_floorplan.py``
failed on them, because the cells on their pins had settled east of them::

    FAIL g_store\[0\].u_store.u_macro (R0): pins face west, away from their logic

The tap reader owns both store ports, so the second run mirrored the store RAMs to face east. The
check then failed on the westmost tap buffer, whose reader sits over the middle of the tap group. The
third run mirrored that buffer alone, and the check passed on every item.

===================================  ========  ========  ========
Figure                               Run 1     Run 2     Run 3
===================================  ========  ========  ========
Store RAMs                           R0        MY        MY
Tap buffer 0                         R0        R0        MY
clk_core WNS (ps)                    +101.5    +115.7    +64.5
clk_half WNS (ps)                    +208.7    +337.2    +447.8
rx_clk0..3 worst WNS (ps)            +2757.7   +2764.9   +2767.0
TNS, every clock (ps)                0         0         0
check_floorplan.py                   2 failed  1 failed  passed
===================================  ========  ========  ========

The spread of clk_core slack between runs (64 to 116 ps) comes from placement alone. The target for
this stage is -44 ps on clk_core and 5% of the period on the other clocks, and every run met it.

Repair and timing
-----------------

In run 3, repair_design inserted 32 buffers on 18 nets with slew violations, and repair_timing
reported ``[INFO RSZ-0098] No setup violations found``. The detailed placer moved no cell more than
9.1 um. With ideal clocks the timing summary (``reports/place_timing.txt``) was:

==========  =======  =======
Group       WNS ps   TNS ps
==========  =======  =======
clk_core      +64.5      0.0
clk_half     +447.8      0.0
rx_clk0     +2767.9      0.0
rx_clk1     +2767.0      0.0
rx_clk2     +2808.0      0.0
rx_clk3     +2858.0      0.0
path delay   +641.3      0.0
==========  =======  =======

The worst clk_core paths run from ``u_chien_search.payload_frame_start`` through the payload packer's
accept logic and back into the load enable of ``u_chien_search.evaluated_records``. That enable
fans out to about 60 flops through three buffers (250 ps), so the handshake between the two units and
the enable's fanout set the slack. The next paths, from ``u_payload_packer.fill`` into the same
registers, share the cause. On clk_half the worst paths start at the core reset synchronizer and end at
``u_host_interface.reg_rdata``. The worst rx paths are scan paths into the lockup latches, which
capture half a period early, and the tap inputs follow at about +3.1 ns within their 2.8 ns budget.

Since the design met timing with margin, the SLVT step swapped every SLVT cell with more than
200 ps of slack back to LVT (12,580 cells), leaving 0.8% SLVT against the limit of 28%. The power grid
check reported ``[INFO PSM-0040] All shapes on net VDD are connected`` and the same for VSS. Run 3
took 16 minutes from RTL to ``4_place.odb``, of which global placement took 9. The picture
``place_first.png`` (cells blue, macros orange) was drawn from it by ``make place-image``.

The runs repeat exactly at 8 threads. After the macro grid was changed to single-cut stacks, the flow
reran from the power grid on and reproduced run 3's placement and every figure above. A change to
comments in the floorplan script reran that stage alone, since its checkpoint came out byte for byte
the same and the content stamps of the later stages did not change.

What failed or was not checked
------------------------------

The power grid carries no M8 straps. With any M8 strap or ring under the M9 straps, pdngen stopped
with ``[ERROR PDN-0179] Unable to repair all channels``, so the M1 and M2 rails reach the M9 straps by
via stacks alone. The grid's static IR drop was not analyzed. Hold, clock trees and routing were not
run, and the slack above will shrink once the clock trees bring their skew.

The early sign-off run on ``4_place.odb`` first failed its sdc check in shift mode::

    FAIL  sdc          23 of 25 items passed, 81 s
            fail input_delay/shift: out_ready, reg_addr[0], reg_addr[10] and 44 more: no [[timing.port]] gives input_ns

The shift constraints had kept the functional ports' mission budgets, which no port limit covers in
that mode. They now bound those ports by set_max_delay to one shift period, and the second early run
ended ``SIGNOFF PARTIAL`` with lock, placement (taps), exceptions, sdc and constrained passed. CI's
own check (``make ci-place``) passed in both modes. It accepts the 6,327 endpoints that OpenSTA's
check_setup lists as unconstrained in functional mode (scan enables and scan inputs) only because each
ends a set_max_delay path, and the early run's constrained check agreed.
