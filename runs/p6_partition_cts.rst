.. ===========================================================================
.. p6_partition_cts.rst : run P6, a stock clock tree on the partition
.. ===========================================================================

======================================
Run P6: Stock Clock Tree on P4
======================================

1 Run
=====

Run P6 built the flow's stock clock tree on the placed partition of run P4,
to see where a tree without the project's own settings stands. It ran the
ORFS step ``do-cts`` in a copy of P4's work folder (``build/bk/``), with 4
threads, every setting of ``flow/asu_partition/config.mk`` and no clock
tree settings of its own. The figures below were read afterwards in one
session at the slow corner, ``func`` mode, with placement parasitics and
propagated clocks.

2 Results
=========

The tree builder made one tree for the 8,524 register sinks and another for
36 sinks that it takes as macros: the six register file macros' clock pins
and clock gate pins. Hold repair then found 11,474 violating endpoints and
stopped after 2,790 buffers.

::

    [INFO CTS-0011]  Clock net "clk" for macros has 36 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 8524 sinks.
    [INFO RSZ-0046] Found 11474 endpoints with hold violations.
    [WARNING RSZ-0066] Unable to repair all hold violations.
    [INFO RSZ-0032] Inserted 2790 hold buffers.

The main figures at SS are listed below.

===================================  ==========================
Item                                 P6
===================================  ==========================
Insertion delay to a register        256 ps (9 BUFx24 stages)
Insertion delay to a clock gate       83 ps (3 BUFx24 stages)
Setup skew (report_clock_skew)       205 ps
Hold skew                            116 ps
Worst setup slack                    +31.8 ps
Worst hold slack                     -202.6 ps
Total hold slack                     -65,084 ps
===================================  ==========================

3 Diagnosis
===========

The macros and the clock gates sit on the short tree, about 170 ps ahead
of the registers, so paths from the macros and from the gated registers
into the ungated ones fail hold by up to 200 ps even at SS. The skew limit
of 100 ps is missed as well.

4 Next
======

The partition's tree needs its own settings before it is judged again: the
macros' clock pins taken off the macro tree and hung on the register tree
after it is built, the gated branches balanced against the free ones, the
clock wire estimate set to M5 (``set_wire_rc -clock -layer M5``), and the
SDC read again after the tree (``SKIP_CTS_REPAIR_TIMING = 1`` with a
``POST_CTS_TCL`` that sets ``clock_tree_built``). Fast-corner hold was not
read in this run.
