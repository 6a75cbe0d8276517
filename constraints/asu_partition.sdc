# ============================================================================
# asu_partition.sdc : partition constraints, func and shift modes
# ============================================================================

# SIGNOFF_MODE selects func or shift. Without it the flow gets flow mode,
# which times func with scan_en under no case analysis, so that repair sees
# the shift paths too. Times are in ps and loads in fF, as in the kit's
# Liberty.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift flow}} {
    error "asu_partition.sdc: unknown mode $mode"
}

# ============================================================================
# Clock clk
# ============================================================================
if {$mode eq "shift"} {
    create_clock -name clk -period 10000 [get_ports clk]
} else {
    create_clock -name clk -period 1000 [get_ports clk]
}
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register file macros have a typical view only, so they take 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# ============================================================================
# Scan enable
# ============================================================================
# scan_en is held low in func and high in shift, so each mode times only
# its own paths through the scan flops and clock gate test enables.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
}

# In flow mode scan_en keeps its shift timing of ten cycles: in func it is
# held at 0 and never switches, and in shift the clock runs at 10 ns. The
# sign-off modes above carry no such exception.
if {$mode eq "flow"} {
    set_multicycle_path -setup 10 -from [get_ports scan_en]
    set_multicycle_path -hold  9  -from [get_ports scan_en]
}

# ============================================================================
# Port environment
# ============================================================================
# The abstract views are written with ::asu_views set and no drivers,
# because write_timing_model counts the clock's driver into every arc.
if {![info exists ::asu_views]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# ============================================================================
# Port budgets
# ============================================================================
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs  [all_inputs -no_clocks]
set outputs [all_outputs]

if {$mode eq "shift"} {
    set input_budget  3000
    set output_budget 3000
} else {
    set input_budget  300
    set output_budget 400
}

# Spine side of every port
set_input_delay  {*}$outside -max $input_budget  $inputs
set_input_delay  {*}$outside -min 0              $inputs
set_output_delay {*}$outside -max $output_budget $outputs
set_output_delay {*}$outside -min 0              $outputs
