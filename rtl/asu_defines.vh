// ============================================================================
// asu_defines.vh : build-wide sizing defaults
// ============================================================================

`ifndef ASU_VALUE_LANES
`define ASU_VALUE_LANES 4
`endif
