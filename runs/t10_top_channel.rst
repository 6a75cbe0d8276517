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
sit on both sides of the channel and cannot be buffered in it. The clock
tree and global routing were running when this record was written; their
results belong in this record when they end.
