# Morioka-ASU

Morioka-ASU is the attention softmax unit of one HBM4 pseudo-channel on the
logic base die of a processing-in-memory stack. A request brings one query
(head dimension 64 or 128), the keys and values arrive as FP8 E4M3 column
reads from the channel's four bank groups, and the block returns
softmax(scale q K^T) V as BF16 rows. It is four identical hardened
partitions (`asu_partition`, one per bank group) around a spine
(`asu_spine`), with 24 two-port register-file macros, one clock of 1.0 GHz
and full scan, in ASAP7.

The block is not signed off. The closing `make signoff` run S14
(`runs/s14_closing_run.rst`) rebuilt both levels from a fresh clone of
commit 3cb3577 with an empty `build/`. Its partition (layout run P14, the
layout of P12 to the byte) gives SIGNOFF PASS in its whole sign-off run,
and `signoff run --release` on it passes too (SIGNOFF PASS, 29 passed):
setup +14.5 ps and hold +7.3 ps at worst, no pin over the slew limit,
register clock pins at most 49.96 ps at TT, IR drop 0.72% and a clean DRC
deck. Its top (layout run T21, the layout of run T20d to the last
routing iteration) gives SIGNOFF PASS too (29 passed; `signoff run
--release`: SIGNOFF PASS, 30 passed): setup +10.0 /
+196.2 / +294.6 ps and hold +29.6 / +19.0 / +5.7 ps at SS / TT / FF in
both modes, register clock pins at most 49.1 ps at TT, no pin over the
slew limit, 0 router violations, lvs and the DRC deck clean, IR drop
1.23%. The block is still not signed off, because the project's own flat
timing of the assembled block (`check-flat`, T21 with P14) misses: setup
by 3.7 ps at SS on one input budget path (`pkt_data[1]`), and the skew
through the hierarchy, 107.3 ps (setup) and 164.7 ps (hold) at SS and
118.0 ps (hold) at FF against 100 ps. Every other check of the run
passes. The top's routing was stopped once by the kernel for want of
memory and taken up again by a second make in the same clone (section 1
of the record).

After S14, commit 13b1639 changed the top's clock tree at the cause of
the flat misses (`runs/t22_top_clock_balance.rst`): the spine's trees are
padded to the partitions' late latency (they ran about 21 ps ahead of the
partitions), a register that the tree builder hung on an upper tree level
moves to a leaf, and early leaves are padded. In trial T22c (T20c's
placement, routed on that flow) flat setup is met (+10.6 ps at SS,
input budget paths +19.2 ps) and the arrival spread over every clock
sink drops from 109.4 to 76.6 ps at SS. The flat check now reads skew
in two ways (`runs/skew_measure.rst`): globally, as the spread of late
arrivals over every register and macro clock pin, and locally, over every
timed launch and capture pair of registers and macros with the
reconvergence credit taken as the setup or hold check takes it. OpenSTA's
own skew report, which the check read before, counts clock gates as
captures and adds the credit to a hold pair's skew. On T22c the new
readings are 76.6 ps (global), 96.4 ps (setup) and 96.6 ps (hold) at SS,
and on S14's layout 109.4, 107.3 and 118.2 ps, so S14 misses either way. No `make signoff` has run on
that flow. The open items are listed in `signoff/pending` and below.

![Routed top, run T21 of the closing run S14, with the partitions of run P14](runs/top_layout.png)

