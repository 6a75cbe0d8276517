.. ===========================================================================
.. t9_top_grt.rst : run T9, the top on a 9.636 um channel, to global route
.. ===========================================================================

===================================================
Run T9: Top with the Wider Channel, to Global Route
===================================================

1 Run
=====

Run T9 took the top from its floorplan to global routing with the two
changes of run T8's record (``runs/t8_top_cts.rst``): a 9.636 um channel
(die 485.514 x 356.400 um) and the routed partition's abstract of run P9,
whose obstructions end 2.03 um below each partition's north edge. The
tree and the repair used the routed partition's views (after the slew
swaps of run P9), the flow of commit 2f78116, 8 threads. The clock tree and
global route ran as the ORFS steps that ``make top-cts`` and ``make
top-route`` call (``do-cts``, ``do-5_1_grt``), because the views had been
written again after the top's floorplan.

2 Results
=========

=========================  =========================================
Stage                      Result
=========================  =========================================
Placement                  worst setup -11.9 ps at SS (placement
                           parasitics); floorplan check passes
Clock tree, before repair  tap spread 0.2 / 0.2 ps (SS / FF), insertion
                           529.5 ps, skew 47.2 ps (spine registers and
                           partition mean), 727 pads at the gates;
                           setup -67.7 ps, hold -85.6 ps at SS
Clock tree, repaired       5,797 hold buffers; setup +1.3 ps, hold
                           +11.1 / +13.4 ps (SS / FF), 8 min 15 s
Global routing             30 extra iterations, then stopped with
                           overflow (GRT-0116), 27 min 32 s
=========================  =========================================

All clock figures are the H-tree script's report with placement
parasitics, at SS unless named.

::

    M2             1392286        224500           16.12%             2 /  0 / 235
    M3             1795224        401344           22.36%             0 /  1 / 153
    M4             1367935        125022            9.14%             2 /  0 / 169
    M5             1320573        216665           16.41%             0 /  1 / 20
    M6              840898         30391            3.61%             2 /  0 / 84
    Total          7615903       1038810           13.64%             6 /  2 / 661
    [ERROR GRT-0116] Global routing finished with congestion.

The overflow fell from 14,909 (run T8, third round) to 661, and what is
left lies at the two ends of the east channel (x 200 to 220 um and 340 to
360 um, y 160 to 200 um in the final congestion report): 634 cells, 462 of
them horizontal.

3 Next
======

Cells placed in the channel (repair and hold buffers, the hub's haul
repeaters, tree buffers) take its M1 and M2 for pins and rails on the only
east-west path between the spine and the hub. Run T10 cuts the channel's
rows between the spine and the hub (``flow/scripts/asu_top_floorplan.tcl``)
so that it carries wires only.
