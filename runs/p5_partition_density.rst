.. ===========================================================================
.. p5_partition_density.rst : run P5, a lower placement density
.. ===========================================================================

==========================================
Run P5: Partition Placement Density
==========================================

1 Idea
======

The placed partition of run P1 left the north-west and north-east corners
empty, with the cells packed to the target density of 0.62 around the pins
and the macros (``runs/partition_place.png``). Run P5 tested whether a
target of 0.52 would spread the cells and ease congestion at the same
timing.

2 Run
=====

P5 started from run P4's floorplan database, with ``FLOW_VARIANT=density52``
and ``PLACE_DENSITY=0.52`` on the command line, and ran global placement,
resizing, detailed placement and setup repair. Every other setting was P4's.

3 Results
=========

The two runs are compared below, with slack at the slow corner as in run
P1 and congestion as global placement estimates it.

=====================================  ================  ================
Item                                   P4 (0.62)         P5 (0.52)
=====================================  ================  ================
Worst setup slack                      +99.3 ps          +73.9 ps
Total negative slack                   0                 0
Wire length after detailed placement   272,409 um        293,412 um
Weighted congestion                    1.0242            1.0216
Overflowed tiles                       452 (0.50%)       403 (0.45%)
=====================================  ================  ================

The lower density cost 25 ps of slack and 7.7% of wire length, for a
congestion that differs in the third decimal. The flow keeps 0.62.

4 Not checked
=============

Routing was not run at either density, so the congestion figures are the
placer's own estimate.
