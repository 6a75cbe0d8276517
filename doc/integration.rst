.. ===========================================================================
.. integration.rst : Morioka-ASU integration notes for the chip
.. ===========================================================================

==============================
Morioka-ASU Integration Notes
==============================

Morioka-ASU (``asu_top``) is the attention softmax unit of one HBM4
pseudo-channel, a hard block of 485.514 x 356.400 um in ASAP7 with one clock
of 1.0 GHz. It contains four hardened partitions (``asu_partition``) around
a spine, and the command and address block of the channel takes the notch at
its north-east corner. The block is handed over as the GDS of both levels,
the views of section 8, the pin tables, the port budgets and the H-tree
script (``flow/scripts/asu_top_htree.tcl``). ``make handoff`` builds them into
``build/handoff``, one folder a level, from the final databases. The figures
below come from the closing run S15 (the partition of layout run P15 and
the top of layout run T23, ``runs/s15_closing_run.rst``, commit b448943)
unless another run is named; each names the run or sign-off run that gave
it. Section 10 gives the sign-off state.

1 Outline and Placement
=======================

The outline is an L: the die's rectangle less its north-east quarter of the
width by a third of the height (Morioka-ASU Specification, section 6). The
sizes of the layout are listed below in um, with the origin at the die's
south-west corner.

=============================  ==========================================
Item                           Value
=============================  ==========================================
Bounding box                   485.514 x 356.400
Notch                          x 364.136 to 485.514, y 237.600 to 356.400
                               (121.378 x 118.800)
Area of the L                  158,617.483 um2
Partition die                  158.058 x 173.340
``u_partition0``, R0           origin (0, 0), bank group 0
``u_partition1``, R0           origin (0, 182.976), bank group 1
``u_partition2``, MY           origin (206.064, 0), bank group 2
``u_partition3``, MY           origin (206.064, 182.976), bank group 3
Spine                          x 158.058 to 206.064, axis at 182.061
=============================  ==========================================

