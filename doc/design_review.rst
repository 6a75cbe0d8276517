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
       completes with ``res_error``. Only stray beats are dropped.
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
