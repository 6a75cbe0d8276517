.. ===========================================================================
.. t22_top_clock_balance.rst : run T22, the spine's trees against the partitions'
.. ===========================================================================

==============================================================
Run T22: The Spine's Clock Trees Against the Partitions' Trees
==============================================================

Run T20d's flat timing (``make flat-timing`` on T20d with P12, func at
SS) left two items open: setup -3.7 ps on ``pkt_data[1]`` into
``u_spine/u_notch_pins/pkt_data_pin[1]``, and skew through the hierarchy
at 107.3 ps (setup) and 164.7 ps (hold) against the 100 ps of the
specification (Architecture, clock section). Both were traced on T20d's
databases before any run was started. Figures are late arrivals at SS
from OpenSTA on the extracted layout unless said otherwise.

1 Causes, on T20d's Databases
=============================

Mean register clock arrival by tree, T20d's final layout (the top with
the partition's timing view, and flat with P12's netlist and SPEF for
the partitions), against the tree stage's own figures on placement
parasitics (the stage estimates clock wires with M5's resistance and
capacitance):

============================  ===========  =========  ==========
Registers                     Tree stage   Final      Difference
============================  ===========  =========  ==========
Taps (partition clock pin)    259.7        224.9      -34.8
Spine north                   478.8        441.8      -37.0
Spine south                   483.8        450.3      -33.5
Hub north                     492.4        468.3      -24.1
Launch into u_partition0      498.5        462.4      -36.1
Launch into u_partition3      479.8        448.7      -31.1
Gated (clock-gate subtrees)   491.8        463.7      -28.1
Partition registers (flat)    488.3        472.1 to   -13.3 to
                              (target)     475.0      -16.2
============================  ===========  =========  ==========

