# ============================================================================
# asu_top.toml : top-level sign-off configuration
# ============================================================================

include = "signoff/asu_top.limits.toml"
design  = "designs/asu_top.json"

[files]
synth = "build/asu_top/results/asap7/asu_top/base/1_2_yosys.v"
odb   = "build/asu_top/results/asap7/asu_top/base/6_final.odb"
gds   = "build/asu_top/results/asap7/asu_top/base/6_final.gds"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/asu_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/asu_top.sdc"]

# ============================================================================
# Macros
# ============================================================================
# The partition's views are written from its layout, one corner a session.
[[macro]]
name = "asu_partition"
lef  = "build/asu_partition/views/asu_partition.lef"
gds  = "build/asu_partition/results/asap7/asu_partition/base/6_final.gds"
lib  = { slow    = "build/asu_partition/views/asu_partition_slow.lib", typical = "build/asu_partition/views/asu_partition_typical.lib", fast = "build/asu_partition/views/asu_partition_fast.lib" }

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
