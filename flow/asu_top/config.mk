# ============================================================================
# config.mk : asu_top flow settings by stage
# ============================================================================

export DESIGN_NAME     = asu_top
export DESIGN_NICKNAME = asu_top
export PLATFORM        = asap7

MACRO_LEF = $(PLATFORM_DIR)/lef
MACRO_LIB = $(PLATFORM_DIR)/lib/NLDM
ASU_PARTITION_VIEWS ?= build/asu_partition/views
VIEWS     = $(ASU_PARTITION_VIEWS)

# ============================================================================
# Synthesis
# ============================================================================
# The partitions are blocks, so their RTL stays out and their view's
# Liberty defines the module.
export SYNTH_HDL_FRONTEND   = slang
export VERILOG_FILES        = $(filter-out rtl/asu_partition.v,$(sort $(wildcard rtl/*.v)))
export VERILOG_INCLUDE_DIRS = rtl
export SDC_FILE             = constraints/asu_top.sdc

export CORNER                  = WC
export ASAP7_USE_VT            = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS  = 1000
export ABC_AREA                = 0
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

export ASU_PARTITION_LEF ?= build/asu_partition/views/asu_partition.lef
export ADDITIONAL_LEFS = $(ASU_PARTITION_LEF) \
                         $(MACRO_LEF)/fakeregfile_128x64.lef \
                         $(MACRO_LEF)/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(VIEWS)/asu_partition_slow.lib \
                         $(MACRO_LIB)/fakeregfile_128x64.lib \
                         $(MACRO_LIB)/fakeregfile_64x64.lib
export ADDITIONAL_GDS  = build/asu_partition/results/asap7/asu_partition/base/6_final.gds
export GDS_ALLOW_EMPTY = fake.*

# ============================================================================
# Timing corners for repair
# ============================================================================
REGFILE_LIBS = $(MACRO_LIB)/fakeregfile_128x64.lib $(MACRO_LIB)/fakeregfile_64x64.lib
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(VIEWS)/asu_partition_slow.lib $(REGFILE_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(VIEWS)/asu_partition_fast.lib $(REGFILE_LIBS)

# ============================================================================
# Floorplan
# ============================================================================
# The outline is derived in the floorplan script and read from it here.
export FOOTPRINT_TCL      = flow/scripts/asu_top_floorplan.tcl
export DIE_AREA           = $(shell sed -n 's/^set die_area  *{\(.*\)}/\1/p' $(FOOTPRINT_TCL))
export CORE_AREA          = $(shell sed -n 's/^set core_area *{\(.*\)}/\1/p' $(FOOTPRINT_TCL))
export POST_FLOORPLAN_TCL = flow/scripts/asu_scan_replace.tcl
export PDN_TCL            = flow/scripts/asu_top_pdn.tcl
export POST_PDN_TCL       = flow/scripts/asu_top_pdn_finish.tcl

# ============================================================================
# Placement
# ============================================================================
export SKIP_REPORT_METRICS   = 1
export PLACE_DENSITY         = 0.50
# The spine's logic and the hub's port registers are held in their own
# regions from the first global placement on.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = flow/scripts/asu_top_regions.tcl
# Cells that join no group have nowhere to go while the regions hold: the
# ports are buffered into the groups before global placement
# (asu_top_port_buffers.tcl), and the timing-driven placer keeps none of
# its buffers, of which it had left 836 over the partitions (run T14).
export DONT_BUFFER_PORTS     = 1
export PRE_GLOBAL_PLACE_TCL  = flow/scripts/asu_top_port_buffers.tcl
export GPL_KEEP_OVERFLOW     = 0
export POST_GLOBAL_PLACE_TCL = flow/scripts/asu_scan_stitch.tcl
# The east channel's hard blockage keeps the global placer's logic out of
# it; before design repair it is made soft, so that buffers may go there.
export PRE_RESIZE_TCL        = flow/scripts/asu_top_channel_open.tcl
export POST_DETAIL_PLACE_TCL = flow/scripts/asu_place_repair.tcl
# Wire bound of the placement repair, from M2's RC as at the partition
# (asu_place_repair.tcl). The stock repair before it already puts
# repeaters on the long wires (644 in run T14), and each slew pin of S10
# was the far end of a long wire from one of them. With the bound, run
# T17 inserted 465 buffers on 434 nets (314 long wires), its placement
# read +4.7 ps of setup at SS as T15's did, and global routing's repair
# needed 179 buffers on 113 nets instead of 308 on 222 (T16).
export ASU_MAX_WIRE_LENGTH   = 130
# Repair passes on the legal positions (asu_place_repair.tcl): a second
# pass on T18's placement found 272 nets over the bound once their
# repeaters had been legalized off the partitions.
export ASU_REPAIR_WIRE_PASSES = 3

# Design repair puts some buffers of long nets over the partitions. With
# the east channel closed to cells, two of them lay 25 um from a legal
# site, past the legalizer's default reach of 500 sites (27 um), and
# detailed placement failed (DPL-0036, run T10).
export DETAIL_PLACEMENT_ARGS = -max_displacement {1000 100}

# ============================================================================
# Clock tree
# ============================================================================
# The H-tree is built in the hook before the tree builder, which then makes
# only the spine's trees below its branch points. Timing repair runs after
# the SDC has been read again with the tree built.
export PRE_CTS_TCL            = flow/scripts/asu_top_htree.tcl
export POST_CTS_TCL           = flow/scripts/asu_top_cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export ASU_SDC                = $(SDC_FILE)
export ASU_PARTITION_CLOCK    = $(VIEWS)/asu_partition_clock.tcl
# Leaf clusters of at most 10 registers within 20 um: with the builder's
# own sizes, leaves of 13 to 22 registers had up to 94 ps of slew at SS
# (T5 layout, against 60 ps at TT at sign-off), and at 12 within 30 um
# nine registers of a hub leaf read up to 61.3 ps at TT on placement
# parasitics (run T16b; one leaf pin of T13g read 71.4 ps so and 85.8 ps
# extracted).
export CTS_ARGS              ?= -sink_clustering_enable -sink_clustering_size 10 -sink_clustering_max_diameter 20
export HOLD_SLACK_MARGIN      = 15
export ASU_ROUTING_LAYERS     = $(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)

# Global routing gives M2, M4 and M6 more capacity than the platform's
# 25% adjustment, for the wires through the east channel, and 60 extra
# iterations in place of the stock 30 (run T11).
# The kit has no antenna rules, so the antenna step is left out. After an
# incremental route the stage can leave the database without its global
# routes, so the detailed router reads the stage's guides back if so.
export SKIP_ANTENNA_REPAIR  = 1
export PRE_GLOBAL_ROUTE_TCL = flow/scripts/asu_top_grt_layers.tcl
export POST_GLOBAL_ROUTE_TCL = flow/scripts/asu_top_grt_finish.tcl
export GLOBAL_ROUTE_ARGS    = -congestion_iterations 60 -congestion_report_iter_step 5 -verbose
# Repair at global routing stalled in run T11: repair_timing spent over 20
# minutes in the incremental global route of its setup moves at -184.6 ps,
# from -381.6 ps, on paths from command-data registers that synthesis had
# shared among the four partitions and the placer had put in the hub.
# Those registers are now kept apart for each partition, and the repair
# runs again, for slew and hold on global-route parasitics.
export SKIP_INCREMENTAL_REPAIR = 0
export PRE_DETAIL_ROUTE_TCL = flow/scripts/asu_top_route_guides.tcl
# Detailed routing runs the platform's 64 iterations at most. Run T14
# stayed at 767 to 908 violations from the fifth iteration on, and the
# bound was 20 for runs T17 and T18. T18 (the closing run's top) read
# 14,530, 1,424, 851, 88, 62, 62, 34, 29, 9, 9, 9, 1, 1, 1, 1, 1, 48, 7,
# 5 and 5 in its 20 iterations, 120 minutes on 8 threads, of which the
# first three took 83 and the last ten under 20 seconds each, so the
# later iterations cost little. Its last five lay at the read data pin
# under an M5 strap, which the pin band of the floorplan now avoids.
# What is left stands in the routing check. The hook after routing
# reports it and can route the nets around each violation again
# (asu_top_route_eco.tcl), but its rounds stay at 0: on a copy of T13g's
# clean routing, 116 nets rerouted around two markers came back with 97
# violations after the first iteration, and each further iteration of
# that detailed_route on the whole die took 10 minutes and more.
export DETAILED_ROUTE_END_ITERATION = 64
export POST_DETAIL_ROUTE_TCL = flow/scripts/asu_top_route_eco.tcl
export ASU_ROUTE_ECO_ROUNDS      = 0
export ASU_ROUTE_ECO_ITERATIONS  = 6

# Design repair keeps a margin under the SDC's 320 ps slew and the
# Liberty capacitance limits: routed without repair, 773 pins came over
# the slew limit, to 3.8 ns (run T7).
export SLEW_MARGIN = 20
export CAP_MARGIN  = 20

# ============================================================================
# Routing
# ============================================================================
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# ============================================================================
# Final report
# ============================================================================
export PRE_FINAL_REPORT_TCL = flow/scripts/asu_top_final_rc.tcl

# The final stage's swaps also mend setup and hold on the extracted
# layout: the routed top of run T12n missed setup by 60.5 ps at SS on
# packet inputs with four hold buffers each, and hold by 5.7 ps (S8).
export ASU_ECO_TIMING = 1

