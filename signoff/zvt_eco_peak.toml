# ============================================================================
# zvt_eco_peak.toml -- sign-off of release 1.1, the two-vote peak ECO
# ============================================================================

include = "signoff/zvt.limits.toml"
design  = "eco/zvt_eco_peak.json"
patience = 4

# The patched RTL synthesized as release 1.0's was, and the ECO's layout
[files]
synth = "build/eco_peak/synth/results/asap7/zvt/base/1_2_yosys.v"
odb   = "build/eco_peak/flow/results/asap7/zvt/base/6_final.odb"
gds   = "build/eco_peak/flow/results/asap7/zvt/base/6_final.gds"

# Release 1.0's routed database
[frozen]
start  = "build/flow/results/asap7/zvt/base/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "release 1.1 changes the no-peak report of each side by gates added to release 1.0's routed layout"

# The ECO's own targets, from the patch: on each side three AND5 and one AO31
# are added, and the nets rerouted are their four outputs, the fifteen count
# bits 15:1 and peak_valid that they read. Nothing is removed, resized or
# moved, since timing repair is not expected on paths this short.
[[goal]]
figure = "cells_added"
max    = 8

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 40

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

# Hand-off views: no pin moves, so the LEF and pin table are release 1.0's
[[rebuilt]]
committed = "views/zvt.lef"
built     = "build/eco_peak/views/zvt.lef"

[[rebuilt]]
committed = "views/eco_peak/zvt_*.lib"
built     = "build/eco_peak/views/zvt_*.lib"

[[rebuilt]]
committed = "views/zvt_pins.tsv"
built     = "build/eco_peak/views/zvt_pins.tsv"

# Own checks
[[fault]]
name   = "mirrored_sram"
build  = "openroad -exit -no_init tests/faults/mirror_sram.tcl"
command = "make check-floorplan -o gplace"
says   = "FAIL  macro_orientation"
needs  = ["build/flow/results/asap7/zvt/base/3_3_place_gp.odb", "build/flow/results/asap7/zvt/base/2_floorplan.odb",
          "build/flow/results/asap7/zvt/base/1_synth.odb"]

# The bench must catch a patch that keeps a one-vote bin as a peak
[[fault]]
patch  = "tests/faults/one_vote_peak.patch"
build  = "make eco-peak-src"
fails  = "bench"
