.. ===========================================================================
.. specification.rst : Morioka-ASU block specification
.. ===========================================================================

=============================
Morioka-ASU Specification
=============================

Morioka-ASU is an attention softmax unit for one HBM4 pseudo-channel on the
logic base die of a processing-in-memory stack. A request brings one query of
head dimension hd (64 or 128). Keys and values are read as FP8 E4M3 columns
from the channel's four bank groups, and the block returns
softmax(scale q K^T) V as rows of BF16. The base die carries 64 copies, one
per pseudo-channel.

The block is four identical hardened partitions around a spine, with one
clock of 1.0 GHz, in ASAP7. Each partition serves one bank group and keeps a
partial result for each open request. The spine parses the request packets,
distributes read data and commands, and merges the four partials into the
result. The ports, formats and transfer rules are in ``doc/interface.rst``,
and every arithmetic step is defined to the bit in ``doc/arithmetic.rst``.

1 Organization
==============

The levels and instances are listed below.

====================  ==================  ====================================
Instance              Module              Contents
====================  ==================  ====================================
(top)                 ``asu_top``         Four partitions and the spine
``u_spine``           ``asu_spine``       Pin registers, packet parser, slot
                                          table, command distribution, skid
                                          buffers, merge, result output,
                                          error merge. Flat in the top.
``u_notch_pins``      ``asu_notch_pins``  In ``u_spine``. Pin registers of the
                                          notch ports, placed in the hub under
                                          the notch
``u_scan_pins``       ``asu_scan_pins``   In ``u_spine``. Registers of the 32
                                          partition scan chain inputs and 32
                                          outputs, at the north pins
``u_partition0``      ``asu_partition``   Bank group 0, south-west, R0
``u_partition1``      ``asu_partition``   Bank group 1, north-west, R0
``u_partition2``      ``asu_partition``   Bank group 2, south-east, MY
``u_partition3``      ``asu_partition``   Bank group 3, north-east, MY
====================  ==================  ====================================

Each partition contains the units below. The sizing parameter
``VALUE_LANES`` is 2, 4 or 8, and any other value stops elaboration.

=================  ========================================================
Unit               Function
=================  ========================================================
``asu_ingress``    Input beat checks, slot table, key unpacking to 16
                   elements a cycle, and the value beat buffer
``asu_score``      16 E4M3 products a cycle, a 44-bit fixed-point sum over
                   the row, conversion to FP32 and scaling
``asu_softmax``    Running maximum and sum of each slot, block maximum,
                   weights p and rescale factor alpha
``asu_value``      ``VALUE_LANES`` FP32 lanes with the accumulator
                   read-modify-write, and the drain of a finished slot
``asu_query_ram``  Two fakeregfile_64x64 macros for the queries
``asu_accum_ram``  Four fakeregfile_128x64 macros for the partials
=================  ========================================================

