.. ===========================================================================
.. s11_closing_run.rst : the closing make signoff run (S11, P13, T18)
.. ===========================================================================

==================================================
Run S11: The Closing ``make signoff``
==================================================

1 How It Ran
============

``make signoff`` ran in a fresh clone of the repository with ``build/`` a
link to an empty folder, started at 04:59 UTC on commit 8c6beac.
 It
builds the partition (layout run P13) and the top (layout run T18) from
synthesis to GDS, runs ``signoff run`` on each level with ``--record``,
and then the project's checks and the hand-off views, the targets side
by side (``SIGNOFF_JOBS`` = 4, ORFS at 8 threads).

Three commits were pulled into the clone while it ran, each before any
stage that reads what it changes had started:

==========  ===========  ======================================  ===========================
Commit      Pulled at    Changes                                 The run was at
==========  ===========  ======================================  ===========================
584ec62     05:15        top tree script (launch registers)      partition floorplan
7daa5cc     06:11        top tree script (gate copies), the      partition detailed routing
                         top's leaf clusters (``CTS_ARGS``)
ec8f3d9     06:29        top placement repair wire bound         partition detailed routing
                         (``ASU_MAX_WIRE_LENGTH``)
4e2dd64     08:51        top detailed routing iteration bound    top tree stage (08:37 to
                         (``DETAILED_ROUTE_END_ITERATION``)      08:52)
dc9be36     08:57        bound 12, routing ECO hook after        top global routing
                         detailed routing, one round
606f7a6     10:39        ECO hook off by default (rounds 0)      top detailed routing, its
                                                                 third iteration
2f9cf82     11:17        routing bound back to 20 (dd78fcc),     top final stage
                         records
==========  ===========  ======================================  ===========================

The top's synthesis had ended at 05:35, before 7daa5cc and ec8f3d9; it
reads neither ``CTS_ARGS`` nor ``ASU_MAX_WIRE_LENGTH``, and ORFS does not
count the configuration file among synthesis inputs. The tree stage read
the configuration at 08:37, before 4e2dd64. The make call that runs
global and detailed routing read it at 08:52, with 4e2dd64 in and before
dc9be36, and its steps kept those settings: detailed routing ran with the
bound of 20 iterations (its command line in the log says
``-droute_end_iter 20``) and without the hook of dc9be36, which therefore
never ran in this run. Commit dd78fcc sets the bound back to 20, so that
the configuration in the repository is the one that ran; the hook that
it names only reports with its rounds at 0 and changes no layout. Every
stage's result is therefore the one that commit dd78fcc gives. The top's
placement came out byte for byte that of run T17 (the same SHA-1 of
``3_5_place_dp.odb`` in both logs), and so did its tree
(``4_1_cts.odb``), so T17's detailed-routing trial foretold this run's
first six iterations, to the same counts.

2 Partition: Run P13 and Its Sign-off
=====================================

The partition's stages, from the ORFS logs of the clone (minutes):

=====================  =======  =====================================
Stage                  Minutes  Ended
=====================  =======  =====================================
Synthesis                  6.1  05:05
Floorplan                  2.6  05:09
Placement                 19.5  05:29 (placed views 05:31)
Tree                       7.1  05:36
Global routing            22.3  05:58
Detailed routing          92.9  07:31, 0 violations
Fill                       1.7  07:33
Final stage and its ECO   17.1  07:50 (140 slew swaps)
GDS                        0.8  07:51
Routed views               4.8  07:56, one corner a session
Sign-off                  77.4  09:14
=====================  =======  =====================================

Detailed routing took 93 minutes against P12's 67, beside run T17's
routing trial on 6 more threads. Every stage up to the tree wrote the
same database as P12's (the same SHA-1 of ``4_1_cts.odb``); global
routing's database differs in its hash, and detailed routing began at
the same 20,842 violations and ended clean as P12's did.

``signoff run signoff/asu_partition.toml -j 4 --record``::

    SIGNOFF PASS asu_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures equal sign-off S9's on P12 to the last digit, and the
partition's rows of ``runs/signoff.csv`` that it wrote are unchanged:
setup +14.5 / +279.2 / +418.1 ps and hold +15.2 / +12.4 / +7.3 ps at SS /
TT / FF (both modes), 0 slew pins (worst 311.5 ps at SS), register clock
pins at most 49.96 ps at TT, port skew 14.7 ps, routing with 0 router
violations, the DRC deck clean on its windows, IR drop 0.72%, 75.9 mW,
mutants 96.7% / 90.0%, coverage 100% / 100%, gate simulation 22 of 22,
bench 638 cycles a block, 84,907 placed cells, die 27,398 um2 at 51.8%.

