# ============================================================================
# zvt.toml -- sign-off configuration of the zvt hard macro
# ============================================================================

include = "signoff/zvt.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/zvt/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/zvt/base/6_final.odb"
gds   = "build/flow/results/asap7/zvt/base/6_final.gds"

# Memories
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/zvt_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/zvt_shift.sdc"]

# Crossings
[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "outside resets, each through its own three-flop synchronizer"