The synthesized size at four lanes is about 79,500 cells per partition and
43,800 for the spine (``runs/cell_counts.rst`` and the run records in
``runs/``), against the first estimates of 27,000 and 14,000. The FP32 operators are
most of it. Each partition holds six 24 x 24 multipliers (the score scale,
the running sum's rescale and one rescale per lane) and six adders, and the
spine four multipliers for the merge. Two lanes would come nearest the
estimate (65,655 cells), but they double the value phase, so a block at
hd = 128 would take about 1,150 cycles against the goal of 640.
``VALUE_LANES`` is therefore 4.

2 Operation
===========

2.1 Requests and slots
----------------------

A request is a header packet and hd/8 query packets on ``pkt``. The header
names one of eight slots, a generation bit, the head dimension, the number
of 16-key blocks per bank group, the valid keys of the last block group and
the score scale. A slot is the context of one request, kept under one number
by the spine and all four partitions. It is busy from the header until the
last result row has been transferred, and a header that names a busy slot
waits.

When the parser takes a header, the spine sends a setup command to each
partition with that partition's own count of valid rows in the last block.
The query packets follow as query word commands to all four partitions. The
sender may start the read beats 16 cycles after the last query packet.

2.2 Read stream
---------------

Each bank group sends whole blocks. A block is 16 key rows and then the 16
value rows of the same keys, hd/32 beats a row. At the fastest legal pacing
a key beat comes every 2 cycles and a value beat every 32 / ``VALUE_LANES``
cycles, so a block at hd = 128 and four lanes takes 63 x 2 + 2 + 63 x 8 + 2
= 634 cycles from its first beat to the next block's first beat. Beats
can't be refused, so the sender's pacing sets the throughput, and the
partitions keep up with every legal pacing. The spine returns one request
at a time (section 2.4). At eight lanes, requests of one block at hd = 64
come faster than the spine returns them, so the slots run out and headers
wait.

2.3 Partition pipeline
----------------------

The ingress checks each beat's tag against its slot table (section 5 of
``doc/interface.rst``). Key beats are split into two groups of 16 elements,
which the score unit multiplies with the query group read from the query
memory in the same cycle. The score unit adds the row's hd/16 groups
exactly, converts the sum to FP32 and scales it, so a row's score appears
once every hd/16 cycles.

The softmax unit collects a block's 16 scores. At the last row it forms the
new maximum, the rescale factor alpha and the weights p of all 16 rows, with
+0 for padding rows, and updates the running sum. A block's weights exist
only after its last score, so value beats that arrive before then wait in
the value beat buffer. The value lanes then accumulate p x v into the
accumulator memory, scaling the stored value by alpha at the first row of
each block that reaches a word, and selecting zero at the first row of the
request.

The accumulator read-modify-write takes at most 15 cycles from the read to
the write, because at hd = 64 and eight lanes a word comes round again 16
cycles after it was read. No bypass or stall is needed.

The latencies below are those of the RTL at four lanes. They set the depth
of the value beat buffer and the minimum spacing of blocks.

=====================================================  ===========
Step                                                    Cycles
=====================================================  ===========
Read data pin to partition input register              3
Last key beat checked to its row's score               15
Row 15 score to alpha                                  13
Row 15 score to p_0, and to p_k                        14, 15 + 3k
Row 15 score to the slot's new m and l                 63
Accumulator read to write (upper half at 2 and 4       9 (10)
lanes)
Accumulator word recurrence, 8 / 4 / 2 lanes           16 / 32 / 64
=====================================================  ===========

A block's first value beat can enter the buffer 3 cycles after the block's
last key beat was checked and can leave it once p_0 is written, so it waits
15 + 14 + 1 - 3 = 27 cycles. Value beats enter and leave at the same rate
after that, so the buffer holds at most 27 / (32 / ``VALUE_LANES``) + 1
beats. With two entries of margin it has 4, 6 and 9 entries at 2, 4 and 8
lanes. The next block's m and l update needs 63 cycles, which the shortest
block spacing (64 cycles of key beats at hd = 64) covers.

2.4 Merge and result
--------------------

When a partition has accumulated the last value row of a request, it reports
done with the request's error flag. Once all four have reported, the spine
sends a drain command to all four, and each returns its partial on ``pt``:
m_p and l_p and then hd/2 words of two FP32 elements. Each stream enters a
four-entry buffer in the spine. The merge takes a beat only when all four
buffers hold one, forms the merge factors once, then combines one element a
cycle, rounds to BF16 and packs eight elements into each row. A request at
hd = 128 returns 16 rows in about 130 cycles. The spine drains one request
at a time, from its drain command until its last row is on ``res``. With
``res_ready`` held high, requests that finished together return one every
257 cycles at hd = 64 and one every 321 cycles at hd = 128, at four lanes
and at eight. The merge sits whole in the spine strip, so none of its
stages crosses the east channel.

A row is written into a four-row queue element by element and is popped
when the captured ``res_ready`` allows. The slot is released when the last
row leaves its launch register, one cycle before the row is on the pins.

