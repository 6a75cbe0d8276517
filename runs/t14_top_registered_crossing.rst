.. ===========================================================================
.. t14_top_registered_crossing.rst : run T14, registered east channel
.. ===========================================================================

==================================================
Run T14: Registered East Channel Crossing
==================================================

1 Change
========

Sign-off S10 of run T13g missed setup by 30.0 ps at SS on one merge
multiplier stage that the placer had split across the east channel, and
flat timing missed by 12.5 ps from ``scan_in[8]`` to a partition scan
input. The RTL now crosses the channel from register to register: the hub
under the notch keeps only the notch-side port registers
(``u_spine/u_notch_pins``), and the 64 partition scan-chain ports are
registered at the north pins (``u_spine/u_scan_pins``), reviewed first as
findings X1 to X7 of the Morioka-ASU Design Review, section 3. T14 lays
the top out from synthesis with that RTL. Global placement holds every
spine cell in the strip between the partition pairs and the port
registers in the hub (``flow/scripts/asu_top_regions.tcl``), and the hook
before repair checks the result and releases the regions
(``flow/scripts/asu_top_channel_open.tcl``). The synthesis read P11's
placed views, placement P12's abstract and placed views, and the tree and
later stages P12's routed views.

2 Placement
===========

Five attempts at placement went before the one that held, each stopped
at the first fault it showed:

=========================================  ===========================================
Attempt                                    Outcome
=========================================  ===========================================
Netlist database read at synthesis         Floorplan stopped: the database held the
                                           placed partition's abstract. The top's
                                           synthesis now makes the netlist only
Spine and hub regions, inclusive           GPL-0301, utilization 593%: the placer
                                           counted 15,958 um2 of fixed area in each
                                           region, the notch's and the channel's
                                           blockages
Hub region alone, inclusive, then          576 cells of the result queue in the hub;
exclusive                                  the legalizer with the region ran 21
                                           minutes without end
Both regions, notch blockage lifted for    Regions held, but 230 port buffers and 836
global placement                           placement buffers of no group lay over the
                                           partitions, and the legalizer ran 11
                                           minutes without end
As above, ports buffered after global      Held: 42,662 cells in their regions, no
placement, no buffers kept by the placer   other cell in the hub; 496 repeaters of
                                           repair over the partitions, legalized
=========================================  ===========================================

The placement that held ended at +1.0 ps of setup at SS on placement
parasitics, the worst path from ``u_spine/reset_n`` into the error
merge's records. The spine's 45,072 cells filled 42.1% of the strip's
rows at global placement.

3 Tree and Global Routing
=========================

The tree stage (placement parasitics, SS) gave an insertion delay of
536.5 ps and 95.9 ps between the spine's registers and the partitions'
mean. After its repair, setup read +1.1 ps and hold +11.4 / +13.6 ps at SS
/ FF. Global routing ended with no overflow. Its repair inserted 259
buffers on 174 slew nets and left setup at +0.5 ps and hold at +15.0 ps
(the margin), with the worst setup endpoint on
``u_spine/u_merge/products[3].u_mul/partial_first_1[34]``, now wholly in
the strip.

4 Routing and Final Stage
=========================

Detailed routing did not converge and was stopped after nine
optimization iterations (about 2 hours 25 minutes on 8 threads, beside
other runs):

::

    Number of violations = 17033 2890 1865 1084 966 908 804 794 767

The report after the fifth iteration places all 966 of its markers in one
spot, x 160 to 180 um and y 0 to 8 um, the south edge of the spine where
the read data of bank groups 0 and 1 enter (EOL keep-out 414, shorts 211,
metal spacing 107, end-of-line spacing 104, cut spacing 58, on M2 to M5).
The cause is the port buffering of this run: buffered after global
placement, each of the 1,161 input buffers started at its pin, and the
legalizer packed them along the edge. On the global-routed database the
strip's lowest 8 um hold 939 port buffers, 102 read pin registers and
1,017 other cells, 233.8 um2 of cells in 384 um2, under the 1,060 read
data pins. In T12n, whose ports the flow buffered before global
placement, the placer spread those buffers with their registers.

The fix (``flow/scripts/asu_top_port_buffers.tcl``) buffers the ports
before global placement, puts each buffer in the group of the cell behind
it, and holds the buffers and their port nets as dont_touch through the
placer's buffer removal, which removes port buffers too (190 of 190 on a
test database). Its first try stopped in the placer's timing repair on a
dont_touch load (RSZ-3006, run T15), hence the port nets as well. Run
T15 places the top again with it.

5 Run T15
=========

T15 starts from T14's floorplan with the port buffers in the groups.
Its placement ended at +4.7 ps of setup at SS, with 387 port buffers and
77.9 um2 of cells in the strip's lowest 8 um after repair (T14 1,060 and
151.1 um2). Its tree stage, against P12's views, missed the clock targets
of the tree script's own report (placement parasitics, SS):

::

    htree_launch_u_partition2        345     0     441.4     485.9     666.9     287.4      -2.4
    htree_launch_u_partition1        345     5     488.1     501.4     607.1     275.2     +13.1
    Insertion delay, slow: 666.9 ps (limit 590)
    Skew, slow, spine registers and partition mean: 225.5 ps (limit 100)
    Worst slow-corner slew: register clock pins 116.9 ps, other tree pins 494.7 ps
    slow    setup WNS     -0.2  TNS       -0.2  hold WNS     13.4  TNS        0.0
    fast    setup WNS    326.2  TNS        0.0  hold WNS    -58.7  TNS     -644.6

The means of every tree stay within 31 ps of each other, so a few launch
registers of u_partition2's and u_partition1's trees sit far from their
arms, behind a tree net whose slew reads 494.7 ps. They were not yet
found by name. Global routing then ended with no overflow; its repair
inserted 312 buffers on 222 slew nets, left setup at +1.2 ps and brought
hold to +3.6 ps at worst (``u_spine/u_scan_pins/partition_scan_in[21]``,
short of the 15 ps margin). Detailed routing of T15 was not started in
this session.

6 Not Checked
=============

T14 has no routed database, so no sign-off run, flat timing, scan
simulation or cell-mix check ran on it. Its figures above come from the
flow's own reports on placement and global-routing parasitics.
