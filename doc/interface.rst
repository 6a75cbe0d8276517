.. ===========================================================================
.. interface.rst : Morioka-ASU ports, formats and transfer rules
.. ===========================================================================

=============================
Morioka-ASU Interface
=============================

Morioka-ASU has one clock, ``clk``, and one synchronous active-low reset,
``rst_n``. Every functional port of ``asu_top`` and every partition scan
chain port is registered next to its pin inside ``u_spine``. The clock,
``scan_en`` and the ports of the spine's own chains (``scan_in[7:0]``,
``scan_out[7:0]``) are not. All numbers below are in
cycles of ``clk`` unless a unit is given. Cycle *c* is the interval that
begins with rising edge *c*, and a signal "in cycle *c*" is its value just
before edge *c* + 1.

1 Top-level ports
=================

The ports of ``asu_top`` are listed below. Budgets count from the mean clock
arrival at the registers, as ``doc/specification.rst`` section 5 gives.

====================  =====  ===  ==================  ==========================
Port                  Width  Dir  Edge                Budget in ``func``
====================  =====  ===  ==================  ==========================
``clk``               1      in   south, spine axis
``rst_n``             1      in   notch               input 450 ps
``rd<g>_valid``       1      in   south, in spine     input 350 ps
``rd<g>_tag``         8      in   south, in spine     input 350 ps
``rd<g>_data``        256    in   south, in spine     input 350 ps
``pkt_valid``         1      in   notch               input 450 ps
``pkt_first``         1      in   notch               input 450 ps
``pkt_data``          64     in   notch               input 450 ps
``pkt_ready``         1      out  notch               output 500 ps
``res_valid``         1      out  notch               output 500 ps
``res_data``          128    out  notch               output 500 ps
``res_id``            8      out  notch               output 500 ps
``res_last``          1      out  notch               output 500 ps
``res_error``         1      out  notch               output 500 ps
``res_ready``         1      in   notch               input 450 ps
``err_valid``         1      out  notch               output 500 ps
``err_code``          4      out  notch               output 500 ps
``err_slot``          3      out  notch               output 500 ps
``scan_en``           1      in   north, in spine     ``shift`` input 3.0 ns
``scan_in``           40     in   north, in spine     ``shift`` input 3.0 ns
``scan_out``          40     out  north, in spine     ``shift`` output 3.0 ns
====================  =====  ===  ==================  ==========================

The read data ports exist for g = 0 to 3, and bank group g is served by
``u_partition<g>``. ``pkt_first`` is an addition to the first port list
(review finding S2 in ``doc/design_review.rst``). Scan chain *k* runs from
``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 7 are the spine's, and chains
8 + 8g to 15 + 8g belong to ``u_partition<g>``. Each of these passes one
register of ``u_spine/u_scan_pins`` between ``scan_in[k]`` and the
partition's scan pin and one between the partition's scan pin and
``scan_out[k]``, so it is two flip-flops longer than the partition's own
chain. ``scan_en`` is 0 in ``func`` and 1 in ``shift``.

2 Number formats
================

Keys, values and queries are OCP FP8 E4M3. A byte holds sign ``b[7]``,
exponent ``b[6:3]`` and mantissa ``b[2:0]``, with a bias of 7. The codes
``0x7F`` and ``0xFF`` are NaN and are read as zero wherever they occur.
E4M3 has no infinity. Exponent 0 encodes subnormal values.

Internal values are FP32 words, read with these rules in every operator of
the design:

- A word whose exponent field is 0 is zero. Subnormal inputs are flushed.
- Exponent field 255 is an ordinary exponent, so no word is infinite or NaN.
- Each result is rounded to nearest even at 24 significant bits as if the
  exponent range were unbounded. A result below 2^-126 in magnitude is then
  zero with the result's sign, and a result of 2^128 or more is the largest
  finite word of its sign (``0x7F7FFFFF`` or ``0xFF7FFFFF``).
- An exact zero sum is +0. A product takes the exclusive OR of the signs.

