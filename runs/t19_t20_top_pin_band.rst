.. ===========================================================================
.. t19_t20_top_pin_band.rst : runs T19 and T20, the top's last layout misses
.. ===========================================================================

==========================================================
Runs T19 and T20: Routing Iterations, Pin Band, Hub Leaves
==========================================================

The closing run's top (T18, ``runs/s11_closing_run.rst``) left three
layout items open: 5 routing violations at the spine's south edge (with
the one short of the lvs check), 10 register clock pins over 60 ps at TT,
and 1 pin over the 320 ps slew limit. Each was traced to its cause on
T18's databases before a run was started.

1 Causes, on T18's Databases
============================

Routing. The five violations sit at one read data pin. ``rd0_data[206]``
is an M5 pin at x = 167.916 um; a VDD strap on M5 runs over it from
y = 0.753 um up (x = 167.832 to 167.952 um), beside an M6 VDD strap along
the edge (y = 0.753 to 1.041 um) and the strap's via stack down to the
followpins at y = 1.35 um. The router ended with four M5 end-of-line
spacings between ``rd0_data[206]`` and ``rd0_data[215]`` at (167.9, 0.31)
um and the M4 short between VDD and ``net14667`` on that via stack. Of
the 454 south M5 pins, 28 lie under an M5 strap or within one spacing of
it, and 40 of the 606 M3 pins under a strap and its via stacks. The
spine's edge has 1,069 slots for 1,060 pins (the plan's spine width), so
the pins cannot step aside. At T18's fifth iteration 49 of its 62
violations lay in the 20 x 20 um window at the spine's south-west edge.

Clock pins. The 10 pins over 60 ps (``pkt_valid_pin``, ``pkt_first_pin``
and eight ``pkt_data_pin`` registers, 66.2 to 67.3 ps) hang from one
leaf, ``clkbuf_leaf_2_hub_clk_north`` (BUFx24 SLVT), which stands at
y = 182.79 um, the row above the east channel, while its registers stand
at y = 236 um under the notch. All 22 leaves of the hub's north tree
stand in that row, 51 to 57 um from their registers (the other leaves'
pins read 53 ps). The tree builder's report for that net gives a sink
region of height 0 at y = 182.7 um (CTS-0024), so its clustered sinks
were put in one row there. The area around the registers holds 35 to 54%
cells, and the rows south of them are nearly empty, so it is not a
legalizer's move.

Slew pin. ``wire13786`` (BUFx6f) is the second of three repeaters that
placement repair put on ``u_spine/res_data_launch[71]``, from the spine at
(202.7, 274.3) um to the hub. Repair places repeaters along the net's
Steiner tree, which runs over u_partition3; the legalizer moved this one
98 um south into the east channel, 186 um of wire from its driver
``wire10419``, against the repair's bound of 130 um. A second
``repair_design`` with the same bounds on T18's placed database found
272 nets over the bound once their repeaters stood legal, put 246 buffers
on them, and that net's longest leg came to 142 um.

2 Run T19: T18 Routed to 64 Iterations
======================================

T19 took T18's global routing as it stood (the closing clone's flow at
commit dd78fcc, with ``DETAILED_ROUTE_END_ITERATION=64`` on the command
line, 8 threads) and routed it again. Its first 20 iterations read
exactly T18's counts (14,530, 1,424, ... 48, 7, 5, 5), and the 21st
ended at 0 violations. Detailed routing took 123 minutes (7,397 s), two
minutes more than T18, beside run T20. The flow's bound of 20 is
therefore back at the platform's 64 (commit 994e6c1).

3 Sign-off S12 of T19
=====================

``signoff run signoff/asu_top.toml -j 6 --record`` on T19's final
layout, in a clone at commit 2f9cf82 (the closing clone's flow, whose
``signoff/pending`` still held the row ``asu_top:slack``), with P12's
routed partition and its sign-off S9 as the partition's views, GDS and
earlier run. T19's GDS merge read P13's GDS; the two partition GDS files
differ only in their BGNLIB and BGNSTR records (1 and 226 records, the
time stamps), and P12's views equal P13's byte for byte. It ran 103
minutes, beside run T20's routing. Its lines:

