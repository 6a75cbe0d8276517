# ============================================================================
# config.mk : asu_partition flow settings by stage
# ============================================================================

export DESIGN_NAME     = asu_partition
export DESIGN_NICKNAME = asu_partition
export PLATFORM        = asap7

ASU_VALUE_LANES ?= 4
MACRO_LEF        = $(PLATFORM_DIR)/lef
MACRO_LIB        = $(PLATFORM_DIR)/lib/NLDM

# ============================================================================
# Synthesis
# ============================================================================
# Slang reads the RTL's assertion blocks and leaves them out.
export SYNTH_HDL_FRONTEND   = slang
# The spine's own files stay out, so that a spine change leaves the
# partition's synthesis as it is.
SPINE_FILES = asu_top.v asu_spine.v asu_notch_pins.v asu_scan_pins.v asu_command_pins.v \
              asu_packet_parser.v asu_slot_table.v asu_skid_buffer.v asu_merge.v \
              asu_result_output.v asu_error_merge.v asu_fp_div.v asu_fp_to_bf16.v
export VERILOG_FILES        = $(filter-out $(addprefix rtl/,$(SPINE_FILES)),$(sort $(wildcard rtl/*.v)))
export VERILOG_INCLUDE_DIRS = rtl
export VERILOG_DEFINES      = -DASU_VALUE_LANES=$(ASU_VALUE_LANES)
export SDC_FILE             = constraints/asu_partition.sdc

export CORNER                  = WC
export ASAP7_USE_VT            = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS  = 1000
export ABC_AREA                = 0
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Register file macros, kept as black boxes
export ADDITIONAL_LEFS = $(MACRO_LEF)/fakeregfile_128x64.lef \
                         $(MACRO_LEF)/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(MACRO_LIB)/fakeregfile_128x64.lib \
                         $(MACRO_LIB)/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# ============================================================================
# Timing corners for repair
# ============================================================================
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Typical corner, for the abstract views only
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ============================================================================
# Floorplan
# ============================================================================
# The outline is derived in the floorplan script and read from it here.
export FOOTPRINT_TCL      = flow/scripts/asu_partition_floorplan.tcl
export DIE_AREA           = $(shell sed -n 's/^set die_area  *{\(.*\)}/\1/p' $(FOOTPRINT_TCL))
export CORE_AREA          = $(shell sed -n 's/^set core_area *{\(.*\)}/\1/p' $(FOOTPRINT_TCL))
export POST_FLOORPLAN_TCL = flow/scripts/asu_scan_replace.tcl
export PDN_TCL            = flow/scripts/asu_partition_pdn.tcl

# ============================================================================
# Placement
# ============================================================================
export SKIP_REPORT_METRICS   = 1
export PLACE_DENSITY         = 0.62
export POST_GLOBAL_PLACE_TCL = flow/scripts/asu_scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = flow/scripts/asu_place_repair.tcl
# Wire bound of the placement repair, from M2's RC (asu_place_repair.tcl)
export ASU_MAX_WIRE_LENGTH   = 130

# Design repair keeps a margin under the SDC's 320 ps slew and the
# Liberty capacitance limits. Without it, 65 pins of the routed partition
# came over the slew limit at SS, to 427 ps on one u_score/u_scale net
# (run P7, sign-off S2), since repair had judged them on global routes.
export SLEW_MARGIN = 20
export CAP_MARGIN  = 20

# ============================================================================
# Clock tree
# ============================================================================
# The macros' clock pins leave the clock net before the tree and join its
# leaf nets after it. Timing repair runs in the hook, once the SDC has
# been read again with the tree built, so that port budgets follow it.
export PRE_CTS_TCL            = flow/scripts/asu_cts_prepare.tcl
export POST_CTS_TCL           = flow/scripts/asu_cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export ASU_SDC                = $(SDC_FILE)
export CTS_ARGS              ?= -sink_clustering_enable -repair_clock_nets -balance_levels
export HOLD_SLACK_MARGIN      = 15

# ============================================================================
# Routing
# ============================================================================
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# ============================================================================
# Final report
# ============================================================================
# The last slew misses of the routed layout are mended by threshold-voltage
# swaps before the final database is written.
export PRE_FINAL_REPORT_TCL = flow/scripts/asu_slew_eco.tcl
