.. ===========================================================================
.. t10_top_channel.rst : run T10, the top with the east channel free of cells
.. ===========================================================================

=================================================
Run T10: Top with the East Channel Free of Cells
=================================================

1 Run
=====

Run T10 took the top of run T9 (``runs/t9_top_grt.rst``) from its
floorplan again, in a work folder of its own, with the east channel's rows
cut and a hard placement blockage over it (the channel between the east
partitions, from the spine to the hub), so that the channel carries wires
only. Flow of commit 59e7a09, 8 threads, the same ORFS steps as T9.

2 Results so far
================

The first attempt stopped in detailed placement:

::

    [INFO DPL-0035]  u_spine/u_merge/products\[3\].u_mul/place8573
    [INFO DPL-0035]  u_spine/place9975
    [ERROR DPL-0036] Detailed placement failed.

Design repair had put these two buffers over the east partitions, about
25 um from the nearest legal site in the hub, past the legalizer's default
reach of 500 sites (27 um) with the cell's width. ``DETAIL_PLACEMENT_ARGS =
-max_displacement {1000 100}`` (in microns, as the legalizer reported:
18,518 sites and 370 rows) let the second attempt legalize every cell.

Its placement ends at a worst setup slack of -60.7 ps at SS (placement
parasitics), against -11.9 ps in T9: the repair after detailed placement
worked on paths of the merge unit (``u_spine/u_merge``), whose cells now
sit on both sides of the channel and cannot be buffered in it.

The clock tree came out worse than T9's. The registers that T9 had placed
in the channels moved to the spine and the hub, and the hub's south tree
(1,314 registers) arrived from 539.9 to 752.0 ps with up to 251.3 ps of
slew at a register's clock pin, so that the script's report read:

::

    htree_hub_south                 1314     0     539.9     632.9     752.0     397.3    +129.2
    Insertion delay, slow: 752.0 ps (limit 590)
    Skew, slow, spine registers and partition mean: 280.6 ps (limit 100)

Repair after the tree left setup at -72.0 ps (SS) and hold at -151.4 ps
(FF), with 6,739 hold endpoints found and the repair stopping early
(RSZ-0064). A channel closed to cells costs more than it gains in
timing; global routing was left to run to learn whether it gains in
overflow. It does: the first global route ended without overflow after 24
extra iterations (T9: 661 after 30), 727,382 um of wire:

::

    Total          7623391       1099405           14.42%             0 /  0 /  0

Repair at global routing was still running when this record was written.
The channel is therefore wide enough for the wires alone, and the next
layout needs both: room for wires and a few buffers in the channel (rows
at a low placement density, or rows only at its ends), and the hub's south
tree rebuilt so that its haul does not cross the channel unbuffered.
