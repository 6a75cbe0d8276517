.. ===========================================================================
.. c5_ci_duration.rst : run C5, the duration of CI before and after
.. ===========================================================================

=================================
Run C5: Duration of CI
=================================

1 Runs
======

Each run below is ``.ci/run`` in a fresh clone of the repository with an
empty HOME, started as

::

    env -i PATH="$PATH" FLOW_HOME="$FLOW_HOME" PDK_ROOT="$PDK_ROOT" \
        PYTHON_EXE="$PYTHON_EXE" HOME=$(mktemp -d) ./.ci/run

The machine has 15 cores and 47 GB and was shared with other flow and
sign-off runs throughout (a partition detailed route on 8 threads, a whole
sign-off run with its DRC deck, hand-off sessions). The busy cores of
other processes were sampled every 15 s. The run before the changes was
made on commit 6257985 and the final run on commit 60eedb5 with the
changes of this record. What CI builds is the same on both commits: the
later commits move the partition's wire bound of 130 um into its
configuration and change the top's placement scripts, which CI does not
run, and the partition's and the top's synthesized netlists of the two runs
are equal byte for byte. Times are taken from the ORFS logs, the sign-off
reports and the sampled process list. Both runs ended with
``ci: 2 passed, 0 failed``.

2 Where the time went
=====================

Before the changes the tests ran one after the other, and the flow ran its
stages as one chain. The run took 31.9 minutes, with other processes on
7.8 cores on average (11.8 at most). The table gives each part.

==========================================  ==============================
Part                                        Before (minutes from the start)
==========================================  ==============================
``make test``                               0.0 to 6.8
``--only lock,design,bench``, partition     6.8 to 7.8 (bench 55 s)
``--only lock,design,bench``, top           7.8 to 8.7 (bench 63 s)
``--only mutants -j 4``, top                8.7 to 18.4 (566 s)
``--only mutants -j 4``, partition          18.4 to 27.6 (558 s)
Partition synthesis                         0.0 to 4.8 (Yosys 4:14)
Partition floorplan                         4.8 to 6.8
Partition placement                         6.8 to 23.6
``flow/check_floorplan.tcl``                under 0.1
Placed views, three corners in turn         23.6 to 25.3
Top synthesis                               25.3 to 28.6 (Yosys 2:40)
``--early``, placed partition               28.6 to 30.6 (``sdc`` 126 s)
``--early``, synthesized top                30.8 to 31.9 (``sdc`` 68 s)
==========================================  ==============================

Placement took 16.9 minutes: 0:20 and 0:21 for the two steps that only
load the design, 8:05 for global placement, 1:25 for design repair and
6:21 for detailed placement with its repair hook. The flow's chain
decided the duration. Most of its stages run on one thread.

3 Causes and changes
====================

The function checks ran as four sign-off sessions in turn, and coverage
was not run. Each level now runs ``--only
lock,design,bench,coverage,mutants -j 4`` as one session, the two side by
side and beside ``make test``, which ``make ci-tests`` runs as a parallel
make of three jobs.

The top's synthesis waited for the placed partition's views, although it
reads only the partition's ports from them. CI now writes views from the
partition's floorplan and synthesizes the top beside the placement. The
netlist was equal byte for byte to the one made against the placed views,
on commits 9f3f888 and 6257985. ``signoff --early`` on the top still takes
the placed partition's views. The views of each stage are written one
corner a session, the three side by side (0.4 minutes in place of 1.7).

Under a parallel make, ORFS's one rule for ``1_2_yosys.v`` and
``1_2_yosys.sdc`` starts the synthesis twice in one work folder, and two
Yosys sessions were seen writing one log in a scratch run with ``-j2``.
Every ORFS call of ``flow/flow.mk`` now runs as a serial make.

CI's placement runs in ``build/ci`` with settings of its own, so that no
sign-off layout is built with them. The first three were timed on the
partition of commit 9f3f888 or 6257985, each with the settings of the
rows above it, as two sessions side by side on 4 threads each.

