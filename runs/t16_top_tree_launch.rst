.. ===========================================================================
.. t16_top_tree_launch.rst : runs T16, T16b and T17, the top's tree stage
.. ===========================================================================

==================================================
Runs T16 to T17: Launch Trees, Gate Copies, Wire Bound
==================================================

1 The Miss of T15
=================

Run T15's tree stage missed the clock targets on its own report
(insertion 666.9 ps against 590, 225.5 ps between the spine's registers
and the partitions' mean, a tree net at 494.7 ps of slew). A listing of
each launch tree's registers with their arrival and place, on T15's
``4_cts.odb`` with placement parasitics at SS, named the late ones:

::

    TREE u_partition2 tap at 201.528 86.4 sinks 345
      797.1 u_spine/u_scan_pins/partition_scan_in[21]  182.358 354.78
      ... the eight partition_scan_in[16..23] registers, all at y 345 to 355 um
      682.4 u_spine/partition_rd_tag[18]               196.182   2.43
    TREE u_partition1 tap at 161.406 269.46 sinks 345
      822.6 u_spine/partition_rd_data[508]             173.718  20.79
      812.3 u_spine/partition_rd_data[511]             169.398  59.94
      683.7 u_spine/partial_buffers[1].u_skid_buffer/pt_ready  167.4 201.15

(The listing's session estimates clock wires with the platform's RC,
51 ohm a micron, where the tree stage takes M5's, so its arrivals stand
110 to 215 ps above the report's, the more the longer a tree's wires;
their order is what counts.) The tree script hangs every register that
launches into a partition from that partition's arm, wherever the placer
put it. The scan-chain registers of u_partition2 stand at the north
edge, beside the chain ports' pins, 270 um from u_partition2's tap, and
two read-data registers of u_partition1 at the south edge. Their tree
reached them over that distance and came 120 to 180 ps late.

2 Run T16: Launch Registers Beside Their Partition
==================================================

Change (``flow/scripts/asu_top_htree.tcl``, commit 584ec62): a launch
register hangs from its partition's arm only where it lies beside the
partition, within its rows and 5 um beyond (half the channel); any other
launch register is clocked from its region's tree, which the stage
balances to the partitions' mean as well. T16 ran the tree stage and
global routing on T15's placement, against P12's views. The stage moved
8 registers of u_partition2 (the scan-chain registers), 45 of
u_partition3 and 2 of u_partition1 to their regions' trees. Its report:

::

    htree_launch_u_partition0        345     4     488.5     499.1     507.4     276.1     +10.8
    htree_launch_u_partition2        337     5     454.5     488.1     495.6     268.4      -0.2
    htree_launch_u_partition1        343     5     492.8     498.0     519.9     272.6      +9.6
    htree_launch_u_partition3        300     4     474.9     485.2     495.3     268.9      -3.1
    all spine registers             8243           454.5     488.5     519.9     268.2      +0.2
    Insertion delay, slow: 519.9 ps (limit 590)
    Skew, slow, spine registers and partition mean: 65.4 ps (limit 100)
    Worst slow-corner slew: register clock pins 116.9 ps, other tree pins 216.5 ps
    slow    setup WNS      3.9  TNS        0.0  hold WNS     12.5  TNS        0.0
    fast    setup WNS    322.6  TNS        0.0  hold WNS     12.0  TNS        0.0

Global routing ended with no overflow (extra iteration 9 of 60); its
repair inserted 308 buffers on 222 slew and capacitance nets and 272 hold
buffers, which brought every hold endpoint to the 15 ps margin, and setup
read +1.0 ps at SS after it.

Clock-pin slew at TT, the sign-off limit of 60 ps, was read on T16's
``4_cts.odb`` with TT Liberty and placement parasitics (the platform's
RC for clock wires too): 230 register
clock pins over 60 ps, worst 84.9 ps, all behind the element gates of
``u_spine/u_result_output`` (ICGx3, 16 registers each). With the
result registers in the spine strip, a gate's 16 registers spread over up
to 54 um of the strip's height (T13g, with the same registers in the hub:
at most 19 um, and 1 pin over 60 ps in the same reading, the one that S10
found at 85.8 ps extracted).