::

    PASS  lock placement size design structure grid equiv crossings
          coverage macros parasitics corners power bench lvs routing
          gatesim ir rtl exceptions constrained sdc mutants drc levels goals
    OPEN  electrical   7 of 13 items passed   (wire13786/A 357.8 / 351.1 / 348.1 ps)
    FAIL  slack        30 of 31 items passed  (nothing fails under asu_top:slack)
    OPEN  clocks       8 of 10 items passed   (67.258 ps at TT, 10 of 8243 pins)
    PASS  drc          3 of 3 items passed, 6206 s (353 of 1,764 windows;
          164,967 markers of 18 stock-block rules not judged)
    N/A   record       15 figures were written to runs/signoff.csv
    SIGNOFF FAIL asu_top (not signed off): 26 passed; failed: slack;
          open: clocks, electrical

Its figures: setup +10.0 / +198.7 / +296.6 ps and hold +14.9 / +12.8 /
+6.2 ps at SS / TT / FF in both modes (T18's), 0 router violations,
mutants 86.7% / 75.0%, coverage 100% / 100%, gate simulation 22 of 22,
IR drop 1.49%, power 328.8 mW, 56,652 placed cells, die 173,037 um2.
``runs/signoff.csv`` now holds S12's top rows.

4 Run T20: Pin Band, Hub Leaves, Wire Repair
============================================

Changes (commit 994e6c1), on T18's synthesis and the routed partition of
run P12 (its views equal P13's byte for byte):

- Floorplan: the spine's rows starting below y = 3.0 um are cut (the
  band reaches 3.24 um), and a hard placement blockage covers the band
  for the global placer. The power grid obstructs M5 and M6 there while
  it is built (``asu_top_pdn.tcl``) and ``asu_top_pdn_finish.tcl``
  (``POST_PDN_TCL``) takes the obstructions away and fails if a supply
  shape of M5 or M6 is left in the band. On T20's floorplan the spine's
  lowest M5 straps start at 3.217 (VSS) and 3.487 um (VDD), each over
  the first followpin of its net.
- Placement: repair runs again on the legal positions until it adds no
  cell, at most 3 passes (``ASU_REPAIR_WIRE_PASSES``, the top only).
  T20's placement: 232 cells in pass 2, 43 in pass 3, +1.5 ps setup at SS
  (T18: +4.7 ps).
- Tree stage: a leaf buffer whose loads are all registers and whose
  registers' centre lies over 15 um from it moves there before the trees
  are padded (``asu_top_clock_split.tcl``). The pin band's blockage is
  taken away before the tree builder (``asu_top_htree.tcl``).
- Detailed routing: at most 64 iterations.

Two tree stages were stopped and their causes mended before the third:

- T20a: with the pin band's blockage still in place, the tree builder
  reported three blockages instead of four and stretched the south launch
  trees' sink regions to y = -0.3 and 173.3 um, the south partitions'
  extent, as if the blockage and the two partitions it abuts were one.
  231 leaf buffers stood 15 to 79 um from their registers and hold repair
  started from -238 ps; stopped.
- T20b: with the blockage taken away, the tree builder's regions were
  T18's again, and the 21 hub leaves moved 44 to 55 um. The trees were
  padded before the move, so the hub's tree came 21 ps later than the
  spine's mean at SS (+24.1 ps against +3.0 in T18). Hold repair then put
  up to four delay cells (HB4xp67, 528 ps at SS) on the packet inputs
  into the hub's registers, and global routing ended at -30.5 ps of
  setup, -55.6 ps on ``pkt_data[40]`` into ``pkt_data_pin[40]``;
  stopped. The leaves now move before the padding.

T20c, the tree stage as committed: hub tree +5.3 ps from the partitions'
mean at SS (1 pad), insertion 514.3 ps, skew between the spine's
registers and the partitions' mean 85.9 ps (limit 100; one launch
register of u_partition3 at 428.4 ps), setup +0.5 ps and hold +12.9 ps at
SS after the stage's repair, worst register clock pin 84.9 ps at SS on
placement parasitics (T18: 91.7 ps).

