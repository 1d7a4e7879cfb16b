# ============================================================================
# pampas_mie.toml
# Sign-off configuration of the base revision
# ============================================================================

include = "signoff/pampas_mie.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/pampas_mie/synth/pampas_mie.v"
def   = "build/pampas_mie/final.def"
gds   = "build/pampas_mie/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/pampas_mie_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pampas_mie_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros and their simulation models
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
mode     = "func"
workload = "test=workload"