Results leave as BF16, rounded to nearest even from FP32. A rounding that
reaches exponent 255 gives ``0x7F7F`` or ``0xFF7F``, and an FP32 zero gives
a BF16 zero of the same sign. Element *i* of a row lies in bits
``[16i+15:16i]``.

3 Request packets
=================

A request is one header packet followed by hd/8 query packets. Packets are
transferred on ``pkt`` at every rising edge at which ``pkt_valid`` and
``pkt_ready`` are both high, and the cycle of a transfer is the cycle in which
both are high. ``pkt_first`` must be high on a header and low on a query
packet. The header fields are listed below.

=========  =====  ==========================================================
Bits       Field  Meaning
=========  =====  ==========================================================
[7:0]      id     Request ID, returned on ``res_id``
[10:8]     slot   Slot number, 0 to 7
[11]       gen    Generation bit of the slot, flipped by the sender at each reuse
[12]       hd     Head dimension, 0 for 64 and 1 for 128
[15:13]           Reserved, ignored
[31:16]    nblk   Blocks per bank group minus one (1 to 65,536 blocks)
[37:32]    nval   Valid keys in the last block group minus one (1 to 64 keys)
[47:38]           Reserved, ignored
[63:48]    scale  Score scale, BF16
=========  =====  ==========================================================

A request covers N = 64 (nblk) + nval + 1 keys. Key *j* lies in block group
j / 64, in bank group j mod 4, at row (j mod 64) / 4 of that bank group's
block. Every bank group sends nblk + 1 whole blocks. In the last block of bank
group g the number of valid rows is v_g = (nval + 4 - g) / 4 (integer
division), which is 0 to 16. A scale whose exponent field is 255 is read as
the largest finite BF16 value of its sign.

Query packet *i* (0 to hd/8 - 1) carries elements 8i to 8i + 7 of the query,
element 8i + e in bits ``[8e+7:8e]``.

The packet rules are:

- ``pkt_ready`` is a registered output and may fall in any cycle. The sender
  must not assume that a packet is taken until the edge at which it is
  transferred.
- When the parser expects a header, it discards packets with ``pkt_first``
  low. After a reset it expects a header. When it expects a query packet,
  it takes the packet as query data whatever its ``pkt_first``, but a query
  packet with ``pkt_first`` high can lower ``pkt_ready`` as a header for the
  slot in its bits [10:8] would.
- A header that names a busy slot waits at the head of the packet queue
  until the slot is free. Later packets wait behind it, and ``pkt_ready``
  is low from the fourth cycle after the header's transfer for as long as
  the header waits. It rises again in the fourth cycle after the slot is
  free, if the queue has room. A slot is busy from the cycle in which its
  header is transferred to the third cycle before the one in which its last
  result row is on ``res``, both included. A header for the slot that is
  transferred later does not wait.
- Every transferred packet that does not wait behind such a header is
  processed within 11 cycles of its transfer, which means that its command
  is in the partitions' input registers at the latest 11 edges after the
  edge at which it is transferred. At most six packets lie between their
  transfer and their departure from the queue, and a request has at least
  nine, so a request's last query packet is always transferred after its
  header has left the queue, and the timing rule of section 4 can be
  counted from that transfer.

4 Read beats
============

Each bank group port carries one beat of 256 bits with an 8-bit tag when
``rd<g>_valid`` is high. A beat can't be refused. Element *e* of a beat is
``rd<g>_data[8e+7:8e]``. The tag is defined below.

=====  =======  ================================================
Bits   Field    Meaning
=====  =======  ================================================
[7]    gen      Generation bit of the request
[6:4]  slot     Slot number
[3]    kind     0 for a key beat, 1 for a value beat
[2:0]  seq      Beat number within the block's key or value phase, modulo 8
=====  =======  ================================================

A bank group sends each block of a request as 16 key rows and then 16 value
rows, row by row, with hd/32 beats a row. Beat *b* of a row holds elements
32b to 32b + 31. A block's key phase and value phase each have 16 hd/32
beats, numbered from 0, and ``seq`` is that number modulo 8. A bank group
finishes a block before it starts another, and blocks of different requests
may follow one another in any order.

The timing rules for each bank group are:

- A beat arrives at least 2 cycles after the previous beat of its bank group.
- A value beat arrives at least 32 / ``VALUE_LANES`` cycles (8 at four lanes)
  after the previous value beat of its bank group.
- The first beat of a request arrives at least 16 cycles after the transfer
  of the request's last query packet.

5 Beat checks and errors
========================

Each partition checks every beat of its bank group in the order below. The
outcome of each case is given.

- **Stray beat.** A beat whose slot has no open request in the partition,
  or whose generation differs from the open request's, is dropped. It counts
  nowhere and raises error kind *stray* alone, even when it breaks a spacing
  rule.
- **Early beat.** A beat of an open request that arrives before the
  request's query is complete in the partition is consumed as zero data and
  raises kind *early*.
- **Sequence error.** A beat whose ``kind`` or ``seq`` differs from what the
  request's next beat must carry is consumed as zero data in the position of
  the expected beat and raises kind *sequence*.
- **Pacing error.** A beat that breaks either spacing rule of section 4 is
  consumed as zero data and raises kind *pacing*.

A beat consumed as zero data advances the request's counters exactly as a
good beat does, and sets the request's error flag in that partition, so the
request still completes, with ``res_error`` high on every row. A beat can
raise several kinds at once.

The checks take these readings:

- While a block is in progress, a beat of another open request is taken for
  the block in progress, as a sequence error, and reported with that block's
  slot. With no block in progress, a beat of an open request starts a block
  of its own slot.
- The spacing rules count from every beat of the bank group that reaches the
  checks, stray beats included, and a value beat is one whose ``kind`` bit is
  1.
- A request's slot closes in the partition at the request's last beat, so
  a later beat with its slot and generation is stray.
- The value beat buffer holds every beat of legal traffic with two entries to
  spare, and a beat in a value position takes an entry whatever its ``kind``
  bit. A value beat that finds it full, which only a sender that again and
  again sends beats in value positions faster than the value spacing can
  cause, is dropped without being counted and raises kind *pacing*. The bank
  group's stream then falls one beat out of step for each dropped beat, and
  each block in progress takes the first beats of the next one. So the last
  request that the bank group serves can't complete until the next reset.
- A partition opens a slot when its setup command arrives, within 8 cycles
  of the header's processing. Reports for that slot count from then.

Errors are reported on ``err``, at most one report a cycle, with no ready.
``err_code`` is a mask of kinds: bit 0 *stray*, bit 1 *pacing*, bit 2
*sequence* and bit 3 *early*. ``err_slot`` is the slot of the beat. A report
with all four bits low is an overflow report, with ``err_slot`` 0, and says
that at least one report was lost since the last overflow report. Each kind
is reported once for each slot between two openings of that slot, so a
flood of stray beats for a slot gives one report. Reports of several
partitions for the same slot in the same cycle are merged into one report
with the kinds ORed. Reports for different slots wait in a four-entry queue,
which takes the reports of one cycle in partition order, after a pending
overflow report, and sends one a cycle. An entry frees its place in the
cycle in which it is sent. A report that finds no place is lost and sets the
overflow report, which is sent when the queue has room. The kinds of a lost
report count as reported for its slot.

6 Results
=========

When all four partitions have finished a request, the spine merges the four
partials and returns hd/8 rows of eight BF16 elements. Row *r* holds
elements 8r to 8r + 7. ``res_id`` is the header's ID, ``res_last`` is high on
row hd/8 - 1, and ``res_error`` is high on every row of a request in which any
partition set its error flag.

``res`` has a ready latency of four cycles. The receiver drives
``res_ready`` in cycle *c* to allow a row in cycle *c* + 4. The block raises
``res_valid`` in cycle *c* + 4 only if ``res_ready`` was high in cycle *c*,
and every cycle with ``res_valid`` high transfers one row. Rows of one
request are returned in order and never interleave with another request's
rows. Requests are returned in the order in which their last partition
finished. When several finish in the same cycle, the lower slot goes first.
A partition finishes after the request's last beat, delayed by that beat's
wait in the value beat buffer, which the ports don't show. Requests whose
last beats reach the pins within 64 cycles of each other may therefore
return in either order.