3 The Routing ECO Hook
======================

``flow/scripts/asu_top_route_eco.tcl`` runs after the top's detailed
routing (``POST_DETAIL_ROUTE_TCL``). It reads the router's final report
and, with ``ASU_ROUTE_ECO_ROUNDS`` above 0, destroys the wires of the
nets in each marker and of every net with a pin within 1 um of one, and
routes them again by one more ``detailed_route``. Its parser was checked
on T17's fifth-iteration report (62 markers, 960 nets within the halo),
on an empty report (0 markers, nothing done) and on a missing one (the
hook stops with an error).

Its routing was tried on a copy of T13g's clean routed database, with a
report of two made-up markers at the spine's south edge: 116 nets lost
their wires. The one ``detailed_route`` (6 threads, beside the closing
run's routing) took 7.7 minutes for pin access, then 22.7 minutes for
its first iteration, which ended at 97 violations; its second iteration
stood at 46 after 16 minutes and was stopped. The router works on the
whole die in each iteration, so a round costs as much as the routing's
own later iterations or more, and on this clean routing it had made 46
or more violations where there had been none. The rounds therefore stay at 0 in the configuration; the
hook reports the violations and changes nothing.

4 Top: Run T18
==============

Stage times from the clone's ORFS logs:

=====================  =======  ==============================================
Stage                  Minutes  Ended, outcome
=====================  =======  ==============================================
Synthesis                  4.2  05:35 (beside the partition's tree stage)
Floorplan                  5.0  08:01 (after the partition's routed views)
Placement                 36.0  08:37, byte for byte T17's
Tree                      15.0  08:52, byte for byte T17's: insertion
                                520.4 ps, skew 55.5 ps, tap spread 0.2 ps
Global routing            22.0  09:14, 0 overflow
Detailed routing         120.1  11:15, 5 violations after 20 iterations
Fill, final stage, GDS    22.0  11:37; the final ECO made 5 setup and 2
                                hold swaps (its own estimate +10.0 / +5.0 ps)
=====================  =======  ==============================================

Detailed routing, violations by iteration: 14,530, 1,424, 851, 88, 62,
62, 34, 29, 9, 9, 9, 1, 1, 1, 1, 1, 48, 7, 5, 5. The five left lie at the
spine's south edge under the read data pins: one M4 short between VDD
and ``net14667`` at (167.84, 1.34) um, and four M5 end-of-line spacings
between ``rd0_data[206]`` and ``rd0_data[215]`` at (167.90, 0.30) um,
0.3 um from the die's edge, where the port pins stand at 24.3 a micron.

The project's checks on the final layouts, run by the same ``make
signoff``:

- ``check-cells``: pass. SLVT share partition 17.7%, top 14.1%, design
  17.2% (limit 32%); hold buffers 4.7%, 7.2% and 5.1% of cell area
  (limit under 10%).
- ``check-final-floorplan``: failed at the top on the scan legs of the
  32 partition chains, because the check still required no flop between
  ``scan_in[k]`` and the partition, where the RTL now puts one spine
  register at each end (``u_spine/u_scan_pins``). The check is corrected
  (commit after dd78fcc): on T18's final database it passes (every
  target met, spine chains 0 to 7 of 1,022 and 1,023 flops), and on
  T13g's, which has no such registers, it fails (after 0 flops). The
  partition's half passed in the run (chains of 1,380 and 1,381 flops,
  51.8% utilization).
- ``handoff``: pass, 10 minutes (both levels' views, standalone SDCs read
  back alone with the same slack, pin tables with the side check, the
  top's LEF with the L as OVERLAP and its outline check).
- ``check-flat`` (``make flat-timing`` on T18 with P13, func mode):

  ::

      MISS setup func  slow    worst      -0.2 ps  (pkt_data[0] -> u_spine/u_notch_pins/pkt_data_pin[0])
      PASS hold  func  slow    worst      14.9 ps
      PASS insertion delay func  slow      510.4 ps  (limit 590)
      INFO  clock arrival spread over all sinks    77.5 ps
      MISS clock skew setup func  slow      110.7 ps  (limit 100)
      MISS clock skew hold  func  slow      151.5 ps  (limit 100)
      PASS tap arrival spread func  slow        5.6 ps  (limit 15)
      PASS setup func  fast    worst     277.4 ps
      PASS hold  func  fast    worst       6.2 ps
      PASS insertion delay func  fast      334.2 ps  (limit 590)
      PASS clock skew setup func  fast       70.5 ps  (limit 100)
      PASS clock skew hold  func  fast       97.6 ps  (limit 100)
      PASS tap arrival spread func  fast        4.8 ps  (limit 15)

  Across the boundary at SS: spine to partition +391.3 / +119.2 ps,
  partition to spine +444.2 / +46.9 ps, ``pt`` paths +662.5 / +46.9 ps
  (setup / hold), inside each partition +14.5 / +16.1 ps, inside the
  spine +10.0 / +14.9 ps.

``signoff run signoff/asu_top.toml -j 8 --record`` started at 11:37. Its
lines up to this record's revision:

::

    OPEN  electrical   7 of 13 items passed, 475 s
            fail slew/func/SS: 1 pins over; worst wire13786/A 0.3578 ns (at most 0.32)
    FAIL  slack        30 of 31 items passed, 482 s
            fail pending/*: nothing fails under the pending row asu_top:slack: remove the row
    PASS  coverage     11 of 11 items passed, 1268 s

and PASS for lock, placement, size, design, structure, grid, crossings,
bench, equiv, parasitics, macros and corners. Its timing reports give
setup +10.0 / +198.7 / +296.6 ps and hold +14.9 / +12.8 / +6.2 ps at SS /
TT / FF in ``func`` (``shift`` setup +6,468.5 ps at SS, hold the same as
``func``); the worst setup path runs from ``u_spine/command_op_q[1]`` to
``u_spine/command_pins[2].u_command_pins/cmd_data[20]``. The row
``asu_top:slack`` is removed from ``signoff/pending``.

Later lines of the same run, before this record's last revision::

    PASS  power        3 of 3 items passed, 1616 s
    PASS  rtl          6 of 6 items passed, 1842 s
    PASS  exceptions   3 of 3 items passed, 1911 s
    PASS  constrained  19 of 19 items passed, 1912 s
    OPEN  clocks       8 of 10 items passed, 1912 s
            fail slew/func/TT: 67.258 ps (at most 60), u_spine/u_notch_pins/pkt_valid_pin$_DFF_P_/CLK; 10 of 8243 pins over
    PASS  sdc          20 of 20 items passed, 1914 s
    FAIL  lvs          6 of 7 items passed, 2153 s
            fail shorts: 1 shorts: VDD to net14667
    FAIL  routing      4 of 8 items passed, 2560 s
            fail rules/Lef58EolKeepOut/M5: 3 ... rd0_data[206] and rd0_data[215] at 167.904 0.312 um, ...
            fail rules/Lef58SpacingEndOfLine/M5: 1 ... rd0_data[206] and rd0_data[215] at 167.916 0.312 um
            fail rules/Short/M4: 1 ... VDD and net14667 at 167.892 1.353 um

The clock-pin reading on placement parasitics (section 2 of
``t16_top_tree_launch.rst``: 0 pins over 60 ps, worst 59.1 ps) did not
hold once extracted: 10 pins of the hub's leaves read up to 67.3 ps. The
LVS short is the M4 router violation. ``check-flat`` in ``shift`` mode:
setup +3,865.6 / +4,990.1 ps and hold +14.9 / +6.2 ps at SS / FF, the same
skew misses at SS as in ``func``. ``check-scan`` passed: the partition's
8 chains (11,044 flops) and the top's 40 chains (52,419 flops, 2,830
shift cycles) traced and shifted.

The pin tables that ``handoff`` wrote from the final layouts
(``build/handoff/*/asu_*_pins.csv``) are identical to the committed
``doc/pins/`` files, so those stand for P13 and T18 as they are.

A ``make pin-tables`` started by hand in the clone at 11:53, after the
pulls, found the top's configuration newer than its tree stage and began
to rebuild the top from the tree: it rewrote ``4_1_cts.odb`` and
``4_cts.odb`` (the same SHA-1, f229e26d, as the run's own) and the log of
global routing, and was stopped at 12:13 in global routing, before it
wrote any database after the tree. The final databases, GDS, netlists
and SPEF of the run are those of 11:14 to 11:37. A later ``make signoff``
in this clone would likewise redo the top from its tree stage, since the
configuration's content changed after that stage ran.
