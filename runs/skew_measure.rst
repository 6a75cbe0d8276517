.. ===========================================================================
.. skew_measure.rst : the flat check's clock skew measure, T22c and S14
.. ===========================================================================

=============================================
Clock Skew Through the Hierarchy: the Measure
=============================================

1 The Target
============

The Morioka-ASU Requirements (targets) and the plan's clock section set
skew at most 100 ps through the hierarchy, at SS with 5% OCV and at FF.
``flow/checks/asu_flat_timing.tcl`` times both levels flat and reads it
in two ways, each held to 100 ps at every mode and corner:

=============  ==============================================================
Reading        Definition
=============  ==============================================================
Global skew    Latest minus earliest late rising arrival over every register
               and macro clock pin (52,443 sinks). Clock gates are tree
               nodes, not sinks, as for the insertion delay.
Local skew     Over every timed launch and capture pair whose capture is a
               register or a macro: launch late minus capture early minus
               CRPR for setup, capture late minus launch early minus CRPR
               for hold.
=============  ==============================================================

2 Why the Reading Changed
=========================

Up to run S14 the check took OpenSTA's ``report_clock_skew``, which is
right for setup but not for hold, and counts clock gates as captures.

- For a hold pair OpenSTA computes launch early minus capture late minus
  CRPR. A hold pair's skew is negative in that form, so the reconvergence
  credit adds to its size instead of taking from it. T22c's worst hold pair
  at SS, two registers of ``u_spine/partial_buffers[3].u_skid_buffer``,
  reads -150.4 ps (412.7 ps launch, 509.1 ps capture, 54.0 ps CRPR); with
  the credit taken as the hold check takes it, the pair differs by 42.4 ps.
- Its worst setup pair at SS ends at a clock gate's clock pin
  (``u_spine/u_packet_parser/entries[3].u_entry_gate/u_icg/CLK``, 103.2
  ps). The tree puts each gate ahead of its registers by the leaf levels
  below it, so the gate's enable check sees that insertion as skew. That
  check's slack is timed with the rest (gating checks are on in the flat
  check and in sign-off).

OpenSTA prints every pair that ``report_clock_skew`` weighs with its
``clk_skew`` debug output at level 2: launch pin and latency, capture pin
and latency, CRPR and the timer's own skew. The check now streams these
lines through a FIFO into ``flow/checks/asu_clock_pairs.awk``. The timer
prints each pair twice, once as a setup pair and once as a hold pair,
without saying which; the reader's comment gives why the worst of each
reading over all lines is still the worst setup and the worst hold skew.
The timer's own worst skew (either sign) must come out of the same lines,
and every line must be read, or the check fails. Setting
``set_disable_timing`` on the gates' enable pins does not take them out of
the timer's pair search (tried: 163,872 pairs to gates stayed), and a
second ``report_clock_skew`` after such a change returned the first
call's values with pins that no longer matched, so the check changes
nothing between its calls and reads the pairs from the first.

3 Figures
=========

The skew section of the new check ran on two layouts with the check's
slack and path sections left out (same script, the two sections cut,
func mode; the closing run gives the whole check's figures). T22c is the
top of trial T22 with P12, S14 the closing run S14 (T21 with P14).

======================  =================  =================  =================
Reading                 T22c SS            T22c FF            S14 SS
======================  =================  =================  =================
Pairs read              10,475,596         10,475,596         10,475,596
Pairs to clock gates    163,872            163,872            163,872
Global skew             76.6 ps            80.5 ps            109.4 ps
Local skew, setup       96.4 ps            86.7 ps            107.3 ps
Local skew, hold        96.6 ps            97.2 ps            118.2 ps
OpenSTA setup / hold    103.2 / 150.4 ps   86.7 / 98.2 ps     107.3 / 164.7 ps
Verdict                 pass               pass               miss (3 readings)
======================  =================  =================  =================

T22c's worst local pairs at SS run from ``u_spine/u_result_output`` to
``u_spine/u_notch_pins`` (``res_data[5]``: 521.7 ps launch, 425.3 ps
capture; ``res_data[92]`` for hold), with a CRPR of 0.0 ps, so that the
OCV of both whole clock paths counts. The hub's feed buffer
(``htree_hub_feed``) hangs on the ``clk`` port's net beside the H-tree
root, so that the two clock paths share no cell (traced on T23, the
closing run S15's top, with ``report_checks -format
full_clock_expanded``). S14's hold pair is ``u_spine/
partition_rd_data[794]`` to ``u_partition3/rd_data_q[26]`` (342.5 ps to
484.0 ps, 23.3 ps CRPR), the register that run T22 moved off the second
level of ``u_partition3``'s launch tree. S14 is the bad input: all three
readings miss there.

The reader has a test of its own, ``tests/checks/run_clock_pairs.sh``
(in ``make test``), on hand-written lines with a known worst pair, a gate
capture, a line cut short and a line whose skew disagrees with its
latencies. With the hold reading's sign flipped, or the gate list
ignored, the test fails.
