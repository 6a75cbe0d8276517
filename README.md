# Morioka-ASU

Morioka-ASU is the attention softmax unit of one HBM4 pseudo-channel on the
logic base die of a processing-in-memory stack. A request brings one query
(head dimension 64 or 128), the keys and values arrive as FP8 E4M3 column
reads from the channel's four bank groups, and the block returns
softmax(scale q K^T) V as BF16 rows. It is four identical hardened
partitions (`asu_partition`, one per bank group) around a spine
(`asu_spine`), with 24 two-port register-file macros, one clock of 1.0 GHz
and full scan, in ASAP7.

The block is not signed off. The partition is routed to GDS at 52.0%
utilization (run P11) and its last sign-off run, S7, fails three items
that stand in `signoff/pending`: 30 pins over the 320 ps slew limit at FF
(worst 349.6 ps) on the loads of one buffer, and one M3 corner-spacing
marker that both the router's check and the DRC deck report. The clock-pin
slew that held S5 open is met now. The top's last routed layout is run
T11, whose whole sign-off run S6 fails on setup (-586.6 ps at SS), slew,
hold and the supply pins. Run T12 mends T11's causes one by one (command
registers at the pins, a grid that feeds the partitions' centre lines, a
straight H-tree trunk, the clock split ahead of hold repair, repair at
global routing) but has not routed: with the merge moved into the hub it
met timing after the tree (+1.8 ps setup, +8.9 ps hold, placement
parasitics) and overflowed the east channel between the east partitions,
and its first databases also carried the placed partition's abstract,
which closes the strips beside that channel (now checked at the
floorplan). The flow of this commit places the top without the merge
move (`runs/t12_top_command_pins.rst`). Flat
timing of the whole design (T11 with P9) gives -661.1 ps of setup and
-22.6 ps of hold. The open items are listed in `signoff/pending` and
below.

![Routed partition, run P9](runs/partition_route.png)

