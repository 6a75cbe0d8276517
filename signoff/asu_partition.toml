# ============================================================================
# asu_partition.toml : partition sign-off configuration
# ============================================================================

include = ["signoff/asu_partition.limits.toml", "signoff/asu_partition.budgets.toml"]
design  = "designs/asu_partition.json"

[files]
synth = "build/asu_partition/results/asap7/asu_partition/base/1_2_yosys.v"
odb   = "build/asu_partition/results/asap7/asu_partition/base/6_final.odb"
gds   = "build/asu_partition/results/asap7/asu_partition/base/6_final.gds"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/asu_partition.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/asu_partition.sdc"]

# ============================================================================
# Macros
# ============================================================================
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the flip-flops after the floorplan and are stitched after placement"

[power]
workload = "test=workload"
