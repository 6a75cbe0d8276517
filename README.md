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
utilization (run P9) and its last sign-off run, S5, is open on one item:
two register clock pins over the 60 ps clock-pin slew limit at TT, on a
leaf that also carries a macro's clock pins. The top of the L outline is
routed to GDS for the first time (run T11: 0 global-route overflow, 0
router violations) and has had its first whole sign-off run, S6, whose
`drc`, `coverage`, `levels` and `record` checks had not ended when these
figures were written (its DRC had finished 302 windows), and which fails: setup misses by up to 586.6 ps at SS on command-data paths from
spine registers placed in the hub to the partitions' pins, 133
pins are over the slew limit because the top routes without repair at
global routing, hold misses by 22.6 ps, and the supply pins of the
H-tree's cells were on no net (grid, ir). Flat timing of the whole design
gives -661.1 ps of setup and -22.6 ps of hold. The open items are listed
in `signoff/pending` and below.

![Routed partition, run P9](runs/partition_route.png)

The routed partition of run P9 (158.1 x 173.3 um, M2 to M6 drawn, fill left
out): accumulator macros in back-to-back pairs on the south edge, query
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
Partition figures come from sign-off run S5 on the routed partition of run
P9 (`runs/p9_partition_route.rst`), laid out from the RTL of this tree with
the flow of commit 2f78116 (P9 through routing on the flow of commit
b27fd9e), and from the project's checks on that layout; S5's figures are in
`runs/signoff.csv`. Top figures come from sign-off run S6 on the routed
top of run T11 (`runs/t11_top_channel_rows.rst`), laid out against the
partition views of P9 with the flow of commit 6e173c3 through routing
(placement and tree on the flow of commit 0c8f349) and a final stage
with the slew swaps' name fix but without the supply-pin fix of commit
9bdc2b7, and from the project's flat timing, scan, cell-mix and
floorplan checks on that layout. Figures with placement parasitics are
marked.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Setup, partition, SS / TT / FF | WNS >= 0 | +54.1 / +317.6 / +430.4 ps | S5 | met |
| Hold, partition, SS / TT / FF | WNS >= 0, 8 ps uncertainty | +17.1 / +12.4 / +8.0 ps | S5 | met |
| Setup and hold, top, SS / TT / FF | WNS >= 0 | setup -586.6 / -399.2 / -260.5 ps, hold -20.9 / -19.7 / -22.6 ps (after the tree: -1.2 ps setup, +13.3 ps hold, placement parasitics) | S6, T11 | missed |
| Setup and hold across the boundary, flat (review R2) | WNS >= 0 | SS: spine to partition -661.1 / +120.8 ps, partition to spine +362.2 / +46.6 ps, `pt` paths +667.0 / +46.6 ps; FF: spine to partition -306.7 / +30.2 ps; whole design SS -661.1 / -20.9 ps, FF -306.7 / -22.6 ps; shift mode hold -20.9 / -22.6 ps | `make flat-timing` on T11 | missed |
| Input delay, read data / packets and `res_ready` | 350 / 450 ps | in the SDC from the mean clock arrival; sign-off `sdc` passes at the partition | `constraints/` | set |
| Output delay, results and errors | 500 ps | as above | `constraints/` | set |
| Throughput at hd 128 | <= 640 cycles a block | 638 (`bench_block_cycles`) | S5, bench `+test=workload` | met |
| Cells per partition | estimate 27,000, ceiling 54,000 | 79,463 synthesized, 85,896 routed | P9, S5 | over |
| Cells of the spine | estimate 14,000, ceiling 28,000 | 43,621 synthesized, 53,652 routed | T11 | over |
| Partition utilization | 52% | 52.1% routed | P9, `flow/check_floorplan.tcl` | met |
| Channels between partitions | <= 10 um | 9.636 um | `flow/check_floorplan.tcl` on the T11 final | met |
| SLVT share | <= 32% of cells | partition 17.4%, top 15.4%, design 17.1% | `flow/checks/asu_cell_mix.tcl`, P9 and T11 | met |
| Hold buffers | < 10% of cell area | partition 5.4% (8,756 buffers), top 8.1% (6,127), design 5.8% | `flow/checks/asu_cell_mix.tcl`, P9 and T11 | met |
| Insertion delay | <= 590 ps | flat 588.2 ps at SS, 415.9 ps at FF (partition alone 280.6 ps, S3) | `make flat-timing` on T11 | met |
| Skew through the hierarchy | <= 100 ps | flat 170.6 ps setup, 171.3 ps hold at SS; 114.7 / 131.8 ps at FF (after the tree, placement parasitics: 69.8 ps) | `make flat-timing` on T11 | missed |
| H-tree tap arrival spread | <= 15 ps | flat 29.3 ps at SS, 27.3 ps at FF, the north taps later (after the tree, placement parasitics: 1.6 ps) | `make flat-timing` on T11 | missed |
| Clock-pin slew at TT (sign-off, ASAP7) | <= 60 ps | partition 67.8 ps at 2 of 11,044 register clock pins (S5); top passes (S6 `clocks`) | S5, S6 | partition missed |
| Slew, capacitance, fanout | Liberty and SDC | partition 0 pins over, worst slew 310.5 ps at SS (S5); top 133 slew pins over 320 ps at SS, worst 2.099 ns, and 2 capacitance pins over (S6) | S5, S6 | top missed |
| Static IR drop | <= 1% partition, 2% top | partition 0.59% on VDD and VSS (S5); top 4.43% on VDD and 4.68% on VSS at the north partitions, from 24 and 25 M9 pin shapes, on the T11 final stage run again with the supply pins joined (`signoff --only grid,ir,lvs`); S6's own `ir` stopped on the unjoined pins | S5, S6 | top missed |
| DRC, LVS, routing | clean | partition clean (S5: DRC deck, 58 of 288 windows, stock-block rules not judged; LVS by tracing, no ASAP7 deck); top: LVS and routing pass, 0 router violations (S6); its DRC had not ended | S5, S6 | top DRC open |
| Top sign-off | every check | S6: slack, electrical, grid and ir fail; drc, coverage, levels and record had not ended at this commit; see `signoff/pending` | S6 | open |
| Read data to the partition input register | <= 4 cycles | 3 register stages | `doc/specification.rst` 2.3 | met |
| Mutants, all modules / control | 85% / 70% | 96.7% / 90.0% at the partition | S5 | met |
| Coverage, lines / branches | 90% / 90% | 100% / 99.8% after the listed exclusions | S5 | met |
| Gate simulation | every run | 22 of 22 at the partition | S5 | met |
| RTL against the final netlist | proof or random runs | pass, 138 of 33,767 points on random runs | S5 | met |
| Scan shift, final netlists | every chain | partition 8 chains pass (P9); top 40 chains, 51,806 scan flops, pass (T11 final) | `tests/scan/run_scan.sh` | met |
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
synthesized top). It passed ("ci: 2 passed, 0 failed") in about 30
minutes in a clean clone with an empty HOME on this machine on commit
e7072a2, beside a sign-off run, which is over the 20 minutes aimed at.

