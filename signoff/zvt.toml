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

[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "test_mode passes each reset straight to its logic so that scan capture is controlled from the pins"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.request", "u_config.acknowledge"]
reason = "the two levels of the four-phase configuration handshake, each through two flops"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.shadow"]
reason = "the shadow is held while the request is high, and the core copies it on the synchronized request"

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched into eight chains after placement"

# Own checks
[[fault]]
name   = "mirrored_sram"
build  = "openroad -exit -no_init tests/faults/mirror_sram.tcl"
command = "make check-floorplan"
says   = "FAIL  macro_orientation"
needs  = ["build/flow/results/asap7/zvt/base/3_place.odb", "build/flow/results/asap7/zvt/base/1_synth.odb"]
