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
marker that both the router's check and the DRC deck report. The top is
routed to GDS (run T12n: 0 global-route overflow, 0 router violations),
and its final stage now mends setup and hold by threshold-voltage swaps
on the extracted layout (run T13g). Its whole sign-off run S10 reads
SIGNOFF OPEN: 25 checks pass, drc among them, and four are open under
their rows in `signoff/pending`. Setup misses by 30.0 ps at SS on the two
endpoints of one merge multiplier stage that crosses the east channel,
8 pins stay over the slew limit, and one register clock pin reads 85.8 ps
at TT against 60 ps. The top's levels check waits on the partition. Hold
is met in every corner and mode, and the static IR drop is 1.22% against
2% (`runs/t13_top_timing_eco.rst`). Flat timing of the whole design
misses setup by 30.0 ps at SS on the same stage and meets hold; every
path across the partition boundary passes, and the tap spread is 8.3 ps.
The open items are listed in `signoff/pending` and below.

![Routed partition, run P9](runs/partition_route.png)

The routed partition of run P9 (158.1 x 173.3 um, M2 to M6 drawn, fill left
out; P11 keeps P9's placement): accumulator macros in back-to-back pairs on the south edge, query
macros on the north edge, every port on the east (spine) edge.

![Routed top, run T12n](runs/top_route.png)

The routed top of run T12n, whose wires run T13g keeps (485.5 x 356.4 um,
M2 to M7 of the top drawn, the partitions as abstracts): the spine
between the partition pairs, the hub east of the east pair below the
notch, and the east channel between the east partitions, through which
every spine-hub wire runs (`make top-route-picture`).

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | The block as a datasheet: organization, operation, latencies, memories, clocks, reset, scan, budgets, floorplan sizes, power |
| `doc/interface.rst` | Every top and partition port, the packet, tag, partial and error formats, transfer rules and reset outcomes |
| `doc/arithmetic.rst` | The bit-exact FP32, E4M3 and BF16 arithmetic that the model, the RTL and the bench share |
| `doc/design_review.rst` | The review findings R1 to R10 and S1 to S5, their fixes and the runs that cover them |
| `doc/integration.rst` | The integration notes for the chip: outline, pins, clock, reset, scan, supplies, budgets, views and open items |
| `runs/README.rst` | The table of flow runs and a record of each run that decided something |

## Targets

The table gives every target of the requirements with its measured figure.
Partition figures come from sign-off run S7 on the routed partition of run
P11 (`runs/p11_partition_macro_leaf.rst`), laid out from the RTL of this
tree with the flow of commit 8d353b1 from the tree stage on (placement of
run P9, flow of commit b27fd9e, byte-identical netlist), and from the
project's checks on that layout. Top figures come from the whole sign-off run S10 on run T13g
(`runs/t13_top_timing_eco.rst`): the routed top of run T12n (flow of
commit af0ff92 through routing, against P11's views) with the final stage
of commit 73dbc2c, whose swaps mend setup and hold. The flat timing, scan,
cell-mix and floorplan figures come from the project's checks on that
layout with P11's final partition. Figures with placement parasitics are
marked.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Setup, partition, SS / TT / FF | WNS >= 0 | +52.4 / +307.9 / +417.6 ps | S7 | met |
| Hold, partition, SS / TT / FF | WNS >= 0, 8 ps uncertainty | +15.5 / +11.6 / +7.6 ps | S7 | met |
| Setup and hold, top, SS / TT / FF | WNS >= 0 | setup -30.0 / +105.9 / +156.5 ps (2 endpoints at SS), hold +4.3 / +9.2 / +5.8 ps, both modes (T12n, S8: setup -60.5 ps, hold -5.7 ps) | S10 | setup missed |
| Setup and hold across the boundary, flat (review R2) | WNS >= 0 | SS: spine to partition +413.5 / +117.4 ps, partition to spine +421.1 / +54.4 ps, `pt` paths +670.7 / +54.7 ps; whole design SS -30.0 / +4.3 ps (the merge stage, and -12.5 ps from `scan_in[8]` to a partition scan input), FF +144.0 / +5.8 ps; shift mode hold +4.3 / +5.8 ps | `make flat-timing` on T13g | boundary met, design setup missed |
| Input delay, read data / packets and `res_ready` | 350 / 450 ps | in the SDC from the mean clock arrival; sign-off `sdc` passes at the partition | `constraints/` | set |
| Output delay, results and errors | 500 ps | as above | `constraints/` | set |
| Throughput at hd 128 | <= 640 cycles a block | 638 (`bench_block_cycles`) | S7, bench `+test=workload` | met |
| Cells per partition | estimate 27,000, ceiling 54,000 | 79,463 synthesized, 85,621 routed | P11, S7 | over |
| Cells of the spine | estimate 14,000, ceiling 28,000 | 43,720 synthesized, 54,267 routed | T12n, T13g | over |
| Partition utilization | 52% | 52.0% routed | P11, `flow/check_floorplan.tcl` and S7 | met |
| Channels between partitions | <= 10 um | 9.636 um | `flow/check_floorplan.tcl` on the T13g final | met |
| SLVT share | <= 32% of cells | partition 17.5%, top 13.2%, design 16.9% | `flow/checks/asu_cell_mix.tcl`, P11 and T13g | met |
| Hold buffers | < 10% of cell area | partition 5.2% (8,475 buffers), top 8.1% (6,163), design 5.6% | `flow/checks/asu_cell_mix.tcl`, P11 and T13g | met |
| Insertion delay | <= 590 ps | flat 495.5 ps at SS, 326.3 ps at FF | `make flat-timing` on T13g | met |
| Skew through the hierarchy | <= 100 ps | flat 171.6 ps setup, 156.4 ps hold at SS; 115.7 / 101.0 ps at FF; arrival spread over every register and macro clock pin 75.3 ps at SS | `make flat-timing` on T13g | missed |
| H-tree tap arrival spread | <= 15 ps | flat 8.3 ps at SS, 6.5 ps at FF (T11: 29.3 ps, trunk routed as a chain) | `make flat-timing` on T13g | met |
| Clock-pin slew at TT (sign-off, ASAP7) | <= 60 ps | partition passes (S7 `clocks`); top 85.8 ps at 1 of 7,825 register clock pins, `u_spine/partition_rd_data[23]` (S10, T12n's tree); the committed tree stage passes on T13b | S7, S10 | top missed |
| Slew, capacitance, fanout | Liberty and SDC | partition 30 pins over 320 ps at FF and 6 at TT, worst 349.6 ps, the loads of one buffer (S7); top 8 pins over at SS and TT, 7 at FF, worst 434.4 ps (S10) | S7, S10 | missed |
| Static IR drop | <= 1% partition, 2% top | partition 0.71% (S7); top 1.22% (8.51 mV), fed over 26 M9 pin shapes on each rail (S10; T11 4.43%) | S7, S10 | met |
| DRC, LVS, routing | clean | partition: one M3 corner-spacing marker in both the router's check and the DRC deck (S7; deck on 58 of 288 windows, stock-block rules not judged); top: drc passes (353 of 1,764 windows, 160,657 markers in 17 stock-block rules not judged), LVS by tracing and routing pass, 0 router violations (S10) | S7, S10 | partition missed, top met |
| Top sign-off | every check | S10: SIGNOFF OPEN, 25 checks pass; slack, electrical and clocks open under their rows; levels open on the partition | S10 | open |
| Read data to the partition input register | <= 4 cycles | 3 register stages | `doc/specification.rst` 2.3 | met |
| Mutants, all modules / control | 85% / 70% | partition 96.7% / 90.0% (S7); top 86.7% / 75.0% (26 of 30, 15 of 20; S10), 9 survivors without a new test | S7, S10 | met |
| Coverage, lines / branches | 90% / 90% | partition 100% / 99.8% after the listed exclusions (S7); top 100% / 99.9% (S10) | S7, S10 | met |
| Gate simulation | every run | 22 of 22 at the partition (S7) and at the top (S10) | S7, S10 | met |
| RTL against the final netlist | proof or random runs | partition passes, 138 of 33,767 points on random runs (S7); top passes (S10) | S7, S10 | met |
| Scan shift, final netlists | every chain | partition 8 chains, 11,044 scan flops, pass (P11); top 40 chains, 52,001 scan flops, pass (T13g) | `tests/scan/run_scan.sh` | met |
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
| `make signoff` | both levels to GDS, `signoff run` on each, then the project's checks and the hand-off |
| `make handoff` | both levels' GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF, standalone SDCs and pin tables in `build/handoff/` |
| `make pin-tables` | the pin tables in `doc/pins/` from the final layouts, with the pin side check |
| `make cell-counts` | synthesis at 2, 4 and 8 lanes and the table in `runs/` |
| `make ci` | what `.ci/run` runs |

`make handoff` collects both levels' views for chip integration in
`build/handoff/`, one folder a level: GDS, LEF, Liberty at SS, TT and FF,
the final netlist, SPEF, a standalone SDC of each mode, the pin table and,
at the top, the H-tree script (`flow/scripts/asu_top_htree.tcl`). The
top's LEF and Liberty are written there like the partition's, one corner
a session, and its LEF shows the L by OVERLAP shapes. The pin tables are
committed in `doc/pins/`, and `doc/integration.rst` gives the pins,
budgets and views to the chip.

`make signoff` runs `signoff-partition`, `signoff-top`, `check-scan`,
`check-xcheck`, `check-flat`, `check-cells`, `check-final-floorplan` and
`handoff`, each to its end, and fails if any failed. It has not yet run whole.

`.ci/run` runs `make ci-tests` (the tests above, `signoff --only
lock,design,bench` and `--only mutants` at both levels) beside `make
ci-flow` (the partition through placement, `flow/check_floorplan.tcl` on
the placed partition, and `signoff --early` on the placed partition and the
synthesized top). It passed ("ci: 2 passed, 0 failed") in 29 minutes in
a clean clone with an empty HOME on this machine on commit 73dbc2c,
beside flow and sign-off runs, which is over the 20 minutes aimed at.

## Open items

- The top's east channel. Every wire between the spine and the hub crosses
  the 9.636 um channel between the east partitions, since the partitions
  block M1 to M6 and M7 runs north-south. T12n routes with the merge's
  multipliers split across the channel, as T11 did, and one stage of
  multiplier 3 there misses setup by 30.0 ps at SS after the final
  stage's swaps (S10): every cell on it is SLVT, half of its delay lies in
  buffers and wires through the channel, and its capture clock on the
  hub's south tree comes 45.7 ps ahead of its launch clock on the spine's.
  With the whole merge moved into the hub that stage was met, but the beat
  data crossed instead (284 such nets) and about 36 nets stayed over the
  partitions in global routing (T12s). The next layout needs the
  multipliers kept whole on the spine side, or a narrower interface
  between the partial buffers and the merge, or the hub's south tree later
  by the skew the stage lacks.
- The top's other misses (S10): 8 pins over the slew limit, each the far
  end of a long wire from a placement-repair buffer, which no flavour swap
  mends (a 40% slew margin at global routing added 785 buffers and cost
  55 ps of setup, run T13); and one register clock pin
  (`u_spine/partition_rd_data[23]`) at 85.8 ps at TT against 60 ps. The
  committed tree stage gives that register a buffer of its own (run T13b,
  routed, whose `clocks` check passes), but T13b's routes through the
  east channel came out 27.5 ps worse on the merge stage, so the figures
  above come from T13g on T12n's tree.
- The final stage's swap session sees the slow and fast corners in one
  session, while sign-off times each corner alone, so the register nearest
  the mean clock arrival, from which the port budgets count, can differ
  by some picoseconds. The session's targets (+10 ps setup, +5 ps hold)
  cover that on T13g. The 9 mutant survivors that S10 lists (ingress,
  adder, softmax, multiplier, slot table, drain, beat buffer and value
  logic) have no new test yet.
- The first T12 databases carried the placed partition's abstract, which
  covers the whole partition die and closes the strips beside the east
  channel; global routing then did not converge. The top floorplan now
  stops on such a database.
- Skew through the hierarchy reads 171.6 ps flat (T12n and T13g). The arrival
  spread over every register and macro clock pin is 75.3 ps at SS; the
  rest lies inside the partitions, whose clock gates' clock pins arrive
  about 125 ps ahead of their registers (P11 tree report, placement
  parasitics: gates 166 to 225 ps, registers 320 to 342 ps), and the flat
  check counts the gates' enable checks. The partition's gates need
  copies near their registers, as the top's tree script makes them.
- The partition's electrical item: the routed net of
  `u_value/drain_free_cycles.u_drain/place4928` (a BUFx10, 66 loads,
  85.6 um of M2 to M4 with 238 vias) reads 349.6 ps at its far loads at
  FF, against 109.6 ps on placement parasitics, so its slew is set by the
  wire and no flavour swap mends it. Three attempts missed this item
  (P8, P9, P11). It needs the load split before routing.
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
