.. ===========================================================================
.. p4_partition_place.rst : run P4, chain ends at the pins, supply check
.. ===========================================================================

==============================================
Run P4: Partition with Chains Ending at Pins
==============================================

1 Run
=====

Run P4 placed ``asu_partition`` in the outline of run P3, with the scan
stitching that runs T2 to T4 led to (``runs/t2_top_place.rst``): each chain
starts and ends at the flops nearest its own pins. The RTL was that of
commit 8493655. Detailed placement now also runs ``check_power_grid`` on
VDD and VSS, which stops the stage on any supply pin off the grid. At the
floorplan the same check fails on the tie cells of the query macros' write
masks, which stand on no row until detailed placement, so it is run after
placement.

2 Results
=========

The figures are compared with run P3 below, with slack at the slow corner as
in run P1.

=====================================  ================  ================
Item                                   P3                P4
=====================================  ================  ================
Worst setup slack                      +93.8 ps          +99.3 ps
Total negative slack                   0                 0
Utilization placed / with 15% growth   44.5% / 50.3%     44.5% / 50.3%
First and last flops of chain 0        band ends         ``pt_data[7]``, ``cmd_data_q[45]``
Supply check after placement           not run           every shape connected
Placed cells, taps aside               75,687            75,691
SLVT share of placed cells             20.1%             20.1%
=====================================  ================  ================

::

    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.
    utilization 44.5% placed, 50.3% with the planned growth, of 27995 um2 core
    check_floorplan: every target met

``signoff run signoff/asu_partition.toml --early`` on P4's ``3_place.odb``
passed lock, placement (taps), exceptions, constrained and sdc on 45,794
timed endpoints, with SIGNOFF PARTIAL as its verdict.

3 Not checked
=============

Hold, the clock tree, routing, IR drop and DRC were not run.
