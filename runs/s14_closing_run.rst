.. ===========================================================================
.. s14_closing_run.rst : the closing make signoff run S14 (P14, T21)
.. ===========================================================================

=======================================================
Run S14: The Closing ``make signoff`` of Commit 3cb3577
=======================================================

1 How It Ran
============

``make signoff`` ran in a fresh clone of commit 3cb3577 with ``build/``
a link to an empty folder, started at 20:27 UTC. No commit was pulled
into the clone. It builds the partition (layout run P14) and the top
(layout run T21) from synthesis to GDS, runs ``signoff run`` on each
level with ``--record``, and then the project's checks and the hand-off
views, the targets side by side (``SIGNOFF_JOBS`` = 4, ORFS at 8
threads, detailed routing at ``ROUTE_CORES`` = 14, the top's sign-off on
12 jobs). Beside it ran the tree-balance trial T22
(``t22_top_clock_balance.rst``) on 8 threads, the partition's
``signoff run --release``, a sign-off run of T22c's timing checks, T22c's
flat timing and a CI run in another clone.

At 23:27 the kernel stopped the top's detailed routing in its second
iteration (``Out of memory: Killed process ... (openroad.bin)``, 17.0 GB
resident), when the processes beside it had taken the rest of the
machine's 47 GB; the make then ended after 180 minutes with the
partition's sign-off passed and the top's targets not made. The CI run
and T22c's flat timing were stopped, and at 23:37 the same clone's make
took up the remaining targets (``make -k -j4 signoff-top check-scan
check-flat check-cells check-final-floorplan handoff``, then
``signoff-table``): ORFS found every stage up to the top's tree current,
ran the top's global routing again and went on from there. The
partition's GDS was written again by that make (the merge step only):
against P12's GDS it differs in 227 date records and in no other record
of its 11,606,312.

2 Partition: Run P14
====================

The partition's stages, from the ORFS logs of the clone (minutes, ended
at):

=========================  =======  ======
Stage                      Minutes  Ended
=========================  =======  ======
Synthesis                      3.9  20:31
Floorplan                      1.0  20:33
Placement                     10.0  20:44 (placed views 20:45)
Tree                           4.0  20:48
Global routing                14.6  21:03
Detailed routing              41.6  21:45, 0 violations
Fill                           0.7  21:45
Final stage and its ECO        8.0  21:53
GDS                            0.3  21:54
Routed views                   2.7  21:57, one corner a session
=========================  =======  ======

Detailed routing read 20,842, 2,216, 1,384 ... 10, 10, 0 violations, the
counts of P12 and P13, in 41.6 minutes on 14 threads against P13's 92.9
on 8. The tree database has P12's SHA-1 (``286c6858...``), and the final
DEF and netlist are byte for byte P12's; P14 is P12's layout.

The partition's sign-off (``signoff run signoff/asu_partition.toml -j 4
--record``, 21:53 to 22:43, 50 minutes)::

    SIGNOFF PASS asu_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures equal S9's and S11's to the last digit, and ``--record`` left
``runs/signoff.csv`` unchanged: setup +14.5 / +279.2 / +418.1 ps and hold
+15.2 / +12.4 / +7.3 ps at SS / TT / FF (both modes), no slew pin over
(worst 311.5 ps at SS), register clock pins at most 49.96 ps at TT, port
skew 14.7 ps, 0 router violations, the DRC deck clean, IR drop 0.72%,
75.9 mW, mutants 96.7% / 90.0%, coverage 100% / 100%, gate simulation 22
of 22, bench 638 cycles a block, 84,907 placed cells, die 27,398 um2 at
51.8%.

