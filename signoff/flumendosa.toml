# ============================================================================
# flumendosa.toml
# Sign-off configuration of the flumendosa block
# ============================================================================

include = "signoff/flumendosa.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/flumendosa/1_synth.v"
odb   = "build/flumendosa/final.odb"
gds   = "build/flumendosa/final.gds"

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement; scan_out is tied low in the RTL"