## Open items

- The top's timing. Run T11 (`runs/t11_top_channel_rows.rst`) is the first
  top of this outline routed to GDS, but global routing's parasitics put
  setup at -381.6 ps at SS on command-data pins of `u_partition1`, and
  repair at global routing stalled in its incremental routes (stopped
  after 20 minutes at -184.6 ps), so the stage now routes without repair
  (`SKIP_INCREMENTAL_REPAIR`). The paths start at spine registers placed in
  the hub, about 300 um from the pins: synthesis kept one register for
  each bit of the command data that the four partitions share
  (`partition_cmd_data` in `rtl/asu_spine.v`, equal but for the row bits),
  so it belongs to no partition's launch tree and the placer put it near
  its drivers. The next
  top needs those registers kept apart per partition and held at the
  partition's pins, as the architecture places launch registers.
- The east channel is the only path between the spine and the hub (the
  partitions block M1 to M6, M7 runs north-south and M8 and M9 carry
  power). Run T11 keeps its rows for buffers only (a hard placement
  blockage during global placement, soft from design repair on) and
  global routing fits the wires only with M4 and M6 at a 5% adjustment, M2
  at 20%, and 31 extra iterations. There is little room left there.
- The top's slew, hold and clock balance after routing. Without repair
  at global routing, 133 pins stay over 320 ps at SS (worst 2.099 ns)
  after the slew swaps; hold misses by up to 22.6 ps (a scan path in the
  packet parser, and `pt_ready` of partial buffer 2, whose clock the split
  before detailed routing made earlier); and the routed H-tree's taps
  arrive 29.3 ps apart at SS (1.6 ps before routing), the north ones
  later, so skew through the hierarchy reads 170.6 ps. The cause of the
  tap spread has not been examined.
- The top's supply grid: the H-tree's cells are dont_touch, so
  `global_connect` left their supply pins on no net (S6 grid, ir). The
  final stage joins them now; on that database grid and LVS pass, and the
  static drop is 4.43% on VDD and 4.68% on VSS at the north partitions,
  over twice the top's 2%, with the supplies on 24 and 25 M9 pin shapes.
  The top grid needs more or closer supply points or wider straps.
- The partition: two register clock pins at 67.8 ps at TT (limit 60)
  on a leaf that also carries the clock pins of `u_accum_ram/u_macro3`,
  30 um away. `flow/scripts/asu_cts_finish.tcl` hangs each macro's clock
  pins on the nearest free leaf; they need a leaf of their own. An ECO on
  the routed partition (run P10, `flow/scripts/asu_partition_clock_eco.tcl`,
  not in the flow) placed the six buffers but its detailed route went over
  the whole partition and stopped 42 minutes in with DRT-1231 on an
  untouched pin (`runs/p10_partition_clock_eco.rst`); the split belongs in
  the tree stage of the next partition layout.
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
