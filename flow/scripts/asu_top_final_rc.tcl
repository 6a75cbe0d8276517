# ============================================================================
# asu_top_final_rc.tcl : M8 and M9 resistance, then the slew swaps
# ============================================================================
# The platform gives the power layers M8 and M9 no resistance, and the
# final report's drop analysis then stops (PSM-0021). They get the values
# of the extraction rules, with the capacitance of M7.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01

# The last slew misses of the routed top are then mended by
# threshold-voltage swaps, as in the partition.
source [file join [file dirname [info script]] asu_slew_eco.tcl]