=======================  ===========================================  ===============================
Setting                  Value                                        Time
=======================  ===========================================  ===============================
No routability rounds    ``GPL_ROUTABILITY_DRIVEN=0``                 global placement 340 s to 298 s
Slow corner alone        ``CORNERS=slow``                             global placement 299 s to 229 s
One timing-driven round  ``-timing_driven_net_reweight_overflow 64``  global placement 298 s to 195 s
No wirelength passes     ``ENABLE_DPO=0``                             66 s of detailed placement
Supply check apart       ``ASU_GRID_CHECK_APART=1``                   133 s of the repair hook
=======================  ===========================================  ===============================

The last two were timed in one session on 8 threads. The five routability
rounds never reached their target, and each started again from one
snapshot. With the slow corner alone the stages load half the Liberty, and
the second timing-driven round had inserted one buffer.

The timing-driven rounds repair and time the whole netlist on one thread,
which is where global placement spends most of its time. The supply check
(``check_power_grid`` on VDD and VSS) now runs on the placed database in
a session of its own, beside the early checks, and fails on a cut supply
as it did in the stage: with one of VDD's special wires removed in a
scratch copy it stopped with ``[ERROR PSM-0069] Check connectivity failed
on VDD`` and exit status 1. The placed partition still meets every target
of ``flow/check_floorplan.tcl`` (48.0% placed, 54.3% with the planned
growth, as before).

4 Results
=========

Seven runs were made, the first before the changes and the others as they
went in (runs 1 to 3 on commit 6257985, 4 and 5 on e5b767f, 6 on 60eedb5).
The table gives their duration and the busy cores of other processes.

=====  ====================================================  ========  ============
Run    Changes in                                            Minutes   Other cores
=====  ====================================================  ========  ============
0      none (commit 6257985)                                 31.9      7.8
1      sessions, ``build/ci``, floorplan views, two of the   27.3      4.5
       placement settings
2      slow corner, tests at ``nice -n 10``                  22.4      6.2
3      slow corner in the floorplan, sessions on 3 cores     23.3      7.6
4      one timing-driven round, sessions on 4 cores          26.7      8.7
5      supply check apart                                    29.6      9.3
6      tests at normal priority (final)                      21.1      6.9
=====  ====================================================  ========  ============

In run 5 the tests at the lower priority yielded to the other processes
and ended 3.8 minutes after the flow, so the priority was dropped. The
table below compares the final run with the run before the changes.

==========================================  =================  ======================
Part                                        Before             After (run 6)
==========================================  =================  ======================
``make test``                               6.8                15.8, beside the
                                                               sessions
Function session, partition                 6.8 to 27.6 in     13.3 (bench 174 s,
                                            four sessions in   coverage 181 s,
                                            turn, no coverage  mutants 796 s)
Function session, top                       as above           13.0 (bench 161 s,
                                                               coverage 194 s,
                                                               mutants 780 s)
Partition synthesis                         4.8                8.3 (Yosys 7:31 at
                                                               76% of a core)
Partition floorplan                         1.9                2.1
Partition placement                         16.9               8.2
Floorplan views, then top synthesis         3.3 after the      4.6 beside the
                                            placed views       placement
Placed views                                1.7                0.4
Supply check                                in placement       2.3
``--early``, placed partition               2.0                2.2
``--early``, synthesized top                1.1                1.7
Whole run                                   31.9               21.1
==========================================  =================  ======================

Placement in run 6 took 0:16 and 0:16 for the two loading steps, 4:26 for
global placement, 0:46 for design repair and 1:43 for detailed placement.
The partition's synthesis is now the longest stage of the chain. It ran
slower than before, beside the two sessions, and waited for a core a
quarter of the time.

5 Not checked
=============

No run was made on an idle machine, and the durations moved by several
minutes with the load of other processes. The final run met the 20 minutes
aimed at only within about a minute. CI's placed partition is not the
sign-off layout's, since its settings differ, and CI judges its
constraints, taps, floorplan targets and supplies, never its slack. CI does
not compare the top's netlist from the floorplan views with one from the
placed views on each landing. The ``lock`` check reads N/A in a clone
outside the project's working folder, before and after the changes.
