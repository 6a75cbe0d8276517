.. ===========================================================================
.. t5_top_place.rst : run T5, top supply rails on the die and notch edges
.. ===========================================================================

==========================================
Run T5: Top Placement and Edge Rails
==========================================

1 Cause
=======

``check_power_grid`` on the placed database of run T4 failed on VSS. The
followpins of the rows on the die's south edge and on the notch's south
edge lie on the edge itself, and pdngen removed their vias there (PDN-0195),
which left the end caps, taps and cells of those rows off the grid.

::

    [WARNING PSM-0038] Unconnected shape on net VSS at (165.888um, -0.009um) - (209.790um, 0.009um), layer: M1.
    [WARNING PSM-0039] Unconnected instance u_spine/u_result_output/_1853_/VSS at location (412.749um, 245.160um).
    [ERROR PSM-0069] Check connectivity failed on VSS.

2 Fix
=====

``flow/scripts/asu_top_floorplan.tcl`` now also cuts the rows along the
die's south and north edges and the row under the notch's south edge.
Detailed placement of both levels runs ``check_power_grid`` on VDD and VSS
and stops on a miss. Run T5 placed the top again from synthesis, on the RTL
of commit 8493655 and with the views of run P4.

3 Results
=========

The figures are compared with run T4 below, with slack at the slow corner as
in the earlier records and ideal clocks at both levels.

===================================  ================  ================
Item                                 T4                T5
===================================  ================  ================
Partition views                      P3                P4
Worst setup slack                    +2.4 ps           -0.7 ps
Total negative slack                 0                 -0.7 ps
Violating endpoints                  0                 1
Supply check                         VSS failed        every shape connected
Cells, taps aside                    45,745            45,700
SLVT share                           14.6%             14.6%
===================================  ================  ================

::

    worst setup slack at slow: -0.7 ps
    total negative slack at slow: -0.7 ps

    end unit          slack
    u_spine            -0.7
    u_partition2      183.7
    u_partition0      196.4
    partition         236.9
    u_partition1      330.7
    u_partition3      333.9

    -0.7  u_spine/u_merge/factor[69]$_DFFE_PP_/QN -> u_spine/u_merge/products[2].u_mul/partial_first_1[10]$_DFF_P_/D

The one violating endpoint is in the first stage of a spine multiplier,
from the factor register of the merge, and the next two are within 0.5 ps
of zero. ``flow/check_floorplan.tcl`` passed on T5's ``3_place.odb``, and
``signoff run signoff/asu_top.toml --early`` on it passed lock, placement
(taps), exceptions, constrained and sdc on 33,762 timed endpoints, with
SIGNOFF PARTIAL as its verdict.

4 Not checked
=============

Flat timing through the partitions, hold, the clock tree and the H-tree,
routing, IR drop and DRC were not run. The partitions' views rest on a
placed partition with ideal clocks.