The routed partition of run P9 (158.1 x 173.3 um, M2 to M6 drawn, fill left
out; P11 keeps P9's placement): accumulator macros in back-to-back pairs on the south edge, query
macros on the north edge, every port on the east (spine) edge.

![Routed top, run T11](runs/top_route.png)

The routed top of run T11 (485.5 x 356.4 um, M2 to M7 of the top drawn,
the partitions as abstracts): the spine between the partition pairs, the
hub east of the east pair below the notch, and the east channel between
the east partitions, through which every spine-hub wire runs
(`make top-route-picture`).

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
Partition figures come from sign-off run S7 on the routed partition of run
P11 (`runs/p11_partition_macro_leaf.rst`), laid out from the RTL of this
tree with the flow of commit 8d353b1 from the tree stage on (placement of
run P9, flow of commit b27fd9e, byte-identical netlist), and from the
project's checks on that layout. Top figures come from sign-off run S6 on
the routed top of run T11 (`runs/t11_top_channel_rows.rst`), laid out
against the partition views of P9 with the flow of commit 6e173c3 through
routing (placement and tree on the flow of commit 0c8f349) and a final
stage with the slew swaps' name fix but without the supply-pin fix of
commit 9bdc2b7, and from the project's flat timing, scan, cell-mix and
floorplan checks on that layout (with P9's final partition). Run T12
(`runs/t12_top_command_pins.rst`) is not routed; its figures are marked
where they stand beside T11's. Figures with placement parasitics are
marked.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Setup, partition, SS / TT / FF | WNS >= 0 | +52.4 / +307.9 / +417.6 ps | S7 | met |
| Hold, partition, SS / TT / FF | WNS >= 0, 8 ps uncertainty | +15.5 / +11.6 / +7.6 ps | S7 | met |
| Setup and hold, top, SS / TT / FF | WNS >= 0 | setup -586.6 / -399.2 / -260.5 ps, hold -20.9 / -19.7 / -22.6 ps (T11 after the tree: -1.2 ps setup, +13.3 ps hold, placement parasitics); T12 after the tree +3.5 ps setup, +10.5 ps hold (placement parasitics, not routed) | S6, T11, T12 | missed |
| Setup and hold across the boundary, flat (review R2) | WNS >= 0 | SS: spine to partition -661.1 / +120.8 ps, partition to spine +362.2 / +46.6 ps, `pt` paths +667.0 / +46.6 ps; FF: spine to partition -306.7 / +30.2 ps; whole design SS -661.1 / -20.9 ps, FF -306.7 / -22.6 ps; shift mode hold -20.9 / -22.6 ps | `make flat-timing` on T11 | missed |
| Input delay, read data / packets and `res_ready` | 350 / 450 ps | in the SDC from the mean clock arrival; sign-off `sdc` passes at the partition | `constraints/` | set |
| Output delay, results and errors | 500 ps | as above | `constraints/` | set |
| Throughput at hd 128 | <= 640 cycles a block | 638 (`bench_block_cycles`) | S7, bench `+test=workload` | met |
| Cells per partition | estimate 27,000, ceiling 54,000 | 79,463 synthesized, 85,621 routed | P11, S7 | over |
| Cells of the spine | estimate 14,000, ceiling 28,000 | 43,621 synthesized, 53,652 routed | T11 | over |
| Partition utilization | 52% | 52.0% routed | P11, `flow/check_floorplan.tcl` and S7 | met |
| Channels between partitions | <= 10 um | 9.636 um | `flow/check_floorplan.tcl` on the T11 final | met |
| SLVT share | <= 32% of cells | partition 17.4%, top 15.4%, design 17.1% | `flow/checks/asu_cell_mix.tcl`, P9 and T11 | met |
| Hold buffers | < 10% of cell area | partition 5.4% (8,756 buffers), top 8.1% (6,127), design 5.8% | `flow/checks/asu_cell_mix.tcl`, P9 and T11 | met |
| Insertion delay | <= 590 ps | flat 588.2 ps at SS, 415.9 ps at FF (partition alone 280.6 ps, S3) | `make flat-timing` on T11 | met |
| Skew through the hierarchy | <= 100 ps | flat 170.6 ps setup, 171.3 ps hold at SS; 114.7 / 131.8 ps at FF (after the tree, placement parasitics: 69.8 ps) | `make flat-timing` on T11 | missed |
| H-tree tap arrival spread | <= 15 ps | flat 29.3 ps at SS, 27.3 ps at FF, the north taps later (after the tree, placement parasitics: 1.6 ps); the routed trunk ran as a chain root-south-north, and re-routed alone with the guides of this commit it gave 6.1 ps on a copy of T11 (estimate) | `make flat-timing` on T11 | missed |
| Clock-pin slew at TT (sign-off, ASAP7) | <= 60 ps | partition passes (S7 `clocks`; 67.8 ps at 2 pins in S5 before the macro leaves); top passes (S6 `clocks`); T12 after the tree: 91.8 ps at SS on a register clock pin (placement parasitics) | S7, S6 | met on the routed layouts |
| Slew, capacitance, fanout | Liberty and SDC | partition 30 pins over 320 ps at FF and 6 at TT, worst 349.6 ps, the loads of one buffer (S7); top 133 slew pins over 320 ps at SS, worst 2.099 ns, and 2 capacitance pins over (S6) | S7, S6 | missed |
| Static IR drop | <= 1% partition, 2% top | partition 0.71% (S7); top 4.43% on VDD and 4.68% on VSS at the north partitions on the T11 final stage run again with the supply pins joined (`signoff --only grid,ir,lvs`); with the grid of this commit rebuilt on a copy of that database, 1.00% VDD (estimate with OpenROAD's static analysis, not a sign-off run) | S7, S6, T12 record | top missed on T11 |
| DRC, LVS, routing | clean | partition: one M3 corner-spacing marker in both the router's check and the DRC deck (S7; deck on 58 of 288 windows, stock-block rules not judged), LVS by tracing passes (no ASAP7 deck); top: LVS and routing pass, 0 router violations, DRC had not ended (S6) | S7, S6 | partition missed, top DRC open |
| Top sign-off | every check | S6: slack, electrical, grid and ir fail; drc, coverage, levels and record had not ended; T12 is not routed; see `signoff/pending` | S6 | open |
| Read data to the partition input register | <= 4 cycles | 3 register stages | `doc/specification.rst` 2.3 | met |
| Mutants, all modules / control | 85% / 70% | 96.7% / 90.0% at the partition (S7); top passes with the command-pin module (`--only mutants,coverage,bench`, this tree) | S7 | met |
| Coverage, lines / branches | 90% / 90% | partition 100% / 99.8% after the listed exclusions (S7); top passes (this tree) | S7 | met |
| Gate simulation | every run | 22 of 22 at the partition | S7 | met |
| RTL against the final netlist | proof or random runs | pass, 138 of 33,767 points on random runs | S7 | met |
| Scan shift, final netlists | every chain | partition 8 chains, 11,044 scan flops, pass (P11); top 40 chains, 51,806 scan flops, pass (T11 final) | `tests/scan/run_scan.sh` | met |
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
synthesized top). It passed ("ci: 2 passed, 0 failed") in 28 minutes in
a clean clone with an empty HOME on this machine on commit 4f9ef89,
beside flow runs, which is over the 20 minutes aimed at.

## Open items

- The top's east channel. Every wire between the spine and the hub crosses
  the 9.636 um channel between the east partitions, since the partitions
  block M1 to M6 and M7 runs north-south. Run T11 routed with the merge's
  multipliers split across the channel (115 nets with pins on both
  sides), but in T12's first placement one multiplier stage then missed
  setup (-74.4 ps placed, -109.5 ps after the tree). With the whole merge
  moved into the hub timing was met after the tree, but the beat data
  crossed instead (284 such nets) and about 36 nets stayed over the
  partitions in global routing (`runs/t12_top_command_pins.rst`). The next
  layout needs the multipliers kept whole on the spine side, or a
  narrower interface between the partial buffers and the merge.
- The top's sign-off figures are still S6's on T11: setup -586.6 ps on
  the command data (mended in the RTL since, `rtl/asu_command_pins.v`),
  133 slew pins over (no repair at global routing then; on again now),
  hold -22.6 ps, and the supply pins of the H-tree's cells (joined at the
  final stage since). The grid of this commit and the trunk guides were
  measured only on copies of T11 (IR 1.00% on VDD, tap spread 6.1 ps,
  both estimates).
- Skew through the hierarchy reads 170.6 ps flat (T11). Most of it lies
  inside the partitions: their clock gates' clock pins arrive about 125 ps
  ahead of the registers (P11 tree report, placement parasitics: gates
  166 to 225 ps, registers 320 to 342 ps), and the flat check counts the gates' enable checks. The
  partition's gates need copies near their registers, as the top's tree
  script makes them.
- The partition's electrical item: the routed net of
  `u_value/drain_free_cycles.u_drain/place4928` is slower at FF and TT
  than at SS (349.6 ps at FF), and the final stage's slew swaps judge SS
  only. It needs a stronger driver or a split load before routing, or
  swaps judged one corner a session.
- The partition's one M3 corner-spacing marker (S7 routing and drc), at
  149.031 119.130 um, which the router's last pass did not report.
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
  enables free, and ran so on T11.
