.. ===========================================================================
.. runs/README.rst : table of flow runs
.. ===========================================================================

====================
Morioka-ASU Runs
====================

Each flow run that decided something is listed below, failed ones too, with
the stage that it reached. Slack is at SS with 5% OCV and 30 ps setup
uncertainty, with scan flops and clock gates in. Before a clock tree the
clocks are ideal, and hold, global-route overflow and DRC are not run, so
those columns say so. After the tree the clocks are propagated, and hold is
the worst of SS and FF. Routed runs give sign-off's figures from extracted
parasitics. Cells count the placed standard cells without taps. Area is
the design area in um2 that ``report_design_area`` gives on the run's
database. It counts standard cells, taps and macros without fill cells,
and at the top each partition instance at its full outline. The RTL and
flow of each run are given in its record.

.. list-table::
   :header-rows: 1
   :widths: 6 9 10 9 9 8 8 8 8 9 16

   * - Run
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - P1
     - partition
     - placed
     - +69.8
     - 0
     - not run
     - not run
     - not run
     - 80,855
     - 11,324 (cells only)
     - ``p1_partition_place.rst``
   * - P2
     - partition
     - placed
     - +78.3
     - 0
     - not run
     - not run
     - not run
     - not counted
     - not recorded
     - ``p3_partition_place.rst``
   * - P3
     - partition
     - placed
     - +93.8
     - 0
     - not run
     - not run
     - not run
     - see record
     - not recorded
     - ``p3_partition_place.rst``
   * - P4
     - partition
     - placed
     - +99.3
     - 0
     - not run
     - not run
     - not run
     - 75,691
     - 12,450
     - ``p4_partition_place.rst``
   * - P5
     - partition
     - placed
     - +73.9
     - 0
     - not run
     - not run
     - not run
     - see record
     - 12,461
     - ``p5_partition_density.rst``
   * - P6
     - partition
     - stock clock tree
     - +31.8
     - 0
     - -202.6 (SS)
     - not run
     - not run
     - see record
     - 13,080
     - ``p6_partition_cts.rst``
   * - T1
     - top
     - stopped in placement repair
     - -336
     - see record
     - not run
     - not run
     - not run
     - not taken
     - not recorded
     - ``t1_top_place.rst``
   * - T2
     - top
     - placed
     - -7.5
     - -14.4
     - not run
     - not run
     - not run
     - not taken
     - not recorded
     - ``t2_top_place.rst``
   * - T3
     - top
     - placed
     - -9.9
     - -14.6
     - not run
     - not run
     - not run
     - not taken
     - not recorded
     - ``t2_top_place.rst``
   * - T4
     - top
     - placed, supply check failed
     - +2.4
     - 0
     - not run
     - not run
     - not run
     - 45,745
     - not recorded
     - ``t2_top_place.rst``, ``t5_top_place.rst``
   * - T5
     - top
     - placed
     - -0.7
     - -0.7
     - not run
     - not run
     - not run
     - 45,700
     - 124,660
     - ``t5_top_place.rst``
   * - P7
     - partition
     - clock tree
     - +20.8
     - 0
     - +14.7 (FF)
     - not run
     - not run
     - see record
     - not recorded
     - ``p7_partition_cts.rst``
   * - P7
     - partition
     - routed, sign-off S1
     - +45.3
     - 0
     - +4.5 (FF)
     - 0
     - 0
     - 85,859
     - 13,532
     - ``p7_partition_route.rst``
   * - T6
     - top
     - H-tree, no repair
     - -22.0
     - -309.6
     - -150.4 (SS)
     - not run
     - not run
     - see record
     - 124,980
     - ``t6_top_cts.rst``
   * - P8
     - partition
     - slew ECO, stopped
     - not read
     - not read
     - not read
     - not run
     - 1,331,676 at stop
     - see record
     - not recorded
     - ``p8_partition_eco.rst``
   * - T7
     - top
     - routed, no repair
     - -2,690.6 (flat)
     - -1,006,946 (flat)
     - -1,090.1 (flat, SS)
     - 0
     - 0
     - 46,750
     - not recorded
     - ``t7_top_route.rst``
   * - P9
     - partition
     - routed, slew swaps
     - +54.1
     - 0
     - +8.0 (FF)
     - 0
     - 0
     - 85,896
     - 13,529
     - ``p9_partition_route.rst``
   * - T8
     - top
     - tree; global route stopped
     - +0.1 (tree)
     - 0 (tree)
     - +11.5 (tree, SS)
     - 14,909 at stop
     - not run
     - not counted
     - not recorded
     - ``t8_top_cts.rst``
   * - T9
     - top
     - global route failed
     - +1.3 (tree)
     - 0 (tree)
     - +11.1 (tree, SS)
     - 661
     - not run
     - 52,737
     - not recorded
     - ``t9_top_grt.rst``
   * - T10
     - top
     - global route, repair running
     - -72.0 (tree)
     - see record
     - -151.4 (tree, FF)
     - 0
     - not run
     - not counted
     - not recorded
     - ``t10_top_channel.rst``
   * - P10
     - partition
     - clock ECO on P9, stopped in detailed routing
     - not timed
     - not timed
     - not timed
     - 0
     - 184 at stop
     - 85,902
     - not recorded
     - ``p10_partition_clock_eco.rst``
   * - T11
     - top
     - routed, sign-off S6
     - -586.6
     - -54,510
     - -22.6 (FF)
     - 0 (third attempt)
     - 0
     - 53,652
     - 117,499
     - ``t11_top_channel_rows.rst``
   * - P11
     - partition
     - routed, sign-off S7
     - +52.4
     - 0
     - +7.6 (FF)
     - 0
     - 1 (M3 corner spacing)
     - 85,621
     - 13,511
     - ``p11_partition_macro_leaf.rst``
   * - T12s
     - top
     - tree; global routing did not converge
     - +1.8 (tree, estimate)
     - 0
     - +8.9 (tree, estimate)
     - not converged
     - not run
     - not counted
     - not recorded
     - ``t12_top_command_pins.rst``
   * - T12n
     - top
     - routed, sign-off S8
     - -60.5
     - -2,761
     - -5.7 (SS)
     - 0
     - 0
     - 54,267
     - 117,595
     - ``t12_top_command_pins.rst``
   * - T12e
     - top
     - T12n with the final-stage timing swaps, sign-off S9
     - -33.2
     - -298.1
     - +5.7 (SS)
     - 0
     - 0
     - 54,267
     - 117,595
     - ``t13_top_timing_eco.rst``
   * - T13
     - top
     - global route; stopped (40% slew margin)
     - -63.5 (estimate)
     - see record
     - not read
     - 0
     - not run
     - not counted
     - 117,673
     - ``t13_top_timing_eco.rst``
   * - T13b
     - top
     - routed, final stage; timing checks only
     - -57.5
     - -81.9
     - met
     - 0
     - 0 (router)
     - not counted
     - 117,594
     - ``t13_top_timing_eco.rst``
   * - T13g
     - top
     - T12n with the final swaps of commit 73dbc2c, sign-off S10
     - -30.0
     - -52.3
     - +4.3 (SS)
     - 0
     - 0
     - 54,267
     - 117,595
     - ``t13_top_timing_eco.rst``
   * - P12a
     - partition
     - tree, with trees under the gate copies; stopped
     - +9.3
     - 0
     - +14.4 (FF)
     - not run
     - not run
     - 84,859
     - 13,608
     - ``p12_partition_fanout_gates.rst``
   * - P12
     - partition
     - routed, sign-off S9: SIGNOFF PASS
     - +14.5
     - 0
     - +7.3 (FF)
     - 0
     - 0
     - 84,913
     - 13,459
     - ``p12_partition_fanout_gates.rst``
   * - T14
     - top
     - global routing; detailed routing stopped at iteration 9
     - +0.5 (global route)
     - 0
     - +15.0 (global route)
     - 0
     - 767 (router)
     - 56,588
     - 118,399
     - ``t14_top_registered_crossing.rst``
   * - T15
     - top
     - global routing; the tree missed insertion delay (666.9 ps)
     - +1.2 (global route)
     - 0
     - +3.6 (global route)
     - 0
     - not run
     - not counted
     - not recorded
     - ``t14_top_registered_crossing.rst``
   * - T16
     - top
     - global routing (T15's placement, launch registers beside their partition)
     - +1.0 (global route)
     - 0
     - +15.0 (margin, global route)
     - 0
     - not run
     - not counted
     - not recorded
     - ``t16_top_tree_launch.rst``
   * - T16b
     - top
     - tree stage (gate copies by spread)
     - +1.6 (after the tree)
     - 0
     - +6.2 (after the tree)
     - not run
     - not run
     - not counted
     - not recorded
     - ``t16_top_tree_launch.rst``
   * - T17
     - top
     - global routing (wire bound in placement repair); detailed routing trial
     - +0.4 (global route)
     - 0
     - +15.0 (margin, global route)
     - 0
     - see record
     - not counted
     - not recorded
     - ``t16_top_tree_launch.rst``
   * - P13
     - partition
     - routed in the closing run S11, sign-off S11: SIGNOFF PASS
     - +14.5
     - 0
     - +7.3
     - 0
     - 0 router violations, deck clean
     - 84,907 (6 macros apart)
     - 13,459
     - ``s11_closing_run.rst``
   * - T18
     - top
     - closing run S11, from synthesis to GDS; its sign-off had not ended (timing met, routing and LVS fail)
     - +10.0
     - 0
     - +6.2 (FF)
     - 0
     - 5 router violations
     - 56,652 (top level)
     - not recorded
     - ``s11_closing_run.rst``
   * - T19
     - top
     - T18's global routing routed to 64 iterations, to GDS; sign-off S12 (26 passed; open clocks, electrical)
     - +10.0
     - 0
     - +6.2 (FF)
     - 0
     - 0 router violations; drc passes
     - 56,652 (top level)
     - 173,037 (die)
     - ``t19_t20_top_pin_band.rst``
   * - T20a
     - top
     - tree stage, stopped (the pin band's blockage merged with the south partitions in the tree builder)
     - not reached
     - not reached
     - -238 before repair
     - not run
     - not run
     - not counted
     - not recorded
     - ``t19_t20_top_pin_band.rst``
   * - T20b
     - top
     - global routing, stopped (trees padded before the hub's leaves moved)
     - -30.5
     - not recorded
     - +15.0 (repair margin)
     - 0
     - not run
     - not counted
     - not recorded
     - ``t19_t20_top_pin_band.rst``
   * - T20c
     - top
     - detailed routing, 0 violations after 9 iterations; the stage stopped on two H-tree nets without wires (lost in global routing)
     - +0.173 (global routing)
     - 0
     - +15.0 (repair margin)
     - 0
     - 0 router violations
     - not counted
     - not recorded
     - ``t19_t20_top_pin_band.rst``
   * - T20d
     - top
     - T20c's tree, global routing with the H-tree's wires kept, to GDS; sign-off S13 (25 passed; routing, lvs, clocks and electrical failed only on their stale pending rows)
     - +10.0
     - 0
     - +5.7 (FF)
     - 0
     - 0 router violations; drc passes
     - 56,957 (top level)
     - 173,037 (die)
     - ``t19_t20_top_pin_band.rst``
   * - P14
     - partition
     - closing run S14, from synthesis to GDS, sign-off S14: SIGNOFF PASS (the layout of P12)
     - +14.5
     - 0
     - +7.3
     - 0
     - 0 router violations, deck clean
     - 84,907 (6 macros apart)
     - 13,459
     - ``s14_closing_run.rst``
   * - T21
     - top
     - closing run S14, from synthesis to GDS (routing stopped once out of memory, taken up again), sign-off S14: SIGNOFF PASS (the layout of T20d)
     - +10.0
     - 0
     - +5.7 (FF)
     - 0
     - 0 router violations; drc passes
     - 56,957 (top level)
     - 173,037 (die)
     - ``s14_closing_run.rst``
   * - T22a
     - top
     - tree stage on T20c's placement: register on an upper tree level moved to a leaf net, spine padded to the partitions' late latency
     - -6.0 (tree stage)
     - -12.5
     - +11.2 (tree stage)
     - not run
     - not run
     - not counted
     - not recorded
     - ``t22_top_clock_balance.rst``
   * - T22b
     - top
     - tree stage, leaf pads (missed leaves with an inverter dummy load)
     - -6.0 (tree stage)
     - -9.7
     - +11.2 (tree stage)
     - not run
     - not run
     - not counted
     - not recorded
     - ``t22_top_clock_balance.rst``
   * - T22c
     - top
     - tree stage with leaf pads, to GDS; sign-off slack, clocks and electrical pass; flat func setup met; skew over 100 ps at SS as ``report_clock_skew`` read it, 96.4 / 96.6 ps (setup / hold) in the reading of ``skew_measure.rst``
     - +10.6
     - 0
     - +8.5 (FF)
     - 0
     - 0 router violations
     - not counted
     - not recorded
     - ``t22_top_clock_balance.rst``
   * - P15
     - partition
     - closing run S15, from synthesis to GDS, sign-off S15: SIGNOFF PASS, ``--release`` PASS (the layout of P12)
     - +14.5
     - 0
     - +7.3
     - 0
     - 0 router violations, deck clean
     - 84,907 (6 macros apart)
     - 13,459
     - ``s15_closing_run.rst``
   * - T23
     - top
     - closing run S15, from synthesis to GDS, sign-off S15: SIGNOFF PASS (the layout of T22c); flat timing and skew met
     - +10.6
     - 0
     - +8.5 (FF)
     - 0
     - 0 router violations; drc passes
     - 57,344 (top level)
     - 173,037 (die)
     - ``s15_closing_run.rst``

The areas were measured for this table, one OpenROAD session a database
on one thread, wherever the run's database remains: P4, P5 and T5 at
placement, P6 and T6 at the tree, T13 at global routing, P7 after detailed
routing, and P9, P11, T11, T12n, T12e, T13b and T13g on the final
database. Each database was matched to its run by its cell count or by its
own log (P5's wire length, P6's 2,790 hold buffers, the checksum in T6's
tree log, T12e's 103, 174 and 37 swaps). P1's record gives 11,324 um2 of
placed standard cells without taps or macros. No other record gives an
area, so the rows without a database read "not recorded". P12a's area
was measured on its tree database, P12's is the design area that its
detailed routing reported, and T14's was measured on its global-routed
database.

P1 ran on the RTL of the working tree just before commit e739080. The
synthesized cell counts per unit at 2, 4 and 8 lanes are in
``cell_counts.rst``. The layout picture ``partition_place.png`` is the
placed partition of run P4, drawn with ``make partition-picture``
(``flow/scripts/asu_layout_picture.py``), and ``partition_route.png`` the
routed partition of run P15 (the closing run S15), drawn from its final
DEF with the command of ``make partition-route-picture``.
``top_layout.png`` is the routed top of run T23 (the closing run S15)
drawn from its final GDS, which holds the partition layout of run P15,
with the command of ``make top-gds-picture``
(``flow/scripts/asu_gds_picture.py``).
``signoff.csv`` holds the main figures that ``signoff run --record`` wrote,
the partition's from sign-off run S15 (the same as S9's, S11's and S14's)
and the top's from S15 (run T23, T22c's layout), against which the check ``record`` compares every
later run.

``skew_measure.rst`` gives the flat check's two readings of clock skew
through the hierarchy (global and local), why the local reading no longer
takes ``report_clock_skew``'s figure, and the readings on T22c and S14.
