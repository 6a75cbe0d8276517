# Morioka-ASU

Morioka-ASU is the attention softmax unit of one HBM4 pseudo-channel on the
logic base die of a processing-in-memory stack. A request brings one query
(head dimension 64 or 128), the keys and values arrive as FP8 E4M3 column
reads from the channel's four bank groups, and the block returns
softmax(scale q K^T) V as BF16 rows. It is four identical hardened
partitions (`asu_partition`, one per bank group) around a spine
(`asu_spine`), with 24 two-port register-file macros, one clock of 1.0 GHz
and full scan, in ASAP7.

The block is not signed off. The closing `make signoff` run S11
(`runs/s11_closing_run.rst`) rebuilt both levels from a fresh clone with
an empty `build/`, on the flow of commit dd78fcc. Its partition (layout
run P13) gives SIGNOFF PASS in its whole sign-off run: setup +14.5 ps and
hold +7.3 ps at worst, no pin over the slew limit, register clock pins at
most 49.96 ps at TT, IR drop 0.72% and a clean DRC deck, the same figures
as run P12 and sign-off S9 to the last digit. Its top (layout run T18),
the first routed top with the RTL that crosses the east channel from
register to register (Morioka-ASU Specification, section 6), meets setup
and hold in every corner and mode in its own sign-off (setup +10.0 /
+198.7 / +296.6 ps, hold +14.9 / +12.8 / +6.2 ps at SS / TT / FF; T13g
missed setup by 30.0 ps), with 1 pin over the slew limit (T13g 8) and
10 register clock pins over 60 ps at TT (worst 67.3 ps), but its detailed
routing ended with 5 violations at the spine's south edge, under the read
data pins, one of them a short to VDD that LVS by tracing finds, so its
routing is not clean. The top's
sign-off run had not ended when these figures were taken (its DRC deck
runs about 70 minutes); the checks that had ended are in the table, and
its slack check fails only on the pending row `asu_top:slack`, which no
longer has a miss under it and is removed. Flat timing of T18 with P13
meets hold and misses setup by 0.2 ps at SS on one input budget path,
and the skew through the hierarchy reads 110.7 ps at SS against 100 ps.
The open items are listed in `signoff/pending` and below.

![Routed top, run T18, with the partitions of run P13](runs/top_layout.png)