7 Reset
=======

``rst_n`` is synchronous and active low, and must stay low for at least 4
cycles. The reset clears every request, every slot, every queue and every
error record. Memory contents are not cleared. The sender and the receiver
may go on running through a reset of the block alone, with these outcomes:

- ``pkt_ready``, ``res_valid`` and ``err_valid`` are low in the cycle after
  the first edge at which ``rst_n`` is sampled low, and stay low while any
  part of the block is in reset.
- A read beat at the pins in a cycle in which ``rst_n`` is low is ignored,
  and raises no error.
- ``pkt_ready`` rises exactly 4 cycles after the first edge at which
  ``rst_n`` is sampled high. A packet can be transferred in that cycle, and
  it opens a request if it is a header.
- Read beats at the pins from the first cycle with ``rst_n`` high are
  checked as in section 5. Beats of requests opened before the reset are
  stray, because no slot is open.
- After a reset, a slot may be opened once with the generation that follows
  its last use. It may be opened a second time only when the sender has sent
  or cancelled every beat of its requests from before that reset, counting
  across repeated resets. A beat left from before the reset then can't carry
  the generation of the open request.

8 Partition ports
=================

Every functional partition port is registered on both sides of the
boundary, and all of them lie on the spine edge. ``scan_en`` is wired
straight through to the top's pin, and each scan chain port passes one
register in the spine (section 1). The ports of ``asu_partition`` are
listed below. The budgets are 300 ps on inputs and 400 ps on outputs.

================  =====  ===  ================================================
Port              Width  Dir  Use
================  =====  ===  ================================================
``clk``           1      in   Clock
``rst_n``         1      in   Reset, registered once more inside
``rd_valid``      1      in   Read beat from the spine
``rd_tag``        8      in   Read beat tag
``rd_data``       256    in   Read beat data
``cmd_valid``     1      in   Command strobe
``cmd_op``        2      in   0 setup, 1 query word, 2 drain, 3 ignored
``cmd_slot``      3      in   Slot of the command
``cmd_data``      64     in   Setup fields or query packet
``done_valid``    1      out  One-cycle strobe when a request has finished
``done_slot``     3      out  Slot that finished
``done_error``    1      out  Error flag of that request in this partition
``pt_valid``      1      out  Partial beat strobe
``pt_data``       64     out  Partial beat
``pt_ready``      1      in   Permission to launch partial beats
``err_valid``     1      out  Error report strobe
``err_code``      4      out  Kind mask, as on the top's ``err_code``
``err_slot``      3      out  Slot of the report
``scan_en``       1      in   Scan enable
``scan_in``       8      in   Scan chain inputs
``scan_out``      8      out  Scan chain outputs
================  =====  ===  ================================================

The partition accepts one command every cycle. The setup command's
``cmd_data`` holds the fields below, and every other bit is 0.

=========  ======================================================
Bits       Field
=========  ======================================================
[15:0]     Blocks minus one
[20:16]    Valid rows in the last block, v_g (0 to 16)
[21]       Head dimension, 0 for 64 and 1 for 128
[22]       Generation bit
[47:32]    Score scale, BF16, with exponent 255 already replaced
=========  ======================================================

A query word command carries one query packet, and the partition writes the
slot's query words in the order in which they arrive. A drain command starts
the partial of its slot. ``done_valid`` rises once for each request, after
the last value row of its last block is in the accumulator memory.

The partial is 1 + hd/2 beats on ``pt``. The first beat carries m_p in bits
[63:32] and l_p in bits [31:0]. Beat 1 + 4w + j (w = 0 to hd/8 - 1, j = 0
to 3) carries element 8w + j in bits [31:0] and element 8w + j + 4 in bits
[63:32]. ``pt_ready`` is a permission, not a handshake. A partition launches
a beat into its ``pt_valid`` register only if the ``pt_ready`` that it
registered one cycle earlier was high, and it launches at most one beat
every two cycles. Every beat on ``pt_valid`` is taken. The spine keeps a
four-entry buffer for each partition and lowers its ``pt_ready`` register
once two entries are occupied, which leaves room for every beat still in
flight.
