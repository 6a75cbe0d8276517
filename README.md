# Morioka-ASU

Morioka-ASU is the attention softmax unit of one HBM4 pseudo-channel on the
logic base die of a processing-in-memory stack. A request brings one query
(head dimension 64 or 128), the keys and values arrive as FP8 E4M3 column
reads from the channel's four bank groups, and the block returns
softmax(scale q K^T) V as BF16 rows. It is four identical hardened
partitions (`asu_partition`, one per bank group) around a spine
(`asu_spine`), with 24 two-port register-file macros, one clock of 1.0 GHz
and full scan, in ASAP7.

The block is signed off. The closing `make signoff` run S15
(`runs/s15_closing_run.rst`) rebuilt both levels from a fresh clone of
main with an empty `build/`, on commit b448943 (the clone started on
f24e5d6 and took b448943 27 minutes in, before any sign-off; no layout
stage's input differs between the two). Its partition (layout run P15,
the layout of P12 to the byte) gives SIGNOFF PASS (28 passed), and
`signoff run --release` on it passes too (SIGNOFF PASS, 29 passed): setup
+14.5 ps and hold +7.3 ps at worst, no pin over the slew limit, register
clock pins at most 49.96 ps at TT, IR drop 0.72% and a clean DRC deck.
Its top (layout run T23, the layout of trial T22c to the byte) gives
SIGNOFF PASS (29 passed; `signoff run --release`: SIGNOFF PASS, 30 passed): setup
+10.6 / +198.4 / +295.6 ps and hold +27.0 / +20.2 / +8.5 ps at SS / TT / FF in both modes,
register clock pins at most 46.9 ps at TT, no pin over the
slew limit, 0 router violations, lvs and the DRC deck clean, IR drop
1.23% (8.6 mV). Every project check passes, the flat timing of the assembled
block (`check-flat`, T23 with P15) among them: setup +10.6 / +293.1 ps
and hold +16.1 / +7.3 ps at SS / FF in `func`, every boundary path met,
insertion delay 522.0 ps, skew through the hierarchy 76.6 ps (global) and
96.4 / 96.6 ps over register pairs (setup / hold) at SS against 100 ps,
tap spread 3.8 ps.

Two commits after S14 bear on the flat check. Commit 13b1639 changed
the top's clock tree at the cause of S14's flat misses
(`runs/t22_top_clock_balance.rst`): the spine's trees are padded to the
partitions' late latency (they ran about 21 ps ahead of the partitions),
a register that the tree builder hung on an upper tree level moves to a
leaf, and early leaves are padded. Commit b448943 changed how the flat
check reads skew (`runs/skew_measure.rst`): globally, as the spread of
late arrivals over every register and macro clock pin, and locally over
every timed launch and capture pair of registers and macros with the
reconvergence credit taken as the setup or hold check takes it. OpenSTA's
own skew report, which the check read before, counts clock gates as
captures and adds the credit to a hold pair's skew. S14's layout misses
all three of the new readings (109.4, 107.3 and 118.2 ps), and T23 misses
the old one (103.2 ps setup, 150.4 ps hold at SS): the tree change brings
the sinks within the limit, and the new reading no longer counts the
gates and the credit against them. The open items are
listed below; `signoff/pending` holds none.

![Routed top, run T23 of the closing run S15, with the partitions of run P15](runs/top_layout.png)

