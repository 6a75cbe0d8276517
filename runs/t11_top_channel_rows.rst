.. ===========================================================================
.. t11_top_channel_rows.rst : run T11, the east channel with rows for buffers
.. ===========================================================================

==================================================
Run T11: East Channel with Rows for Buffers Only
==================================================

1 Change
========

Run T9 (rows in the east channel, cells placed there) overflowed at the
channel's ends in global routing; run T10 (rows cut, hard placement
blockage) routed globally without overflow but crossed the 158 um channel
unbuffered, so that setup fell to -72.0 ps and the hub's south tree came
752 ps late (``runs/t10_top_channel.rst``). Run T11 keeps the channel's
rows and its hard blockage for the global placer, and makes the blockage
soft before design repair (``flow/scripts/asu_top_channel_open.tcl`` as
``PRE_RESIZE_TCL``), so that only repair buffers, the H-tree's repeaters
and the tree's buffers go there; the legalizer ignores soft blockages.

The top was taken from T10's synthesis (same RTL and synthesis settings)
through floorplan, placement and the tree in a work folder of its own,
with the partition's views of run P9, 8 threads.

2 Placement and tree
====================

After placement the channel held 616 cells: 550 buffers of repair
(BUFx16f 217, BUFx4f 102, BUFx12f 95, others), 66 tap cells and 14 logic
cells that the legalizer moved in, spread along it (34 to 192 per 20 um of
its length). Placement ended at a worst setup slack of -2.1 ps at SS (TNS
-5.2 ps), with placement parasitics (T9: -11.9 ps, T10: -60.7 ps).

The tree script's report after repair (placement parasitics):

::

    spread                       1.6       0.8  (limit 15.0)
    htree_hub_south                 1191     1     511.0     523.2     538.2     302.2     +18.8
    Insertion delay, slow: 557.2 ps (limit 590)
    Skew, slow, spine registers and partition mean: 69.8 ps (limit 100)
    slow    setup WNS     -1.2  TNS       -2.7  hold WNS     13.5  TNS        0.0
    fast    setup WNS    181.2  TNS        0.0  hold WNS     13.3  TNS        0.0

Hold repair inserted 6,127 buffers (5,600 endpoints found). The hub's
south tree is back within 19 ps of the partitions' mean (T10: +129 ps).

