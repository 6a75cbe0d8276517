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
slew that held S5 open is met now. The top is routed to GDS in
run T12n (0 global-route overflow, 0 router violations) with the command
registers at each partition's pins, a grid that feeds the partitions'
centre lines, a straight H-tree trunk and repair at global routing. Its
sign-off run S8 (every check but drc in two runs, drc in its own) misses
setup by 60.5 ps at SS on packet inputs and a merge multiplier stage,
hold by 5.7 ps, the slew limit on 8 pins and the clock-pin slew limit on
one pin; its static IR drop is 1.22% against 2% (`runs/t12_top_command_pins.rst`).
Flat timing of the whole design gives -70.1 ps of setup and -5.7 ps of
hold at SS; every path across the partition boundary passes, and the
tap spread is 8.3 ps. The open items are listed in `signoff/pending` and
below.

![Routed partition, run P9](runs/partition_route.png)

The routed partition of run P9 (158.1 x 173.3 um, M2 to M6 drawn, fill left
out; P11 keeps P9's placement): accumulator macros in back-to-back pairs on the south edge, query
macros on the north edge, every port on the east (spine) edge.

![Routed top, run T12n](runs/top_route.png)

The routed top of run T12n (485.5 x 356.4 um, M2 to M7 of the top drawn,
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
project's checks on that layout. Top figures come from sign-off run S8 on
the routed top of run T12n (`runs/t12_top_command_pins.rst`), laid out
against P11's views with the flow of commit af0ff92 (synthesis and
floorplan of commit 8d353b1's tree rebuilt with P11's abstract), and from
the project's flat timing, scan, cell-mix and floorplan checks on that
layout with P11's final partition. S8 ran every check but drc, mutants,
coverage and bench in two runs (the kernel's memory guard stopped the
first after its `corners` check) and drc in a run of its own; mutants,
coverage and bench passed at the top on this tree's RTL. Figures with
placement parasitics are marked.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Setup, partition, SS / TT / FF | WNS >= 0 | +52.4 / +307.9 / +417.6 ps | S7 | met |
| Hold, partition, SS / TT / FF | WNS >= 0, 8 ps uncertainty | +15.5 / +11.6 / +7.6 ps | S7 | met |
| Setup and hold, top, SS / TT / FF | WNS >= 0 | setup -60.5 / +103.0 / +153.9 ps, hold -5.7 / -2.3 / -2.7 ps (T11, S6: setup -586.6 ps at SS) | S8 | missed |
| Setup and hold across the boundary, flat (review R2) | WNS >= 0 | SS: spine to partition +413.5 / +117.4 ps, partition to spine +421.1 / +54.4 ps, `pt` paths +670.7 / +54.7 ps; whole design SS -70.1 / -5.7 ps (top inputs and inside the spine), FF +143.3 / -2.7 ps; shift mode hold -5.7 / -2.7 ps | `make flat-timing` on T12n | boundary met, design missed |
| Input delay, read data / packets and `res_ready` | 350 / 450 ps | in the SDC from the mean clock arrival; sign-off `sdc` passes at the partition | `constraints/` | set |
| Output delay, results and errors | 500 ps | as above | `constraints/` | set |
| Throughput at hd 128 | <= 640 cycles a block | 638 (`bench_block_cycles`) | S7, bench `+test=workload` | met |
| Cells per partition | estimate 27,000, ceiling 54,000 | 79,463 synthesized, 85,621 routed | P11, S7 | over |
| Cells of the spine | estimate 14,000, ceiling 28,000 | 43,720 synthesized, 54,267 routed | T12n | over |
| Partition utilization | 52% | 52.0% routed | P11, `flow/check_floorplan.tcl` and S7 | met |
| Channels between partitions | <= 10 um | 9.636 um | `flow/check_floorplan.tcl` on the T12n final | met |
| SLVT share | <= 32% of cells | partition 17.5%, top 12.9%, design 16.8% | `flow/checks/asu_cell_mix.tcl`, P11 and T12n | met |
| Hold buffers | < 10% of cell area | partition 5.2% (8,475 buffers), top 8.1% (6,163), design 5.6% | `flow/checks/asu_cell_mix.tcl`, P11 and T12n | met |
| Insertion delay | <= 590 ps | flat 495.5 ps at SS, 326.3 ps at FF | `make flat-timing` on T12n | met |
| Skew through the hierarchy | <= 100 ps | flat 171.6 ps setup, 156.4 ps hold at SS; 115.7 / 101.0 ps at FF; arrival spread over every register and macro clock pin 75.3 ps at SS | `make flat-timing` on T12n | missed |
| H-tree tap arrival spread | <= 15 ps | flat 8.3 ps at SS, 6.5 ps at FF (T11: 29.3 ps, trunk routed as a chain) | `make flat-timing` on T12n | met |
| Clock-pin slew at TT (sign-off, ASAP7) | <= 60 ps | partition passes (S7 `clocks`; 67.8 ps at 2 pins in S5 before the macro leaves); top 85.8 ps at 1 of 7,825 register clock pins, `u_spine/partition_rd_data[23]` (S8) | S7, S8 | top missed |
| Slew, capacitance, fanout | Liberty and SDC | partition 30 pins over 320 ps at FF and 6 at TT, worst 349.6 ps, the loads of one buffer (S7); top 8 pins over at SS and TT, 7 at FF, worst 434.4 ps (S8) | S7, S8 | missed |
| Static IR drop | <= 1% partition, 2% top | partition 0.71% (S7); top 1.22% (8.51 mV), fed over 26 M9 pin shapes on each rail (S8; T11 4.43%) | S7, S8 | met |
| DRC, LVS, routing | clean | partition: one M3 corner-spacing marker in both the router's check and the DRC deck (S7; deck on 58 of 288 windows, stock-block rules not judged), LVS by tracing passes (no ASAP7 deck); top: LVS and routing pass, 0 router violations (S8), DRC in a run of its own had not ended at this commit | S7, S8 | partition missed, top DRC open |
| Top sign-off | every check | S8: slack, electrical and clocks open under their rows; levels open on the partition; grid and ir failed only on their stale rows (removed); goals and record not decided by the split run; drc had not ended; see `signoff/pending` | S8 | open |
| Read data to the partition input register | <= 4 cycles | 3 register stages | `doc/specification.rst` 2.3 | met |
| Mutants, all modules / control | 85% / 70% | 96.7% / 90.0% at the partition (S7); top passes with the command-pin module (`--only mutants,coverage,bench`, this tree) | S7 | met |
| Coverage, lines / branches | 90% / 90% | partition 100% / 99.8% after the listed exclusions (S7); top passes (this tree) | S7 | met |
| Gate simulation | every run | 22 of 22 at the partition | S7 | met |
| RTL against the final netlist | proof or random runs | pass, 138 of 33,767 points on random runs | S7 | met |
| Scan shift, final netlists | every chain | partition 8 chains, 11,044 scan flops, pass (P11); top 40 chains, 52,001 scan flops, pass (T12n) | `tests/scan/run_scan.sh` | met |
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
  block M1 to M6 and M7 runs north-south. T12n routes with the merge's
  multipliers split across the channel, as T11 did, and one stage of a
  multiplier there misses setup by 54.1 ps (flat, SS). With the whole
  merge moved into the hub that stage was met, but the beat data crossed
  instead (284 such nets) and about 36 nets stayed over the partitions in
  global routing (T12s). The next layout needs the multipliers kept whole
  on the spine side, or a narrower interface between the partial buffers
  and the merge.
- The top's remaining timing: setup misses by 60.5 ps at SS on 141
  endpoints, worst on the packet inputs into the parser (SDC input delay
  450 ps) and on the merge multiplier stage above, hold misses by 5.7 ps from the slot table's request ids to
  the result output, 8 pins stay over the slew limit after the final
  stage's swaps, and one register clock pin
  (`u_spine/partition_rd_data[23]`) reads 85.8 ps at TT against 60 ps
  (S8).
- The first T12 databases carried the placed partition's abstract, which
  covers the whole partition die and closes the strips beside the east
  channel; global routing then did not converge. The top floorplan now
  stops on such a database.
- Skew through the hierarchy reads 171.6 ps flat (T12n). The arrival
  spread over every register and macro clock pin is 75.3 ps at SS; the
  rest lies inside the partitions, whose clock gates' clock pins arrive
  about 125 ps ahead of their registers (P11 tree report, placement
  parasitics: gates 166 to 225 ps, registers 320 to 342 ps), and the flat
  check counts the gates' enable checks. The partition's gates need
  copies near their registers, as the top's tree script makes them.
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
