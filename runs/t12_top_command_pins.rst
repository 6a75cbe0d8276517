.. ===========================================================================
.. t12_top_command_pins.rst : run T12, command registers at the pins
.. ===========================================================================

=================================================
Run T12: Command Registers at the Partition Pins
=================================================

1 Changes
=========

Run T11 was routed but missed setup by 586.6 ps at SS (sign-off S6), and
its flat timing and S6 left the misses below. Run T12 takes a change for
each of them:

=================================  =========================================
T11 miss                           Change
=================================  =========================================
Setup -586.6 ps on command data    ``rtl/asu_command_pins.v``: the command
from registers in the hub          registers of each partition in a module
                                   of their own, so that synthesis no
                                   longer merges the four sets
Static IR drop 4.43% / 4.68%       ``flow/scripts/asu_top_pdn.tcl``: M7
                                   pairs over the partitions' centre lines,
                                   M9 over M7, M8 at half the pitch
Tap spread 29.3 ps after routing   ``flow/scripts/asu_top_htree.tcl``: the
                                   trunk guided as one strip through the
                                   root
Hold -20.9 ps at a split sink      ``flow/scripts/asu_top_clock_split.tcl``
                                   at the tree stage, ahead of hold repair
133 slew pins, no repair at        ``SKIP_INCREMENTAL_REPAIR = 0``
global routing
=================================  =========================================

The partition's views are those of run P11
(``runs/p11_partition_macro_leaf.rst``), whose latency is 1.6 ps below
P9's at SS.

2 Synthesis and Placement
=========================

Synthesis keeps ``u_spine/command_pins[0..3].u_command_pins`` as four
modules. The tree script now finds 336 registers launching into each
partition (one register still launches into more than one).

First placement (the committed flow of commit 5f056c3): setup -74.4 ps at
SS after placement repair, on ``u_spine/u_merge/products[3].u_mul``. The
cells of that multiplier lay on both sides of the east partitions: 95% of
the merge's multiplier 3 spread from x = 172.7 to 391.4 um, and the worst
path crossed the east channel three times:

::

    u_spine/u_merge/factor\[111\]$_DFFE_PP_                        193.9   123.4
    u_spine/u_merge/products\[3\].u_mul/place10419                 335.6   175.8
    u_spine/u_merge/products\[3\].u_mul/_4718_                     441.1   156.6
    u_spine/u_merge/products\[3\].u_mul/_4719_                     203.3   157.7
    u_spine/u_merge/products\[3\].u_mul/partial_first_1\[34\]$_DFF_P_   385.1   158.5