3 Run T16b: Gate Copies by Spread
=================================

Change (same script): a gate's registers are halved along the wider side
of their spread until each share has at most 16 registers within 14 um,
and each share gets its own copy of the gate. T16b ran the tree stage on
T15's placement: 164 gate copies (T16 80), tree report insertion 524.1 ps,
skew 69.6 ps, worst register clock pin 91.7 ps at SS; after the stage's
repair setup +1.6 ps, hold +12.8 / +6.2 ps at SS / FF. The TT reading gave
9 pins over 60 ps (T16 230), worst 61.3 ps, all on one leaf of the hub's
tree (``clkbuf_leaf_17_hub_clk_north``, BUFx24, 12 registers of
``u_spine/u_notch_pins``). The leaf clusters go from at most 12 registers
within 30 um to at most 10 within 20 um (``CTS_ARGS`` in the top's
configuration).

4 Run T17: Wire Bound in Placement Repair
=========================================

Sign-off S10 found its slew pins at the far ends of long wires from
buffers of the stock placement repair. The top's placement repair now
bounds wires to 130 um as the partition's does (``ASU_MAX_WIRE_LENGTH``
in the top's configuration, from M2's RC, ``asu_place_repair.tcl``). T17
ran the detailed placement step and its repair again from T15's resized
database, then the tree stage with both changes above and global
routing, against P12's views.

=================================  ==================  ==================
Figure                             T16 (T16b tree)     T17
=================================  ==================  ==================
Repair buffers, placement          none of its own     465 on 434 nets
                                                       (314 long wires)
Setup at SS, placed                +4.7 ps (T15)       +4.7 ps
Legalized HPWL                     491,443 um (T15)    500,413 um
Insertion delay, tree report       524.1 ps            520.4 ps
Skew to the partitions' mean       69.6 ps             55.5 ps
Clock pins over 60 ps at TT        9, worst 61.3 ps    0, worst 59.1 ps
Setup / hold after the tree        +1.6 / +6.2 ps      -1.3 / +8.5 ps
Global-route overflow              0 (9 extra iter.)   0 (16 extra iter.)
Global-route repair, slew and cap  308 on 222 nets     179 on 113 nets
Hold buffers at global route       272                 189
Setup after global-route repair    +1.0 ps             +0.4 ps
Hold after global-route repair     at the 15 ps        at the 15 ps
                                   margin              margin
=================================  ==================  ==================

(T16's global-route column is T16's own, with the T16 tree.) The figures
come from the flow's logs and the tree script's reports, on placement and
global-routing parasitics; the TT clock-pin counts from a session with
TT Liberty and placement parasitics on ``4_cts.odb``. With these changes
committed (commits 584ec62, 7daa5cc, ec8f3d9), the closing run builds the
top from synthesis.

5 T17 Detailed Routing Trial
============================

T17's detailed routing ran on 6 threads beside the closing run's
partition routing (``oom_score_adj`` 1000, later at nice 19) and was
stopped in its seventh iteration, to free the cores for the closing
run's top. Violations by iteration:

=========  ==========  ==========
Iteration  T17         T14
=========  ==========  ==========
0          14,530      17,033
1           1,424       2,890
2             851       1,865
3              88       1,084
4              62         966
5              62         908
=========  ==========  ==========

Of T17's 62 at the fifth iteration (its DRC report), 49 lie at the
spine's south edge (x 160 to 180 um, y 0 to 10 um): shorts and spacing on
M2 between the read-data port nets and their neighbours, the place where
T14 stuck. The top's configuration now ends detailed routing after 20
iterations (``DETAILED_ROUTE_END_ITERATION``), so that such a remainder
ends the stage and stands in the routing check.
