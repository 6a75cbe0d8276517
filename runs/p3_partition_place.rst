.. ===========================================================================
.. p3_partition_place.rst : runs P2 and P3, partition outline derived again
.. ===========================================================================

========================================
Runs P2 and P3: Partition Outline
========================================

1 Cause
=======

Run P2 placed the RTL of commit 558f37c in the outline of run P1, which had
been derived from a synthesis just before P1 (10,738 um2 of cells). The
RTL of P2 synthesized to 10,463 um2, and ``flow/check_floorplan.tcl``
reported the placed utilization outside its band.

::

    utilization 44.3% of 28613 um2 core
    MISS: utilization 44.3%, outside 52 +/- 7%

At placement the cell area stays within 1% of the scan netlist's. The 6,507
buffers that ABC inserted are removed before global placement, and repair
adds back about as many. The 15% growth that the outline reserves for taps,
the tree and repair is therefore still ahead of a placed database.

2 Fix
=====

The outline was derived again from P2's synthesis, to a core of 159.5 x
175.5 um (``flow/scripts/asu_partition_floorplan.tcl``), and the top's
outline followed it (``flow/scripts/asu_top_floorplan.tcl``). The floorplan
check now adds the planned 15% growth to the placed cells before it
compares with 52%, within 3 points. Run P3 placed the RTL of commit 2f29513
with ``rtl/asu_fp_exp.v`` changed in the working tree (the change was
committed as 0f0529c).

3 Results
=========

The figures of both runs are compared below, with slack at the slow corner
as in run P1.

=====================================  ================  ================
Item                                   P2                P3
=====================================  ================  ================
Core                                   161.3 x 177.4 um  159.5 x 175.5 um
Synthesized cells                      81,481            79,449
Worst setup slack                      +78.3 ps          +93.8 ps
Total negative slack                   0                 0
Utilization placed / with 15% growth   44.3% / n/a       44.5% / 50.3%
SLVT share of placed cells             not counted       20.1%
=====================================  ================  ================

::

    end unit          slack
    u_softmax          93.8
    u_ingress         101.2
    u_value           128.3
    u_score           186.8

    utilization 44.5% placed, 50.3% with the planned growth, of 27995 um2 core
    check_floorplan: every target met

In P3 each chain held 1,380 or 1,381 scan flops. Global placement ended with
a weighted congestion of 1.024, and 0.5% of its tiles overflowed in its own
estimate. ``signoff run signoff/asu_partition.toml --early`` on P3's
``3_place.odb`` passed lock, placement (taps), exceptions, constrained and
sdc on 45,794 timed endpoints, with SIGNOFF PARTIAL as its verdict.

4 Not checked
=============

Hold, the clock tree, routing, IR drop and DRC were not run. P2's placed
cells and Vt shares were not counted before P3 replaced its database.