Every notch port passes two registers, one in the hub and one in the spine
strip, with the east channel between them. No logic lies between the two
but the clear of three hub registers by the ``rst_n`` port (section 4.3).
The stages are listed below. A packet is transferred at edge *t*, and
``res_ready`` is high in cycle *c*.

==============================================================  ==========
Event                                                           Edge
==============================================================  ==========
Packet in the hub's pin register                                *t*
Packet in the parser's capture register, transfer counted       *t* + 1
Packet in the queue, command issued when the queue was empty    *t* + 2
Command in the command register                                 *t* + 3
Command in the partition pin registers                          *t* + 4
Command in the partition input registers                        *t* + 5
Same, with five packets ahead and one drain command             *t* + 11
``pkt_ready`` launch register low after a held header           *t* + 2
``pkt_ready`` low at the pins after a held header               *t* + 3
``res_ready`` in the hub's pin register                         *c* + 1
``res_ready`` in the capture register, row popped               *c* + 2
Row in the launch registers                                     *c* + 3
Row on the pins                                                 *c* + 4
==============================================================  ==========

A ``pkt_ready`` launched in cycle *k* allows a transfer that reaches the
capture register in cycle *k* + 3. The parser therefore raises ``pkt_ready``
only while the queue count, the captured transfer and the launch values of
cycles *k*, *k* - 1 and *k* - 2 add to at most 5, which leaves room in the
six-entry queue for every transfer still in flight. A streaming sender keeps
one packet in the queue, so the sum is 5 and ``pkt_ready`` stays high at
full rate, except that each drain command can lower it for one cycle. The
drain command takes the command stage ahead of the head packet, so the
queue can hold two packets in that cycle. The pop is left out of the sum,
which keeps the queue off the ``pkt_ready`` path at the cost of two
entries. The parser's copy of the ``pkt_ready`` that the sender saw is the
launch register delayed by three cycles and cleared by the spine's reset,
which equals the hub's pin register delayed by two in every cycle. An
assertion in the parser checks that no packet enters a full queue.

An error report from a partition's output register reaches the ``err`` pins
6 edges after it was loaded: the spine's capture register, the merge of one
cycle's reports, the filter, the queue, the launch register and the hub's
pin register.

3 Memories
==========

Each partition holds six two-port macros, 24 in the design. The macros have
typical-corner Liberty only, so they are timed with a 10% derate and every
figure that rests on them is an estimate.

=====================  =====  ========  ====================================
Macro                  Count  Words x   Use
                              bits
=====================  =====  ========  ====================================
fakeregfile_64x64      2      64 x 64   Query. Address {slot, k}, eight
                                        E4M3 a word. Both are read together
                                        for 16 elements.
fakeregfile_128x64     4      128 x 64  Accumulator. Address {slot, word},
                                        two FP32 a word.
=====================  =====  ========  ====================================

Element d of a slot lies in accumulator macro d mod 4, word d/8, half
(d/4) mod 2. At hd = 64 the odd rows use words 8 to 15. Eight slots at hd =
128 fill both memories exactly. Each macro sits behind a wrapper module
(``asu_query_ram``, ``asu_accum_ram``), and the project's own behavioural
models in ``rtl/models/`` carry the LEF's pins.

The drain shares the accumulator read port with the lanes. At two and four
lanes a lane reads each word once for both of its elements, which leaves
every other read cycle free, and the drain reads in those cycles. At eight
lanes the lanes read in every cycle of a value beat, so each partition keeps
a drain buffer of one whole partial.

4 Clocks, reset and scan
========================

4.1 Clock
---------

