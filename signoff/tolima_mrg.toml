# ============================================================================
# tolima_mrg.toml : sign-off configuration of the top level
# ============================================================================

include = "signoff/tolima_mrg.limits.toml"
design  = "designs/tolima_mrg.json"
patience = 4

# The partition's views: the routed partition's in base, which the early run
# in CI finds written from the placed partition; -D engine=eco reads the
# timing ECO's. The top's own results are those of make in base; -D variant
# reads a trial variant's.
[vars]
engine  = "base"
variant = "base"

[files]
synth = "build/tolima_mrg/results/asap7/tolima_mrg/$variant/1_2_yosys.v"
odb   = "build/tolima_mrg/results/asap7/tolima_mrg/$variant/6_final.odb"
gds   = "build/tolima_mrg/results/asap7/tolima_mrg/$variant/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tolima_mrg_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tolima_mrg_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "mrg_engine"
lef  = "build/mrg_engine/results/asap7/mrg_engine/$engine/mrg_engine.lef"
gds  = "build/mrg_engine/results/asap7/mrg_engine/$engine/6_final.gds"
lib  = { slow = "build/mrg_engine/results/asap7/mrg_engine/$engine/mrg_engine_slow.lib", typical = "build/mrg_engine/results/asap7/mrg_engine/$engine/mrg_engine_typical.lib", fast = "build/mrg_engine/results/asap7/mrg_engine/$engine/mrg_engine_fast.lib" }

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched into chains by the flow after synthesis"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "each reset enters every domain that it clears through a two-stage synchronizer (mrg_reset_sync)"

[[crossing]]
scheme = "synchroniser"
from   = ["u_config_cdc.request_toggle", "u_config_cdc.response_toggle"]
reason = "toggle handshakes of the configuration crossing, two stages in mrg_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_config_cdc.request_operation_held", "u_config_cdc.request_address_held",
          "u_config_cdc.request_data_held", "u_config_cdc.response_data_held"]
reason = "held request and response words, loaded in the other domain only on a change of the synchronized toggle"

[[crossing]]
scheme = "static"
from   = ["u_engine_*.out_data", "u_engine_*.out_elem_valid"]
to     = ["out_data", "out_elem_valid"]
modes  = ["func"]
reason = "at LANES = 2 output elements 2 and 3 of each engine are constant 0; the partition's timing view has no arc for a constant output, so these pins read as unclocked although nothing crosses"