Every spine tree and the taps came out 24 to 37 ps earlier after
routing than the tree stage estimated, but the partitions' registers
only 13 to 16 ps earlier, so the spine ran about 21 ps ahead of the
partitions (spine mean 452.5 ps, partition means 472.1 to 475.0 ps).
The cause is in the pad target: the tree stage pads each spine tree
until its registers' mean late arrival meets the taps' late arrival plus
the partition's latency from its timing views, and that latency
(228.2 ps) was the midpoint of early and late arrival with an ideal
clock edge at the partition's pin, while flat the partitions' registers
come 248.0 ps after their clock pins (the late arrival, with the 5%
derate and the tap's edge of about 20 ps). Measured late, at a 20 ps
clock edge, P12's routed partition gives 251.0 ps.

Hold skew (164.7 ps): ``u_spine/partition_rd_data[794]`` arrived at
393.6 ps, 34 ps before any other spine register (427.7 ps and later).
The tree builder had hung it on a net of the second level of the tree
that launches into ``u_partition3``, among the inputs of other clock
buffers; the far-sink split (``asu_top_clock_split.tcl``) then moved it
to a copy of that level's buffer, which kept its two missing stages. It
launches into ``u_partition3/rd_data_q[26]`` (484.0 ps).

Setup skew (107.3 ps): from ``u_spine/u_result_output/res_data[5]``
(487.2 ps, under a clock gate) to ``u_spine/u_notch_pins/res_data[5]``
(379.8 ps early, 434.5 ps late), the hub's earliest register. Its leaf
buffer, ``clkbuf_leaf_21_hub_clk_north``, drives six registers and a
dummy load and hangs from the same buffer as ten leaves that the tree
stage moves 51 to 55 um to their registers (run T20's fix for the hub's
clock-pin slew), whose longer input wires made them later; in the tree
stage of T22a it stood 30 ps ahead of the hub's other 21 leaves.

Flat setup on ``pkt_data[1]`` (-3.7 ps): the port budgets count from the
register nearest the mean clock arrival (``at_mean_arrival`` of the
sign-off tool's SDC procedures). At the top with the partitions' timing
views that register is a spine register,
``u_spine/command_pins[2].u_command_pins/cmd_data[3]``; flat it is a
partition register (469.5 ps), since the mean takes in the partitions'
44,200 registers. With the spine ahead of the partitions, the flat
reference is later than the top's, and input paths into the spine lose
that difference. The path also carries three hold buffers
(HB4xp67, 399 ps of its 435 ps at SS), all three in the database after
the tree stage's hold repair and none in the placed one, and at FF its hold slack reads
+77.9 ps on the final layout against the 15 ps margin of repair. Why
the repair put in that much delay was not traced: a hold report of this
path on the tree database (both corners loaded, placement parasitics
with the platform's clock wire resistance and capacitance, not the tree
stage's M5 values) put the hub's clock 168 ps after the reference
register's, against 74.5 ps at FF on the extracted layout.

2 Changes (commit 13b1639)
==========================

- ``asu_top_clock_split.tcl``: a register clock pin on a net of an upper
  level goes to the nearest leaf net below that net before the far-sink
  split; the tree builder's dummy loads do not count as buffers.
- ``asu_partition_views.tcl`` writes the partition's mean late and
  early register latency at a 20 ps clock edge, after the timing model is
  written (the Liberty files and the abstract come out byte for byte as
  before); ``flow/flow.mk`` adds them to ``asu_partition_clock.tcl``, and
  ``asu_top_htree.tcl`` pads to the taps' late arrival plus the late
  latency (and reports the fast corner from the early one).
- ``asu_top_htree.tcl`` pads, after the trees and gates, every leaf of
  the ungated trees that stays more than 10 ps short of the target, at
  its input, as the clock gates are padded; buffer and inverter dummy
  loads do not make a buffer a non-leaf.

3 Tree Stage: T22a, T22b, T22c
==============================

All three start from T20c's placement (T18's synthesis, the flow of
commit 5ceaa4f) with P12's routed views and the new latency file
(slow 251.0 ps late, fast 143.5 ps early).

=====  ============================  ======  ==========  ==========  =======  ========
Run    Change                        Target  Spine min   Spine max   Leaves   Setup SS
                                     ps      ps          ps          padded   ps
=====  ============================  ======  ==========  ==========  =======  ========
T20c   (before)                      488.3   428.4       514.3       --       +0.5
T22a   split, late target            511.1   481.8       537.8       --       -6.0
T22b   leaf pads (inverter dummies   511.1   481.8       537.8       113      -6.0
       counted as loads)
T22c   leaf pads                     511.1   502.1       537.8       114      -6.0
=====  ============================  ======  ==========  ==========  =======  ========

In T22a the moved register sits on ``clknet_leaf_0_launch_clk_u_partition3``,
8.9 um from its driver, and the tree into ``u_partition3`` reads 507.9 ps
at its earliest register (T20c: 428.4 ps). T22b's leaf search missed the
hub's early leaf, whose dummy load is an inverter; T22c finds it (621
leaves, 114 padded, 105 later than the target by over 10 ps), and the
hub's earliest register reads 507.1 ps. Insertion delay is 537.8 ps
(limit 590), the spine's spread 35.7 ps (T20c 85.9 ps). The tree stage
inserted 5,952 hold buffers (T20c 6,013); setup after its repair reads
-6.0 ps at SS on placement parasitics, repaired at global routing.

4 Run T22c: Global Routing On
=============================

Global routing (8 threads): no overflow, 668,456 um of wire, setup
repair from -47.5 ps to +1.0 ps at SS (T20d: +0.173 ps), 241 hold
buffers, the H-tree script's eight nets kept their wires through the
stage.

Detailed routing (8 threads, beside the closing run's top routing and
two sign-off runs): 16,812, 1,796, 949, 50, 12, 11, 11 and 0 violations
in 8 iterations, 72.8 minutes (T20d: 17,298 ... 0 in 8 iterations, 44.6
minutes on 14 threads); the check before routing found every net without
a guide with wires.

Final stage: the slew swaps changed 86 drivers (T20d 85); before the
timing swaps setup read -72.5 ps at SS on the extracted layout (T20d
-73.6 ps), after 42 setup swaps +10.6 ps, hold +8.0 ps (T20d: 64 swaps,
+10.0 and +5.1 ps).

5 Run T22c: Sign-off Checks and Flat Timing
===========================================

``signoff run signoff/asu_top.toml --only slack,clocks,electrical`` (6
jobs, a clone of commit 13b1639 with T22c's layout and P12's routed
partition), SIGNOFF PARTIAL with all three passed: slack (30 of 30
items; setup +10.6 / +198.4 / +295.6 ps and hold +27.0 / +20.2 / +8.5 ps
at SS / TT / FF, both modes), electrical (13 of 13, no pin over) and
clocks (10 of 10; register clock pins at most 46.9 ps at TT, T20d 49.1
ps; the sign-off's own skew figure 73.1 ps, T20d 93.5 ps).

``make flat-timing`` with P12 (func at SS and FF; the two shift sessions
were stopped before they ended, to free memory for the closing run's
routing):

=============================  ==================  ==================
Item (func)                    T20d, SS            T22c, SS / FF
=============================  ==================  ==================
Setup, whole design            -3.7 ps             +10.6 / +293.1 ps
Hold, whole design             +16.1 ps            +16.1 / +7.3 ps
Input budget paths, setup      -3.7 (pkt_data[1])  +19.2 (res_ready)
Partition to spine, hold       +60.1 ps            +34.2 / +13.7 ps
Insertion delay                503.0 ps            522.0 / 348.4 ps
Arrival spread, every sink     109.4 ps            76.6 / 80.5 ps
Tap arrival spread             2.9 ps              3.8 / 3.6 ps
Clock skew, setup              107.3 ps            103.2 / 86.7 ps
Clock skew, hold               164.7 ps            150.4 / 98.2 ps
=============================  ==================  ==================

With the spine at the partitions' latency, the reference register of the
port budgets lies as late flat as at the top, and the flat setup miss is
gone; the arrival spread over every register and macro clock pin drops
from 109.4 to 76.6 ps at SS. The skew figures still read over 100 ps at
SS.

6 What the Skew Figures Count
=============================

The flat script takes OpenSTA's ``report_clock_skew`` over every timing
check of the clock. On T22c its worst pairs are:

- Setup, 103.2 ps at SS: from ``u_spine/u_packet_parser/write_pointer[1]``
  (484.2 ps) to the clock pin of the clock gate
  ``u_spine/u_packet_parser/entries[3].u_entry_gate/u_icg`` (357.8 ps
  early), 23.2 ps credited back. The target is a clock gate's enable
  check, not a register: a gate sits upstream of its registers by its own
  delay and its subtree's.
- Hold, 150.4 ps at SS: from
  ``u_spine/partial_buffers[3].u_skid_buffer/entries[1].data[56]``
  (412.7 ps early) to ``entries[0].data[56]`` of the same buffer
  (509.1 ps late), with 54.0 ps of reconvergence credit. OpenSTA's
  ``ClkSkew`` computes every skew as source latency minus target
  latency minus the credit; for a hold pair, where the source is early
  and the target late, that adds the credit to the skew instead of
  taking it off, as the hold check itself does. With the credit taken
  off, this pair reads 42.4 ps. At FF the worst hold pair, two registers
  of the hub's tree (299.0 and 348.4 ps, 48.8 ps credit), reads 98.2 ps
  in the report and 0.6 ps with the credit taken off.

So the script's skew figures count clock-gate enable checks as sinks and,
for hold, count the reconvergence credit against the pair. Neither is
changed in this record: the skew item stays open with the script's own
figures, and the script's measure is to be settled against the
specification's meaning of skew (Morioka-ASU Architecture, clock
section: the trees balanced so that skew stays within 100 ps across both
levels) and checked on a bad input before it is changed. T20d's worst
hold pair reads 118.2 ps with the credit taken off, so T20d misses on
either reading.

7 Where This Leaves the Flow
============================

Commit 13b1639 holds the three changes. The closing run S14
(``s14_closing_run.rst``) ran on commit 3cb3577, before them, so its top
is T20d's layout and flat figures; T22c is a trial on T20c's placement,
not a ``make signoff`` of a fresh clone.