``clk`` runs at 1.0 GHz in ``func`` and at 100 MHz in ``shift``. A scripted
H-tree on M7, with short M6 arms, carries it from the pin on the south edge
to one tap at each partition's clock pin. The feed runs north on the spine
axis to the root at the centre of the four taps. The tree is symmetric in
wire length, layer and buffer size, so that the four tap arrivals stay
within 15 ps. The spine's registers hang from the tree through trees
whose insertion delay matches the partitions' own, and the spine registers
that launch into a partition branch from that partition's arm where they
lie beside it (within its rows and 5 um beyond). A launching register
placed elsewhere, such as a scan-chain register at the north pins for a
south partition, hangs from its region's tree, since the arm's tree
reached such registers 120 to 180 ps late (run T15).

The spine's registers are grouped by place into 13 trees. The trees of the
spine between the partitions, of the channels and of the launching
registers start at the branch points. The hub under the notch lies 350 um
and more of wire from the branch points, and its trees, hung from there,
came 83 to 148 ps after the partitions' registers (run T6). The hub's four
trees therefore start from the feed at the root, through one small buffer,
and reach the hub through repeaters along the east channel. The tree
builder builds the ungated trees, in leaf clusters of at most 10 registers
within 20 um.

Each clock gate is copied where its registers are more than 16 or spread
over more than 14 um, so that every copy drives at most 16 registers
within 14 um without a tree of its own (the register clock pins' slew
limit of 60 ps at TT). The gates of
a gated tree are grouped by place, at most six within 40 um, each group
behind a buffer of its own. A register that the tree builder hangs on an
upper level of a tree moves to the nearest leaf. Delay buffers then pad
each ungated tree at its start and each gate at its clock input towards
the partitions' late register arrival at SS, which is the tap's late
arrival plus the partition's late latency from its timing views (251.0
ps, read at a 20 ps clock edge). Each leaf of an ungated tree that still
comes early is padded on its own.

The clock budgets are listed below with the measured figures of the runs
named (``runs/``).

The figures of run T23 (the top of the closing run S15,
``runs/s15_closing_run.rst``) come from the tree script's own report after
the tree (placement parasitics, the tree's wires at M5's RC) and from flat
timing of the closing run (``make flat-timing``, both levels' extracted
parasitics, T23 with P15); the partition's latency is that of its routed
timing view of run P15.

==================================  ===========  =========  ==========================
Item                                Limit        Plan       Measured at SS, T23
==================================  ===========  =========  ==========================
Tap arrival spread                  15 ps        0          0.2 ps after the tree,
                                                            3.8 ps flat
Insertion delay, pin to any sink    590 ps       370 ps     537.8 ps after the tree,
                                                            522.0 ps flat
