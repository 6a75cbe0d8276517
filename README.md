# Morioka-ASU

Morioka-ASU is the attention softmax unit of one HBM4 pseudo-channel on the
logic base die of a processing-in-memory stack. A request brings one query
(head dimension 64 or 128), the keys and values arrive as FP8 E4M3 column
reads from the channel's four bank groups, and the block returns
softmax(scale q K^T) V as BF16 rows. It is four identical hardened
partitions (`asu_partition`, one per bank group) around a spine
(`asu_spine`), with 24 two-port register-file macros, one clock of 1.0 GHz
and full scan, in ASAP7. The block is not signed off yet: it is placed at
both levels, and clock trees, routing and the sign-off run are open.

![Placed partition, run P4](runs/partition_place.png)

The placed partition of run P4 (163.8 x 179.8 um): accumulator macros in
back-to-back pairs on the south edge, query macros on the north edge, every
port on the east (spine) edge.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | The block as a datasheet: organization, operation, latencies, memories, clocks, reset, scan, budgets, floorplan sizes, power |
| `doc/interface.rst` | Every top and partition port, the packet, tag, partial and error formats, transfer rules and reset outcomes |
| `doc/arithmetic.rst` | The bit-exact FP32, E4M3 and BF16 arithmetic that the model, the RTL and the bench share |
| `doc/design_review.rst` | The review findings R1 to R10 and S1 to S5, their fixes and the runs that cover them |
| `runs/README.rst` | The table of flow runs and a record of each run that decided something |

## Targets

The table gives every target of the requirements with its measured figure.
Placement figures come from runs P4 (partition) and T5 (top) in `runs/`, on
the RTL of commit 8493655 with the flow of commit 2cec6a0. Slack is at SS
with 5% OCV, 30 ps setup uncertainty, scan flops and clock gates in, and
ideal clocks, since no clock tree is built yet.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Setup at SS, partition | 1.0 GHz, WNS >= 0 | +99.3 ps placed | run P4 | placed only |
| Setup at SS, top | 1.0 GHz, WNS >= 0 | -0.7 ps placed (one endpoint in a merge multiplier) | run T5 | placed only |
| Hold at SS and FF, 8 ps uncertainty | WNS >= 0 | not run (no clock tree) | | open |
| Input delay, read data / packets and `res_ready` | 350 / 450 ps | in the SDC from the mean clock arrival, passes `signoff --early` | `constraints/` | set |
| Output delay, results and errors | 500 ps | as above | `constraints/` | set |
| Throughput at hd 128 | <= 640 cycles a block | 638 (`FIGURE block_cycles`) | bench `+test=workload` | met |
| Cells per partition | estimate 27,000, ceiling 54,000 | 79,449 at 4 lanes | `runs/cell_counts.rst` | over |
| Cells of the spine | estimate 14,000, ceiling 28,000 | 43,834 | `runs/cell_counts.rst` | over |
| Cells of the block | about 122,000 | 361,630 | `runs/cell_counts.rst` | over |
| signoff size check (1.5 x ceiling, buffers and ties aside) | 81,000 / 42,000 | 73,137 / 40,802 logic cells | `signoff --only size` at both levels | met |
| Partition utilization | 52% | 44.5% placed, 50.3% with the planned 15% growth | run P4 | placed only |
| Channels between partitions | <= 10 um | 8.1 um | `flow/scripts/asu_top_floorplan.tcl` | met |
| SLVT share | <= 32% of cells | partition 20.1% (run P3), top 14.6% (run T5) | runs P3, T5 | placed only |
| Insertion delay | <= 590 ps | no tree built | | open |
| Skew through the hierarchy | <= 100 ps | no tree built | | open |
| H-tree tap arrival spread | <= 15 ps | no tree built | | open |
| Hold buffers | < 10% of cell area | no hold repair run | | open |
| Static IR drop | <= 3% per rail (1% partition, 2% top) | not run | | open |
| Read data to the partition input register | <= 4 cycles | 3 register stages | `doc/specification.rst` 2.3 | met |
| Mutants, all modules / control | 85% / 70% | 26 of 30 / 15 of 20 at the top | `signoff --only mutants` | met |
| Coverage, lines / branches | 90% / 90% | 99.7% / 98.8% before exclusions | `signoff --only coverage` | met |

## Using the repository

The tools come with the machine: Yosys with read_slang, Verilator 5,
Icarus Verilog, OpenROAD and OpenSTA with OpenROAD-flow-scripts in
`$FLOW_HOME`, KLayout, Python 3 and the `signoff` command. The `signoff`
command is the project's sign-off, and only its SIGNOFF PASS signs a level
off. `build/` holds every generated result and is not committed.

The test command is `make test`. It runs the reference model's self-checks,
the unit benches, the lane-count checks and the 11 runs of the top-level
bench.

| Command | Does |
|---|---|
| `make test` | model self-checks, unit benches, lane checks, top-level bench |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make signoff-function` | `signoff --only lock,design,bench` at both levels |
| `make partition-place`, `make top-place` | the flow through placement |
| `make partition-check` | the floorplan and scan check of the placed partition |
| `make signoff-early` | `signoff --early` on the placed partition and the synthesized top |
| `make cell-counts` | synthesis at 2, 4 and 8 lanes and the table in `runs/` |
| `make ci` | what `.ci/run` runs |

`.ci/run` runs `make ci-tests` (the tests above, `signoff --only
lock,design,bench` and `--only mutants` at both levels) beside `make
ci-flow` (the partition through placement, `flow/check_floorplan.tcl` on
the placed partition, and `signoff --early` on the placed partition and the
synthesized top). It took 38 minutes in a clean clone on this machine, most of it in
the partition's synthesis and placement and in the two mutant runs, which
is over the 20 minutes aimed at.

## Open items

- The partitions synthesize to three times the first estimate (79,449 at four
  lanes), mostly FP32 operators: six 24 x 24 multipliers and six adders.
  `VALUE_LANES` is 4 although 2 lanes come nearest the estimate of 27,000 cells,
  because two lanes double the value phase and miss the throughput goal of
  640 cycles a block.
- Clock trees, the H-tree script, routing, GDS, the hand-off views, flat
  timing and the full `signoff run` are not built yet.