The routed top of run T23 (485.5 x 356.4 um), the closing run S15's, drawn
from its final GDS with the partitions' own layout of run P15 (the
command of `make top-gds-picture`, run on S15's build): standard cells light grey, the register-file macros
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
The figures come from the closing run S15 (`runs/s15_closing_run.rst`,
commit b448943): the sign-off runs of the partition of layout run P15 and
of the top of layout run T23, and the project's checks on their final
layouts that the same `make signoff` ran. P15 is the layout of P12 and
T23 that of trial T22c, each to the byte.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Setup, partition, SS / TT / FF | WNS >= 0 | +14.5 / +279.2 / +418.1 ps | S15 (P15) | met |
| Hold, partition, SS / TT / FF | WNS >= 0, 8 ps uncertainty | +15.2 / +12.4 / +7.3 ps | S15 (P15) | met |
| Setup and hold, top, SS / TT / FF | WNS >= 0 | setup +10.6 / +198.4 / +295.6 ps, hold +27.0 / +20.2 / +8.5 ps, both modes | S15 (T23) | met |
| Setup and hold across the boundary, flat (review R2) | WNS >= 0 | SS: spine to partition +395.8 / +150.3 ps, partition to spine +465.7 / +34.2 ps, `pt` paths +680.0 / +34.2 ps; whole design func +10.6 / +16.1 ps at SS, +293.1 / +7.3 ps at FF; shift +3,747.0 / +16.1 ps at SS, +4,900.5 / +7.3 ps at FF | `make flat-timing` on T23 with P15 (S15) | met |
| Input delay, read data / packets and `res_ready` | 350 / 450 ps | in the SDC from the mean clock arrival (top 445.8 ps at SS, T23); sign-off `sdc` passes at both levels | `constraints/` | set |
| Output delay, results and errors | 500 ps | as above | `constraints/` | set |
| Throughput at hd 128 | <= 640 cycles a block | 638 (`bench_block_cycles`) | S15, bench `+test=workload` | met |
| Cells per partition | planned about 80,000 (corrected at the first synthesis), ceiling 160,000 | 79,463 synthesized, 84,907 placed and routed | S15 (P15) | met |
| Cells of the spine | planned about 44,000 (corrected at the first synthesis), ceiling 88,000 | 57,344 routed (T23, `asu_cell_mix.tcl`); 43,720 synthesized on the RTL before the registered crossing (T12n) | S15 (T23), T12n | met |
| Partition utilization | 52% | 51.8% routed (design area 13,459 um2) | S15 (P15) | met |
| Channels between partitions | <= 10 um | 9.636 um (the top's floorplan script); `flow/check_floorplan.tcl` reports every floorplan target met on the T23 final | S15 | met |
| SLVT share | <= 32% of cells | partition 17.7%, top 14.0%, design 17.2% | `flow/checks/asu_cell_mix.tcl` on P15 and T23 (S15) | met |
| Hold buffers | < 10% of cell area | partition 4.7% (7,562 buffers), top 7.3% (6,192), design 5.1% (36,440) | `flow/checks/asu_cell_mix.tcl` on P15 and T23 (S15) | met |
| Insertion delay | <= 590 ps | flat 522.0 ps at SS, 348.4 ps at FF | `make flat-timing` on T23 with P15 (S15) | met |
| Skew through the hierarchy | <= 100 ps | flat at SS: 76.6 ps global (late arrival spread over every register and macro clock pin), 96.4 ps setup and 96.6 ps hold over timed register pairs; at FF 80.5, 86.7 and 97.2 ps; the same in `shift` | `make flat-timing` on T23 with P15 (S15), reading of `runs/skew_measure.rst` | met |
| H-tree tap arrival spread | <= 15 ps | flat 3.8 ps at SS, 3.6 ps at FF | `make flat-timing` on T23 with P15 (S15) | met |
| Clock-pin slew at TT (sign-off, ASAP7) | <= 60 ps | partition 49.96 ps; top at most 46.9 ps | S15 | met |
| Slew, capacitance, fanout | Liberty and SDC | partition 0 pins over, worst 311.5 ps at SS; top 0 pins over the limits | S15 | met |
| Static IR drop | <= 1% partition, 2% top | partition 0.72%; top 1.23% (8.6 mV) | S15 | met |
| DRC, LVS, routing | clean | partition: routing 0 violations, lvs clean, DRC deck clean on its windows, stock-block rules not judged; top: 0 router violations after 8 iterations, lvs clean (the GDS's metal and vias traced to the cells' pins; the kit has no LVS deck), the DRC deck clean on 353 of 1,764 windows, 163,666 markers of 18 stock-block rules not judged | S15 | met |
| Partition sign-off | every check | SIGNOFF PASS, 28 passed; `--release`: SIGNOFF PASS, 29 passed | S15 | met |
| Top sign-off | every check | SIGNOFF PASS asu_top, 29 passed; `--release`: SIGNOFF PASS, 30 passed | S15 | met |
| Read data to the partition input register | <= 4 cycles | 3 register stages | `doc/specification.rst` 2.3 | met |
| Mutants, all modules / control | 85% / 70% | partition 96.7% / 90.0%; top 86.7% / 75.0% (the survivors worked through as equivalent in `tests/README.rst`) | S15 | met |
| Coverage, lines / branches | 90% / 90% | partition 100% / 100% after the listed exclusions; top 100% / 100% after the listed exclusions | S15 | met |
| Gate simulation | every run | 22 of 22 at the partition; 22 of 22 at the top | S15 | met |
| RTL against the final netlist | proof or random runs | partition passes; top passes | S15 | met |
| Scan shift, final netlists | every chain | partition 8 chains, 11,044 scan flops, longest 1,381, pass; top: 40 chains, 52,419 scan flops, longest 1,383, shift simulation pass | `tests/scan/run_scan.sh` in S15 | met |
| Four-state reset check | no unknown control output | pass | `make check-xcheck` in S15 | met |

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
to `runs/signoff.csv`. Its latest run, S15, is recorded with the time
of each stage in `runs/s15_closing_run.rst`: 236 minutes from the start
to the last target, every target passed. The partition reached its
routed views in 1 h 23 min (detailed routing 35.3 minutes on 14
threads) and its SIGNOFF PASS 2 h 9 min after the start; the top's flow
starts when the partition's routed views exist and reached GDS 1 h 46
min later (detailed routing 49.4 minutes, 18.8 GB at its peak), and its
sign-off took 47 minutes. The top's detailed routing needs about 19 GB
and the partition's about 28 GB of the machine's memory, so that no
other heavy run should share the machine with them.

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
passed, 0 failed"), and in 17.1 minutes (1,023 s) on commit 13b1639,
whose partition view script CI runs, in a fresh clone with HOME unset,
beside the closing run S14's top routing ("ci: 2 passed, 0 failed"),
in 14.4 minutes (864 s) on commit b448943 in a fresh clone with HOME
unset, beside the closing run S15's sign-off of the partition, and in
12.0 minutes (719 s) on commit c8b1467, with `signoff/pending` empty,
beside one flat timing session ("ci: 2 passed, 0 failed" both times).

## Release

Release 1.1 is commit b448943 on main, whose closing `make signoff` run
S15 (`runs/s15_closing_run.rst`) gave the figures of this README, every
target passed.

- Signed off by the `signoff` command: `asu_partition`, SIGNOFF PASS (28
  passed) and `signoff run --release` SIGNOFF PASS (`SIGNOFF PASS
  asu_partition: 29 passed; not applicable: frozen, antenna, rebuilt,
  levels, faults`, 61 minutes); `asu_top` with its four partitions,
  SIGNOFF PASS (29 passed) and `signoff run --release` SIGNOFF PASS (`SIGNOFF PASS asu_top: 30
  passed; not applicable: frozen, antenna, rebuilt, faults`, 43 minutes).
- The project's checks pass on the same layouts: flat timing of the
  assembled block in both modes at SS and FF (setup +10.6 ps and hold
  +7.3 ps at worst; insertion delay 522.0 ps; skew 76.6 ps global and
  96.6 ps over register pairs at worst; tap spread 3.8 ps), scan shift of
  every chain, the four-state reset check, the cell mix and the final
  floorplan.
- Views: `make handoff` builds both levels' views in `build/handoff/`, and
  S15's `handoff` target passed in 6 minutes; its pin tables equal the
  committed `doc/pins/` files.
- From a fresh clone of commit b448943, `make signoff` gives these
  figures; `git checkout b448943` before `make signoff` to rebuild 1.1.
  Release 1.0 (commit 3cb3577, closing run S14) signed off both levels
  but failed the flat check (setup -3.7 ps, skew over 100 ps); 1.1
  replaces it.

What `make handoff` builds in `build/handoff/`, one folder a level, from
the final databases: GDS, LEF (the top's with its L as OVERLAP shapes),
Liberty at SS, TT and FF (one corner a session), the final netlist, SPEF
for each extraction corner, a standalone SDC for each mode, the pin table
and, at the top, the H-tree script (`flow/scripts/asu_top_htree.tcl`).

## Open items

- The skew readings have little margin: 96.4 ps (setup) and 96.6 ps
  (hold) over register pairs at SS and 97.2 ps (hold) at FF against 100
  ps. The worst pairs run between `u_spine/u_result_output` and
  `u_spine/u_notch_pins` with no reconvergence credit (CRPR 0.0 ps), so
  that the 5% OCV of both whole clock paths counts: the hub's feed buffer
  (`htree_hub_feed`) hangs on the `clk` port's net beside the H-tree
  root, so the two clock paths share no cell (traced on T23 with
  `report_checks -format full_clock_expanded`; the SDC's driver at `clk`
  reads 79.3 ps late and 69.7 ps early and is not credited).
- The hand-off's standalone `func` SDC gives +9.1 ps of setup at SS on
  T23 in the hand-off's own timing session, where sign-off with the
  project SDC gives +10.6 ps (hold +27.0 ps in both); the difference is
  not traced. On S14's T21 the two agreed (+10.0 ps).
- The flat skew reading rests on OpenSTA's `clk_skew` debug lines, whose
  form the check's reader parses; a change of that form fails the check
  (every line must be read, and the timer's own worst pair must come out
  of them), and the reader has its own test in `make test`.
- On the way to T20d, run T20c's route stage stopped because two nets
  that the H-tree script routes itself, `htree_arm_south` and
  `tap_clk_u_partition2`, lost their wires in the incremental global
  route after design repair (`global_route -end_incremental`), with no
  instance on them moved; why is not found. The global-routing stage
  keeps a copy of the tree's wires and puts back any it loses, and the
  hook before detailed routing stops the stage at once on a net with
  neither guides nor wires.
- The top's final stage ECO starts from about -73 ps of setup at SS on
  the extracted layout (T20d -73.6 ps, T22c -72.5 ps, right after its
  slew swaps, which move 85 and 86 drivers, clock gates among them, to
  SLVT) and ends at +10.0 and +10.6 ps after 64 and 42 swaps; the paths
  behind the starting figure were not read.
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