Skew through the hierarchy          100 ps                  35.8 ps after the tree
                                                            (spine registers against
                                                            the partitions' mean);
                                                            flat 76.6 ps global,
                                                            96.4 ps setup and 96.6
                                                            ps hold over register
                                                            pairs
Port to taps                                     120 ps     260.1 to 260.2 ps after
                                                            the tree, 221.7 to
                                                            225.4 ps flat
Tap to partition registers                       250 ps     251.0 ps late and 216.4
                                                            ps early mean (P15
                                                            views, 20 ps clock edge)
==================================  ===========  =========  ==========================

Flat skew is read in two ways, both held to the limit at every mode and
corner. Global skew is the spread of late clock arrivals over every
register and macro clock pin. Local skew is taken over every timed launch
and capture pair whose capture is a register or a macro, as launch late
minus capture early minus the reconvergence credit for setup and capture
late minus launch early minus the credit for hold. Clock gates are nodes
of the tree, not sinks, in both (``runs/skew_measure.rst``).

The path to the taps is longer than planned, since the die is larger than
the plan's and the feed alone runs 177 um on M7.

4.2 Clock gating
----------------

Wide register groups that load rarely sit behind ``asu_clock_gate``, a
wrapper around the kit's ICGx1 cell, whose test enable is ``scan_en``.

4.3 Reset
---------

``rst_n`` is synchronous and active low. It passes three registers, the
same depth as the read data path, so a beat at the pins in a cycle with
``rst_n`` low meets the reset in its partition's input register, and the
read data path needs no clear of its own. Control registers (valid bits,
counters and state) are reset, and data registers are not. The reset
registers and what each one clears are listed below.

=====  ===================================  =====================================
Depth  Stage                                Clears
=====  ===================================  =====================================
0      ``rst_n`` port                       The hub's ``pkt_ready``, ``res_valid``
                                            and ``err_valid`` pin registers
1      ``rst_n`` pin register in the hub    Nothing
2      ``reset_n`` in the spine, and one    The spine, its launch registers
       register at each partition's pins    included, and the command registers
                                            at the partitions' pins
3      ``local_rst_n`` in the partition     The partition, and the read beat in
                                            its input register
=====  ===================================  =====================================

The three outputs cleared at depth 0 must be low in the cycle after the
first edge that samples ``rst_n`` low, which only the port itself can reach
in time. The port and the hub both lie at the notch, so the clear is a short
path.

With ``rst_n`` low in cycles *a* to *b*, the minimum length follows from
these needs:

- The hub's valid and ready registers are low in cycles *a* + 1 to *b* + 1,
  and the launch registers behind them are cleared in cycles *a* + 3 to
  *b* + 3, which the pins show in cycles *a* + 4 to *b* + 4. The outputs stay
  low without a gap only for a length of at least 3.
- The spine leaves reset in cycle *b* + 3 and the partitions in cycle *b* +
  4. The spine's capture registers of ``done``, ``pt`` and ``err`` take in
  cycle *b* + 4 what the partitions' output registers held in cycle *b* + 3,
  which is cleared for a length of at least 2. The commands and the
  ``pt_ready`` that a partition takes in its first cycle out of reset come
  from spine registers still cleared in cycle *b* + 3.
- Every valid bit, counter, queue pointer and state register, in the packet
  and row queues, the skid buffers, the error queue, the completion order and
  the parser's copy of ``pkt_ready``, is cleared at one edge by its own
  reset.

The minimum length is 4 cycles, the depth of the reset path and one cycle,
which is one more than the largest need above. The parser launches
``pkt_ready`` from its second cycle out of reset, so the pins show it in
cycle *b* + 6, 4 cycles after the first edge that samples ``rst_n`` high, when
every partition has left reset.

4.4 Scan
--------

Every flip-flop is a scan flip-flop. The chains are stitched by location
after placement, eight in each partition and eight in the spine, 40 at the
top. ``scan_en`` is 0 in ``func`` and 1 in ``shift`` by case analysis on the
port, and it is never registered.

The 32 partition chain inputs and 32 outputs are registered in
``u_spine/u_scan_pins`` at the north pins, so that no top port reaches a
partition's scan input without a register. Each of these registers takes SI
from the same net as D and is left out of the spine's chains, so it is one
stage of the partition chain that it serves in both modes. Chains 8 to 39 at
the top are therefore two flip-flops longer than the partition's chains, and
chains 0 to 7 keep the spine's own lengths.

5 Timing budgets
================

Sign-off is at SS (0.63 V, 100 C) for setup and at SS and FF for hold, with
5% OCV on cells and nets, 10% on the macros, 30 ps of setup and 8 ps of hold
uncertainty. Port budgets count from the mean clock arrival at the
registers.

============================  ===========  ===========================
Interface                     Budget       Remaining in the block
============================  ===========  ===========================
Read data inputs              350 ps       620 ps to the pin register
Packet inputs, ``res_ready``  450 ps       520 ps
``rst_n``                     450 ps       520 ps
Result and error outputs      500 ps       470 ps from the register
Partition inputs              300 ps       670 ps
Partition outputs             400 ps       570 ps
Scan ports in ``shift``       3.0 ns       6.97 ns
============================  ===========  ===========================

Every top port is registered next to its pin, and every partition port on
both sides of the boundary, so each budget covers one wire and at most a few
buffers.

The constraints hold the exceptions below and no other. Each SDC reads
``SIGNOFF_MODE`` (``func`` or ``shift``), and without it gives the flow's
own mode for placement and repair.

======================================  ========  ===========================
Exception                               Modes     Reason
======================================  ========  ===========================
``set_case_analysis 0`` on ``scan_en``  func      The enable is held low in
                                                  functional operation
``set_case_analysis 1`` on ``scan_en``  shift     The enable is held high
                                                  while the chains shift
10-cycle multicycle from ``scan_en``    flow      In the flow's mode the
                                                  enable has no case
                                                  analysis, so that repair
                                                  sees the shift paths. Its
                                                  real timing is the shift
                                                  mode's 10 ns, and neither
                                                  sign-off mode carries this
                                                  exception.
======================================  ========  ===========================

6 Floorplan
===========

The top is an L-shaped die. The channel's command and address block takes
the north-east corner, a quarter of the width by a third of the height. The
partitions stand in two mirrored pairs about a north-south spine, so that
the four clock pins face each other across it. The hub under the notch holds
only the notch-side port registers (``u_spine/u_notch_pins``, 216
flip-flops). The rest of the spine, the merge whole among it, sits in the
spine strip between the partition pairs. Every wire between the two runs
from a register to a register through the east channel, so no datapath stage
crosses it.

The main sizes are derived below from the synthesized partition at four
lanes (``runs/cell_counts.rst``) and the floorplan scripts in
``flow/scripts/``.

===================  ============  =============================================
Item                 Size          Derivation
===================  ============  =============================================
Partition core       153.7 x       The routed partition of run P7 held about
                     169.0 um      13,520 um2 of cells and macros, 48.3% of
                                   its first core of 27,995 um2 (sized for 15%
                                   growth, of which about 10% came). At 52%
                                   that area needs 26,000 um2, here 25,985
                                   um2 at an aspect of 1.1
Partition die        158.1 x       The core with 2.16 um to the edge
                     173.3 um
Spine width s        48.0 um       The 1,060 read data pins on the south edge
                                   on M3 and M5 tracks at 24.3 pins a micron,
                                   a 2 um gap for ``clk`` and 1 um at each side
Channel              9.64 um       The largest under the 10 um limit that keeps
                                   the north partitions on the M4 tracks. The
                                   east channel carries every signal between
                                   the spine and the hub; at 8.10 um global
                                   routing overflowed there (run T8). Its
                                   rows take buffers only, and global routing
                                   fits its wires with M4 and M6 at a 5%
                                   adjustment and M2 at 20% (run T11)
Die                  485.5 x       W = (2w + s) / 0.75, rounded up to the site
                     356.4 um      grid, and H = 2h + channel, rounded up to
                                   the rows, so that the north-east partition
                                   clears the notch
Notch                121.4 x       W/4 by H/3 at the north-east corner
                     118.8 um
===================  ============  =============================================

The die is a rectangle in the database. The notch has no rows and is covered
by a hard placement blockage and by routing obstructions on every routing
layer, so nothing is placed, routed or powered there.

Inside a partition in R0, the ingress sits at the east edge beside the read
data pins. The accumulator macros stand in a row along the south edge and the
query macros along the north edge, each pair back to back so that every pin
edge faces a channel kept for hold buffers. Partitions route on M1 to M6, the
top on M1 to M7, and M8 and M9 carry power.

7 Power
=======

The grid has followpins on M1 and M2 and straps on M5 and M6 in the
partitions and the spine, and straps on M8 and M9 at the top, fed from bumps
on M9. The partitions' supply pins are on M6. At the top, M7 and M9 pairs
run at the same pitch, one over each partition's centre line, and M8 runs
at half that pitch, because the IR analysis draws a hardened partition's
current at the middle of each of its M6 pins. The 3% static IR budget is
split into 1% inside a partition and 2% at the top, because the drops add.
IR analysis assumes 2.0 mW per fakeregfile_128x64 and 1.2 mW per
fakeregfile_64x64 at full rate.
