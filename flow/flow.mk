# ============================================================================
# flow.mk : physical flow targets for the partition and the top
# ============================================================================

FLOW_HOME       ?= /opt/orfs/flow
FLOW_CORES      ?= 8
# Detailed routing is most of each level's run (partition 82 to 93
# minutes, top 120 to 123 on 8 threads, runs P13, T18 and T19) and runs
# with no other heavy stage beside it in make signoff, so it takes more
# threads. On the platform's gcd design the router gave the same
# violations at every iteration and the same wires on every net at 1, 2
# and 6 threads (runs/t19_t20_top_pin_band.rst, section 5); the closing
# run compares each level's iteration counts with the 8-thread runs.
ROUTE_CORES     ?= 14
ASU_VALUE_LANES ?= 4

# The platform assigns DONT_USE_CELLS outright, so the list goes on the
# command line. It keeps the platform's entries and adds DFFHQx4, which
# has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# ORFS judges stages by date, so unchanged sources get back the dates
# recorded with their content before each call.
FLOW_SOURCES = $(sort $(wildcard rtl/*.v rtl/*.vh constraints/*.sdc flow/*/config.mk flow/scripts/*))

# ORFS runs as a serial make. Under a parallel make its one rule for
# 1_2_yosys.v and 1_2_yosys.sdc starts two synthesis runs in one work folder.
ORFS = flow/scripts/asu_content_dates.sh build/dates $(FLOW_SOURCES) && \
       $(MAKE) -j1 --no-print-directory --file=$(FLOW_HOME)/Makefile \
       NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)'

PARTITION_WORK    = build/asu_partition
PARTITION_RESULTS = $(PARTITION_WORK)/results/asap7/asu_partition/base
PARTITION_FLOW    = $(ORFS) DESIGN_CONFIG=flow/asu_partition/config.mk \
                    WORK_HOME=$(PARTITION_WORK) ASU_VALUE_LANES=$(ASU_VALUE_LANES)

TOP_WORK    = build/asu_top
TOP_RESULTS = $(TOP_WORK)/results/asap7/asu_top/base
TOP_FLOW    = $(ORFS) DESIGN_CONFIG=flow/asu_top/config.mk WORK_HOME=$(TOP_WORK)

# ============================================================================
# Partition
# ============================================================================
.PHONY: partition-synth partition-floorplan partition-place partition-cts
.PHONY: partition-route partition-final partition-check partition-early

partition-synth:
	$(PARTITION_FLOW) synth

partition-floorplan:
	$(PARTITION_FLOW) floorplan

partition-place:
	$(PARTITION_FLOW) place

partition-cts:
	$(PARTITION_FLOW) cts

partition-route:
	$(PARTITION_FLOW) route

partition-final: $(PARTITION_RESULTS)/6_final.odb

partition-check: partition-place
	ASU_LEVEL=partition ASU_ODB=$(PARTITION_RESULTS)/3_place.odb \
	ASU_CONFIG=flow/asu_partition/config.mk \
	openroad -exit -no_init -threads 1 flow/check_floorplan.tcl

partition-early: partition-place
	signoff run signoff/asu_partition.toml --early $(PARTITION_RESULTS)/3_place.odb

# Through global placement with the floorplan check and the early sign-off
# checks on its database
.PHONY: partition-global-place
partition-global-place:
	$(PARTITION_FLOW) 3_3_place_gp
	ASU_LEVEL=partition ASU_ODB=$(PARTITION_RESULTS)/3_3_place_gp.odb \
	ASU_CONFIG=flow/asu_partition/config.mk \
	openroad -exit -no_init -threads 1 flow/check_floorplan.tcl
	signoff run signoff/asu_partition.toml --early $(PARTITION_RESULTS)/3_3_place_gp.odb

# Timing views and abstract for the top, one corner a session. The top is
# synthesized and placed against the placed partition's timing views, whose
# clocks are ideal like the top's own before its tree, and against the
# routed partition's abstract, whose obstructions bound the partition's
# wires as drawn. Its tree, routing and final report take the routed
# partition's views. ORFS decides whether a source is current.
PARTITION_PLACE_VIEW_DIR = $(PARTITION_WORK)/views-place
PARTITION_VIEW_DIR       = $(PARTITION_WORK)/views
view_files = $(1)/asu_partition.lef $(1)/asu_partition_clock.tcl \
             $(foreach corner,slow typical fast,$(1)/asu_partition_$(corner).lib)
PARTITION_PLACE_VIEWS = $(call view_files,$(PARTITION_PLACE_VIEW_DIR))
PARTITION_VIEWS       = $(call view_files,$(PARTITION_VIEW_DIR))

.PHONY: partition-views partition-place-views flow-force
flow-force:

$(PARTITION_RESULTS)/3_place.odb: flow-force
	$(PARTITION_FLOW) place

# The final stage waits for placement, so that a parallel make never runs
# two ORFS sessions in one work folder, and the top's synthesis can start
# from the placed partition's views while the partition routes.
$(PARTITION_RESULTS)/6_final.odb $(PARTITION_RESULTS)/6_final.gds &: $(PARTITION_RESULTS)/3_place.odb flow-force
	$(PARTITION_FLOW) 5_1_grt
	$(PARTITION_FLOW) NUM_CORES=$(ROUTE_CORES) 5_2_route
	$(PARTITION_FLOW) finish

# $(1) source stage, $(2) view folder
define write_views
	for corner in slow typical fast; do \
	    $(PARTITION_FLOW) run RUN_SCRIPT=flow/scripts/asu_partition_views.tcl \
	        RUN_LOG_NAME_STEM=views_$(1)_$$corner CORNERS=$$corner \
	        ASU_VIEW_SOURCE=$(1) ASU_VIEW_DIR=$(2) || exit 1; \
	done
	printf 'set asu_partition_latency {slow %s typical %s fast %s}\n' \
	    $$(cat $(foreach corner,slow typical fast,$(2)/asu_partition_latency_$(corner).txt)) \
	    > $(2)/asu_partition_clock.tcl
	printf 'set asu_partition_late_early {slow {%s %s} typical {%s %s} fast {%s %s}}\n' \
	    $$(cat $(foreach corner,slow typical fast,$(2)/asu_partition_late_$(corner).txt)) \
	    >> $(2)/asu_partition_clock.tcl
endef

$(PARTITION_PLACE_VIEWS) &: $(PARTITION_RESULTS)/3_place.odb
	$(call write_views,3_place,$(PARTITION_PLACE_VIEW_DIR))

$(PARTITION_VIEWS) &: $(PARTITION_RESULTS)/6_final.odb
	$(call write_views,6_final,$(PARTITION_VIEW_DIR))

partition-place-views: $(PARTITION_PLACE_VIEWS)
partition-views: $(PARTITION_VIEWS)

# Cells per unit at each lane count, from synthesis alone
.PHONY: cell-counts
# The top is synthesized in a folder of its own, whose database is read with
# the placed partition's abstract and serves the count alone.
cell-counts: $(PARTITION_PLACE_VIEWS)
	for lanes in 2 4 8; do \
	    $(ORFS) DESIGN_CONFIG=flow/asu_partition/config.mk \
	        WORK_HOME=build/cells/lanes$$lanes ASU_VALUE_LANES=$$lanes synth || exit 1; \
	done
	$(TOP_SYNTH_FLOW) WORK_HOME=build/cells/top synth
	ASU_COUNT_DIRS="$(foreach lanes,2 4 8,build/cells/lanes$(lanes))" \
	ASU_COUNT_TOP=build/cells/top/results/asap7/asu_top/base/1_synth.odb ASU_COUNT_OUT=runs/cell_counts.rst \
	openroad -exit -no_init -threads 1 flow/scripts/asu_cell_count.tcl

# ============================================================================
# Top
# ============================================================================
.PHONY: top-synth top-floorplan top-place top-cts top-route top-final top-check top-early

# From the tree on, the top may use the kit's hold buffers HB1xp67 to
# HB4xp67, which the platform's *xp* entry bars with the other small cells.
# Every input port has a hold budget of 0 ps from the register nearest the
# mean clock arrival, and with plain buffers hold repair stopped at the
# buffer limit after 10,782 of them (RSZ-0060, run T8). The other *xp*
# cells stay barred by name.
FLOW_XP_CELLS = A2O1A1Ixp33 A2O1A1O1Ixp25 AOI211xp5 AOI21xp33 AOI21xp5 AOI221xp5 AOI222xp33 \
    AOI22xp33 AOI22xp5 AOI311xp33 AOI31xp33 AOI31xp67 AOI321xp33 AOI322xp5 AOI32xp33 AOI331xp33 \
    AOI332xp33 AOI333xp33 AOI33xp33 FILLERxp5 HAxp5 INVxp33 INVxp67 MAJIxp5 NAND2xp33 NAND2xp5 \
    NAND2xp67 NAND3xp33 NAND4xp25 NAND4xp75 NAND5xp2 NOR2xp33 NOR2xp67 NOR3xp33 NOR4xp25 NOR4xp75 \
    NOR5xp2 O2A1O1Ixp33 O2A1O1Ixp5 OAI211xp5 OAI21xp33 OAI21xp5 OAI221xp5 OAI222xp33 OAI22xp33 \
    OAI22xp5 OAI311xp33 OAI31xp33 OAI31xp67 OAI321xp33 OAI322xp33 OAI32xp33 OAI331xp33 OAI332xp33 \
    OAI333xp33 OAI33xp33 XNOR2xp5 XOR2xp5
TOP_LAYOUT_DONT_USE = *x1p*_ASAP7* $(foreach cell,$(FLOW_XP_CELLS),$(cell)_ASAP7*) SDF* ICG* DFFHQx4_ASAP7_75t_*

# Synthesis alone takes the placed partition's abstract, so that it and
# the early checks need no routed partition. ORFS reads the routed one
# into the database again at the floorplan, where it is newer.
PARTITION_LEF   = $(PARTITION_VIEW_DIR)/asu_partition.lef
TOP_SYNTH_FLOW  = $(TOP_FLOW) ASU_PARTITION_VIEWS=$(PARTITION_PLACE_VIEW_DIR) \
                  ASU_PARTITION_LEF=$(PARTITION_PLACE_VIEW_DIR)/asu_partition.lef
TOP_PLACE_FLOW  = $(TOP_FLOW) ASU_PARTITION_VIEWS=$(PARTITION_PLACE_VIEW_DIR) ASU_PARTITION_LEF=$(PARTITION_LEF)
TOP_LAYOUT_FLOW = $(TOP_FLOW) DONT_USE_CELLS='$(TOP_LAYOUT_DONT_USE)' ASU_PARTITION_VIEWS=$(PARTITION_VIEW_DIR) \
                  ASU_PARTITION_LEF=$(PARTITION_LEF)

top-synth: $(TOP_RESULTS)/1_2_yosys.v

# Only the netlist is made here. Its database is read at the floorplan with
# the routed partition's abstract, which the floorplan script requires: a
# database read here with the placed partition's abstract was older than
# the routed one whenever the partition had routed first, and ORFS kept it
# (run T14's first floorplan).
$(TOP_RESULTS)/1_2_yosys.v: $(PARTITION_PLACE_VIEWS) flow-force
	$(TOP_SYNTH_FLOW) $(TOP_RESULTS)/1_2_yosys.v

top-floorplan: $(PARTITION_PLACE_VIEWS) $(PARTITION_VIEWS)
	$(TOP_PLACE_FLOW) floorplan

top-place: $(PARTITION_PLACE_VIEWS) $(PARTITION_VIEWS)
	$(TOP_PLACE_FLOW) place

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/1_2_yosys.v $(PARTITION_PLACE_VIEWS) $(PARTITION_VIEWS) flow-force
	$(TOP_PLACE_FLOW) place

# ORFS would redo the top's synthesis for other views, so the later stages
# run as steps, each when its source or the views are newer.
TOP_LAYOUT_SOURCES = flow/asu_top/config.mk constraints/asu_top.sdc $(wildcard flow/scripts/asu_top_*.tcl)

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(PARTITION_VIEWS) $(TOP_LAYOUT_SOURCES)
	$(TOP_LAYOUT_FLOW) do-cts

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/4_cts.odb
	$(TOP_LAYOUT_FLOW) do-5_1_grt
	$(TOP_LAYOUT_FLOW) NUM_CORES=$(ROUTE_CORES) do-5_2_route
	$(TOP_LAYOUT_FLOW) do-5_3_fillcell do-5_route do-5_route.sdc

$(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/5_route.odb $(PARTITION_VIEWS) $(PARTITION_RESULTS)/6_final.gds
	$(TOP_LAYOUT_FLOW) do-finish do-gds

top-cts: $(TOP_RESULTS)/4_cts.odb

top-route: $(TOP_RESULTS)/5_route.odb

top-final: $(TOP_RESULTS)/6_final.odb

top-check: top-place
	ASU_LEVEL=top ASU_ODB=$(TOP_RESULTS)/3_place.odb ASU_CONFIG=flow/asu_top/config.mk \
	openroad -exit -no_init -threads 1 flow/check_floorplan.tcl

top-early: top-synth
	signoff run signoff/asu_top.toml --early $(TOP_RESULTS)/1_2_yosys.v -D partition_views=$(PARTITION_PLACE_VIEW_DIR)

# ============================================================================
# Layout pictures
# ============================================================================
PLATFORM_LEF = $(FLOW_HOME)/platforms/asap7/lef
PICTURE_LEFS = $(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(PLATFORM_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
               $(PLATFORM_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
               $(PLATFORM_LEF)/fakeregfile_128x64.lef $(PLATFORM_LEF)/fakeregfile_64x64.lef

.PHONY: partition-picture partition-route-picture top-route-picture top-gds-picture
top-route-picture: $(TOP_RESULTS)/6_final.odb
	mkdir -p build/pictures
	klayout -zz -rd layout=$(TOP_RESULTS)/6_final.def -rd png=runs/top_route.png -rd wires=M2,M3,M4,M5,M6,M7 \
	    -rd lefs="$(PICTURE_LEFS) $(PARTITION_LEF)" -r flow/scripts/asu_layout_picture.py

# The top from its final GDS, with the partitions' own layout. It reads the
# GDS as it stands and runs no flow stage. The kit's KLayout files give the
# layer names and the LEF reader's settings.
PICTURE_KIT = $(FLOW_HOME)/platforms/asap7/KLayout

top-gds-picture: $(TOP_RESULTS)/6_final.gds
	klayout -zz -rd gds=$(TOP_RESULTS)/6_final.gds -rd partition=asu_partition \
	    -rd partition_gds=$(PARTITION_RESULTS)/6_final.gds \
	    -rd lyp=$(PICTURE_KIT)/asap7.lyp -rd lyt=$(PICTURE_KIT)/asap7.lyt \
	    -rd tech_lef=$(PLATFORM_LEF)/asap7_tech_1x_201209.lef \
	    -rd lefs="$(PLATFORM_LEF)/fakeregfile_128x64.lef $(PLATFORM_LEF)/fakeregfile_64x64.lef" \
	    -rd png=runs/top_layout.png -rd width=1200 -r flow/scripts/asu_gds_picture.py

partition-route-picture: $(PARTITION_RESULTS)/6_final.odb
	mkdir -p build/pictures
	klayout -zz -rd layout=$(PARTITION_RESULTS)/6_final.def -rd png=runs/partition_route.png -rd wires=M2,M3,M4,M5,M6 \
	    -rd lefs="$(PICTURE_LEFS)" -r flow/scripts/asu_layout_picture.py

partition-picture: partition-place
	mkdir -p build/pictures
	ASU_ODB=$(PARTITION_RESULTS)/3_place.odb ASU_DEF=build/pictures/partition_place.def \
	openroad -exit -no_init flow/scripts/asu_write_def.tcl
	klayout -zz -rd layout=build/pictures/partition_place.def -rd png=runs/partition_place.png \
	    -rd lefs="$(PICTURE_LEFS)" -r flow/scripts/asu_layout_picture.py

# ============================================================================
# Hand-off
# ============================================================================
# Both levels' views for chip integration, one folder a level. The top's
# timing views and abstract are written as the partition's are, one corner
# a session, from its final database with the routed partition's views.
HANDOFF            = build/handoff
HANDOFF_LOGS       = $(HANDOFF)/logs
HANDOFF_PARTITION  = $(HANDOFF)/asu_partition
HANDOFF_TOP        = $(HANDOFF)/asu_top
HANDOFF_MACRO_LIBS = $(foreach size,128x64 64x64,$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_$(size).lib)
HANDOFF_SDCS       = $(foreach level,asu_partition asu_top,$(foreach mode,func shift,handoff-sdc-$(level)-$(mode)))

.PHONY: handoff handoff-collect handoff-files top-views handoff-sdc handoff-pins pin-tables $(HANDOFF_SDCS)

handoff: partition-final partition-views top-final
	$(call signoff_step,$@,$(MAKE) --no-print-directory -j2 handoff-collect)

handoff-collect: handoff-files top-views handoff-sdc handoff-pins

top-views handoff-sdc handoff-pins $(HANDOFF_SDCS): handoff-files

handoff-files:
	mkdir -p $(HANDOFF_PARTITION) $(HANDOFF_TOP) $(HANDOFF_LOGS)
	cp $(PARTITION_RESULTS)/6_final.gds  $(HANDOFF_PARTITION)/asu_partition.gds
	cp $(PARTITION_RESULTS)/6_final.v    $(HANDOFF_PARTITION)/asu_partition.v
	cp $(PARTITION_RESULTS)/6_final.spef $(HANDOFF_PARTITION)/asu_partition.spef
	cp $(PARTITION_VIEW_DIR)/asu_partition.lef $(foreach corner,slow typical fast,$(PARTITION_VIEW_DIR)/asu_partition_$(corner).lib) \
	    $(HANDOFF_PARTITION)/
	cp $(TOP_RESULTS)/6_final.gds  $(HANDOFF_TOP)/asu_top.gds
	cp $(TOP_RESULTS)/6_final.v    $(HANDOFF_TOP)/asu_top.v
	cp $(TOP_RESULTS)/6_final.spef $(HANDOFF_TOP)/asu_top.spef
	cp flow/scripts/asu_top_htree.tcl $(HANDOFF_TOP)/

# The typical corner's Liberty list is given here, since the top's flow
# times only the slow and fast corners.
top-views:
	for corner in slow typical fast; do \
	    $(TOP_LAYOUT_FLOW) run RUN_SCRIPT=flow/scripts/asu_handoff_views.tcl LOG_DIR=$(HANDOFF_LOGS) \
	        RUN_LOG_NAME_STEM=views_top_$$corner CORNERS=$$corner ASU_VIEW_DIR=$(HANDOFF_TOP) \
	        TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(VIEWS)/asu_partition_typical.lib $$(REGFILE_LIBS)' || exit 1; \
	done
	ASU_LEF=$(HANDOFF_TOP)/asu_top.lef ASU_FLOORPLAN=flow/scripts/asu_top_floorplan.tcl \
	tclsh flow/checks/asu_lef_outline.tcl

# Standalone SDCs, written at SS, each read back alone in a fresh session
# on the delivered netlist, which must give the project SDC's slack
HANDOFF_LIBERTY_asu_partition = $(call FLAT_LIBERTY,slow) $(HANDOFF_MACRO_LIBS)
HANDOFF_LIBERTY_asu_top       = $(call FLAT_LIBERTY,slow) $(HANDOFF_PARTITION)/asu_partition_slow.lib $(HANDOFF_MACRO_LIBS)

# $(1) design, $(2) mode, $(3) step
handoff_sdc_session = ASU_SDC_STEP=$(3) ASU_DESIGN=$(1) ASU_MODE=$(2) ASU_CORNER_NAME=SS \
	ASU_LIBERTY="$(HANDOFF_LIBERTY_$(1))" ASU_SDC=constraints/$(1).sdc \
	ASU_NETLIST=$(HANDOFF)/$(1)/$(1).v ASU_SPEF=$(HANDOFF)/$(1)/$(1).spef \
	ASU_STANDALONE_SDC=$(HANDOFF)/$(1)/$(1)_$(2).sdc ASU_SLACK_RECORD=$(HANDOFF_LOGS)/$(1)_$(2).slack \
	sta -no_init -exit -threads 1 flow/scripts/asu_handoff_sdc.tcl > $(HANDOFF_LOGS)/sdc_$(1)_$(2)_$(3).log 2>&1; \
	status=$$?; grep -E '^(PASS|MISS|INFO|SDC)' $(HANDOFF_LOGS)/sdc_$(1)_$(2)_$(3).log; test $$status -eq 0

handoff-sdc: $(HANDOFF_SDCS)

$(HANDOFF_SDCS): handoff-sdc-%:
	@$(call handoff_sdc_session,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),write)
	@$(call handoff_sdc_session,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),check)

# Pin tables with their side check, in the hand-off and, by pin-tables,
# in doc/pins
# $(1) level, $(2) database, $(3) table
pin_table = ASU_LEVEL=$(1) ASU_ODB=$(2) ASU_PIN_TABLE=$(3) openroad -exit -no_init -threads 1 flow/scripts/asu_pin_table.tcl

handoff-pins:
	$(call pin_table,partition,$(PARTITION_RESULTS)/6_final.odb,$(HANDOFF_PARTITION)/asu_partition_pins.csv)
	$(call pin_table,top,$(TOP_RESULTS)/6_final.odb,$(HANDOFF_TOP)/asu_top_pins.csv)

pin-tables: partition-final top-final
	$(call pin_table,partition,$(PARTITION_RESULTS)/6_final.odb,doc/pins/asu_partition_pins.csv)
	$(call pin_table,top,$(TOP_RESULTS)/6_final.odb,doc/pins/asu_top_pins.csv)

# ============================================================================
# Continuous integration
# ============================================================================
# CI takes the partition through placement and the top through synthesis in
# work folders of its own, so that its placement settings never reach a
# sign-off layout. ci-flow runs the steps below with those folders.
CI_WORK        = build/ci
CI_EARLY_CORES = 8

.PHONY: ci-flow ci-flow-steps ci-partition-floorplan ci-partition-place ci-floorplan-views
.PHONY: ci-place-views ci-top-synth ci-partition-check ci-grid-check ci-partition-early ci-top-early

ci-flow:
	$(MAKE) --no-print-directory PARTITION_WORK=$(CI_WORK)/asu_partition TOP_WORK=$(CI_WORK)/asu_top ci-flow-steps

ci-flow-steps: ci-partition-check ci-grid-check ci-partition-early ci-top-early

# CI lays out the partition at the slow corner alone, with one
# timing-driven round of global placement and none of its routability
# rounds, and without the wirelength passes of detailed placement, since it
# judges no slack, congestion or wirelength of the placed partition. Each
# timing-driven round repairs and times the whole netlist on one thread,
# once for every corner loaded, and on the partition the routability rounds
# never reach their target, each starting again from one snapshot (run C5).
# The supply check of the placement stage runs apart, beside the early
# checks.
CI_FLOW_SETTINGS = CORNERS=slow GLOBAL_PLACEMENT_ARGS='-timing_driven_net_reweight_overflow 64' \
                   GPL_ROUTABILITY_DRIVEN=0 ENABLE_DPO=0 ASU_GRID_CHECK_APART=1

ci-partition-floorplan:
	$(PARTITION_FLOW) $(CI_FLOW_SETTINGS) floorplan

ci-partition-place: ci-partition-floorplan
	$(PARTITION_FLOW) $(CI_FLOW_SETTINGS) place

# Views one corner a session, the three side by side. ORFS's run target
# builds no stage, so it may run beside the placement in one work folder.
# $(1) source stage, $(2) view folder
define ci_write_views
	mkdir -p $(2)
	sessions=""; \
	for corner in slow typical fast; do \
	    $(PARTITION_FLOW) NUM_CORES=2 run RUN_SCRIPT=flow/scripts/asu_partition_views.tcl \
	        RUN_LOG_NAME_STEM=views_$(1)_$$corner CORNERS=$$corner \
	        ASU_VIEW_SOURCE=$(1) ASU_VIEW_DIR=$(2) > $(2)/views_$$corner.log 2>&1 & \
	    sessions="$$sessions $$!"; \
	done; \
	status=0; \
	for session in $$sessions; do wait $$session || status=1; done; \
	if [ $$status -ne 0 ]; then tail -n 20 $(2)/views_*.log; exit 1; fi
	printf 'set asu_partition_latency {slow %s typical %s fast %s}\n' \
	    $$(cat $(foreach corner,slow typical fast,$(2)/asu_partition_latency_$(corner).txt)) \
	    > $(2)/asu_partition_clock.tcl
	printf 'set asu_partition_late_early {slow {%s %s} typical {%s %s} fast {%s %s}}\n' \
	    $$(cat $(foreach corner,slow typical fast,$(2)/asu_partition_late_$(corner).txt)) \
	    >> $(2)/asu_partition_clock.tcl
endef

# The top's synthesis takes only the partition's ports from its view, and
# gave the same netlist against the floorplan's views as against the
# placement's, so it starts beside the partition's placement. The early
# checks take the placement's views.
CI_FLOORPLAN_VIEW_DIR = $(PARTITION_WORK)/views-floorplan

ci-floorplan-views: ci-partition-floorplan
	$(call ci_write_views,2_floorplan,$(CI_FLOORPLAN_VIEW_DIR))

ci-top-synth: ci-floorplan-views
	$(TOP_FLOW) ASU_PARTITION_VIEWS=$(CI_FLOORPLAN_VIEW_DIR) \
	    ASU_PARTITION_LEF=$(CI_FLOORPLAN_VIEW_DIR)/asu_partition.lef $(TOP_RESULTS)/1_2_yosys.v

ci-place-views: ci-partition-place
	$(call ci_write_views,3_place,$(PARTITION_PLACE_VIEW_DIR))

# Checks of the placed partition and the synthesized top
ci-partition-check: ci-partition-place
	ASU_LEVEL=partition ASU_ODB=$(PARTITION_RESULTS)/3_place.odb \
	ASU_CONFIG=flow/asu_partition/config.mk \
	openroad -exit -no_init -threads 1 flow/check_floorplan.tcl

ci-grid-check: ci-partition-place
	ASU_ODB=$(PARTITION_RESULTS)/3_place.odb openroad -exit -no_init -threads 1 flow/checks/asu_grid_check.tcl

ci-partition-early: ci-partition-place
	signoff run signoff/asu_partition.toml --early $(PARTITION_RESULTS)/3_place.odb -j $(CI_EARLY_CORES)

ci-top-early: ci-top-synth ci-place-views
	signoff run signoff/asu_top.toml --early $(TOP_RESULTS)/1_2_yosys.v \
	    -D partition_views=$(PARTITION_PLACE_VIEW_DIR) -j $(CI_EARLY_CORES)
