.. ===========================================================================
.. p10_partition_clock_eco.rst : run P10, a clock ECO on the routed partition
.. ===========================================================================

===================================================
Run P10: Clock ECO on the Routed Partition (stopped)
===================================================

1 Aim
=====

Sign-off S5 of the routed partition of run P9 left one item open: two
register clock pins at 67.8 ps of slew at TT, against sign-off's limit of 60 ps
(``clocks``). Their leaf, ``clkbuf_leaf_392_clk_regs`` (BUFx24), drove 17
registers and the two clock pins of ``u_accum_ram/u_macro3``, which the
tree stage (``flow/scripts/asu_cts_finish.tcl``) hangs on the nearest leaf
after the tree is built; the macro's pins lie about 30 um from the buffer.

Run P10 tried the fix as an ECO on P9's routed database, in a copy of its
work folder: ``flow/scripts/asu_partition_clock_eco.tcl`` as the
partition's ``PRE_FILLCELL_TCL`` hook, then the final stages. The script
gives each macro whose clock pins share a leaf with registers a copy of
that leaf's buffer beside its pins, driven from the leaf buffer's input
net, legalizes the new buffers with every other cell locked, destroys the
wires of the changed nets, and routes them again (``global_route
-start_incremental`` / ``-end_incremental``, then ``detailed_route``).
Flow of the working tree after commit a229800, 6 threads.

2 Result
========

The edits went as planned, on all six macros:

::

    asu_partition_clock_eco: u_accum_ram/u_macro3 clock pins from clknet_leaf_392_clk_regs (17 other loads) to clknet_macro_u_accum_ram_u_macro3, driven from clknet_6_18__leaf_clk_regs
    ...
    Total Placement Failures:          0
    max displacement            0.1 u
    asu_partition_clock_eco: clkbuf_macro_u_accum_ram_u_macro3 at 94.392 33.750 um

The detailed router, however, did not confine itself to the changed nets.
Its first pass went over the whole partition (15 min 53 s on 6 threads,
peak 25.6 GB) and made violations where there had been none; the second
pass took as long; the third stopped on a pin that the ECO had not
touched:

::

    [INFO DRT-0199]   Number of violations = 222.
    [INFO DRT-0199]   Number of violations = 184.
    [INFO DRT-0195] Start 2nd optimization iteration.
    [ERROR DRT-1231] Pin u_ingress/g_slot\[1\].blocks_left\[4\]$_DFF_P_/D does not have access point
    Elapsed time: 42:03.24[h:]min:sec. ... Peak memory: 26389004KB.

3 Decision
==========

An ECO that costs a full detailed route of the partition (72 minutes in
P9) and may stop again on other untouched pins is no cheaper than a new
layout, and a new partition layout would also change the views that the
top is being built against. The partition therefore stays at P9 for now,
with the clock-pin slew item open in ``signoff/pending``. The script is
kept in ``flow/scripts`` but is not hooked into the flow. The fix belongs
in the tree stage: ``asu_cts_finish.tcl`` should give each macro's clock
pins a leaf of their own before routing, in the next partition layout.
