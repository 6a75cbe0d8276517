.. ===========================================================================
.. t8_top_cts.rst : run T8, the top's new clock tree, stopped at global route
.. ===========================================================================

=================================================
Run T8: Top Clock Tree, Global Routing Overflowed
=================================================

1 Run
=====

Run T8 built the top on the resized partition of run P9
(``runs/p9_partition_route.rst``): die 485.514 x 354.780 um with an 8.1 um
channel, placed against the placed partition's abstract, whose
obstructions had been widened to the whole partition die, and with the
globally routed partition's timing views for the tree. ORFS ran with 8
threads on the flow of commits b27fd9e and dfa2891.

Before it, four trial tree runs on the placed top of run T5 (old outline,
routed partition views of run P7, no repair) shaped the script
``flow/scripts/asu_top_htree.tcl``. All figures below are the script's own
report, with placement parasitics, at SS:

====================================  ==========  ==========  ==========
Trial on T5                           Skew        Insertion   Hub trees
====================================  ==========  ==========  ==========
T6 as built (hub from branch points)  234.9 ps    725.5 ps    +83 to +148 ps late
Hub from the feed, one start each     118.9 ps    596.6 ps    gated tree 478 to 597 ps
Pads at each clock gate               106.4 ps    599.6 ps    5 large gates late
Gates copied to at most 16 registers  53.7 ps     546.9 ps    within target
====================================  ==========  ==========  ==========

The first hub trial put four start buffers on the feed, whose driver is
the port's: the taps came 28 ps later (295.1 against 267.0 ps), so one
BUFx4f on the feed now drives them. With the gates copied, the builder's
tree over the hub's gates drove them with up to 191 ps of slew, so the
gates are grouped six to a buffer by place. A trial with
``-repair_clock_nets`` stopped on the pre-routed feed:

::

    [ERROR RSZ-3006] Failed to insert buffer before loads for net clk

2 Tree of T8
============

The first T8 attempt stopped in the script: a VDD strap of M7 (fixed
offset 2 um, pitch 20 um) covered the spine's axis on the new outline, and
the feed was routed on M5:

::

    asu_top_htree: clk                          M3 0.849, M4 0.129, M7 0.012, M6 0.100, M5 176.108 um
    Error: cts.tcl, 6 asu_top_htree: clk runs mainly off M7

``flow/scripts/asu_top_pdn.tcl`` now sets the M7 offset from the axis
(11.245 um). The second attempt stopped in hold repair:

::

    [INFO RSZ-0046] Found 5612 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 10782 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The misses were at the input ports' registers (``read_data_pin``,
``pkt_data_q``), whose hold budget is 0 ps from the register nearest the
mean clock arrival, against a capture clock of about 530 ps with 5% OCV.
From the tree on, the top may now use the kit's hold buffers HB1xp67 to
HB4xp67 (``flow/flow.mk``, ``TOP_LAYOUT_DONT_USE``). The third attempt
built the tree and repaired it:

::

    [INFO RSZ-0032] Inserted 4278 hold buffers.
    slow    setup WNS      0.1  TNS        0.0  hold WNS     11.5  TNS        0.0
    fast    setup WNS    198.1  TNS        0.0  hold WNS     12.9  TNS        0.0

    spread                       0.2       0.1  (limit 15.0)
    Insertion delay, slow: 566.2 ps (limit 590)
    Skew, slow, spine registers and partition mean: 61.5 ps (limit 100)

72 gate copies, 892 pads at the gates, 10 trees built by CTS. A session at
TT on the same database (placement parasitics) found two register clock
pins over 60 ps, both on one leaf of the tree that launches into
``u_partition2`` (90.6 ps).

3 Global Routing
================

Global routing ran 30 extra iterations against overflow, then switched
off the non-default rule of one channel clock net and ran 30 more, and
did so once again. The congestion report of that third round's fifth
iteration counted 13,256 overflowing cells (sum 14,909), almost all over
the east channel and the east partitions (x 200 to 360 um, y 80 to
240 um), where every signal between the spine and the hub crosses on M2,
M4 and M6. The run was stopped there, about 90 minutes in.

The partition's abstract had been widened to the whole die so that the
placed and routed abstracts would match, which closed the 2 um strip at
each partition's north edge that run T7 had routed through: T7 had about
10 um of channel and needed 29 extra iterations. Two changes follow:

- The top takes the routed partition's abstract as written, from its
  floorplan on (``flow/flow.mk``): its obstructions end 2.03 um below the
  partition's north edge (y 0.175 to 171.311 of 173.340 um).
- The channel is 9.636 um, the largest under the 10 um limit that keeps
  the north partitions on the M4 tracks (``flow/scripts/asu_top_floorplan.tcl``).
  The die is 485.514 x 356.400 um (2h + c rounded up to the rows).

Run T9 takes the top from its floorplan with both.