``signoff run signoff/asu_partition.toml --release -j 3 --out
build/signoff/release-partition`` (22:49 to 23:51, 62 minutes, beside
the top's flow)::

    SIGNOFF PASS asu_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

3 Top: Run T21
==============

=========================  =======  =========================================
Stage                      Minutes  Ended
=========================  =======  =========================================
Synthesis                      2.1  20:47 (against the placed partition's views)
Floorplan                      1.5  22:00 (started at 21:58, on the routed views)
Placement                     23.8  22:24
Tree                          11.1  22:35
Global routing                 ~11  22:46
Detailed routing              40.7  23:27, stopped by the kernel (out of memory)
Global routing again           7.9  23:46
Detailed routing              49.3  00:35, 0 violations
Fill                           0.7  00:36
Final stage and its ECO        9.5  00:45 (64 setup and 1 hold swaps)
GDS                            0.6  00:46
=========================  =======  =========================================

Placement and tree are T20c's: the same SHA-1 of ``3_5_place_dp.odb``
(``cc17570a...``) and of ``4_1_cts.odb`` (``09fbf984...``). Global
routing gave the same wire length (667,952 um) and 197 hold buffers as
T20d's, with another checksum of its database; detailed routing read
17,298, 1,818, 994, 72, 10, 9, 9 and 0 violations, T20d's counts, and
the final ECO started from -73.6 ps and ended at +10.0 ps with 64 setup
and 1 hold swaps, as T20d's did. T21 is T20d's layout.

The project's checks on the final layouts:

- ``check-cells`` (``asu_cell_mix.tcl``): pass; SLVT share partition
  17.7%, top 14.1% (8,040 of 56,957), design 17.2%; hold buffers
  partition 4.7% of cell area (7,562), top 7.3% (6,210), design 5.1%
  (36,458).
- ``check-final-floorplan``: every target met at both levels.
- ``check-scan``: pass; partition 8 chains, 11,044 scan flops, longest
  1,381, 2,826 shift cycles; top 40 chains, 52,419 scan flops, longest
  1,383, 2,830 shift cycles, shift simulation pass.
- ``check-xcheck``: pass.
- ``handoff``: pass in 6 minutes; the pin tables equal the committed
  ``doc/pins/`` files; the top's reference register at SS is
  ``u_spine/partition_rd_data[499]``, mean clock arrival 421.2 ps, slew
  at ``clk`` 128.0 ps with the SDC's driver; the partition's 265.7 ps.
- ``check-flat`` (``make flat-timing``, T21 with P14): func at SS setup
  -3.7 ps on ``pkt_data[1]`` into ``u_spine/u_notch_pins/pkt_data_pin[1]``
  (TNS -5.2 ps), hold +16.1 ps, every boundary path met (spine to
  partition +399.3 / +127.1 ps, partition to spine +419.9 / +60.1 ps),
  insertion delay 503.0 ps, tap spread 2.9 ps, arrival spread 109.4 ps,
  skew 107.3 ps setup and 164.7 ps hold (misses); func at FF setup
  +279.6 ps, hold +5.7 ps, insertion 329.2 ps, skew 86.5 ps setup and
  118.0 ps hold (miss).

The top's sign-off (``signoff run signoff/asu_top.toml -j 12 --record``,
00:46 to 01:37, 50 minutes)::

    SIGNOFF PASS asu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures equal S13's on T20d, and ``--record`` left
``runs/signoff.csv`` unchanged: setup +10.0 / +196.2 / +294.6 ps and hold
+29.6 / +19.0 / +5.7 ps at SS / TT / FF (both modes), register clock pins
at most 49.1 ps at TT, no pin over the electrical limits, 0 router
violations, lvs clean, the DRC deck clean on 353 of the die's 1,764
windows (163,434 markers of 18 stock-block rules not judged), IR drop
1.23%, 328.5 mW, mutants 86.7% / 75.0%, coverage 100% / 100%, gate
simulation 22 of 22, the sign-off's own clock skew figure 93.5 ps. The
standalone SDC of ``func`` gives the project SDC's slack (+10.0 ps setup,
+29.6 ps hold at SS).

The table that ends the make (the second make's; the partition's rows
are the first's)::

    make signoff: signoff-partition      pass       50 min
    make signoff: signoff-top            pass       50 min
    make signoff: check-scan             pass       17 min
    make signoff: check-xcheck           pass        0 min
    make signoff: check-flat             fail       18 min
    make signoff: check-cells            pass        0 min
    make signoff: check-final-floorplan  pass        0 min
    make signoff: handoff                pass        6 min
    make signoff: 310 min in all
    make signoff: failed or not run: check-flat

The 310 minutes run from the first make's start at 20:27 to 01:37, the
10-minute gap and the stopped routing included.

4 Verdicts
==========

- ``asu_partition``: SIGNOFF PASS; ``--release`` SIGNOFF PASS.
- ``asu_top``: SIGNOFF PASS; ``signoff run signoff/asu_top.toml --release
  -j 12 --out build/signoff/release-top`` (01:37 to 02:26, 49 minutes):
  ``SIGNOFF PASS asu_top: 30 passed; not applicable: frozen, antenna,
  rebuilt, faults``.
- Project checks: all pass but ``check-flat`` (flat setup -3.7 ps at SS;
  skew 107.3 / 164.7 ps at SS and 118.0 ps hold at FF against 100 ps).
  The block is therefore not signed off as a whole.
