.. ===========================================================================
.. design_review.rst : review findings of the Morioka-ASU plan
.. ===========================================================================

==========================
Morioka-ASU Design Review
==========================

The plan was reviewed before design work in two rounds. Each round worked
concrete cases through the plan and recomputed its budgets, and reported only
faults that it could show. Findings R1 to R10 come from the first round and
S1 to S5 from the second. Every finding holds for the plan as it then stood.
The table below gives, for each finding, the failing case, its severity, the
fix now in the specification, and the testbench run or flow run that covers
it. Bench runs are named by their ``+test`` plusarg (``tb/asu_tb.sv``).

1 Findings
==========

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 33 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Cover
   * - R1
     - At eight lanes and hd 64 a word recurred every 8 cycles against a
       read-modify-write of up to 15, so the plan stalled, the value beat
       buffer overflowed and legal beats were lost.
     - high
     - At hd 64 even rows use words 0 to 7 and odd rows words 8 to 15, and
       the drain adds the pair. A word recurs every 16 cycles at every lane
       count, so no stall exists.
     - ``hd64_back_to_back``, and ``tests/run_lanes.sh`` at 2 and 8 lanes
   * - R2
     - Every lane read its macro in every value cycle, so a drain found free
       read cycles only in key phases, and with bank groups half a block
       apart one drain took about 21,000 cycles. ``pt_ready`` also depended
       on all four ``pt_valid`` across the die.
     - high
     - A lane reads a word once for both halves, which leaves every other
       read cycle free, and eight lanes add a one-partial drain buffer. A
       registered skid buffer per partition decouples ``pt_ready``.
     - ``offset`` (every request returns and no bank group waits for a
       request to open), flat timing of the ``pt`` paths
   * - R3
     - A beat that broke pacing or sequence was dropped, its partition never
       reached the block count, and the slot and every later request hung.
     - high
     - A rule-breaking beat of an open request is consumed as zero data in
       the expected position, the counters advance, and the request
       completes with ``res_error``. A beat is dropped only if it is stray,
       or if it is a value beat that finds the value beat buffer full,
       which only a sender that again and again sends beats in value
       positions faster than the value spacing can cause.
     - ``errors``
   * - R4
     - Beats of a request from before a reset entered the same slot when it
       was reopened, because the tag could not tell them apart.
     - high
     - A generation bit in the header and the tag, flipped by the sender at
       each reuse. Beats of the wrong generation are stray.
     - ``reset_reopen``
   * - R5
     - Padding rows of the last block hold E4M3 NaN codes almost surely, and
       0 x NaN turned the whole result into NaN.
     - high
     - NaN codes read as zero, padding rows leave the block maximum, and
       their weight is +0.
     - ``padding``
   * - R6
     - Zero was selected for the whole first block, so each row overwrote
       the previous one.
     - medium
     - Zero is selected only for the first row that reaches each word in a
       request.
     - ``basic``, and every run compared with the model
   * - R7
     - Stray beats after a reset can raise two reports a cycle, ``err`` has
       no ready, and a partition's report did not name its slot.
     - medium
     - ``err_slot`` and ``done_error`` at both levels, one report per slot
       and kind, merging in the cycle, a four-entry queue and an overflow
       report.
     - ``error_merge``
   * - R8
     - The value beat buffer was in no cell estimate and the value unit was
       underrated, which pushed utilization past 52% in the planned outline.
     - medium
     - The estimates carry the buffer, and the first synthesis sets the lane
       count and the outline.
     - Cell counts per unit in ``runs/``
   * - R9
     - At 6 lanes the value beat spacing of 32/6 cycles can't be paced, and
       two lanes need one macro's read port in one cycle.
     - medium
     - ``VALUE_LANES`` is 2, 4 or 8, checked at elaboration.
     - ``tests/check_lanes.sh`` (6 lanes must fail to elaborate)
   * - R10
     - A registered ``scan_en`` shifts its neighbour's bit, drops the enable
       mid-load and hides the mode split from case analysis.
     - medium
     - ``scan_en`` is never registered and reaches the enables through
       buffers only.
     - Scan shift simulation, ``shift`` mode timing
   * - S1
     - One valid-key count for all four bank groups can't describe most
       context lengths. At 65 keys three partitions took a padding row as a
       key, or the 65th key was lost, and with fewer than four keys some
       partitions had no defined m and l.
     - high
     - The header carries the last block group's valid keys (1 to 64), and
       the spine sends each partition its own count v_g (0 to 16). A
       partition with no valid key returns l = +0, and its merge factor is
       +0.
     - ``padding`` (65 keys, fewer than four keys)
   * - S2
     - After a reset in mid-request, left-over query packets were parsed as
       headers, and framing could stay wrong for good.
     - high
     - A new input ``pkt_first`` marks headers. After a reset the parser
       discards packets until one has ``pkt_first`` high.
     - ``framing``
   * - S3
     - Because ``pt_ready`` is registered in the partition too, a two-entry
       skid buffer lost or repeated beats, and the four partials lost their
       alignment.
     - high
     - ``pt_ready`` is a permission to launch, a partition launches at most
       every other cycle, and each skid buffer has four entries and lowers
       ``pt_ready`` once two are occupied. An assertion in the spine checks
       that no buffer overflows.
     - ``backpressure``
   * - S4
     - Padding rows were removed from the maximum and from p x v, but their
       weight still entered the sum l, so one valid key in a block gave one
       sixteenth of the result.
     - high
     - The weight p of a padding row is +0 before it is used in l or in
       p x v.
     - ``padding``
   * - S5
     - With one generation bit, a slot opened twice after a reset takes the
       same generation as a request from before the reset, whose beats are
       still arriving.
     - high
     - The specification restricts the sender. After a reset a slot may be
       opened a second time only when every beat of its requests from
       before the reset has been sent or cancelled, counted across repeated
       resets. The block can't detect a sender that breaks this rule.
     - ``reset_reopen`` (the bench follows the rule, and checks the first
       reopen)