The routed top of run T21 (485.5 x 356.4 um), the closing run S14's, drawn
from its final GDS with the partitions' own layout of run P14 (the
command of `make top-gds-picture`, run on S14's build): standard cells light grey, the register-file macros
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
The figures come from the closing run S14 (`runs/s14_closing_run.rst`,
commit 3cb3577): the sign-off runs of the partition of layout run P14 and
of the top of layout run T21, and the project's checks on their final
layouts that the same `make signoff` ran. T21 is the layout of run T20d
(sign-off S13) and P14 that of P12 (S9), so their figures equal those
runs'. Where a row names T22c, the figure is the trial on the flow of
commit 13b1639 (`runs/t22_top_clock_balance.rst`), not a closing run.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Setup, partition, SS / TT / FF | WNS >= 0 | +14.5 / +279.2 / +418.1 ps | S14 (P14) | met |
| Hold, partition, SS / TT / FF | WNS >= 0, 8 ps uncertainty | +15.2 / +12.4 / +7.3 ps | S14 (P14) | met |
| Setup and hold, top, SS / TT / FF | WNS >= 0 | setup +10.0 / +196.2 / +294.6 ps, hold +29.6 / +19.0 / +5.7 ps, both modes | S14 (T21) | met |
| Setup and hold across the boundary, flat (review R2) | WNS >= 0 | SS: spine to partition +399.3 / +127.1 ps, partition to spine +419.9 / +60.1 ps, `pt` paths +662.2 / +60.1 ps; whole design func SS -3.7 / +16.1 ps (one input budget path, `pkt_data[1]` to `u_spine/u_notch_pins/pkt_data_pin[1]`), FF +279.6 / +5.7 ps; shift mode: setup +3,694.5 ps, hold +16.1 ps at SS; +4,882.7 / +5.7 ps at FF. T22c: func SS +10.6 / +16.1 ps | `make flat-timing` on T21 with P14 (S14) | boundary met, design setup missed by 3.7 ps |
| Input delay, read data / packets and `res_ready` | 350 / 450 ps | in the SDC from the mean clock arrival (top 421.2 ps at SS, T21); sign-off `sdc` passes at both levels | `constraints/` | set |
| Output delay, results and errors | 500 ps | as above | `constraints/` | set |
| Throughput at hd 128 | <= 640 cycles a block | 638 (`bench_block_cycles`) | S14, bench `+test=workload` | met |
| Cells per partition | planned about 80,000 (corrected at the first synthesis), ceiling 160,000 | 79,463 synthesized, 84,907 placed and routed | S14 (P14) | met |
| Cells of the spine | planned about 44,000 (corrected at the first synthesis), ceiling 88,000 | 56,957 routed (T21, `asu_cell_mix.tcl`); 43,720 synthesized on the RTL before the registered crossing (T12n) | S14 (T21), T12n | met |
| Partition utilization | 52% | 51.8% routed (design area 13,459 um2) | S14 (P14) | met |
| Channels between partitions | <= 10 um | 9.636 um (the top's floorplan script); `flow/check_floorplan.tcl` reports every floorplan target met on the T21 final | S14 | met |
| SLVT share | <= 32% of cells | partition 17.7%, top 14.1%, design 17.2% | `flow/checks/asu_cell_mix.tcl` on P14 and T21 (S14) | met |
| Hold buffers | < 10% of cell area | partition 4.7% (7,562 buffers), top 7.3% (6,210), design 5.1% (36,458) | `flow/checks/asu_cell_mix.tcl` on P14 and T21 (S14) | met |
| Insertion delay | <= 590 ps | flat 503.0 ps at SS, 329.2 ps at FF; T22c 522.0 / 348.4 ps | `make flat-timing` on T21 with P14 (S14) | met |
| Skew through the hierarchy | <= 100 ps | flat 107.3 ps setup, 164.7 ps hold at SS; 86.5 / 118.0 ps at FF; arrival spread over every register and macro clock pin 109.4 ps at SS. T22c: 103.2 / 150.4 ps at SS, 86.7 / 98.2 ps at FF, spread 76.6 ps (the measure's reading of clock gates and of the hold credit is open, see below) | `make flat-timing` on T21 with P14 (S14) | missed |
| H-tree tap arrival spread | <= 15 ps | flat 2.9 ps at SS, 2.9 ps at FF | `make flat-timing` on T21 with P14 (S14) | met |
| Clock-pin slew at TT (sign-off, ASAP7) | <= 60 ps | partition 49.96 ps; top at most 49.1 ps | S14 | met |
| Slew, capacitance, fanout | Liberty and SDC | partition 0 pins over, worst 311.5 ps at SS; top 0 pins over the limits | S14 | met |
| Static IR drop | <= 1% partition, 2% top | partition 0.72%; top 1.23% (8.6 mV) | S14 | met |
| DRC, LVS, routing | clean | partition: routing 0 violations, lvs clean, DRC deck clean on its windows, stock-block rules not judged; top: 0 router violations after 8 iterations, lvs clean (the GDS's metal and vias traced to the cells' pins; the kit has no LVS deck), the DRC deck clean on 353 of 1,764 windows, 163,434 markers of 18 stock-block rules not judged | S14 | met |
| Partition sign-off | every check | SIGNOFF PASS, 28 passed; `--release`: SIGNOFF PASS, 29 passed | S14 | met |
| Top sign-off | every check | SIGNOFF PASS asu_top, 29 passed; `--release`: SIGNOFF PASS, 30 passed | S14 | met |
| Read data to the partition input register | <= 4 cycles | 3 register stages | `doc/specification.rst` 2.3 | met |
| Mutants, all modules / control | 85% / 70% | partition 96.7% / 90.0%; top 86.7% / 75.0% (the survivors worked through as equivalent in `tests/README.rst`) | S14 | met |
| Coverage, lines / branches | 90% / 90% | partition 100% / 100% after the listed exclusions; top 100% / 100% after the listed exclusions | S14 | met |
| Gate simulation | every run | 22 of 22 at the partition; 22 of 22 at the top | S14 | met |
| RTL against the final netlist | proof or random runs | partition passes; top passes | S14 | met |
| Scan shift, final netlists | every chain | partition 8 chains, 11,044 scan flops, longest 1,381, pass; top: 40 chains, 52,419 scan flops, longest 1,383, shift simulation pass | `tests/scan/run_scan.sh` in S14 | met |
| Four-state reset check | no unknown control output | pass | `make check-xcheck` in S14 | met |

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
to `runs/signoff.csv`. Its latest run, S14, is recorded with the time
of each stage in `runs/s14_closing_run.rst`: from the start to the
partition's SIGNOFF PASS took 2 h 16 min (detailed routing 41.6 minutes
on 14 threads, sign-off 50 minutes), and the top's flow starts when the
partition's routed views exist (1 h 30 min in).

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
beside the closing run S14's top routing ("ci: 2 passed, 0 failed").

## Release

Release 1.0 is commit 3cb3577 on main, whose closing `make signoff` run
S14 (`runs/s14_closing_run.rst`) gave the figures of this README.

- Signed off by the `signoff` command: `asu_partition`, SIGNOFF PASS (28
  passed) and `signoff run --release` SIGNOFF PASS (`SIGNOFF PASS
  asu_partition: 29 passed; not applicable: frozen, antenna, rebuilt,
  levels, faults`); `asu_top`
  with its four partitions, SIGNOFF PASS (29 passed) and `signoff run
  --release` SIGNOFF PASS (`SIGNOFF PASS asu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults`, 49 minutes).
- Not signed off: the block as a whole, because the project's flat timing
  of the assembled block misses (`check-flat`, the one failed target of
  S14): setup -3.7 ps at SS on `pkt_data[1]` into its notch pin register,
  and skew through the hierarchy 107.3 ps (setup) and 164.7 ps (hold) at
  SS and 118.0 ps (hold) at FF against 100 ps. Hold, the boundary paths,
  insertion delay (503.0 ps) and the tap spread (2.9 ps) are met flat.
- Open items with their figures: the two above (`signoff/pending`), and
  the items below. The fix of the flat setup miss and a smaller arrival
  spread are on main after the release (commit 13b1639, trial T22c), not
  in it: a fresh clone of main builds another top than 1.0's, and its
  figures come from no closing run yet.
- Views: `make handoff` builds both levels' views in `build/handoff/`, and
  S14's `handoff` target passed in 6 minutes; its pin tables equal the
  committed `doc/pins/` files.
- From a fresh clone of commit 3cb3577, `make signoff` gives these
  figures; `git checkout 3cb3577` before `make signoff` to rebuild 1.0.

What `make handoff` builds in `build/handoff/`, one folder a level, from
the final databases: GDS, LEF (the top's with its L as OVERLAP shapes),
Liberty at SS, TT and FF (one corner a session), the final netlist, SPEF
for each extraction corner, a standalone SDC for each mode, the pin table
and, at the top, the H-tree script (`flow/scripts/asu_top_htree.tcl`).

## Open items

- The flat skew through the hierarchy: the closing run S14's flat timing (T21 with
  P14) read 107.3 ps (setup) and 164.7 ps (hold) at SS and 86.5 and
  118.0 ps at FF against 100 ps with OpenSTA's `report_clock_skew`, and
  109.4, 107.3 and 118.2 ps at SS (global, setup, hold) in the check's
  present reading (`runs/skew_measure.rst`). The global spread runs from
  393.6 ps at `u_spine/partition_rd_data[794]`, a register that the tree
  builder hung on the second level of its tree, to 503.0 ps at a
  partition macro. On the flow of commit 13b1639 (trial T22c with P12,
  `runs/t22_top_clock_balance.rst`) the present reading gives 76.6, 96.4
  and 96.6 ps at SS and 80.5, 86.7 and 97.2 ps at FF: within the limit,
  with under 4 ps to spare, from no closing run yet.
- The flat setup miss: S14's flat timing misses setup by 3.7 ps
  at SS on one input budget path (`pkt_data[1]` to
  `u_spine/u_notch_pins/pkt_data_pin[1]`), where the top's own sign-off
  of the same layout meets it. The port budgets count from the
  register nearest the mean clock arrival; flat, the mean takes in the
  partitions' registers, which came about 21 ps after the spine's, and
  that input path carries three hold buffers (399 ps of its 435 ps at
  SS), all three put in by the tree stage's hold repair before routing,
  while its hold slack at FF reads +77.9 ps on the final layout. On the flow of
  13b1639 the spine is padded to the partitions' late latency and T22c
  meets flat setup (+10.6 ps; input budget paths +19.2 ps); no closing
  run has used that flow.
- S14's `make signoff` did not end in one make: at 23:27, 3 h in, the
  kernel stopped the top's detailed routing for want of memory (17.0 GB
  resident, beside the trial runs T22, the partition's release
  run and a CI run, 47 GB in all), and the remaining targets were made by
  a second make in the same clone from 23:37 (`runs/s14_closing_run.rst`,
  section 1). The partition reached its SIGNOFF PASS 2 h 16 min after the
  start (detailed routing 41.6 minutes on 14 threads, sign-off 50
  minutes); the top's flow starts when the partition's routed views exist
  (1 h 30 min in) and reached GDS in 1 h 10 min of flow after the second
  make's start (global routing 7.9 minutes, detailed routing 49.3
  minutes). A closing run needs the top's routing to have about 17 GB of
  the machine to itself.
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
