.. ===========================================================================
.. p9_partition_route.rst : run P9, the resized partition to GDS, S3 and S4
.. ===========================================================================

==============================================
Run P9: Resized Partition, Sign-Off S3 and S4
==============================================

1 Run
=====

Run P9 built the partition from synthesis to GDS with the RTL of this
commit's tree (the assertion arming of commit 6be5c59 included) and the
flow of commit b27fd9e, 8 threads, each stage in turn, with ``make
partition-place-views``, ``make partition-views`` and, for the slew swaps
of section 4, ``make partition-views`` again from the filled database.
Against run P7 it changed three things, each for a miss of P7's sign-off
run S2:

- The core is sized from P7's routed area for 52%: 153.738 x 169.020 um
  (25,985 um2), in a 158.058 x 173.340 um die
  (``flow/scripts/asu_partition_floorplan.tcl``). P7 came out at 48.3%.
- The macro grid crosses each macro with its own M5 straps every 1.08 um,
  joined to the macros' M4 bars and to the core's M6 straps
  (``flow/scripts/asu_partition_pdn.tcl``). P7 dropped 1.25% / 1.31%.
- ``SLEW_MARGIN`` and ``CAP_MARGIN`` of 20 for design repair. P7 had 65
  slew pins over 320 ps at SS.

2 Results by Stage
==================

=========================  =========================================
Stage                      Result
=========================  =========================================
Synthesis                  79,463 cells, 291 s
Placement                  47.9% placed, 54.2% with the planned growth;
                           worst setup +85.0 ps at SS (placement
                           parasitics); floorplan check passes
Clock tree                 setup +33.0 ps at SS, hold +25.1 / +14.4 ps
                           (SS / FF), flow estimate
Global routing             no overflow, 789 s
Detailed routing           4,310 s, 26.7 GB; violations 21,402, 2,151,
                           1,354, 40, 2, 2, 0
Routed                     52.1% utilization (floorplan check with
                           ``ASU_STAGE=final`` passes); scan shift
                           simulation passes on 8 chains of 1,380 and
                           1,381 flops
=========================  =========================================

3 Sign-Off S3
=============

``signoff run signoff/asu_partition.toml -j 6 --record`` on the routed
layout ended ``SIGNOFF FAIL`` with 24 checks passed, ir and clocks failed
and electrical open:

::

    FAIL  ir           2 of 3 items passed
            fail pending/drop/*: nothing fails under the pending row asu_partition:ir:drop/*: remove the row
    FAIL  clocks       8 of 10 items passed
            fail slew/func/TT: 69.56 ps (at most 60), u_value/drain_free_cycles.u_drain/grant_valid[1]$_SDFF_PN0_/CLK; 2 of 11044 pins over
    OPEN  electrical   11 of 13 items passed
            fail slew/func/SS: 65 pins over; worst u_score/u_scale/_4677_/A2 0.452 ns (at most 0.32)

- ir: the drop now passes, at 0.59% on VDD and on VSS (limit 1%), so the
  pending row of P7 failed the check. The row is removed.
- electrical: the same 65 pins as in P7, all loads of three nets in
  ``u_score/u_scale``, the worst one driven by a NOR2x1_ASAP7_75t_R with
  23 loads. ``repair_design -slew_margin 20`` on the final database, in a
  session of its own with both corners, listed the pins as violating
  (-126.6 ps) and repaired no net. The cause was not found.
- clocks: the two pins are on a register leaf that also carries the clock
  pins of ``u_accum_ram/u_macro3``, which ``flow/scripts/asu_cts_finish.tcl``
  hangs on the nearest free leaf, 30 um away. Read in sessions of their
  own, the pins were at 69.6 and 62.2 ps at TT and 79.1 and 72.5 ps at SS.

Main figures of S3 (``report.json``):

=================================  ==============================
Figure                             S3
=================================  ==============================
Setup slack, func SS / TT / FF     +54.1 / +317.6 / +430.4 ps
Hold slack, func SS / TT / FF      +17.1 / +12.4 / +8.0 ps
Clock latency, skew                280.6 ps, 57.8 ps
Port skew                          7.0 ps
Clock-pin slew at TT               69.6 ps (limit 60)
Static IR drop                     0.59% (4.14 mV) on VDD and VSS
Power on the workload (TT)         75.07 mW, of which macros 43.6 mW
=================================  ==============================

4 Slew Swaps
============

``flow/scripts/asu_slew_eco.tcl`` now runs as the partition's
``PRE_FINAL_REPORT_TCL``. It swaps each driver of a pin over its limit at
SS to the SLVT flavour of the same cell (same footprint, no wire changes).
Register clock pins are held to 68 ps at SS for sign-off's 60 ps at TT,
from the ratios above. The final stage was run again from the filled
database:

::

    asu_slew_eco: 70 pins over (data 320 ps, clock 68 ps at SS), worst data 452.0 ps, worst clock 79.1 ps, 4 drivers
    asu_slew_eco: u_score/u_scale/_4232_ NOR2x1_ASAP7_75t_R -> NOR2x1_ASAP7_75t_SL
    asu_slew_eco: u_score/u_scale/_4267_ NOR2x1_ASAP7_75t_R -> NOR2x1_ASAP7_75t_SL
    asu_slew_eco: u_score/u_scale/_4690_ AND3x1_ASAP7_75t_R -> AND3x1_ASAP7_75t_SL
    asu_slew_eco: clkbuf_leaf_392_clk_regs BUFx24_ASAP7_75t_L -> BUFx24_ASAP7_75t_SL
    asu_slew_eco: 4 drivers swapped; 2 pins over after, worst data 310.5 ps, worst clock 75.2 ps

The data pins are mended. The leaf's slew is set by its wire to the macro
more than by its driver, so the two clock pins stay over. They need the
macro's clock pins on a leaf of their own, which is a change to the clock
tree stage; the item stays in ``signoff/pending``.

The first version extracted the layout in the flow's own session. Sign-off
S4 on that result failed lvs:

::

    fail gds/wires: 15 wires, vias or pins of the database are missing from the GDS: on M2 at 118.554 23.103 um, ...

Extraction had reordered the database's wires: the final DEF's NETS
section shrank from 1,655,446 to 416,123 lines, and the GDS writer joined
short M2 segments away (``Joining path ... short-edged`` warnings). The
script now extracts and decides in a session of its own on a copy and
applies only the swaps to the flow's database; the final DEF then had its
1,932,000 lines again. S4 was stopped after the lvs result.

The views were written again from the swapped layout; the partition's mean
register latency stayed at 241.8 ps (SS), 191.0 ps (TT) and 161.6 ps (FF).

5 Sign-Off S5
=============

``signoff run signoff/asu_partition.toml -j 6 --record`` on the swapped
layout ended ``SIGNOFF OPEN``: 26 checks passed and clocks is open under
its pending row.

::

    OPEN  clocks       8 of 10 items passed, 1110 s
            fail slew/func/TT: 67.816 ps (at most 60), u_value/drain_free_cycles.u_drain/grant_valid[1]$_SDFF_PN0_/CLK; 2 of 11044 pins over
    PASS  electrical   13 of 13 items passed, 495 s
    SIGNOFF OPEN asu_partition (not signed off): 26 passed; open: clocks; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

=================================  ==============================
Figure                             S5
=================================  ==============================
Setup slack, func SS / TT / FF     +54.1 / +317.6 / +430.4 ps
Hold slack, func SS / TT / FF      +17.1 / +12.4 / +8.0 ps
Clock latency, skew                280.6 ps, 57.8 ps
Clock-pin slew at TT               67.8 ps (limit 60), 2 pins
Worst data slew at SS              310.5 ps (limit 320)
Static IR drop                     0.59% on VDD and VSS (limit 1%)
Power on the workload (TT)         75.07 mW
Mutants (all / control)            96.7% / 90.0%
Coverage (lines / branches)        100% / 99.8% after exclusions
Gate simulation                    22 of 22
DRC, LVS                           pass, pass
=================================  ==============================