T20c's global routing ended with no overflow (M2 10.9%, M3 22.1%, M5 20.2%
of their resources), its repair put 171 buffers on 104 nets (T17: 179 on
113), and the stage ended at +0.173 ps of setup at SS, hold repaired to
the 15 ps margin.


T20c's detailed routing (8 threads, beside T19's sign-off) read 14,798,
1,538, 785, 56, 9, 6, 5, 5 and 0 violations in 9 iterations and took 73
minutes (4,373 s), against T18's 120 minutes and 20 iterations that
ended at 5. Its first two iterations took 23 and 26 minutes (T18: 28
and 38).

The route stage then stopped: ORFS's check after the routing hook,
``design_is_routed``, found a net without wires and the stage ended with
"Design has unrouted nets." before it wrote ``5_2_route.odb``, so the 73
minutes of routing were lost and nothing named the net. Of the database
before routing, only the 8 nets that the H-tree script routes itself
have no global-routing guide, as in T18, whose stage passed the same
check. The routing hook now names such nets with ``design_is_routed
-verbose`` and keeps the routed database as ``5_2_route_unrouted.odb``
before the stage stops (``flow/scripts/asu_top_route_eco.tcl``).

The routing was run again from the same global routing on 14 threads
(``ROUTE_CORES``), with that hook. It read the same violations at every
iteration (14,798, 1,538, 785, 56, 9, 6, 5, 5, 0), took 45.9 minutes
(2,751 s, beside the diagnosis sessions below), and named the two nets
without wires: ``htree_arm_south`` and ``tap_clk_u_partition2``, two of
the eight nets that the H-tree script routes itself and that global
routing gives no guide. Both have their wires in T20c's ``4_cts.odb``
(255 and 33 um) and none in its ``5_1_grt.odb``; the same nets kept
theirs through T18's global routing, and the instances on them are
unchanged (the same masters, all held dont_touch and FIRM, the
partition LOCKED). A session that ran the global-routing stage's
commands one by one on T20c's ``4_cts.odb`` and read both nets' wires
after each found them intact after ``pin_access``, ``global_route``,
design repair (171 buffers on 104 nets) and ``global_route
-start_incremental`` with ``detailed_placement``, and gone after the
``global_route -end_incremental`` that follows; no instance on either
net moved, turned or changed its master, and no cell overlapped the tap
buffer. Why the incremental route takes these two nets' wires is not yet
found. The stage now keeps them itself: its hook before global routing
(``asu_top_grt_layers.tcl``) copies the wires of every net that has
wires then (the tree's 8) onto nets without pins, and its hook after
(``asu_top_grt_finish.tcl``, ``POST_GLOBAL_ROUTE_TCL``) puts them back
on any net that lost them and removes the copies; on T20c's tree
database a copy put back was equal to the original entry for entry.
Run T20d, the global-routing stage again on T20c's tree database with
these hooks: the same result (+0.173 ps), wires put back on
``htree_arm_south`` and ``tap_clk_u_partition2``, both present in its
``5_1_grt.odb`` (255 and 33 um), and the check before detailed routing
passed. Its detailed routing (14 threads) read 17,298, 1,818, 994, 72,
10, 9, 9 and 0 violations in 8 iterations in 44.6 minutes (2,676 s), and
the stage passed its check for unrouted nets. Its first iterations
differ from T20c's, whose router did not see the two nets' wires. The hook before detailed routing
(``flow/scripts/asu_top_route_guides.tcl``) now stops the stage at once
when a net has neither guides nor wires: on T20c's global-routed
database it fails and names the two nets, on T18's it passes.

5 Router Threads
================

Detailed routing takes 82 to 93 minutes at the partition and 120 to 123
at the top on 8 threads (P13, T18, T19), about half of the closing run's
critical path, and in ``make signoff`` nothing heavy runs beside it. To
see whether the router's result depends on its thread count, the
platform's gcd design (431 routed nets) was taken through global routing
once and detailed-routed three times from that database, at 1, 2 and 6
threads: every run read 63, 9, 8 and 0 violations in its four
iterations, 758 um of wire and 2,982 vias, and a listing of each net's
wire length and shape count from the three databases was the same file
(md5 531d1c1d...). This is a small design, so it shows no more than that
the router's results do not follow its thread count there; the flow now
routes both levels on ``ROUTE_CORES`` = 14 threads (``flow/flow.mk``).
On T20c's top the 14-thread routing read the 8-thread routing's
violation counts at all nine iterations (section 4) in 45.9 minutes
against 73 (the 8-thread run shared the machine with sign-off S12); its
wires were not compared. The next closing run's partition is to be
compared with P13's counts (20,842, 2,216, 1,384, 26, 10, 10, 0).
The top's sign-off takes 12 jobs instead of 8 (``Makefile``), since its
DRC deck, about 50 minutes on 353 windows at 8 jobs in S10, is its
longest check.

6 Run T20d to GDS and Sign-off S13
==================================

T20d's final stage: the slew ECO swapped 85 drivers (5 pins over after
on its own estimate, worst data 319.7 ps); the timing ECO started from
-73.6 ps of setup and 3.4 ps of hold at SS on the extracted layout and
made 64 setup and 1 hold swaps (its estimate +10.0 / +5.1 ps). The path
behind the -73.6 ps was not read.