The routed top of run T18 (485.5 x 356.4 um), the closing run's, drawn
from its final GDS with the partitions' own layout of run P13 (`make
top-gds-picture`): standard cells light grey, the register-file macros
dark grey, M5 green, M6 purple and M7 orange; fill, taps, vias, M1 to M4
and the supply straps are left out. The spine runs between the partition
pairs with the merge whole in its strip, and the hub east of the east
pair below the notch holds the notch-side port registers alone, joined
to the spine through the east channel register to register.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | The block as a datasheet: organization, operation, latencies, memories, clocks, reset, scan, budgets, floorplan sizes, power |
| `doc/interface.rst` | Every top and partition port, the packet, tag, partial and error formats, transfer rules and reset outcomes |
| `doc/arithmetic.rst` | The bit-exact FP32, E4M3 and BF16 arithmetic that the model, the RTL and the bench share |
| `doc/design_review.rst` | The review findings R1 to R10, S1 to S5 and, for the registered east channel crossing, X1 to X7, their fixes and the runs that cover them |
| `doc/integration.rst` | The integration notes for the chip: outline, pins, clock, reset, scan, supplies, budgets, views and open items |
| `runs/README.rst` | The table of flow runs and a record of each run that decided something |

## Targets

The table gives every target of the requirements with its measured figure.
Every figure comes from the closing run S11 (`runs/s11_closing_run.rst`,
flow of commit dd78fcc): the sign-off runs of the partition of layout
run P13 and of the top of layout run T18, and the project's checks on
their final layouts that the same `make signoff` ran. The top's sign-off
run had not ended at this revision; where its check had not ended, the
row says so and gives the last figure of S10 on run T13g (the RTL before
the registered crossing) for comparison only. Figures with placement
parasitics are marked.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Setup, partition, SS / TT / FF | WNS >= 0 | +14.5 / +279.2 / +418.1 ps | S11 (P13) | met |
| Hold, partition, SS / TT / FF | WNS >= 0, 8 ps uncertainty | +15.2 / +12.4 / +7.3 ps | S11 (P13) | met |
| Setup and hold, top, SS / TT / FF | WNS >= 0 | setup +10.0 / +198.7 / +296.6 ps, hold +14.9 / +12.8 / +6.2 ps, both modes (the check's timing reports; the check fails only on its stale pending row); T13g (S10): setup -30.0 ps at SS | S11 (T18) | met |
| Setup and hold across the boundary, flat (review R2) | WNS >= 0 | SS: spine to partition +391.3 / +119.2 ps, partition to spine +444.2 / +46.9 ps, `pt` paths +662.5 / +46.9 ps; whole design func SS -0.2 / +14.9 ps (one input budget path, `pkt_data[0]` to `u_spine/u_notch_pins/pkt_data_pin[0]`), FF +277.4 / +6.2 ps; shift mode: setup +3,865.6 ps, hold +14.9 ps at SS; +4,990.1 / +6.2 ps at FF | `make flat-timing` on T18 with P13 (S11) | boundary met, design setup missed by 0.2 ps |
| Input delay, read data / packets and `res_ready` | 350 / 450 ps | in the SDC from the mean clock arrival (top 426.5 ps at SS, T18); sign-off `sdc` passes at the partition | `constraints/` | set |
| Output delay, results and errors | 500 ps | as above | `constraints/` | set |
| Throughput at hd 128 | <= 640 cycles a block | 638 (`bench_block_cycles`) | S11, bench `+test=workload` | met |
| Cells per partition | planned about 80,000 (corrected at the first synthesis), ceiling 160,000 | 79,463 synthesized, 84,907 placed and routed | P13, S11 | met |
| Cells of the spine | planned about 44,000 (corrected at the first synthesis), ceiling 88,000 | 56,652 routed (T18, `asu_cell_mix.tcl`); 43,720 synthesized on the RTL before the registered crossing (T12n) | S11 (T18), T12n | met |
| Partition utilization | 52% | 51.8% routed (design area 13,459 um2) | P13, S11 | met |
| Channels between partitions | <= 10 um | 9.636 um | `flow/check_floorplan.tcl` on the T18 final (S11) | met |
| SLVT share | <= 32% of cells | partition 17.7%, top 14.1%, design 17.2% | `flow/checks/asu_cell_mix.tcl` on P13 and T18 (S11) | met |
| Hold buffers | < 10% of cell area | partition 4.7% (7,562 buffers), top 7.2% (6,029), design 5.1% | `flow/checks/asu_cell_mix.tcl` on P13 and T18 (S11) | met |
| Insertion delay | <= 590 ps | flat 510.4 ps at SS, 334.2 ps at FF; 520.4 ps in the tree stage's own report | `make flat-timing` on T18 with P13 (S11) | met |
| Skew through the hierarchy | <= 100 ps | flat 110.7 ps setup, 151.5 ps hold at SS; 70.5 / 97.6 ps at FF; arrival spread over every register and macro clock pin 77.5 ps at SS (T13g with P11: 171.6 / 156.4 ps) | `make flat-timing` on T18 with P13 (S11) | missed at SS |
| H-tree tap arrival spread | <= 15 ps | flat 5.6 ps at SS, 4.8 ps at FF | `make flat-timing` on T18 with P13 (S11) | met |
| Clock-pin slew at TT (sign-off, ASAP7) | <= 60 ps | partition 49.96 ps (S11 `clocks`); top: 10 of 8,243 register clock pins over 60 ps at TT, worst 67.3 ps at `u_spine/u_notch_pins/pkt_valid_pin` (S11 `clocks`; S10 on T13g: 1 pin at 85.8 ps) | S11 | top missed |
| Slew, capacitance, fanout | Liberty and SDC | partition 0 pins over, worst 311.5 ps at SS (S11); top 1 pin over at SS, TT and FF, `wire13786/A` at 357.8 ps at SS (S11; T13g 8 pins, worst 434.4 ps) | S11 | top missed |
| Static IR drop | <= 1% partition, 2% top | partition 0.69% VDD, 0.72% VSS (S11); top: 0.95% VDD, 1.49% VSS (S11 `ir` passes; the analysis logs); S10 on T13g 0.96% / 1.22% | S11 | met |
| DRC, LVS, routing | clean | partition: routing 0 violations, DRC deck clean on 58 of 288 windows, stock-block rules not judged (S11); top: 5 router violations after 20 iterations (T18's detailed routing), the routing check fails on the same 5 (3 M5 end-of-line keep-outs and 1 M5 end-of-line spacing between `rd0_data[206]` and `rd0_data[215]`, 1 M4 short VDD to `net14667`), and LVS by tracing finds that short; drc had not ended at this revision | S11 | top missed |
| Top sign-off | every check | S11's top run had not ended at this revision: pass for lock, placement, size, design, structure, grid, crossings, bench, equiv, parasitics, macros, corners, coverage, power, ir, rtl, exceptions, constrained and sdc; open: electrical (1 pin), clocks (10 pins); fail: routing (5 violations), lvs (1 short), slack (only its stale pending row, timing met); not ended: gatesim, mutants, drc | S11 | open |
| Read data to the partition input register | <= 4 cycles | 3 register stages | `doc/specification.rst` 2.3 | met |
| Mutants, all modules / control | 85% / 70% | partition 96.7% / 90.0% (S11); top: S11's mutants check had not ended at this revision (S10: 86.7% / 75.0%, its 9 survivors worked through as equivalent in `tests/README.rst`) | S11, S10 | partition met, top not judged yet |
| Coverage, lines / branches | 90% / 90% | partition 100% / 100% after the listed exclusions (S11); top passes in S11 (11 of 11 items; S10: 100% / 99.9%) | S11 | met |
| Gate simulation | every run | 22 of 22 at the partition (S11); top: not ended at this revision (S10: 22 of 22) | S11 | partition met |
| RTL against the final netlist | proof or random runs | partition passes (S11); top: passes (S11) | S11 | met |
| Scan shift, final netlists | every chain | partition 8 chains, 11,044 scan flops, pass (S11); top: 40 chains, 52,419 scan flops, longest 1,383, shift simulation pass (S11 `check-scan`) | `tests/scan/run_scan.sh` in S11 | met |
| Four-state reset check | no unknown control output | pass | `make check-xcheck` in S11 | met |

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
`handoff`, each to its end, and fails if any failed. Its sign-off runs
take `--record` (`SIGNOFF_RECORD`), so that the run's figures are written
to `runs/signoff.csv`. Its first whole run, S11, is recorded with the
time of each stage in `runs/s11_closing_run.rst`: from the start to the
partition's SIGNOFF PASS took 4 h 15 min (detailed routing 93 min,
sign-off 77 min), and the top's flow starts when the partition's routed
views exist (3 h in).

`.ci/run` starts `make ci-tests` beside `make ci-flow`, each as a parallel
make. `ci-tests` runs `make test` and, at each level, one `signoff --only
lock,design,bench,coverage,mutants` session. `ci-flow` takes the partition
through placement in `build/ci/`, with CI's own placement settings, and
runs `flow/check_floorplan.tcl`, the supply check and `signoff --early` on
the placed partition. The top is synthesized beside the partition's
placement against views of the partition's floorplan, which give the same
netlist as the placed partition's views, and `signoff --early` runs on it
with the placed partition's views. CI passed ("ci: 2 passed, 0 failed") in
21.1 minutes in a clean clone with an empty HOME on this machine, beside
other flow and sign-off runs on about 7 of its 15 cores, against 31.9
minutes before these changes (run C5, `runs/c5_ci_duration.rst`), and
in 19.7 minutes on commit fb8b463, beside the top's flow run T15.

## Release

Release 1.0 is not made. It is to be the commit on main whose `make
signoff` run gives the README's figures with SIGNOFF PASS at both levels,
and `signoff run --release` at each level passing too. In the closing run
S11 the partition passes, but the top does not: its routing ends with 5
violations (one of them a short to VDD that fails LVS by tracing), one
pin is over the slew limit, 10 register clock pins are over 60 ps at TT,
and flat timing misses the skew limit at SS and setup by 0.2 ps; its
sign-off run had not ended at this revision. `signoff run --release` was therefore not run at either
level.

What `make handoff` builds in `build/handoff/`, one folder a level, from
the final databases (S11's `handoff` target passed in 10 minutes): GDS,
LEF (the top's with its L as OVERLAP shapes), Liberty at SS, TT and FF
(one corner a session), the final netlist, SPEF for each extraction
corner, a standalone SDC for each mode, the pin table and, at the top,
the H-tree script (`flow/scripts/asu_top_htree.tcl`).

## Open items

- The closing `make signoff` run S11 had not ended at this revision: the
  partition passed (4 h 15 min from the start), the top's flow ended
  6 h 38 min after the start (11:37) and its sign-off was running, with
  the DRC deck the longest of its checks (70 minutes in S10). The whole
  run therefore needs about 8 h on this machine, against the six hours
  that the closure aims at. The top waits for the partition's routed
  views, since its floorplan needs the routed abstract, and the two
  detailed routings take 93 and 120 minutes. `runs/signoff.csv` holds the
  partition's rows of S11 (unchanged from S9) and still the top's rows of
  S10, since the top's sign-off had not written its own.
- Routing at the top: 5 violations under the read data pins (below).
- The top's layouts with the registered crossing: run T14's detailed
  routing stuck at 767 violations at the spine's south edge, where 939
  port buffers had been packed under the read data pins, so the ports are
  now buffered before global placement into the placement groups
  (`flow/scripts/asu_top_port_buffers.tcl`). Run T15's tree came late on
  launch registers that the placer had put far from their partitions (the
  scan-chain registers of u_partition2 at the north pins, 270 um from
  its tap); the tree stage now hangs only the launch registers beside a
  partition from its arm, copies clock gates by the spread of their
  registers as well as their number, and builds leaves of at most 10
  registers within 20 um, and placement repair bounds wires to 130 um
  (runs T16, T16b, T17, `runs/t16_top_tree_launch.rst`). T17's routing
  trial reached 62 violations in six iterations (T14 908), 49 of them at
  the same south edge, shorts and spacings on M2 beside the read-data
  port nets. The closing run's top (T18, the same placement and tree)
  ended detailed routing after 20 iterations in 120 minutes with 5
  violations at that edge: one M4 short to VDD beside a port buffer and
  four M5 end-of-line spacings between `rd0_data[206]` and
  `rd0_data[215]` at 0.3 um from the die's edge (its iterations read
  9, 9, 9, 1, 1, 1, 1, 1, 48, 7, 5, 5 from the eighth on). The routing
  ECO hook (`flow/scripts/asu_top_route_eco.tcl`) reports them but its
  rounds are off: tried on a copy of T13g, its whole-die routing took
  longer than a session's margin and made new violations.
  Global placement holds the spine's cells in the strip and the port
  registers in the hub by regions that are released before repair
  (`flow/scripts/asu_top_regions.tcl`, `asu_top_channel_open.tcl`).
- Skew through the hierarchy reads 110.7 ps (setup) and 151.5 ps (hold)
  flat at SS on T18 with P13, against 100 ps, and is met at FF (70.5 and
  97.6 ps); T13g with P11 read 171.6 and 156.4 ps. The arrival spread over
  every register and macro clock pin is 77.5 ps at SS, so the rest comes
  from the clock gates' enable checks, which the flat check counts.
- Flat setup misses by 0.2 ps at SS on one input budget path
  (`pkt_data[0]` to `u_spine/u_notch_pins/pkt_data_pin[0]`); the top's own
  sign-off of the same layout reads +10.0 ps.
- One top pin over the slew limit: `wire13786/A` at 357.8 ps at SS, the
  input of a repeater of the placement repair's wire bound that the
  legalizer put in the channel between the east partitions, 186 um from
  its driver in the spine strip.
- P11's M3 corner-spacing marker lay in the router's own output, where
  OpenROAD's stand-alone check finds it and three more corner spacings
  that the router's last iteration did not count. P12's routing has none,
  and no scripted repair of such markers is in the flow.
- The partitions synthesize to three times the first estimate (79,463 at
  four lanes), mostly FP32 operators: six 24 x 24 multipliers and six
  adders. The planned size is corrected to about 80,000 cells a partition
  and 44,000 for the spine. `VALUE_LANES` is 4 although 2 lanes come
  nearest the first estimate, because two lanes double the value phase
  and miss the throughput goal of 640 cycles a block.
- The partition's timing views for the top are those of the routed
  partition, so the top's floorplan waits for the partition's routing.
- In `shift` mode OpenSTA passes no rising edge through a clock gate whose
  test enable is held at 1. The flat timing script holds the scan flops'
  SE pins at 1 instead of the port and leaves the gates' test enables free.
- The top's M9 straps reach 0.009 um past the die's south and north edges
  (`doc/integration.rst`).
