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
and hold in every corner and mode (setup +10.0 / +198.7 / +296.6 ps,
hold +14.9 / +12.8 / +6.2 ps at SS / TT / FF), but its detailed routing,
bounded at 20 iterations, ended with 5 violations at the spine's south
edge, one of them a short to VDD.

After S11 (`runs/t19_t20_top_pin_band.rst`), the top's three layout
misses were traced to their causes on T18 (an M5 read data pin under an
M5 strap; the hub's 22 leaf buffers 51 to 57 um from their registers; a
repeater legalized 98 um off its place) and mended in the flow (commits
994e6c1 to 5ceaa4f). Run T20d, the top on that flow (T18's synthesis,
P12's routed views), routed to 0 violations in 8 iterations in 44.6
minutes on 14 threads. Its whole sign-off run S13 (`signoff run -j 12
--record`) passes 25 checks, drc, gatesim, mutants, coverage, ir and
slack among them: setup +10.0 / +196.2 / +294.6 ps, hold +29.6 / +19.0 /
+5.7 ps at SS / TT / FF, register clock pins at most 49.1 ps at TT, no
pin over the slew limit, 0 router violations, IR drop 1.23%. Its four
failed checks, routing, lvs, clocks and electrical, failed only because
their pending rows had nothing under them; the rows are removed, and a
run of electrical, clocks and routing alone on T20d with the pending
list as it now stands passes all three (SIGNOFF PARTIAL); no whole
sign-off run has yet been made with it. T20d is not the closing run: it did not come from one `make
signoff` of a fresh clone. Flat timing of T20d with P12 meets hold
(+16.1 ps at SS) and misses setup by 3.7 ps at SS on one input budget
path (`pkt_data[1]`), and the skew through the hierarchy reads 107.3 ps
(setup) and 164.7 ps (hold) at SS against 100 ps. The open items are
listed in `signoff/pending` and below.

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
The figures come from the closing run S11 (`runs/s11_closing_run.rst`,
flow of commit dd78fcc): the sign-off runs of the partition of layout
run P13 and of the top of layout run T18, and the project's checks on
their final layouts that the same `make signoff` ran. S11's top sign-off
did not end (its drc, gatesim and mutants checks were still running when
the machine's run was stopped). The top's rows therefore also give S12,
the whole sign-off run (`signoff run -j 6 --record`) of run T19, which is
T18's placement and tree routed to 64 iterations on the flow of dd78fcc,
and S13, the whole sign-off run (`signoff run -j 12 --record`) of run
T20d, the top on the flow of commit 5ceaa4f; where a row names S13, its
figure is T20d's. Of flat timing and the project's checks, only the
func-mode session at SS of `make flat-timing` ran on T20d (the make
stopped at that session's miss). Figures with
placement parasitics are marked.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Setup, partition, SS / TT / FF | WNS >= 0 | +14.5 / +279.2 / +418.1 ps | S11 (P13) | met |
| Hold, partition, SS / TT / FF | WNS >= 0, 8 ps uncertainty | +15.2 / +12.4 / +7.3 ps | S11 (P13) | met |
| Setup and hold, top, SS / TT / FF | WNS >= 0 | T20d (S13): setup +10.0 / +196.2 / +294.6 ps, hold +29.6 / +19.0 / +5.7 ps, both modes; T18 (S11) and T19 (S12): setup +10.0 / +198.7 / +296.6 ps, hold +14.9 / +12.8 / +6.2 ps | S13, S11 | met |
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
| Clock-pin slew at TT (sign-off, ASAP7) | <= 60 ps | partition 49.96 ps (S11); top T20d: at most 49.1 ps (S13); T18 and T19: 10 of 8,243 register clock pins over 60 ps, worst 67.3 ps (S11, S12) | S11, S13 | met on T20d |
| Slew, capacitance, fanout | Liberty and SDC | partition 0 pins over, worst 311.5 ps at SS (S11); top T20d: 0 pins over (S13); T18 and T19: 1 pin, `wire13786/A` at 357.8 ps at SS (S11, S12) | S11, S13 | met on T20d |
| Static IR drop | <= 1% partition, 2% top | partition 0.69% VDD, 0.72% VSS (S11); top T20d 1.23% (S13), T18 0.95% VDD, 1.49% VSS (S11) | S11, S13 | met |
| DRC, LVS, routing | clean | partition: routing 0 violations, DRC deck clean on 58 of 288 windows, stock-block rules not judged (S11); top T20d: 0 router violations after 8 iterations, lvs clean, the DRC deck clean on 353 of 1,764 windows, 163,434 markers of 18 stock-block rules not judged (S13; routing and lvs failed there only on their stale pending rows); T19 clean (S12); T18: 5 router violations and a short (S11) | S11, S13 | met on T20d |
| Top sign-off | every check | S13 (T20d): SIGNOFF FAIL, 25 passed; failed: routing, lvs, clocks, electrical, each only because its pending row had nothing under it (the rows are removed); S12 (T19): 26 passed, clocks and electrical open. No whole run with the present pending list | S13, S12 | open: no SIGNOFF PASS yet |
| Read data to the partition input register | <= 4 cycles | 3 register stages | `doc/specification.rst` 2.3 | met |
| Mutants, all modules / control | 85% / 70% | partition 96.7% / 90.0% (S11); top 86.7% / 75.0% (S12, S13; the survivors worked through as equivalent in `tests/README.rst`) | S11, S13 | met |
| Coverage, lines / branches | 90% / 90% | partition 100% / 100% after the listed exclusions (S11); top 100% / 100% (S12, S13) | S11, S13 | met |
| Gate simulation | every run | 22 of 22 at the partition (S11); 22 of 22 at the top (S12, S13) | S11, S13 | met |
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
`handoff`, each to its end, and fails if any failed. The flows run on
`FLOW_CORES` = 8 threads and their detailed routing on `ROUTE_CORES` = 14;
the partition's sign-off takes 4 jobs, the top's 12. Its sign-off runs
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
minutes before these changes (run C5, `runs/c5_ci_duration.rst`), in
19.7 minutes on commit fb8b463, beside the top's flow run T15, and in
19.5 minutes (1,167 s) on commit 6821f6b in a fresh clone with HOME
unset, beside run T20's detailed routing and sign-off S12 ("ci: 2
passed, 0 failed"). The later commits change the top's routing hooks,
records and documents, which CI does not run.

## Release

Release 1.0 is not made. It is to be the commit on main whose `make
signoff` run gives the README's figures with SIGNOFF PASS at both levels,
and `signoff run --release` at each level passing too. The partition
passes (S11). The top's layout T20d passes every sign-off check in S13
but four that failed only on their stale pending rows, now removed, and
no sign-off run of the top has passed whole; T20d did not come from one
`make signoff` of a fresh clone; its flat timing misses setup by 3.7 ps
and the skew limit at SS. `signoff run --release` was therefore not run
at either level.

What `make handoff` builds in `build/handoff/`, one folder a level, from
the final databases (S11's `handoff` target passed in 10 minutes): GDS,
LEF (the top's with its L as OVERLAP shapes), Liberty at SS, TT and FF
(one corner a session), the final netlist, SPEF for each extraction
corner, a standalone SDC for each mode, the pin table and, at the top,
the H-tree script (`flow/scripts/asu_top_htree.tcl`).

## Open items

- No `make signoff` run has ended whole. S11 needed about 8 h on this
  machine (partition to its SIGNOFF PASS 4 h 15 min; the top's flow ended
  6 h 38 min in; its sign-off was stopped before it ended), against the six
  hours that the closure aims at. The top waits for the partition's
  routed views, since its floorplan needs the routed abstract. Detailed
  routing takes 82 to 93 minutes at the partition and took 120 minutes at
  the top in T18, 73 in T20 with the pin band; both now run on 14
  threads (`ROUTE_CORES`) and the top's sign-off on 12 jobs. The
  platform's gcd design routed the same at 1, 2 and 6 threads, and T20's
  top read the same violations at every iteration on 8 and 14 threads,
  in 45.9 minutes on 14 (`runs/t19_t20_top_pin_band.rst`, section 5);
  T20d's routing took 44.6 minutes on 14 threads. `runs/signoff.csv`
  holds the partition's rows of S11 (unchanged from S9) and the top's
  rows of S13 (T20d).
- The top's three layout misses of S11 are closed in T20d's sign-off
  S13 (`runs/t19_t20_top_pin_band.rst`): routing (0 violations; the pin
  band keeps rows and M5 and M6 straps off the read data pins), register
  clock pins (at most 49.1 ps at TT; leaf buffers moved to their
  registers before padding) and slew (no pin over 320 ps; placement
  repair again on legal positions). On the way, run T20c's route stage
  stopped because two nets that the H-tree script routes itself,
  `htree_arm_south` and `tap_clk_u_partition2`, lost their wires in the
  incremental global route after design repair (`global_route
  -end_incremental`), with no instance on them moved; why is not found.
  The global-routing stage now keeps a copy of the tree's wires and puts
  back any it loses, and the hook before detailed routing stops the
  stage at once on a net with neither guides nor wires.
- T20d's final stage ECO started from -73.6 ps of setup at SS on the
  extracted layout and ended at +10.0 ps after 64 threshold-voltage
  swaps, the figure that S13 confirms; the path behind the -73.6 ps was
  not read.
- Skew through the hierarchy reads 107.3 ps (setup) and 164.7 ps (hold)
  flat at SS on T20d with P12, and 110.7 and 151.5 ps on T18 with P13,
  against 100 ps; on T18 it is met at FF (70.5 and 97.6 ps), and T13g
  with P11 read 171.6 and 156.4 ps. On T18 both worst pairs lie in the
  spine (`build/flat/func-slow/clock_skew.rpt`): for setup, a
  register of `partial_buffers[3].u_skid_buffer` (476.4 ps) into the
  enable check of a clock gate of the same buffer (342.3 ps), 23.4 ps of
  it credited back; for hold, two packet-parser registers at 397.9 and
  507.1 ps, 42.3 ps credited back. The SDC's 5% early and late derates on
  cell and net delays count in both, and the arrival spread over every
  register and macro clock pin is 77.5 ps at SS (T20d 109.4 ps).
- Flat setup misses by 3.7 ps at SS on one input budget path
  (`pkt_data[1]` to `u_spine/u_notch_pins/pkt_data_pin[1]`, T20d with
  P12; 0.2 ps on `pkt_data[0]` on T18 with P13); the top's own sign-off
  of the same layout reads +10.0 ps.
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