After the tree (a trial with P9's views) it was still -109.5 ps.

A region for the merge over the hub stopped the global placer:

::

    [INFO GPL-0015] Region area:                 17822.720 um^2
    [INFO GPL-0017] Fixed instances area:        15957.693 um^2
    [ERROR GPL-0301] Utilization 216.463 % exceeds 100%.

Second placement: ``flow/scripts/asu_top_merge_hub.tcl`` moves the merge
cells that global placement left on the spine (14,306 of 27,848) 208.1 um
east into the hub before repair. Setup came to +2.8 ps after placement
repair and -1.6 ps after legalization. With P11's views, the tree stage
then gave:

::

    slow    setup WNS      3.5  TNS        0.0  hold WNS     10.5  TNS        0.0
    fast    setup WNS    150.8  TNS        0.0  hold WNS     14.3  TNS        0.0
    spread                       0.2       0.1  (limit 15.0)
    htree_hub_south                 2452     1     520.3     536.1     555.9     310.6     +34.2
    Insertion delay, slow: 555.9 ps (limit 590)
    Skew, slow, spine registers and partition mean: 72.0 ps (limit 100)

with 5,444 hold buffers. The hub's south tree now holds most of the merge
and comes 34 ps after the partitions' mean.

A third placement kept each multiplier on the side holding most of its
cells (981 cells of multiplier 3 moved onto the spine). It started its
placement repair at -533.2 ps and was stopped at -268.9 ps. A fourth,
a trial outside the flow, moved the hub's 13,542 merge cells into the
spine, their x range scaled to the spine's width and y to its height:
placement repair started at -1,113.1 ps and was stopped at -424.7 ps.
Moved cells lose the global placer's arrangement, so neither move is a
substitute for placing the merge where it belongs.

3 Global Routing
================

None of the databases above routed globally. With T11's layer adjustments
the congestion reports of the second placement held at the report's cap
of 10,000 gcells through the 20th extra iteration, and with M2 at 10% and
M4 and M6 at 0% (a trial, not committed) the same; the first placement,
with T11's adjustments, went from 6,115 gcells at the 15th to 8,212 at
the 20th. The report of the 20th iteration of the second placement:

=========================  =======
Gcells over                Count
=========================  =======
East channel               849
Over the east partitions   9,629
Elsewhere                  335
=========================  =======

The stage reported 5.5% fewer routing resources on every layer than T11's
(M3 2,281,623 against 2,415,191), and the same on T11's own tree database
with the new grid built on it, so the grid was not the cause. The
partition's abstract in the databases was: synthesis had built them from
the placed partition's abstract, whose obstructions cover the whole
partition die, and the floorplan keeps the abstract of the database it
starts from. T11's database held the routed abstract, which leaves strips
along the partitions' edges, among them about 2 um on each side of the
east channel:

========================  ==========================================
Database                  M1 to M6 obstruction of ``asu_partition``
========================  ==========================================
T11                       2.155 0.175 158.058 171.311
T12, first databases      0 0 158.058 173.340
T12, rebuilt              2.119 0.175 158.058 171.311 (P11)
========================  ==========================================

The floorplan now stops when the database's abstract differs from the one
named for the layout (``flow/scripts/asu_top_floorplan.tcl``), which it
did on a first database and not on a rebuilt one.

Rebuilt from synthesis with P11's routed abstract and the merge moved into
the hub (run T12s): placement repair ended at +0.7 ps (-1.9 ps after
legalization), and the tree stage at:

::

    slow    setup WNS      1.8  TNS        0.0  hold WNS      8.9  TNS        0.0
    fast    setup WNS    148.1  TNS        0.0  hold WNS     13.4  TNS        0.0
    spread                       0.2       0.1  (limit 15.0)
    Insertion delay, slow: 555.1 ps (limit 590)
    Skew, slow, spine registers and partition mean: 71.5 ps (limit 100)
    Worst slow-corner slew: register clock pins 83.9 ps, other tree pins 216.5 ps

Global routing then had T11's resources (M3 2,413,991), but the reports of
the 5th, 10th and 15th extra iterations held at 10,000 gcells, 9,954 of
them over the east partitions (about 36 nets, a partition's width being
about 280 gcells). With the merge in the hub the beat data from the
partial buffers crosses the east channel, and the nets with pins on both
sides of the east partitions grew from 115 (T11) to 284, counted on the
tree-stage databases. The move was taken out of the flow again.

4 Checks on T11's Final Database
================================

Two of the changes were measured on copies of T11's final database before
this run reached them.

IR drop: the top's grid rebuilt by the new ``asu_top_pdn.tcl`` on a copy
and OpenROAD's static analysis run with the sign-off command's settings
(supply 0.7 V, the partitions' power of their own run, the M9 pins as the
sources). The partition's current enters at the middle of each of its M6
supply pins, and with the nearest M7 strap 7 um away the drop was set by
the M6 pins themselves. This is an estimate, not a sign-off run:

====================================  ========  ========
Grid                                  VDD       VSS
====================================  ========  ========
T11 (M7, M8, M9 at 20 um)             4.43%     not run
M7 and M9 over the centre lines       1.39%     not run
and M8 at 10 um                       1.02%     1.29%
as committed (M8 at 9.367 um)         1.00%     not run
====================================  ========  ========

Tap spread: the routed trunk ``htree_trunk`` of T11 ran from the root to
the south branch and on from there to the north branch (M7 273.5 um for a
183 um span). The north taps came 26.0 ps later on the trunk wire and 3.8
ps later in the branch buffer, from its slower input slew. Re-routed alone
with the new guides on a copy of T11's tree database, the trunk was one M7
column of 182.3 um. Its extraction put into T11's final SPEF gave a tap
spread of 6.1 ps at SS (29.2 ps with the trunk's own re-route under the
old guides). The tree stage of T12 routed the trunk as 182.8 um of M7.

5 State
=======

The flow of this commit places the top without the merge move, from P11's
routed abstract (run T12n), whose results are in section 6. The east channel limits where
the merge can go: split inside a multiplier it missed setup by up to
109.5 ps after the tree in the first placement, and whole in the hub it
overflows the channel. The next layout needs the merge's multipliers kept
whole on the spine side, where their products and the merge's rows cross
in place of the beat data, or a narrower interface between the partial
buffers and the merge.

Not checked: flat timing, scan, cell mix and sign-off of a T12 layout;
the IR drop and tap spread figures of section 4 come from trial copies
of T11.

6 Run T12n
==========

T12n runs the flow of commit af0ff92 from global placement on P11's
routed abstract (synthesis and floorplan of the rebuilt database), 8
threads, 12 for detailed routing, to GDS.

=========================  =========================================
Stage                      Result
=========================  =========================================
Placement                  placement repair ended at -0.1 ps, -4.1 ps
                           after legalization; multiplier 3 again on
                           both sides (x 173.0 to 390.1 um)
Clock tree                 setup -22.0 ps (TNS -41.6 ps), hold +11.1 ps
                           at SS; insertion 527.5 ps, skew 64.1 ps, tap
                           spread 1.6 ps (placement parasitics); 5,912
                           hold buffers; 6 far sinks split in 2 groups;
                           trunk M7 182.8 um
Global routing             converged at the 16th extra iteration (274
                           gcells over at the 15th), 0 overflow,
                           676,694 um; repair: 332 buffers in 180 nets
                           for slew and capacitance (201 s), setup on 92
                           endpoints and 251 hold buffers (214 s);
                           setup -7.9 ps after it; 979 s
=========================  =========================================
Detailed routing          3,210 s, 15.5 GB, 12 threads; violations
                           14,679, 1,469, 907, 19, 3, 3, 0
Final                      supply pins joined (353,148); slew swaps: 1,400
                           pins over at SS (worst 509.7 ps) to 15 (worst
                           500.1 ps), 103 drivers to SLVT
=========================  =========================================

7 Sign-Off S8 and Flat Timing
=============================

``signoff run signoff/asu_top.toml --only`` every check but drc,
mutants, coverage and bench (``--out build/signoff/s8_top -j 6``), with
drc in a run of its own (``--out build/signoff/s8_top_drc``). Mutants,
coverage and bench passed on this tree's RTL in ``--only
mutants,coverage,bench``. The kernel's memory guard stopped the first run
after its ``corners`` check (11.4 GB, beside flat timing, CI and drc), and
the checks that it had not reached ran again in ``--out
build/signoff/s8b_top -j 4``. The lines below are the tool's:

::

    FAIL  grid         7 of 8 items passed
            fail pending/*: nothing fails under the pending row asu_top:grid: remove the row
    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 8 pins over; worst u_spine/_2663_/A 0.4344 ns (at most 0.32), u_spine/u_merge/products[3].u_mul/_4754_/A2 0.416 ns
            fail slew/func/FF: 7 pins over; worst u_spine/u_merge/products[3].u_mul/_4754_/A2 0.3936 ns
    OPEN  slack        23 of 30 items passed
            fail setup/func/SS: -0.060524 ns (at least 0), pkt_data[53] to u_spine/u_packet_parser/pkt_data_q[53]$_DFF_P_/D; 141 of 17155 endpoints miss, by 2.761 ns in all
            fail hold/func/SS: -0.005691 ns (at least 0), u_spine/u_slot_table/request_id[4]$_DFFE_PP_/QN to u_spine/u_result_output/res_id[4]$_DFF_P_/D; 5 of 17155 endpoints miss

The second part (``s8b_top``):

::

    FAIL  clocks       8 of 10 items passed
            fail slew/func/TT: 85.759 ps (at most 60), u_spine/partition_rd_data[23]$_DFF_P_/CLK; 1 of 7825 pins over
    FAIL  ir           2 of 3 items passed
            fail pending/*: nothing fails under the pending row asu_top:ir: remove the row
            note: static, with ideal supplies: VDD over its 26 pin shapes on M9; VSS over its 26 pin shapes on M9
    ERROR goals        0 of 1 items passed
            error bench_block_cycles: this run measured no figure bench_block_cycles
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for asu_top: run once with --record, and commit it

``macros``, ``lvs``, ``routing``, ``exceptions``, ``constrained``, ``sdc``,
``gatesim`` (22 of 22), ``rtl`` and ``power`` (322.5 mW) pass. The static
drop is 1.22% (8.51 mV) against the top's 2%, with the grid that feeds
the partitions' centre lines (T11: 4.43%). ``grid`` and ``ir`` failed only
on their stale pending rows, which are removed. ``goals`` needs the
bench's figures, which this split run did not measure, and ``record``
needs a whole run with ``--record``; neither was decided. One register
clock pin stays over the clock-pin slew limit; the tree stage had read
87.8 ps at SS there with placement parasitics. Setup at TT and
FF is +103.0 and +153.9 ps; hold misses by 2.3 ps at TT and 2.7 ps at FF.

``make flat-timing`` on T12n with P11 (``FLAT_WORK=build/flat_t12``):

====================================  ===============  ===============
Item                                  SS               FF
====================================  ===============  ===============
Whole design, setup / hold            -70.1 / -5.7 ps  +143.3 / -2.7 ps
Spine to partition                    +413.5 / +117.4  not listed
Partition to spine                    +421.1 / +54.4   not listed
``pt`` paths                          +670.7 / +54.7   not listed
Inside the spine                      -54.1 / -5.7     not listed
Top inputs, setup                     -70.1            not listed
Insertion delay                       495.5 ps         326.3 ps
Skew, setup / hold                    171.6 / 156.4    115.7 / 101.0
Tap spread                            8.3 ps           6.5 ps
====================================  ===============  ===============

Shift mode misses hold by 5.7 ps at SS and 2.7 ps at FF, on the same
paths. Against T11 the command-data paths are met (spine to partition
+413.5 ps, was -661.1 ps) and the taps are within the limit (8.3 ps, was
29.3 ps). The setup misses left are the packet inputs into the parser,
whose budget is the SDC's 450 ps, and a merge multiplier stage split by
the east partitions (-54.1 ps). Skew stays over 100 ps: the arrival
spread over all register and macro clock pins is 75.3 ps at SS, and the
rest is the partitions' clock gates, which the check counts and which
arrive about 125 ps ahead of their registers.

The top's own checks on the T12n final: cell mix passes (top SLVT 12.9%,
hold buffers 8.1% of cell area; design 16.8% and 5.6%), the floorplan
check passes, and the scan shift simulation passes through its 40 chains of 52,001
flops.
