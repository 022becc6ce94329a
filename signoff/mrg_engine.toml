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

# ----------------------------------------------------------------------------
# Port budgets, derived from the top's paths in the timing constraints' notes
# ----------------------------------------------------------------------------

[[timing.port]]
name      = "clk"
modes     = ["func"]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = "a_wr_credit"
modes     = ["func"]
output_ns = [0.0, 0.31]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = "b_wr_credit"
modes     = ["func"]
output_ns = [0.0, 0.31]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = "a_wr_*"
modes     = ["func"]
input_ns  = [0.0, 0.22]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = "b_wr_*"
modes     = ["func"]
input_ns  = [0.0, 0.22]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = "rst_n"
modes     = ["func"]
input_ns  = [0.0, 0.43]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = "cfg_*"
modes     = ["func"]
input_ns  = [0.0, 0.43]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = "out_ready"
modes     = ["func"]
input_ns  = [0.0, 0.57]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = "out_valid"
modes     = ["func"]
output_ns = [0.0, 0.69]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = "out_*"
modes     = ["func"]
output_ns = [0.0, 0.55]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = "status*"
modes     = ["func"]
output_ns = [0.0, 0.47]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.68]
output_ns = [0.0, 0.77]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.82]
output_ns = [0.0, 4.82]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5
