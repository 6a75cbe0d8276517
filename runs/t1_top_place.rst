.. ===========================================================================
.. t1_top_place.rst : run T1, top placement stopped on the scan enable
.. ===========================================================================

======================================
Run T1: Top Placement and scan_en
======================================

1 Cause
=======

Run T1 placed ``asu_top`` with the views of run P1 (``make -f flow/flow.mk
top-place``, 8 threads, RTL of commit 5b44cfe). Setup repair after detailed
placement found 6,971 violating endpoints, every one of them a scan enable
pin fed from the ``scan_en`` port on the north edge.

::

    [INFO RSZ-0094] Found 6971 endpoints with setup violations.
       0* | ... | -336.226 | -692.6 | -1301973.4 | 6971 | u_spine/u_merge/products\[3\].u_mul/partial_first_1\[23\]$_DFF_P_/SE
     540* | ... | -234.641 | -591.0 |  -855327.2 | 6971 | u_spine/u_merge/products\[2\].u_mul/partial_third_1\[25\]$_DFF_P_/SE
     550* | ... | -223.865 | -580.2 |  -825275.9 | 6971 | u_partition0/scan_en

The flow reads the SDC in its flow mode, which leaves ``scan_en`` free so
that hold repair also sees the shift paths. The enable then had one 1 GHz
cycle less its 450 ps budget to reach 7,658 spine flops and the four
partitions across 370 um. The run was stopped in repair, because it was not
converging and the paths do not exist in either sign-off mode: ``scan_en``
is held at 0 in func, and shift runs at 10 ns.

2 Fix
=====

In flow mode both SDCs now time ``scan_en`` over ten cycles
(``set_multicycle_path -setup 10`` and ``-hold 9`` from the port), which is
its shift timing. The func and shift modes that sign-off reads carry no such
exception. Run T2 then placed the top without a scan enable violation.

3 Not checked
=============

T1 left no placed database, so no other figure of it was taken.
