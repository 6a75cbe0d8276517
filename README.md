# Morioka-ASU

Morioka-ASU is the attention softmax unit of one HBM4 pseudo-channel on the
logic base die of a processing-in-memory stack. A request brings one query
(head dimension 64 or 128), the keys and values arrive as FP8 E4M3 column
reads from the channel's four bank groups, and the block returns
softmax(scale q K^T) V as BF16 rows. It is four identical hardened
partitions (`asu_partition`, one per bank group) around a spine
(`asu_spine`), with 24 two-port register-file macros, one clock of 1.0 GHz
and full scan, in ASAP7.

The block is not signed off. The partition is routed to GDS at 52.1%
utilization (run P9) and its last sign-off run, S5, is SIGNOFF FAIL on one
item: two register clock pins over the 60 ps clock-pin slew limit at TT,
on a leaf that also carries a macro's clock pins. The top has its scripted
H-tree on the new outline, but it is not routed: global routing overflowed
at the ends of the east channel (661 in run T9), the only path between the
spine and the hub, and run T10, with the channel kept free of cells, was
not finished when these figures were written. No top of this outline has
been routed, timed flat or signed off. The open items are listed in
`signoff/pending` and below.

![Routed partition, run P9](runs/partition_route.png)

The routed partition of run P9 (158.1 x 173.3 um, M2 to M6 drawn, fill left
out): accumulator macros in back-to-back pairs on the south edge, query
macros on the north edge, every port on the east (spine) edge.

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
Partition figures come from sign-off run S5 on the routed partition of run
P9 (`runs/p9_partition_route.rst`), laid out from the RTL of this tree with
the flow of commit 2f78116 (P9 through routing on the flow of commit
b27fd9e), and from the project's checks on that layout; S5's figures are in
`runs/signoff.csv`. Top figures come from run T9 (`runs/t9_top_grt.rst`),
the top of the new outline through its clock tree, with placement
parasitics; its global routing failed, so the top has no extracted
figure. The flat figures of the last routed top, run T7 (former outline,
no timing repair), are in `runs/t7_top_route.rst` and no longer describe
the block.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Setup, partition, SS / TT / FF | WNS >= 0 | +54.1 / +317.6 / +430.4 ps | S5 | met |
| Hold, partition, SS / TT / FF | WNS >= 0, 8 ps uncertainty | +17.1 / +12.4 / +8.0 ps | S5 | met |
| Setup and hold, top after the tree, SS | WNS >= 0 | setup +1.3 ps, hold +11.1 ps (FF +13.4 ps), placement parasitics | T9 | open: not routed |
| Setup and hold across the boundary, flat (review R2) | WNS >= 0 | not measured: no routed top of this outline | - | open |
| Input delay, read data / packets and `res_ready` | 350 / 450 ps | in the SDC from the mean clock arrival; sign-off `sdc` passes at the partition | `constraints/` | set |
| Output delay, results and errors | 500 ps | as above | `constraints/` | set |
| Throughput at hd 128 | <= 640 cycles a block | 638 (`bench_block_cycles`) | S5, bench `+test=workload` | met |
| Cells per partition | estimate 27,000, ceiling 54,000 | 79,463 synthesized, 85,896 routed | P9, S5 | over |
| Cells of the spine | estimate 14,000, ceiling 28,000 | 43,621 synthesized, 52,737 after the tree | T9 | over |
| Partition utilization | 52% | 52.1% routed | P9, `flow/check_floorplan.tcl` | met |
| Channels between partitions | <= 10 um | 9.636 um | `flow/check_floorplan.tcl` on T9 | met |
| SLVT share | <= 32% of cells | partition 17.4%, top 15.2% after the tree, design 17.1% | `flow/checks/asu_cell_mix.tcl`, P9 and T9 | met, top not final |
| Hold buffers | < 10% of cell area | partition 5.4% (8,756 buffers), top 7.8% after the tree (5,797), design 5.7% | `flow/checks/asu_cell_mix.tcl`, P9 and T9 | met, top not final |
| Insertion delay | <= 590 ps | partition 280.6 ps (S3); through the hierarchy 529.5 ps at SS, placement parasitics | S3, T9 | estimate only |
| Skew through the hierarchy | <= 100 ps | partition 57.8 ps (S3); spine registers against the partitions' mean 47.2 ps at SS, placement parasitics | S3, T9 | estimate only |
| H-tree tap arrival spread | <= 15 ps | 0.2 ps SS, 0.2 ps FF, placement parasitics | T9 | estimate only |
| Clock-pin slew at TT (sign-off, ASAP7) | <= 60 ps | 67.8 ps at 2 of 11,044 register clock pins (69.6 ps before the SLVT swap of their leaf) | S5 | missed |
| Slew, capacitance, fanout | Liberty and SDC | 0 pins over; worst slew 310.5 ps at SS after the SLVT swaps (452 ps before, S3) | S5 | met |
| Static IR drop | <= 1% partition, 2% top | partition 0.59% on VDD and VSS; top not run | S3, S5 | partition met |
| DRC, LVS, routing | clean | partition clean: DRC deck (58 of 288 windows, stock-block rules not judged), LVS by tracing (no ASAP7 deck), 0 router violations; top not routed | S5 | partition only |
| Top sign-off | every check | not run on this outline | - | open |
| Read data to the partition input register | <= 4 cycles | 3 register stages | `doc/specification.rst` 2.3 | met |
| Mutants, all modules / control | 85% / 70% | 96.7% / 90.0% at the partition | S5 | met |
| Coverage, lines / branches | 90% / 90% | 100% / 99.8% after the listed exclusions | S5 | met |
| Gate simulation | every run | 22 of 22 at the partition | S5 | met |
| RTL against the final netlist | proof or random runs | pass, 138 of 33,767 points on random runs | S5 | met |
| Scan shift, final netlists | every chain | partition 8 chains pass (P9 with the swaps); top not routed | `tests/scan/run_scan.sh` | partition only |
| Four-state reset check | no unknown control output | pass, 1,034 cycles after reset | `make check-xcheck` on this tree | met |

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
| `make partition-final`, `make top-final` | each level through routing to GDS |
| `make partition-views` | LEF and Liberty (SS, TT, FF, one corner a session) of the routed partition |
| `make partition-check` | the floorplan and scan check of the placed partition |
| `make signoff-early` | `signoff --early` on the placed partition and the synthesized top |
| `make signoff` | both levels to GDS, `signoff run` on each, then the project's checks |
| `make cell-counts` | synthesis at 2, 4 and 8 lanes and the table in `runs/` |
| `make ci` | what `.ci/run` runs |

