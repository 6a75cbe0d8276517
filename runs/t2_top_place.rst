.. ===========================================================================
.. t2_top_place.rst : runs T2 to T4, top placement and the scan outputs
.. ===========================================================================

==========================================
Runs T2 to T4: Top Placement
==========================================

1 Runs
======

Runs T2 to T4 placed ``asu_top`` in the L-shaped die of
``flow/scripts/asu_top_floorplan.tcl`` (500.9 x 367.7 um, notch 125.2 x
122.6 um) with the views of run P3, written from P3's ``3_place.odb`` by
``flow/scripts/asu_partition_views.tcl``, one corner a session and without
port drivers. T2 ran from synthesis, on the RTL of run P3, and T3
and T4 ran again from global placement. Slack is at the slow corner as in
the partition's records, with ideal clocks at both levels, so paths inside
the partitions are timed only through their views.

2 Cause
=======

T2 ended with three violating endpoints, all scan outputs.

::

    worst setup slack at slow: -7.5 ps
    total negative slack at slow: -14.4 ps
     -7.5  u_spine/u_result_output/res_data[107]$_DFF_P_/QN -> scan_out[7]
     -4.5  u_spine/u_result_output/res_data[59]$_DFF_P_/QN -> scan_out[6]
     -2.4  u_spine/u_result_output/rows[3].elements[3].data[4]$_DFF_P_/QN -> scan_out[5]

Each chain ran through a vertical band of the die and ended at the band's
north end. For the bands over the hub that end lies at the notch, some 400
um from the scan outputs on the north edge of the spine, and the func
budget of 500 ps is timed on those outputs. T3 started and ended each chain
at the flops of its band nearest its pins, which did not help, because no
flop of an east band is near the spine.

::

     -9.9  u_spine/u_result_output/rows[2].elements[6].data[11]$_DFF_P_/QN -> scan_out[7]
           wire12570/Y (BUFx16f_ASAP7_75t_SL)   103.0   162.8
           wire12568/Y (BUFx12f_ASAP7_75t_SL)   255.0   417.9

3 Fix
=====

``flow/scripts/asu_scan_stitch.tcl`` now takes, before the bands are
formed, the flop nearest each chain's scan input and the flop nearest its
scan output from all of the level's flops, and makes them the chain's first
and last stages. The long hops then lie inside the chains, where they are
timed in shift at 10 ns and, in the flow, at 1 GHz without port budgets.

4 Results
=========

The runs are compared below.

====  ========  ========  ======================================  =========
Run   WNS (ps)  TNS (ps)  Worst endpoint                          Cells
====  ========  ========  ======================================  =========
T2    -7.5      -14.4     ``scan_out[7]``                         not taken
T3    -9.9      -14.6     ``scan_out[7]``                         not taken
T4    +2.4      0         ``u_spine/u_merge/products[2].u_mul``   45,745
====  ========  ========  ======================================  =========

The worst endpoint of each level in T4, among the 2,000 worst, is listed
below. "partition" is the top's own ports.

::

    end unit          slack
    u_spine             2.4
    u_partition2       61.9
    u_partition0       87.1
    u_partition3      212.7
    u_partition1      217.6
    partition         257.0

In T4, 14.6% of the top's cells were SLVT, and each of the spine's eight
chains held 953 or 954 flops. ``flow/check_floorplan.tcl`` passed on T4's
``3_place.odb``: the notch has no rows, a hard blockage and an obstruction
on every routing layer, the four partitions are in place with channels of
8.1 um, every pin is on its edge, and all 40 chains are complete.
``signoff run signoff/asu_top.toml --early`` on T2's synthesized netlist
passed lock, exceptions, constrained and sdc on 18,486 timed endpoints;
placement was not applicable to a netlist.

5 Not checked
=============

Flat timing through the partitions, hold, the clock tree and the H-tree,
routing, IR drop and DRC were not run. The views rest on a placed partition
with ideal clocks, so the partitions' clock latency is not in these
figures.