2 Changes to the plan
=====================

S1 changes the header's valid-count field and S2 adds the top input
``pkt_first``, which takes the packet interface's budget of 450 ps. Both were
reviewed as above before the RTL was written.

3 Registered east channel crossing
==================================

This change keeps only the notch-side port registers in the hub and moves
every other spine unit into the spine strip, with one register on each side
of the east channel for every signal between them. It adds a register stage
on the notch inputs and outputs, a read data stage and a deeper reset path.
It was reviewed before any RTL change. Each cover below names the bench
or flow run that covers it, and says where a run is still to come. Cycle *c* is counted as in the
Morioka-ASU Interface, and the reset is low in cycles *a* to *b*. The
findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 33 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Cover
   * - X1
     - The new read stage is placed on ``rd<g>_valid`` only. A beat at the
       pins in cycle *c* then has its valid in the partition input register
       in cycle *c* + 4 but its tag and data in cycle *c* + 3, so the
       partition checks the bus of cycle *c* + 1, which holds no beat at the
       2-cycle spacing, and every legal beat is taken as stray or sequence
       error.
     - high
     - Valid, tag and data of all four groups pass the same stages (1,060
       registers), or the read path keeps three stages as X2 gives.
     - Not taken (X2). Covered by the spine unit bench, whose every run
       compares the valid, tag and data at the partitions' pins with the
       top pins' earlier values, and by the ``basic`` and ``workload`` runs
       of the top-level bench
   * - X2
     - With every bit staged, read data reach the partition input register
       4 cycles after the top port, which uses the whole 4-cycle limit and
       is one more than the Morioka-ASU Specification section 2.3 gives. The
       1,060 registers (about 390 um2 as SDFHx1) and the other added
       registers take the strip from 40% to about 43%, which the change does
       not count.
     - medium
     - The reset stays three registers deep, as the Morioka-ASU
       Specification section 4.3 states. The hub's ``rst_n`` pin register
       feeds the spine's capture register, which resets the spine and drives
       the partitions' ``rst_n`` pins directly. A beat at the pins in cycle
       *c* then meets the reset of ``rst_n`` in cycle *c* in its partition
       input register, so the read path keeps three stages and needs no
       clear in the spine. The minimum length stays 4 cycles, and
       ``pkt_ready`` still rises 4 cycles after the first edge that samples
       ``rst_n`` high when the startup count is cut from three counts to
       one. The path from the capture register to the four partition pins
       (up to about 180 um) must meet the partition input budget.
     - Covered by ``reset_length`` and ``reset_reopen`` at the minimum
       length, with stray beats in every cycle with ``rst_n`` low and in the
       first cycle after, and by the spine unit bench's ``min_reset`` run.
       The partition ``rst_n`` pins are timed by sign-off and flat timing of
       the routed top
   * - X3
     - The parser sees a transfer 3 cycles after the ``pkt_ready`` that
       allowed it, so three ``pkt_ready`` values are in flight besides the
       transfer in the capture register. A streaming sender keeps one entry
       in the queue, and the room check then allows full rate only with 6
       entries. At 4 entries ``pkt_ready`` is high in 4 cycles of 6 and at 5
       entries in 5 of 6. With the room check left at one ``pkt_ready``, 4
       entries overflow to 5 when the parser pops every third cycle.
     - medium
     - Six entries, and ``pkt_ready`` rises only while the queue count, the
       captured transfer and the last three ``pkt_ready`` launch values add
       to at most 5. The queue still holds fewer than a request's nine
       packets. A packet not behind a held header reaches the partition
       input register within 11 cycles of its transfer (8 before). The
       16-cycle rule for a request's first beat needs no change, since the
       last query is counted in the partition 6 cycles before the first beat
       is checked with the three read stages of X2 (9 before).
     - Covered by the parser's overflow assertion in every run, the spine
       unit bench's ``full_rate`` run and the parser bench's
       ``low_grant`` run (queue peak 6), and ``framing``
   * - X4
     - The change leaves the reset figures open. With the reset four
       registers deep, the rule of the Morioka-ASU Specification section 4.3
       (depth and one cycle) gives a 5-cycle minimum, while the Morioka-ASU
       Interface section 7 and the reset runs use 4. With the startup count
       unchanged, ``pkt_ready`` rises 6 cycles after the first edge that
       samples ``rst_n`` high.
     - medium
     - X2 keeps both figures at 4. If the four-deep path is kept, the
       interface gives 5 and 6, and the reset runs use 5 cycles. The done,
       partial and error handshakes need 3 cycles in either case.
     - Covered by ``reset_length`` at the minimum length from a random
       start state with its seed printed, whose first header after every
       reset is transferred in the first allowed cycle
   * - X5
     - The count of 216 crossing nets leaves out the hub's own needs. Its
       scan flip-flops join the spine's chains, and stitching by location
       can take each of the eight chains into the hub and back (up to 16
       nets), each a Q to SI path that ``func`` timing checks. ``scan_en``
       must reach their SE pins. The parser's copy of ``pkt_ready`` and the
       ``res_valid`` and ``res_last`` that release a slot are three more
       nets if they are taken from the hub's pin registers.
     - low
     - The hub's registers form one segment of one spine chain (2 nets). The
       parser delays the ``pkt_ready`` launch register by two cycles itself,
       which equals the hub's pin register whenever a transfer can be
       counted. The slot is released from the spine's result launch
       registers, so it is free in the cycle in which its last row is at the
       pins, one cycle earlier than before, which the Morioka-ASU Interface
       section 3 allows. A release from the hub would add a cycle to every
       drain in the completion order.
     - Covered by ``workload`` and the spine unit bench's ``boundary`` run.
       The scan shift simulation of every chain on the routed top of the
       change is listed in the run record of run T14
   * - X6
     - After a held header's transfer in cycle *h*, ``pkt_ready`` is low at
       the pins in cycle *h* + 4 (*h* + 2 before), which meets "within 4
       cycles" with no margin. The ready latency of ``res`` becomes 4 cycles
       and ``err`` is one cycle later. The change states that the 16-cycle
       first-beat rule changes, which X3 shows is not needed.
     - low
     - The hold is decided on the captured packet, not on the queue entry.
       The Morioka-ASU Interface sections 3, 6 and 7 are restated with the
       figures of X2 to X4, and the first-beat rule stays.
     - Covered by ``backpressure`` and ``reset_length`` with the ready check
       at 4 cycles, the spine unit bench's ``ready_pulse`` run and the
       parser bench's held-header check
   * - X7
     - Flat timing of T13g at SS in ``func`` misses by 12.5 ps from
       ``scan_in[8]`` to an SI pin in ``u_partition0``. The kit's scan
       flip-flop has an SI setup check with no condition, so case analysis
       on ``scan_en`` does not remove it. The Morioka-ASU Interface section 1
       leaves the partition chain ports unregistered, against the rule of
       the Morioka-ASU Specification section 5 that every top port is
       registered next to its pin.
     - high
     - The 32 partition chain inputs and 32 outputs are registered in the
       spine at the north pins, with D and SI both on the port. The path
       becomes register to register with about 380 ps of slack (532.5 ps of
       path against 970 ps less about 56 ps clock to Q). The registers are
       stitched in the RTL and left out of the spine's chains, and each
       partition chain grows by two. A ``func`` exception was not taken,
       because it needs a proof and leaves the port rule broken.
     - Flat timing in both modes at SS and FF and the scan shift
       simulation with the new chain lengths, on the routed top of run T14
       (its run record)

The review worked through the result path, the ``pt_ready`` loop, the error
merge and slot table orderings and the throughput, and found them correct.
The ready latency of 4 cycles needs no more room in the row queue, because
the reservation and the pop stay in the strip. Every added stage sits at the
pins, so no internal ordering changes. The ``workload`` run spans cycles 45
to 61,281 over 96 blocks (638 cycles a block). Up to 12 more cycles of tail
keep 638 and up to 204 keep the 640-cycle limit, against the 1 to 4 that the
change adds. The per-region cell split of T12n, the routing capacity of the
east channel for the added nets, and hold at FF on the new crossings were
not checked.
