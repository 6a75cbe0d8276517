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