The hand-off views are built by make: GDS, netlist, SPEF and SDC as
`6_final.*` in each level's results folder, and the partition's LEF and
Liberty in `build/asu_partition/views/`, written from an SDC without a
driving cell on the clock. The H-tree is `flow/scripts/asu_top_htree.tcl`,
the pin orders are in the floorplan scripts and the budgets in
`signoff/asu_partition.budgets.toml`.

`make signoff` runs `signoff-partition`, `signoff-top`, `check-scan`,
`check-xcheck`, `check-flat`, `check-cells` and `check-final-floorplan`,
each to its end, and fails if any failed. It has not yet run whole.

`.ci/run` runs `make ci-tests` (the tests above, `signoff --only
lock,design,bench` and `--only mutants` at both levels) beside `make
ci-flow` (the partition through placement, `flow/check_floorplan.tcl` on
the placed partition, and `signoff --early` on the placed partition and the
synthesized top). It passed ("ci: 2 passed, 0 failed") in 26 minutes in a
clean clone with an empty HOME on this machine on commit 3f71d23, beside
other runs, which is over the 20 minutes aimed at.

## Open items

- The top is not routed. Global routing overflows at the two ends of the
  east channel (661 in run T9), where every signal between the spine and
  the hub crosses on M2, M4 and M6. Run T10 cuts the channel's rows and
  blocks placement there, so that the channel carries wires only. It
  placed at -60.7 ps of setup slack at SS (T9: -11.9 ps), since the merge
  unit's paths across the channel can no longer be buffered in it; after
  its tree it stood at -72.0 ps setup and -151.4 ps hold with the hub's
  south tree late (insertion 752 ps), but its first global route ended
  without overflow (`runs/t10_top_channel.rst`). The next layout needs a
  channel with room for wires and a few buffers (rows at a low density, or
  only at its ends) and a hub tree that does not cross it unbuffered. Then the top needs detailed routing,
  the slew swaps, flat timing in both modes at SS and FF, its scan
  simulation and its whole sign-off run. The rows of `signoff/pending`
  for the top still give run T7's figures (former outline).
- The partition: two register clock pins at 66 to 70 ps at TT (limit 60)
  on a leaf that also carries the clock pins of `u_accum_ram/u_macro3`,
  30 um away. `flow/scripts/asu_cts_finish.tcl` hangs each macro's clock
  pins on the nearest free leaf; they need a leaf of their own, a change
  to the tree stage and a new layout.
- `repair_design` with a 20% slew margin left 65 pins over 320 ps at SS
  on three nets of `u_score/u_scale` (one NOR2x1_ASAP7_75t_R with 23
  loads), and listed them as violating without repairing them when run
  alone on the final database; the cause is not known. The slew swaps
  before the final report (`flow/scripts/asu_slew_eco.tcl`) mend them.
- The partition's timing views for the top are those of the routed
  partition, so the top's floorplan waits for the partition's routing.
  An abstract widened to the whole partition die made the two match from
  placement on, but closed the strips along the partitions' edges that
  the top routes through (run T8).
- The partitions synthesize to three times the first estimate (79,463 at four
  lanes), mostly FP32 operators: six 24 x 24 multipliers and six adders.
  `VALUE_LANES` is 4 although 2 lanes come nearest the estimate of 27,000 cells,
  because two lanes double the value phase and miss the throughput goal of
  640 cycles a block.
- In `shift` mode OpenSTA passes no rising edge through a clock gate whose
  test enable is held at 1. The flat timing script now holds the scan
  flops' SE pins at 1 instead of the port and leaves the gates' test
  enables free; it has not been run on a routed top since.
