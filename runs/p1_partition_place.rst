.. ===========================================================================
.. p1_partition_place.rst : run P1, first placement of asu_partition
.. ===========================================================================

==================================
Run P1: Partition Placement
==================================

1 Run
=====

Run P1 placed ``asu_partition`` at four lanes with ``make -f flow/flow.mk
partition-place`` into ``build/asu_partition``, on 8 threads, in 26 minutes.
The RTL was the working tree before commit e739080, when it first
elaborated. The run covered synthesis, the floorplan with scan replacement,
timing- and routability-driven global placement with scan stitching,
resizing, detailed placement and setup repair at the slow corner.

2 Results
=========

Slack is at the slow corner with scan flops, clock gates, 5% OCV and 30 ps
of setup uncertainty, with ideal clocks and placement parasitics
(``reports/asap7/asu_partition/base/3_asu_paths.rpt``). The worst endpoint
of each unit, among the 2,000 worst, is listed below.

::

    worst setup slack at slow: 69.8 ps
    total negative slack at slow: 0.0 ps

    end unit          slack
    u_softmax          69.8
    u_ingress          89.6
    u_value           103.1
    u_score           121.2
    partition         163.0

    69.8  u_softmax/chain_first$_SDFF_PP0_/QN -> u_softmax/u_add/larger_significand_1[22]$_SDFF_PP0_/D

The placement target of -50 ps was met with no violating endpoint. The
worst path runs through a buffer of fanout 32 and an OR5 of fanout 24 in
``asu_fp_add``, 876.5 ps of arrival against 946.3 ps required.

The other figures are given below.

=====================================  =============================
Item                                   P1
=====================================  =============================
Core                                   161.3 x 177.4 um (28,613 um2)
Synthesized cells                      85,187 (10,859 um2)
Scan flops                             11,073 in 8 chains of 1,384
Placed cells, taps aside               80,855 (11,324 um2)
SLVT share of placed cells             26.9%
Utilization placed / with 15% growth   45.5% / 51.5%
``signoff ... --early`` on 3_place     PASS lock, placement, exceptions, constrained, sdc
=====================================  =============================

3 Not checked
=============

Hold, the clock tree, routing, IR drop and DRC were not run. Hold repair
waits for the clock tree, because the clocks are ideal here.