The die is a rectangle in the database and in the GDS. In the top's GDS
only two shapes reach into the notch: the die area as one rectangle on layer
235/0 (``DIEAREA`` in the kit's KLayout map), and the notch's placement
blockage on 31/0, a layer that the map does not name and on which both GDS
files also carry their other placement blockages. The notch holds no cell,
wire, supply strap or pin, and the chip may place and route in it. The
views describe the block in R0.

The LEF shows the L in two ways. Its ``OBS`` carries the L as two
``LAYER OVERLAP`` rectangles (the die south of y = 237.600 um, and the part
west of x = 364.136 um north of it), since LEF has no rectilinear macro
outline. Every occupied layer (the threshold-voltage implants and M1 to M9)
is obstructed over the same two rectangles and nowhere in the notch. The
kit's technology LEF has its ``OVERLAP`` layer commented out, so OpenROAD
drops the ``OVERLAP`` shapes with warning ODB-0176 and keeps the layer
obstructions, which come first for that reason. A chip flow whose
technology LEF declares ``OVERLAP`` reads the outline from it.
``flow/checks/asu_lef_outline.tcl`` runs in ``make handoff`` and fails
unless the ``OVERLAP`` shapes cover exactly the die less the notch and no
pin or obstruction shape reaches into the notch.

2 Pins
======

Every signal pin is a rectangle 0.240 um deep from its edge, as wide as the
minimum width of its layer (M3 0.018 um, M4 and M5 0.024 um, M7 0.032 um).
The pin tables ``doc/pins/asu_top_pins.csv`` and
``doc/pins/asu_partition_pins.csv`` list every pin shape with its
direction, edge, layer, offset and width, in um. The offset runs along the
edge from its west or south end to the centre of the shape. The notch's
south-facing edge (``notch_south``) starts at the notch's corner
(364.136, 237.600). For a supply strap (``strap``) the offset is that of its
centre line from the die's west or south edge. ``make pin-tables`` writes
the tables from the final layouts, and the same script fails where a pin
leaves its side of the floorplan.

The top's signal pins are listed below by edge, in order along each edge.
Bus bits run in index order with the offset. On the south edge the pins
take the M3 tracks every 0.072 um and the M5 tracks every 0.096 um in order
of x, and elsewhere the pitch is 0.192 um.

============  ====================================  =====  ===================
Edge          Pins                                  Layer  Offset (um)
============  ====================================  =====  ===================
south         ``rd0_valid``, ``rd0_tag``,           M3,    159.084 to 169.932
              ``rd0_data``                          M5
south         ``rd1_valid``, ``rd1_tag``,           M3,    170.001 to 180.873
              ``rd1_data``                          M5
south         ``clk``                               M7     182.032
south         ``rd3_valid``, ``rd3_tag``,           M3,    183.249 to 194.121
              ``rd3_data``                          M5
south         ``rd2_valid``, ``rd2_tag``,           M3,    194.124 to 204.993
              ``rd2_data``                          M5
notch_south   ``rst_n``, ``pkt_valid``,             M5     3.988 to 16.660
              ``pkt_first``, ``pkt_data``
notch_south   ``pkt_ready``, ``res_ready``,         M5     16.852 to 19.156
              ``res_valid``, ``res_last``,
              ``res_error``, ``res_id``
notch_south   ``res_data``                          M5     19.348 to 43.732
notch_south   ``err_valid``, ``err_code``,          M5     43.924 to 45.268
              ``err_slot``
north         ``scan_in[0]`` to ``scan_in[39]``     M5     173.388 to 180.876
north         ``scan_en``                           M5     182.076
north         ``scan_out[0]`` to ``scan_out[39]``   M5     183.084 to 190.572
============  ====================================  =====  ===================

The east and west edges and the notch's west-facing edge carry no signal
pin. The partition's pins, all on its east edge (the spine edge in R0), are
listed below from south to north, on M4 at a pitch of 0.192 um.

==================================================  =================
Pins                                                Offset (um)
==================================================  =================
``scan_in``                                         34.476 to 35.820
``pt_ready``, ``pt_valid``, ``pt_data``             37.500 to 49.980
``done_valid``, ``done_slot``, ``done_error``       51.660 to 52.428
``err_valid``, ``err_code``, ``err_slot``           54.156 to 55.500
``rst_n``                                           57.180
``rd_valid``, ``rd_tag``, ``rd_data[127:0]``        58.860 to 84.972
``clk``                                             86.652
``rd_data[255:128]``                                88.188 to 112.572
``cmd_valid``, ``cmd_op``, ``cmd_slot``,            114.252 to 127.500
``cmd_data``
``scan_en``, ``scan_out``                           129.180 to 130.716
==================================================  =================

3 Clock
=======

``clk`` is on the south edge on M7, centred at 182.032 um, within half a
track of the spine axis. A scripted H-tree carries it north on the spine
axis to one tap at each partition's clock pin, and the spine's trees hang
from it (Morioka-ASU Specification, section 4.1). The figures that the
chip's tree must balance to are listed below. Insertion delay runs from the
pin to the latest clock sink, from flat timing of T23 with P15 in the
closing run S15. The mean register arrival is the reference of the port
budgets (section 7).

=======================================  ========  ========  ==============
Item                                     SS        FF        Source
=======================================  ========  ========  ==============
Insertion delay, pin to latest sink      522.0 ps  348.4 ps  T23, flat
Mean clock arrival at the top's          445.8 ps  see note  S15 hand-off
registers
Tap arrival spread                       3.8 ps    3.6 ps    T23, flat
Slew at ``clk`` with the assumed driver  126.9 ps  see note  S15 hand-off
=======================================  ========  ========  ==============

The hand-off reads the mean arrival and the slew at SS, where its SDC
names the reference register; T23's figures at TT and FF come with the
top's sign-off report (S15: 337.1 ps at TT and 277.5 ps at FF). The SDC assumes a ``BUFx4_ASAP7_75t_R`` with an ideal input driving
``clk``, as it drives every input, which gives the slews above at the pin.
The Liberty views leave that driver out and take the chip's transition
through their tables. The clock period is 1000 ps in ``func`` and 10 ns in
``shift``, with 30 ps of setup and 8 ps of hold uncertainty and 5% OCV.

4 Reset
=======

``rst_n`` is synchronous and active low (Morioka-ASU Specification, section
4.3, and Morioka-ASU Interface, section 7). It passes three registers,
the same depth as the read data path: the pin register in the hub, a
register in the spine and at each partition's pins, and one inside the
partition. The reset clears the control registers (valid bits, counters
and state), and with them every request, slot, queue and error record. Data
registers and memory contents are not cleared. ``pkt_ready``, ``res_valid`` and ``err_valid`` are low in
the cycle after the first edge at which ``rst_n`` is sampled low and stay
low while any part is in reset. A read beat at the pins in a cycle with
``rst_n`` low is ignored. The numbers that the chip must observe are listed
below, as those sections and Morioka-ASU Interface, section 6, give them.

==============================================  ===========
Item                                            Cycles
==============================================  ===========
Minimum length of ``rst_n`` low                 4
``pkt_ready`` high after the first edge with    4
``rst_n`` sampled high
Ready latency of ``res`` (``res_ready`` in      4
cycle c allows a row in cycle c + 4)
==============================================  ===========

The netlists and views of the closing run S15 (runs P15 and T23) are built
from this RTL and have these numbers.

5 Scan
======

Every flip-flop is a scan flip-flop. Chain k runs from ``scan_in[k]`` to
``scan_out[k]``, chains 0 to 7 through the spine and chains 8 + 8g to
15 + 8g through ``u_partition<g>``. ``scan_en`` is held at 0 in ``func``
and at 1 in ``shift`` by case analysis on the port, and it is never
registered. Its paths are timed only in the flow's own mode, at 10 cycles
of 1 ns, which is one shift period. The chains of the T23 layout are listed
below, from ``flow/check_floorplan.tcl`` on its final database and the
``tests/scan/run_scan.sh``, which traced and shifted all of them
(52,419 scan flip-flops, 2,830 shift cycles, pass in S15).

==============  ===============  ========================================
Chains          Flip-flops       Polarity
==============  ===============  ========================================
0, 1, 3, 4, 6   1,022 each       non-inverting
2, 5, 7         1,023 each       inverting
8 to 39, even   1,382 each       non-inverting
9 to 39, odd    1,383 each       inverting
==============  ===============  ========================================

Shift runs at 100 MHz. Every scan port has a budget of 3.0 ns in
``shift``, counted as in section 7. Each partition chain has one spine
register at each end (``u_spine/u_scan_pins``, Morioka-ASU Interface,
section 1), so it is two flip-flops longer than the partition's own
chain of 1,380 or 1,381.

6 Supplies and Power
====================

``VDD`` and ``VSS`` are the only supplies. The top's supply pins are the M9
straps, which run north and south over the die, and the grid's ends at the
die edges on lower layers are pins too. The shapes are listed below for
each rail from the pin tables.

====================  ======  ==========================================
Level, shapes         Layer   Placement
====================  ======  ==========================================
Top, 26 straps        M9      1.600 um wide at a pitch of 18.733 um, VDD
                              centred at 4.898 to 473.223 um and VSS at
                              1.698 to 470.023 um from the west edge. The
                              six straps of each rail east of the notch's
                              west edge stop at y = 236.600 um, below the
                              notch. The straps run 0.009 um past the
                              south and north die edges.
Top, edge shapes      M1, M2  1,009 a rail on the east and west edges,
                      M6, M8  where the followpins and straps end
Partition, 32 straps  M6      0.288 um wide, east to west at a pitch of
                              5.4 um, VDD centred at 3.057 to 170.457 um
                              and VSS at 2.673 to 170.073 um from the
                              south edge
====================  ======  ==========================================

Power on the sustained workload of the top-level testbench (``test=workload``,
``func`` at TT and 1 GHz) is 322.5 mW for the block (sign-off S10), of
which 300.5 mW are the four partitions at 75.1 mW each (S7). The static IR
drop limit of 3% per rail is shared out as 1% inside a partition and 2% at
the top, because their drops add. The drops of the levels are listed below.

=====  ==========================  ===================  =======  =====
Rail   Partition (S7)              Top (S10)            Sum      Limit
=====  ==========================  ===================  =======  =====
VDD    0.685% (limit 1%)           0.959% (limit 2%)    1.644%   3%
VSS    0.715% (limit 1%)           1.216% (limit 2%)    1.930%   3%
=====  ==========================  ===================  =======  =====

Both analyses are static with ideal supplies at the pins, over the 26 M9
pin shapes of each rail at the top and the 32 M6 pin shapes at the
partition.

7 Port Budgets
==============

A port budget is the time, counted from the mean clock arrival at the
level's own registers, that the outside may take. An input budget is the
latest arrival of the data at the pin after that clock, and an output budget
is the time left to the capturing register outside. Every ``-min`` budget
is 0 ps, so the outside must hold each input until the mean clock arrival,
and each output holds its value until then. The macros and, at the top, the
partitions are not counted in the mean. The chip must meet the top's
budgets, which ``constraints/asu_top.sdc`` sets, listed below.

=================================================  ========  ========
Ports                                              ``func``  ``shift``
=================================================  ========  ========
Read data inputs ``rd<g>_*``                       350 ps    3.0 ns
``pkt_valid``, ``pkt_first``, ``pkt_data``,        450 ps    3.0 ns
``res_ready``, ``rst_n``
``scan_en``, ``scan_in``                           450 ps    3.0 ns
Every output                                       500 ps    3.0 ns
=================================================  ========  ========

The top's budgets count from its spine registers: 445.8 ps after the edge
at ``clk`` at SS (S15 hand-off, T23, whose spine trees are padded to the
partitions' late latency; S14 on T21: 421.2 ps). Each input is
driven by a ``BUFx4_ASAP7_75t_R`` and each output loaded with 5 fF.

The partition's budgets (``signoff/asu_partition.budgets.toml``) are listed
below. They bind the spine, which registers every partition port beside its
pin, and flat timing of the assembled top decides whether they hold.

============================  ========  =========
Ports                         ``func``  ``shift``
============================  ========  =========
Every input but ``clk``       300 ps    3.0 ns
Every output                  400 ps    3.0 ns
============================  ========  =========

The partition's budgets count from its own registers: 265.7 ps after the
edge at its ``clk`` pin at SS, 200.7 ps at TT and 164.9 ps at FF (S15), with
the same driver and load as the top's.

8 Views and Corners
===================

``make handoff`` writes the files below into ``build/handoff/asu_top`` and
``build/handoff/asu_partition``, named after the level.

========================  =================================================
File                      Content
========================  =================================================
``.gds``                  Final layout. The top's holds the partitions.
``.lef``                  Abstract: pins, supply pins and obstructions
``_slow.lib``,            Timing views at SS, TT and FF
``_typical.lib``,
``_fast.lib``
``.v``                    Final netlist
``.spef``                 Parasitics of the final layout
``_func.sdc``,            Constraints of each mode, standalone
``_shift.sdc``
``_pins.csv``             Pin table (section 2)
``asu_top_htree.tcl``     The H-tree script, top folder only
========================  =================================================

The Liberty corners are those of the kit, listed below.

=======  =======  ===========  ==========================================
View     Voltage  Temperature  Use
=======  =======  ===========  ==========================================
SS       0.63 V   100 C        Setup and hold sign-off
TT       0.70 V   25 C         Clock-pin slew and power
FF       0.77 V   0 C          Hold sign-off
=======  =======  ===========  ==========================================

Each timing view is written from the final database in an OpenROAD session
of its own corner, with extracted parasitics and propagated clocks, by
``write_timing_model``. The clock-to-output and setup and hold arcs
therefore carry the block's own tree from the ``clk`` pin. With several
corners in one session the fast view got the slow clock-to-output, and a
driver on the clock port would have been counted into every arc, so each
session holds one corner and reads the SDC without drivers. The top's views
time the partitions by the partition's views of the same corner. The views
are written in the flow's mode, in which ``func`` is timed with ``scan_en``
free, so they hold the arcs of both modes. Their cell area is that of the
cells (13,377 um2 for the partition and 61,278 um2 for the top), and the
LEF gives the outline.

The kit has one set of extraction rules, so each level has one SPEF, which
serves every corner. Each SDC is the project's SDC of its mode, read on the
final layout at SS and written back with ``write_sdc``, with every budget as
a value and the reference register named by ``-reference_pin``. It loads
alone, without the sign-off's helpers or a mode variable, and ``make
handoff`` reads it in a fresh session on the delivered netlist and SPEF and
fails unless it gives the slack of the project's SDC at SS. The register
was chosen at SS, while sign-off chooses one at each corner: at FF the top's
worst setup slack in ``func`` reads 163.8 ps with the delivered SDC against
158.1 ps with the project's (run H1), and hold is the same.

9 Estimates
===========

The register files (``fakeregfile_128x64`` and ``fakeregfile_64x64``, 24
in the block) have a typical-corner Liberty only. They are timed at SS and
FF on that model with a 10% derate, so every path through a macro, in the
partition's sign-off and in flat timing, is an estimate. Every port of both
levels is registered, so no arc of the timing views passes through a
macro. Their
power is what that Liberty states, and the IR analysis draws 2.0 mW for each
128x64 and 1.2 mW for each 64x64 macro, so the power and IR figures of
section 6 are estimates as well. The kit's register files have an abstract
and no layout, so their cells in both GDS files are empty. A chip DRC and
LVS sees nothing of them, and the chip needs their layout from the memory
provider. Their behaviour for simulation is the project's models in
``rtl/models/``.

10 Sign-off State
=================

Both levels pass the ``signoff`` command in the closing run S15 (commit
b448943, release 1.1): ``asu_partition`` SIGNOFF PASS, with ``signoff run
--release`` passing too, and ``asu_top`` SIGNOFF PASS, with ``signoff run --release``
passing too. The
project's own checks pass on the same layouts, the flat timing of the
assembled block among them. The items below carry the least margin.

==========================  ==============================================
Item                        State
==========================  ==============================================
Flat timing                 Setup +10.6 ps at SS and hold +7.3 ps at FF
                            (T23 with P15), both modes; the top's own
                            sign-off reads +10.6 ps and +8.5 ps
Skew through the hierarchy  76.6 ps global, 96.4 ps setup and 96.6 ps
                            hold over register pairs at SS, 97.2 ps hold
                            at FF, against 100 ps; the worst pairs join
                            the spine's result registers to its notch pin
                            registers, whose clock paths part at the
                            ``clk`` port's net (no reconvergence credit)
Standalone SDC              The ``func`` SDC of the hand-off gives +9.1 ps
                            of setup and +27.0 ps of hold at SS on T23 in
                            the hand-off's own timing session, against
                            sign-off's +10.6 and +27.0 ps; the 1.5 ps of
                            setup are not traced
==========================  ==============================================

The hand-off has these limits of its own. The standalone SDCs name the
reference register of SS (section 8). In ``shift`` the SDC holds
``scan_en`` at 1 on the port, and OpenSTA then passes no rising edge through
a clock gate whose test enable is held high, so the registers behind the
gates are not timed in that mode with these SDCs either. The M9 straps
reach 0.009 um past the die's south and north edges. The GDS files carry the
placement blockages on layer 31/0 and the die area as a rectangle on 235/0,
which a merge into the chip must drop or map.