A check of the clock-pin slew at TT on this database (placement
parasitics, the partition's typical view) found two register clock pins
over sign-off's limit of 60 ps: ``u_spine/partial_buffers[2].u_skid_buffer/pt_ready``
at 109.4 ps and ``u_spine/partition_rd_data[727]`` at 77.2 ps. Both hang on
the leaf ``clkbuf_leaf_22_launch_clk_u_partition2``, which the tree builder
gave registers from y = 38 um to y = 187 um (the first pin 124 um from the
buffer).

3 Global routing
================

First attempt, the platform's 25% adjustment on every layer: the channel
was over capacity and nets spilled across the partitions, where the
horizontal layers have none. The congestion report of its 15th extra
iteration (second round, after GRT-0273 dropped a clock net's rule) listed
595 channel gcells one or two tracks over and 9,169 gcells over the
partitions with capacity 0 (about 33 nets), and the reports stayed at
about 10,000 gcells from the 5th extra iteration on; it was stopped.

Second attempt, with ``flow/scripts/asu_top_grt_layers.tcl`` as
``PRE_GLOBAL_ROUTE_TCL`` giving M4 and M6 a 5% adjustment (M4 1,682,778
and M6 1,089,398 resources, from 1,367,935 and 840,898): the reports fell
from 10,000 gcells at the 5th extra iteration to 6,315, 2,768, 2,038 and
855 at the 10th to 25th, and the stage ended at its 30th with 32
overflow:

::

    M2             1392319        225115           16.17%             1 /  0 /  4
    M4             1682778        141833            8.43%             1 /  0 / 21
    M6             1089398         42888            3.94%             1 /  0 /  7
    Total          8179279       1073267           13.12%             3 /  0 / 32
    [ERROR GRT-0116] Global routing finished with congestion.

Third attempt: M2 at 20% as well, and 60 extra iterations
(``GLOBAL_ROUTE_ARGS``).
It ended without overflow after 31 extra iterations (the congestion
reports read 10,000, 6,302, 2,744, 6, 2 and 274 gcells at the 5th to 30th):

::

    M2             1472655        240885           16.36%             0 /  0 /  0
    M4             1682778        127156            7.56%             0 /  0 /  0
    M6             1089398         41870            3.84%             0 /  0 /  0
    Total          8259615       1049793           12.71%             0 /  0 /  0
    [INFO GRT-0303] Global routing runtime = 00:17:50

Its repair then inserted 272 buffers for 167 slew misses and started on
setup, which read far worse with global-route parasitics than after the
tree:

::

    [INFO RSZ-0094] Found 149 endpoints with setup violations.
           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -381.579 |    -3206.1 |   -11230.4 |    149 | u_partition1/cmd_data[63]
         310* |      21 |     166 |       24 |      0 |     7 |    -0.0% | -184.640 |    -1819.2 |    -5352.6 |    149 | u_partition1/cmd_data[30]

After that line it printed nothing for 20 minutes; a stack trace showed
it in the incremental global route of its moves
(``GlobalRouter::updateDirtyRoutes``, ``FastRouteCore::mazeRouteMSMD``),
and the stage was stopped.

4 The failing paths
===================

The worst endpoints are command-data pins of ``u_partition1`` (the
north-west partition, pins on the spine's west edge at x = 157.8 um). On
the tree's database, ``u_partition1/cmd_data[30]`` is driven from
``u_spine/partition_cmd_data[222]`` at (369.4, 226.3) um, in the hub,
through an inverter and five buffers (two BUFx16f in the channel), about
300 um of wire; ``cmd_data[63]`` and ``cmd_data[39]`` alike. Synthesis merged the
command-data registers of the four partitions, which carry equal data but
for the row bits: on the final database ``cmd_data[30]`` and
``cmd_data[39]`` of all four partitions come from
``partition_cmd_data[222]`` and ``[231]``, at (369.4, 226.3) and (377.5,
226.0) um. Such a register launches into four partitions and belongs to no
partition's launch tree. The 1,084 registers of the four launch trees all
lie in the spine; the merged ones were placed by the global placer near
their drivers in the hub. The
architecture places the registers that launch into a partition at that
partition's pins: they need to be kept apart in synthesis and held near
the pins in placement. That is a new placement, left for the next run.

5 Routing
=========

The stage was run again without repair (``SKIP_INCREMENTAL_REPAIR = 1``
in ``flow/asu_top/config.mk``), for detailed routing, so that the top has
a routed layout and a sign-off run, with the timing misses above listed.
Before detailed routing, ``flow/scripts/asu_top_clock_split.tcl`` (from
``PRE_DETAIL_ROUTE_TCL``) moved the one register clock pin that lay more
than 60 um from its leaf buffer to a copy of that buffer driven from the
leaf buffer's input net, placed beside it, and routed the changed nets
again globally in incremental mode:

::

    asu_top_clock_split: 1 register clock pins over 60.0 um from their leaf buffer, in 1 groups
    asu_top_clock_split: clkbuf_split_0_clkbuf_leaf_22_launch_clk_u_partition2 takes 1 pins of clknet_leaf_22_launch_clk_u_partition2: u_spine/partial_buffers\[2\].u_skid_buffer/pt_ready$_SDFF_PN0_
    asu_top_clock_split: clkbuf_split_0_clkbuf_leaf_22_launch_clk_u_partition2 at 191.970 37.530 um

Detailed routing ran on 12 threads (the flow's default is 8).
It ended clean in 46 min 51 s (peak 16.6 GB), the violations falling
14,551, 1,362, 782, 23, 6, 6 and 0 over its passes, with about 602,000 um
of wire (M3 226,276, M2 124,647, M5 120,017, M4 85,526, M6 23,742, M7
22,005 um after the second pass).

6 Final stage
=============

Without repair at global routing, routing left long nets undriven: the
slew ECO before the final report (``flow/scripts/asu_slew_eco.tcl``)
counted, on the extracted copy,

::

    asu_slew_eco: 1502 pins over (data 320 ps, clock 68 ps at SS), worst data 2119.3 ps, worst clock 88.0 ps, 219 drivers

and then stopped on a driver named with brackets
(``u_spine/partition_rd_data[789]$_DFF_P_``), which the database holds
with escaped brackets. The script now takes each driver's name from the
database (``sta::sta_to_db_inst``), and the final stage was run again.
Threshold-voltage swaps cannot mend slews of this size; the top needs
design repair after global routing, which the stalled repair above took
away.

After the fix, the swaps took 216 drivers to their SLVT flavour and left
132 pins over on the extracted copy (worst data 2,099.1 ps, worst clock
67.8 ps at SS):

::

    asu_slew_eco: 1502 pins over (data 320 ps, clock 68 ps at SS), worst data 2119.3 ps, worst clock 88.0 ps, 219 drivers
    asu_slew_eco: 216 drivers swapped; 132 pins over after, worst data 2099.1 ps, worst clock 67.8 ps

7 Sign-off S6 and the project's checks
======================================

``signoff run signoff/asu_top.toml -j 6`` on this layout (the whole run,
``build/signoff/asu_top_s6``), with the partition's views and GDS of run
P9. Its group lines:

::

    PASS  placement    4 of 4 items passed, 48 s
    PASS  size         2 of 2 items passed, 52 s
    PASS  design       14 of 14 items passed, 65 s
    FAIL  structure    6 of 7 items passed, 79 s
    FAIL  equiv        6 of 7 items passed, 113 s
    OPEN  grid         6 of 7 items passed, 118 s
    PASS  crossings    2 of 2 items passed, 183 s
    FAIL  parasitics   3 of 4 items passed, 259 s
    OPEN  electrical   1 of 13 items passed, 260 s
    OPEN  slack        21 of 30 items passed, 262 s
    PASS  corners      11 of 11 items passed, 264 s
    FAIL  macros       7 of 8 items passed, 442 s
    PASS  bench        14 of 14 items passed, 914 s
    PASS  power        3 of 3 items passed, 916 s
    ERROR ir           0 of 1 items passed, 918 s
    FAIL  clocks       10 of 11 items passed, 1083 s
    PASS  constrained  19 of 19 items passed, 1083 s
    PASS  sdc          20 of 20 items passed, 1086 s
    PASS  rtl          6 of 6 items passed, 1101 s
    PASS  lvs          7 of 7 items passed, 1166 s
    PASS  routing      6 of 6 items passed, 1299 s
    PASS  gatesim      22 of 22 items passed, 1352 s

structure, equiv, parasitics, macros and clocks failed only on their
rows in ``signoff/pending``, left from run T7 ("nothing fails under the
pending row ...: remove the row"); those rows are removed. The misses:

::

    fail setup/func/SS: -0.58656 ns (at least 0), u_spine/partition_cmd_data[231]$_SDFF_PP0_/QN to u_partition0/cmd_data[39]; 282 of 16765 endpoints miss, by 54.51 ns in all
    fail hold/func/FF: -0.022568 ns (at least 0), u_spine/partial_buffers[2].u_skid_buffer/pt_ready$_SDFF_PN0_/QN to u_spine/pt_valid_q[2]$_SDFF_PN0_/SI; 121 of 16765 endpoints miss, by 0.7135 ns in all
    fail hold/func/SS: -0.020942 ns (at least 0), u_spine/u_packet_parser/pkt_data_q[9]$_DFF_P_/QN to u_spine/u_packet_parser/entries[2].data[25]$_DFF_P_/SI; 92 of 16765 endpoints miss, by 0.839 ns in all
    fail slew/func/SS: 133 pins over; worst wire11690/A 2.099 ns (at most 0.32), place9702/A 1.922 ns (at most 0.32)
    fail capacitance/func/SS: 2 pins over; worst u_spine/place10948/Y 94.44 fF (at most 92.16), u_spine/place10142/Y 94.15 fF (at most 92.16)
    fail pins: 1562 supply pins are on no net of their kind (global_connect ties cells that were added late): htree_root/VDD, htree_root/VSS, htree_branch_south/VDD, ...
    error run: the current of htree_root, htree_branch_south, htree_launch_u_partition0 and 778 more cannot be counted, since their supply pins are on no supply net

The H-tree script marks its cells dont_touch, and ``global_connect``
skips such cells (ODB-0383), so their supply pins were never joined. The
final stage now joins every unconnected supply pin before the final
database is written (``flow/scripts/asu_top_final_rc.tcl``; odb refuses a
dont_touch cell, ODB-0369, so the flag is lifted for the connection). The
hold miss at ``pt_ready`` follows from the clock split of section 5: the
register now takes its clock from a buffer beside it, earlier than before,
and the stage after it had no hold repair.

Project checks on the same layout: flat timing (``make flat-timing
FLAT_WORK=build/flat_t11``; the second PASS path hold line is the fast
corner's), the top's scan shift simulation, the cell mix and the final
floorplan check:

::

    MISS setup func  slow    worst    -661.1 ps  TNS    -56272.3 ps  (limit 0)
    MISS hold  func  slow    worst     -20.9 ps  TNS      -839.0 ps  (limit 0)
    MISS setup func  fast    worst    -306.7 ps  TNS     -5644.7 ps  (limit 0)
    MISS hold  func  fast    worst     -22.6 ps  TNS      -554.2 ps  (limit 0)
    PASS setup shift slow    worst    5543.5 ps  TNS         0.0 ps  (limit 0)
    MISS hold  shift fast    worst     -22.6 ps  TNS      -554.2 ps  (limit 0)
    MISS path setup spine_to_partition      -661.1 ps  u_spine/partition_cmd_data[231]$_SDFF_PP0_/QN -> u_partition0/cmd_data_q[39]$_DFF_P_/D
    PASS path setup partition_to_spine       362.2 ps  u_partition2/err_valid$_SDFF_PN0_/QN -> u_spine/report_valid_q[2]$_SDFF_PN0_/D
    PASS path setup pt_to_spine              667.0 ps  u_partition1/pt_data[39]$_DFF_P_/QN -> u_spine/pt_data_q[103]$_DFF_P_/D
    PASS path hold  spine_to_partition       120.8 ps  u_spine/partition_rd_data[894]$_DFF_P_/QN -> u_partition3/rd_data_q[126]$_DFF_P_/D
    PASS path hold  spine_to_partition        30.2 ps  u_spine/partition_rd_data[885]$_DFF_P_/QN -> u_partition3/rd_data_q[117]$_DFF_P_/D
    MISS path setup inside_spine            -533.8 ps  u_spine/u_result_output/rows_reserved[2]$_SDFF_PN0_/QN -> u_spine/u_merge/operand[75]$_DFFE_PP_/D
    MISS path setup top_inputs               -65.9 ps  rst_n -> u_spine/read_valid_pin[1]$_SDFF_PN0_/D
    PASS insertion delay func  slow      588.2 ps  (limit 590)
    PASS insertion delay func  fast      415.9 ps  (limit 590)
    MISS clock skew setup func  slow      170.6 ps  (limit 100)
    MISS clock skew hold  func  slow      171.3 ps  (limit 100)
    MISS tap arrival spread func  slow       29.3 ps  (limit 15)
    INFO  widest tap spread at clkbuf_regs_0_clk/A: u_partition0 263.0, u_partition1 292.3, u_partition2 263.0, u_partition3 292.3

    SCAN PASS top (6_final.odb, verilator): 40 chains, scan flops: 51806, on chains: 51806, longest chain: 1381, shift cycles: 2826
    PASS top        SLVT share    15.4% of cells  (limit 32%)  8270 of 53652
    PASS top        hold buffers   8.1% of cell area  (limit under 10%)  6127 buffers, 625.3 um2
    PASS design     SLVT share    17.1% of cells  (limit 32%)  68066 of 397236
    PASS design     hold buffers   5.8% of cell area  (limit under 10%)  41151 buffers, 3178.6 um2
    check_floorplan: every target met

The H-tree's tap arrivals, 1.6 ps apart with placement parasitics after
the tree, are 29.3 ps apart once routed: the north taps come later. Why
the routed arms differ was not examined in this run.

8 Final stage again, with the supply pins joined
================================================

The final stage was run again on T11's routed database in a copy of the
work folder, with the supply-pin fix: ``asu_top_final_rc: 340696 supply
pins joined to VDD and VSS``, far more than the 1,562 that S6's grid
check counted; the difference was not broken down by cell kind. ``signoff run --only grid,ir,lvs`` on that
database (``build/signoff/asu_top_t11f_grid``; not a sign-off run):

::

    PASS  grid         7 of 7 items passed, 233 s
    PASS  lvs          7 of 7 items passed, 1012 s
    FAIL  ir           0 of 2 items passed, 1160 s
            fail drop/VDD: 4.4329 % (at most 2), 31 mV at u_partition3 (285.093, 269.733)
            fail drop/VSS: 4.6841 % (at most 2), 32.8 mV at u_partition1 (79.029, 269.349)
            note: static, with ideal supplies: VDD over its 24 pin shapes on M9; VSS over its 25 pin shapes on M9

The top's static drop is over twice its 2% share; the grid above the
partitions needs more supply points or stronger straps.

S6's ``drc``, ``coverage``, ``levels`` and ``record`` checks had not ended
when this record was committed (the DRC deck had finished 302 windows of
the top's GDS after about 50 minutes), so S6 has no verdict line here.
