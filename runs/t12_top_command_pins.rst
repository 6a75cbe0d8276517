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

The second placement does not route globally. The merge on the hub side
puts the 256 bits of beat data from the partial buffers through the east
channel, and the nets with pins on both sides of the east partitions grew
from 115 (T11) to 284, counted on the tree-stage databases. With T11's
layer adjustments the congestion reports held at the report's cap of
10,000 gcells through the 20th extra iteration, and with M2 at 10% and M4
and M6 at 0% (a trial, not committed) the same. The report of the 20th
iteration of the latter:

=========================  =======
Gcells over                Count
=========================  =======
East channel               849
Over the east partitions   9,629
Elsewhere                  335
=========================  =======

The channel's gcells run at a capacity of 28 to 31 tracks with one or two
over, and about 35 nets stay across the partitions (9,629 gcells, a
partition's width being about 280 gcells), where the horizontal layers
have no capacity. The channel is full. The 25th extra iteration listed
16,032 gcells (488 in the channel, 12,334 over the partitions), and the
stage was stopped there.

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

T12 has no routed layout and no sign-off run. The top's sign-off figures
in the README remain S6's on T11. The flow of this commit carries the
second placement, which does not route. The east channel's capacity
limits where the merge can go: split inside a multiplier it misses
timing, and whole in the hub it overflows the channel. The next layout
needs fewer wires through the channel, such as the merge on the spine
side, where its output rows (about 130 wires) cross in place of the beat
data, or a narrower interface between the partial buffers and the merge.

Not checked: flat timing, scan, cell mix and sign-off of a T12 layout;
the IR drop and tap spread figures above come from trial copies of T11.