Sign-off S13: ``signoff run signoff/asu_top.toml -j 12 --record`` in a
clone at commit 3d6128b, with P12's routed partition and S9, 52 minutes
(drc 3,035 s). ``SIGNOFF FAIL asu_top (not signed off): 25 passed;
failed: routing, lvs, clocks, electrical``. Each of the four failed only
on its pending row: "nothing fails under the pending row
asu_top:routing: remove the row", and the same for ``asu_top:lvs``,
``asu_top:clocks:slew/*`` and ``asu_top:electrical``; the rows are removed (commit
31340d7). Passed among the rest: slack (30 of 30 items), drc (353 of
1,764 windows, 163,434 markers of 18 stock-block rules not judged),
gatesim 22 of 22, mutants 86.7% / 75.0%, coverage 100% / 100%, ir,
rtl, sdc, levels, goals. Figures: setup +10.0 / +196.2 / +294.6 ps, hold
+29.6 / +19.0 / +5.7 ps at SS / TT / FF (func; shift setup +6,464.2 ps
at SS, hold +5.7 ps at FF), register clock pins at most 49.1 ps at TT,
clock skew 93.5 ps, 0 router violations, IR drop 1.23%, power 328.5 mW,
56,957 placed cells, die 173,037 um2. ``runs/signoff.csv`` now holds
S13's top rows.

Flat timing, func mode at SS (``make flat-timing`` in the same clone;
the make stopped at this session's miss, so func at FF and the shift
sessions did not run): setup -3.7 ps on ``pkt_data[1]`` into
``u_spine/u_notch_pins/pkt_data_pin[1]`` (TNS -5.2 ps), hold +16.1 ps,
every boundary path passes (spine to partition +399.3 / +127.1 ps,
partition to spine +419.9 / +60.1 ps), insertion 503.0 ps, tap spread
2.9 ps, skew 107.3 ps setup and 164.7 ps hold against 100 ps, arrival
spread over all sinks 109.4 ps.

With the four rows removed, ``signoff run signoff/asu_top.toml --only
electrical,clocks,routing -j 8 --out build/signoff/s13b`` on T20d in the
same clone at commit 31340d7 printed ``PASS electrical 13 of 13``,
``PASS routing 6 of 6`` and ``PASS clocks 10 of 10`` (``SIGNOFF
PARTIAL``, 3 passed, the rest not run). lvs was not run again.
