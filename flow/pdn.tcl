# ==============================================================================
# pdn.tcl  Supply rails and the M5 to M9 straps
# ==============================================================================

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Block grid
# ------------------------------------------------------------------------------

# Block supply pins are the M9 straps
define_pdn_grid -name block -voltage_domains CORE -pins M9

# Rails
add_pdn_stripe -grid block -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid block -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 runs over the SRAMs too and crosses their M4 supply pins
add_pdn_stripe -grid block -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4  -offset 0.300

# M6 and M7 carry the stack from M5 to M8. A via stack straight from M5 to M8
# leaves M6 and M7 pads 1.5 um long and 54 nm wide, which break the M6
# maximum width and the V7 enclosure rules.
add_pdn_stripe -grid block -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid block -layer M7 -width 0.544 -spacing 0.416 -pitch 10.8 -offset 2.0

# M8 at 10 um keeps the drop in M5 between straps low over the SRAMs
add_pdn_stripe -grid block -layer M8 -width 1.6  -spacing 3.4   -pitch 10.0 -offset 2.0
add_pdn_stripe -grid block -layer M9 -width 1.6  -spacing 8.4   -pitch 20.0 -offset 4.0

add_pdn_connect -grid block -layers {M1 M2}
add_pdn_connect -grid block -layers {M2 M5}

# The default V6 and V7 arrays break the cut spacing rule, and the default V8
# arrays break the GDS check, so they get a wider pitch.
add_pdn_connect -grid block -layers {M5 M6}
add_pdn_connect -grid block -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid block -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid block -layers {M8 M9} -cut_pitch {0.114 0.114}

# ------------------------------------------------------------------------------
# SRAM supply pins
# ------------------------------------------------------------------------------

define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {fakeram_256x64 fakeram_256x128} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}
