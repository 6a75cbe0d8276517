.. ===========================================================================
.. p11_partition_macro_leaf.rst : run P11, a leaf buffer for each macro
.. ===========================================================================

=============================================
Run P11: Macro Leaf Buffers, Sign-Off S7
=============================================

1 Change
========

Sign-off S5 of run P9 was open on one item: two register clock pins at
67.8 ps of slew at TT against 60 ps, on the leaf
``clkbuf_leaf_392_clk_regs``, which also carried the clock pins of
``u_accum_ram/u_macro3`` about 30 um away. The ECO of run P10 could not
route the split. Run P11 makes it in the tree stage instead
(``flow/scripts/asu_cts_finish.tcl``): each macro's clock pins go on a copy
of the leaf buffer nearest them, placed beside the pins and driven from
that buffer's input net, and only the new buffers are legalized.

P11 starts from P9's placement (``3_place.odb``, same RTL and synthesis;
the partition now reads only its own RTL files, and its netlist is byte
for byte P9's) and runs the tree, routing and final stages with the flow
of commit 8d353b1, 8 threads.

2 Results by Stage
==================

The tree stage's report (placement parasitics, SS) against P9's:

::

    group      sinks    min ps   mean ps    max ps
    free        8524     319.7     328.3     341.9      (P9 319.2 328.2 350.6)
    macro         12     340.1     346.1     353.8      (P9 345.5 356.5 372.3)
    slow    setup WNS     33.0  TNS        0.0  hold WNS     25.1  TNS        0.0
    fast    setup WNS    452.0  TNS        0.0  hold WNS     14.4  TNS        0.0

=========================  =========================================
Stage                      Result
=========================  =========================================
Clock tree                 six macro leaf buffers, 5.0 to 31.4 um from
                           the leaf they copy; 301 s
Global routing             no overflow, 498,963 um; repair: 5 buffers
                           for slew and capacitance, 597 hold buffers;
                           worst setup -0.045 ps after it; 802 s
Detailed routing           4,298 s, 27.2 GB, 8 threads; violations
                           21,423, 2,239, 1,218, 17, 0
Final                      slew swaps: 71 pins over at SS (worst
                           451.3 ps) to 0 (worst 314.0 ps), 4 drivers
                           to SLVT; 581 s
Views                      mean register latency 240.2 / 189.6 /
                           160.3 ps at SS / TT / FF (P9: 241.8 / 191.0 /
                           161.6); the abstract differs from P9's only
                           in the implant layers' obstruction
=========================  =========================================

3 Sign-Off S7
=============

``signoff run signoff/asu_partition.toml --out build/signoff/s7_partition
-j 4`` on the final layout. The clock-pin slew is met now: ``clocks``
failed only because the pending row for it had nothing left to cover,
and the row is removed. Three items fail that S5 passed:

::

    FAIL  electrical   9 of 13 items passed
            fail slew/func/TT: 6 pins over; worst u_value/drain_free_cycles.u_drain/_3825_/A2 0.3227 ns (at most 0.32)
            fail slew/func/FF: 30 pins over; worst u_value/drain_free_cycles.u_drain/_3825_/A2 0.3496 ns (at most 0.32)
    FAIL  routing      5 of 6 items passed
            fail rules/Corner_Spacing/M3: 1 ... net6364 and u_ingress/u_beat_buffer/net6106 at 149.031 119.130 um
    FAIL  drc          3 of 4 items passed
            fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (149.03, 119.13)

The slew misses are the loads of one buffer,
``u_value/drain_free_cycles.u_drain/place4928``. The slew swaps of the
final stage judge the slow corner only, where the swap of that buffer to
SLVT brought its loads to 314.0 ps. The routed net is slower at FF than
at SS in every flavour, which a check of the final netlist with its SPEF,
one corner a session, showed:

=======  ========  ========  ========
Corner   SLVT      LVT       RVT
=======  ========  ========  ========
SS       314.0 ps  322.1 ps  336.4 ps
TT       322.7 ps  326.9 ps  334.1 ps
FF       349.6 ps  352.2 ps  356.2 ps
=======  ========  ========  ========

No flavour swap mends it. The net needs a stronger driver or its loads
split before routing. The corner-spacing marker is one pair of M3 wires
that the router's own last pass did not report. Both stand in
``signoff/pending``; neither was repaired, since an ECO through the
detailed router on this partition did not end in run P10.

Other figures of S7: setup, hold and the corners pass (``slack`` 36 of
36); ``ir`` passes; ``lvs``, ``equiv``, ``rtl``, ``gatesim`` (22 of 22),
``coverage`` and ``bench`` pass. The figures of the checks still running
when this record was written are in section 4.

4 Not Checked
=============

The DRC deck ran on 58 of the 288 windows, as every run does. Flat timing
with this partition is part of the top's record.
