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

# Reserved word bits (Yambio-ZVT interface reference, sections 3.1 and 8.1)
[[allow]]
what   = "unread_input"
names  = ["cl_data[47]", "cl_data[48]", "cl_data[49]", "cl_data[50]", "cl_data[51]", "cl_data[52]",
          "cl_data[53]", "cl_data[54]", "cl_data[55]", "cl_data[56]", "cl_data[57]", "cl_data[58]",
          "cl_data[59]", "cl_data[60]", "cl_data[61]", "cl_data[62]"]
reason = "bits 62:47 of a cluster word are reserved, written as 0 by the sector merger and ignored"

[[allow]]
what   = "constant_output"
names  = ["seg_data[48]", "seg_data[49]", "seg_data[50]", "seg_data[51]", "seg_data[52]", "seg_data[53]",
          "seg_data[54]", "seg_data[55]", "seg_data[56]", "seg_data[57]", "seg_data[58]", "seg_data[59]",
          "seg_data[60]", "seg_data[61]", "seg_data[62]", "seg_data[63]"]
reason = "bits 63:48 of a segment word are reserved and driven 0"

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched into eight chains after placement"

# Hand-off views, committed from make views
[[rebuilt]]
committed = "views/zvt.lef"
built     = "build/views/zvt.lef"

[[rebuilt]]
committed = "views/zvt_*.lib"
built     = "build/views/zvt_*.lib"

[[rebuilt]]
committed = "views/zvt_pins.tsv"
built     = "build/views/zvt_pins.tsv"

# Own checks
[[fault]]
name   = "mirrored_sram"
build  = "openroad -exit -no_init tests/faults/mirror_sram.tcl"
command = "make check-floorplan -o gplace"
says   = "FAIL  macro_orientation"
needs  = ["build/flow/results/asap7/zvt/base/3_3_place_gp.odb", "build/flow/results/asap7/zvt/base/2_floorplan.odb",
          "build/flow/results/asap7/zvt/base/1_synth.odb"]
