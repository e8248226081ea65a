# ============================================================================
# flumendosa.toml
# Sign-off configuration of the flumendosa block
# ============================================================================

include = ["signoff/flumendosa.limits.toml", "signoff/bumps.toml"]
design  = "design.json"
patience = 4

# The build folder; make passes its own with -D build=FOLDER
[vars]
build = "build/flumendosa"

[files]
synth = "$build/1_synth.v"
odb   = "$build/final.odb"
gds   = "$build/final.gds"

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

# ============================================================================
# Clock-domain crossings
# ============================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.sync_n", "u_core_reset_in_reg.sync_n"]
reason = "core reset, sampled on its data input by a reset synchronizer in each domain, which resets its logic synchronously"

[[crossing]]
scheme = "reset"
from   = ["reg_rst_n"]
to     = ["u_reg_reset.sync_n", "u_reg_reset_in_core.sync_n"]
reason = "register reset, sampled on its data input by a reset synchronizer in each domain, which resets its logic synchronously. Its raw level also masks the reg_ack output through one gate, bounded to 500 ps from pin to pin."

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.request", "u_reg_port.core_ack", "u_reg_port.control_toggle"]
reason = "level handshake of a register access in both directions, and the toggle that announces a CONTROL write"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.access_write", "u_reg_port.access_address"]
to     = ["u_reg_port.core_write", "u_reg_port.core_address"]
reason = "held by the register side while the request is high, copied once when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.core_rdata"]
to     = ["reg_rdata"]
reason = "held by the core until the next access, taken when the synchronized acknowledge rises"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.limit"]
to     = ["egress_limit"]
reason = "held in the register file, copied when the synchronized CONTROL toggle changes"

# ============================================================================
# Hand-off views
# ============================================================================

# The committed abstract and timing models equal those that make views has
# just written from this build
[[rebuilt]]
committed = "views/flumendosa.lef"
built     = "$build/views/flumendosa.lef"

[[rebuilt]]
committed = "views/flumendosa_*.lib"
built     = "$build/views/flumendosa_*.lib"

# ============================================================================
# Faults
# ============================================================================

# The register port of release 1.0: accesses served after reg_rst_n falls
[[fault]]
patch = "tests/cases/faults/register_reset_late.patch"
fails = "bench:run/test=reg_reset"

# The expander of release 1.0: an early chunk start closes the open chunk
# only with the new packet's first complete token
[[fault]]
patch = "tests/cases/faults/chunk_close_late.patch"
fails = "bench:run/test=early_close"
