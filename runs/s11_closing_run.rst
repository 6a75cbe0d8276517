.. ===========================================================================
.. s11_closing_run.rst : the closing make signoff run (S11, P13, T18)
.. ===========================================================================

==================================================
Run S11: The Closing ``make signoff``
==================================================

1 How It Ran
============

``make signoff`` ran in a fresh clone of the repository with ``build/`` a
link to an empty folder, started at 04:59 UTC on commit 8c6beac. It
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
4e2dd64     08:51        top detailed routing iteration bound    top tree stage, just begun
                         (``DETAILED_ROUTE_END_ITERATION``)
==========  ===========  ======================================  ===========================

The top's synthesis had ended at 05:35, before 7daa5cc and ec8f3d9; it
reads neither ``CTS_ARGS`` nor ``ASU_MAX_WIRE_LENGTH``, and ORFS does not
count the configuration file among synthesis inputs. The tree stage read
the configuration before 4e2dd64, whose one setting only detailed
routing reads. Every stage therefore ran once, on what commit 4e2dd64
gives it. The top's placement came out byte for byte that of run T17
(the same SHA-1 of ``3_5_place_dp.odb`` in both logs), so T17's
detailed-routing trial foretold this run's first iterations.
