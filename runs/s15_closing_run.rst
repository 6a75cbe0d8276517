.. ===========================================================================
.. s15_closing_run.rst : the closing make signoff run S15 (P15, T23)
.. ===========================================================================

=======================================================
Run S15: The Closing ``make signoff`` of Commit b448943
=======================================================

1 How It Ran
============

``make signoff`` ran in a fresh clone of main with ``build/`` a link to
an empty folder, started at 02:43 UTC on commit f24e5d6. At 03:10, while
the partition was in global routing, commit b448943 was pulled into the
clone (fast-forward). It changes the flat timing check's skew reading
(``runs/skew_measure.rst``), adds its test to ``make test``, and changes
documents; no file that a layout stage reads (``rtl/``, ``constraints/``,
``flow/*/config.mk``, ``flow/scripts/``) differs between the two commits,
and no sign-off or check had started. Every result of the run is
therefore the one that commit b448943 gives from a fresh clone. It builds
the partition (layout run P15) and the top (layout run T23) from
synthesis to GDS, runs ``signoff run`` on each level with ``--record``,
and then the project's checks and the hand-off views, the targets side
by side (``SIGNOFF_JOBS`` = 4, ORFS at 8 threads, detailed routing at
``ROUTE_CORES`` = 14, the top's sign-off on 12 jobs). Beside it ran, in
turn: nine flat timing sessions of the skew reading on T22c's and S14's
layouts, three at a time (02:45 to 03:09), one whole flat session of
T22c on commit b448943 (03:10 to 03:19), a CI run in another clone
(03:53 to 04:08), the top's layout picture, and each level's ``signoff
run --release`` once its sign-off had passed. No layout run ran beside
it, and nothing ran beside the partition's detailed routing but the
last two minutes of the whole flat session.

2 Partition: Run P15
====================

The partition's stages, from the ORFS logs of the clone (minutes, ended
at):

=========================  =======  ======
Stage                      Minutes  Ended
=========================  =======  ======
Synthesis                      3.7  02:47
Floorplan                      1.3  02:49
Placement                     10.7  03:00 (placed views 03:01)
Tree                           3.8  03:04
Global routing                12.9  03:17
Detailed routing              35.3  03:52, 0 violations
Fill                           0.7  03:53
Final stage and its ECO       10.2  04:03
GDS                            0.3  04:04
Routed views                   2.0  04:06, one corner a session
=========================  =======  ======

Detailed routing read 20,842, 2,216, 1,384, 26, 10, 10 and 0 violations,
P14's counts, in 35.3 minutes on 14 threads (peak 28.4 GB). The final DEF
has P14's SHA-1 (``973980ef...``): P15 is P12's layout again.

The partition's sign-off (``signoff run signoff/asu_partition.toml -j 4
--record``, 04:04 to 04:52, 48 minutes)::

    SIGNOFF PASS asu_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures equal S14's, and ``--record`` left ``runs/signoff.csv``
unchanged: setup +14.5 / +279.2 / +418.1 ps and hold +15.2 / +12.4 /
+7.3 ps at SS / TT / FF (both modes), register clock pins at most 49.96
ps at TT, port skew 14.7 ps, 0 router violations, the DRC deck clean, IR
drop 0.72%, 75.9 mW, mutants 96.7% / 90.0%, coverage 100% / 100%, gate
simulation 22 of 22, bench 638 cycles a block, 84,907 placed cells, die
27,398 um2 at 51.8%.

``signoff run signoff/asu_partition.toml --release -j 3 --out
build/signoff/release-partition`` (04:52 to 05:53, 61 minutes, beside the
top's flow)::

    SIGNOFF PASS asu_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

3 Top: Run T23
==============

=========================  =======  =========================================
Stage                      Minutes  Ended
=========================  =======  =========================================
Synthesis                      1.9  03:03 (against the placed partition's views)
Floorplan                      1.6  04:10 (started at 04:09, on the routed views)
Placement                     20.9  04:31
Tree                           9.9  04:41
Global routing                 9.6  04:51
Detailed routing              49.4  05:41, 0 violations
Fill                           0.7  05:41
Final stage and its ECO       10.1  05:52 (42 setup and 0 hold swaps)
GDS                            0.6  05:52
=========================  =======  =========================================

Placement is T20c's (SHA-1 of ``3_5_place_dp.odb`` ``cc17570a...``), and
the tree, the global-routed database and the final DEF have T22c's SHA-1
(``f79cb672...``, ``dc786943...``, ``75eab859...``). Global routing put in
241 hold buffers (668,456 um of wire); detailed routing read 16,812,
1,796, 949, 50, 12, 11, 11 and 0 violations, T22c's counts, in 49.4
minutes on 14 threads (peak 18.8 GB); the final ECO swapped 86 drivers for
slew, then started from -72.5 ps and ended at +10.6 ps with 42 setup
swaps, as T22c's did. T23 is T22c's layout.

The project's checks on the final layouts:

- ``check-cells`` (``asu_cell_mix.tcl``): pass; SLVT share partition
  17.7%, top 14.0% (8,019 of 57,344), design 17.2%; hold buffers
  partition 4.7% of cell area (7,562), top 7.3% (6,192), design 5.1%
  (36,440).
- ``check-final-floorplan``: every target met at both levels.
- ``check-scan``: pass; partition 8 chains, 11,044 scan flops, longest
  1,381, 2,826 shift cycles; top 40 chains, 52,419 scan flops, longest
  1,383, 2,830 shift cycles, shift simulation pass.
- ``check-xcheck``: pass.
- ``handoff``: pass in 6 minutes; the pin tables equal the committed
  ``doc/pins/`` files; the top's reference register at SS is
  ``u_spine/u_packet_parser/entries[3].data[58]``, mean clock arrival
  445.8 ps, slew at ``clk`` 126.9 ps with the SDC's driver; the
  partition's 265.7 ps. The standalone ``func`` SDC gives +9.1 ps of setup
  and +27.0 ps of hold at SS in the hand-off's session.
- ``check-flat`` (``make flat-timing``, T23 with P15), every line PASS in
  all four sessions:

==================================  ==================  ==================
Figure (ps)                         SS                  FF
==================================  ==================  ==================
Setup, ``func`` / ``shift``         +10.6 / +3,747.0    +293.1 / +4,900.5
Hold, ``func`` / ``shift``          +16.1 / +16.1       +7.3 / +7.3
Spine to partition, setup / hold    +395.8 / +150.3     +632.3 / +48.2
Partition to spine, setup / hold    +465.7 / +34.2      +670.6 / +13.7
Insertion delay                     522.0               348.4
Global skew                         76.6                80.5
Local skew, setup / hold            96.4 / 96.6         86.7 / 97.2
Tap arrival spread                  3.8                 3.6
==================================  ==================  ==================

OpenSTA's ``report_clock_skew`` reads 103.2 / 150.4 ps at SS and 86.7 /
98.2 ps at FF on the same layout (``runs/skew_measure.rst`` gives why
the check no longer takes it). Each session read 10,475,596 pairs, 0 not
read.

The top's sign-off (``signoff run signoff/asu_top.toml -j 12 --record``,
05:52 to 06:39, 47 minutes)::

    SIGNOFF PASS asu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +10.6 / +198.4 / +295.6 ps and hold +27.0 / +20.2 / +8.5 ps at SS /
TT / FF (both modes), register clock pins at most 46.9 ps at TT, no pin
over the electrical limits, 0 router violations, lvs clean, the DRC deck
clean on 353 of the die's 1,764 windows (163,666 markers of 18 stock-block
rules not judged), IR drop 1.23% (8.6 mV), 329.0 mW, mutants 86.7% /
75.0%, coverage 100% / 100%, gate simulation 22 of 22, the sign-off's own
clock skew figure 73.1 ps and port skew 46.4 ps, mean clock arrival
445.9 / 337.1 / 277.5 ps at SS / TT / FF. ``--record`` wrote the top's
rows of ``runs/signoff.csv`` (setup +10.6 ps, hold +8.5 ps, 329.0 mW).

The table that ends the make::

    make signoff: signoff-partition      pass       48 min
    make signoff: signoff-top            pass       47 min
    make signoff: check-scan             pass       15 min
    make signoff: check-xcheck           pass        0 min
    make signoff: check-flat             pass       19 min
    make signoff: check-cells            pass        0 min
    make signoff: check-final-floorplan  pass        0 min
    make signoff: handoff                pass        6 min
    make signoff: 236 min in all
    make signoff: every target passed

The 236 minutes run from the start at 02:43 to 06:39, in one make.

4 Verdicts
==========

- ``asu_partition``: SIGNOFF PASS; ``--release`` SIGNOFF PASS.
- ``asu_top``: SIGNOFF PASS; ``signoff run signoff/asu_top.toml --release
  -j 12 --out build/signoff/release-top`` (06:40 to 07:23, 43 minutes):
  ``SIGNOFF PASS asu_top: 30 passed; not applicable: frozen, antenna,
  rebuilt, faults``.
- Project checks: every target passed, ``check-flat`` among them.
