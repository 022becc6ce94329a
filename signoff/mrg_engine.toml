# ============================================================================
# mrg_engine.toml : sign-off configuration of the merge engine partition
# ============================================================================

include = "signoff/mrg_engine.limits.toml"
design  = "designs/mrg_engine.json"

[files]
synth = "build/mrg_engine/results/asap7/mrg_engine/base/1_2_yosys.v"
odb   = "build/mrg_engine/results/asap7/mrg_engine/base/6_final.odb"
gds   = "build/mrg_engine/results/asap7/mrg_engine/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mrg_engine_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mrg_engine_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched into chains by the flow after synthesis"
