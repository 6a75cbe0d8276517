.. ===========================================================================
.. h1_handoff_views.rst : run H1, the hand-off views of P11 and T13g
.. ===========================================================================

============================================
Run H1: Hand-Off Views of Runs P11 and T13g
============================================

1 Run
=====

Run H1 wrote the hand-off into ``build/handoff`` from the final databases of
the partition of run P11 and the top of run T13g, with
``make handoff-collect FLOW_CORES=2`` (``make handoff`` without its flow
prerequisites, which would have rebuilt the top from the working tree). It
took 6.1 minutes with two jobs, each OpenROAD run on 2 threads and each
``sta`` session on one. The top's LEF and Liberty were written by
``flow/scripts/asu_handoff_views.tcl``, one corner a session.

2 Results
=========

The checks that the run makes printed the lines below.

::

    PASS overlap: 0 outside the die, 0.000 um2 in the notch {364.136 237.6 485.514 356.4},
      0.000 um2 covered twice, 158617.483 of 158617.483 um2 of the L covered
    PASS notch: 0 of 3458 pin and obstruction shapes reach into it
    LEF OUTLINE PASS
    PASS check: asu_partition func standalone SDC gives the project SDC's slack
    PASS check: asu_partition shift standalone SDC gives the project SDC's slack
    PASS check: asu_top func standalone SDC gives the project SDC's slack
    PASS check: asu_top shift standalone SDC gives the project SDC's slack
    PASS sides: 0 of 433 partition signal pins off their side
    PASS sides: 0 of 1358 top signal pins off their side

Each standalone SDC was written at SS and read alone in a fresh ``sta``
session on the delivered netlist, SPEF and Liberty. The slack of the two
sessions is listed below in ps (worst setup, setup TNS, worst hold).

=====================  =======================  =================================
Level, mode            Project SDC              Standalone SDC
=====================  =======================  =================================
partition, ``func``    +52.3546, 0, +15.5446    +52.3546, 0, +15.5446
partition, ``shift``   +6683.0417, 0, +36.9287  +6683.0417, 0, +36.9287
top, ``func``          -30.0208, -52.3239,      -30.0208, -52.3239, +4.3023
                       +4.3023
top, ``shift``         +6461.1059, 0, +18.0878  +6461.1059, 0, +18.0878
=====================  =======================  =================================

The ``func`` figures at SS agree with sign-off S7 (+52.4 and +15.5 ps) and
S10 (-30.0 and +4.3 ps). The ``shift`` hold figures do not: S7 reads
+15.5 ps and S10 +4.3 ps. The project's ``shift`` SDC holds ``scan_en`` at
1 on the port, and in a plain session OpenSTA then passes no rising edge
through a clock gate (record C4). At the partition's worst ``func`` hold
endpoint, ``u_ingress/u_beat_buffer/g_entry[1].data[230]$_DFF_P_/SI``, a
``shift`` session of the standalone SDC found no path, and the register's
clock pin had a falling arrival only (``arrival_max_rise`` -INF). The
standalone SDCs reproduce the project's SDC in this, and time no more.

The reference registers were ``u_value/drain_free_cycles.u_drain/lower_sum[24]``
(partition, mean arrival 279.2 ps at SS) and
``u_spine/read_data_pin[960]`` (top, 424.0 ps). The assumed BUFx4 driver
gives ``clk`` a slew of 100.6 ps at SS at the top's pin, and 38.7 ps at FF
in the session below.

3 Standalone SDC at FF
======================

The SS-written ``func`` SDCs were also read once at FF against the
project's SDC in an FF session. The partition gave the same slack
(+417.5849 / +7.6043 ps). The top did not, since sign-off's FF session takes
the register nearest the FF mean
(``u_spine/u_result_output/rows[3].elements[0].data[10]``, 269.2 ps) and the
standalone SDC keeps the SS one:

::

    INFO  setup worst standalone     163.8005 ps, project SDC     158.1102 ps
    INFO  hold worst  standalone       5.7937 ps, project SDC       5.7937 ps
    MISS check: asu_top func standalone SDC times differently from the project SDC

4 Checks on Bad Inputs
======================

Each check of the hand-off was run once on a bad input and failed with
exit status 1. The inputs, listed below, were scratch copies outside the
repository.

=====  =====================================================================
Input  Change
=====  =====================================================================
A      Top LEF with one ``OVERLAP`` rectangle over the whole die
B      Top LEF with no ``OVERLAP`` and every layer obstructed over the die
C      T13g with ``clk`` 4 um west of the axis and ``pkt_valid`` on the
       north edge
D      P11 with ``pt_valid`` on the north edge
=====  =====================================================================

The checks printed these lines:

::

    A  MISS overlap: 0 outside the die, 14419.706 um2 in the notch {364.136 237.6 485.514 356.4},
         0.000 um2 covered twice, 173037.190 of 158617.483 um2 of the L covered
       LEF OUTLINE MISS (1)
    B  MISS overlap: 0 OVERLAP rectangles
       MISS notch: 15 of 3443 pin and obstruction shapes reach into it  OBS LVTN {0.0 0.0 485.514 356.4}; ...
       LEF OUTLINE MISS (3)
    C  MISS sides: 2 of 1358 top signal pins off their side  clk (south, M7) should be on the south
         edge on M7 at the spine axis; pkt_valid (north, M5) should be on the notch's south-facing edge
       PIN TABLE MISS top (1)
    D  MISS sides: 1 of 433 partition signal pins off their side  pt_valid (north, M5) should be on
         the east edge
       PIN TABLE MISS partition (1)

5 Findings
==========

OpenROAD's LEF reader drops the rest of an ``OBS`` after a layer that the
technology LEF does not define. The kit's technology LEF has ``OVERLAP``
commented out, so with the ``OVERLAP`` shapes first the top's abstract read
back with no obstruction at all. They now come last, and the abstract reads
back with two obstructions on each of the implants and M1 to M9, after one
ODB-0176 warning. ``write_abstract_lef -bloat_occupied_layers`` also
obstructed the bump layer Pad over the whole die, only because of the
notch's own obstruction on it, so the views script drops the notch's
obstructions in its session first.

6 Not Done
==========

``make handoff`` itself and ``make pin-tables`` were not run, because their
prerequisites would rebuild both levels from this tree. ``doc/pins`` was
written by the commands of ``pin-tables`` on the same databases. The delivered LEF was read
back in OpenROAD but not in another tool, and no chip-level DRC or LVS was
run on the GDS.
