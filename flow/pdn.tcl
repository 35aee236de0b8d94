# Power grid of dcc

source flow/common.tcl
source flow/settings.tcl

# Read the floorplan
read_views 0
read_db $::env(DCC_IN)

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid, with the block's supply pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Run rails on M1 and M2 along the rows
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins

# Cross them with M5 and M6 stripes
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $stripe_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $stripe_pitch -offset 0.513

# Join every M6 stripe to M8 with narrow M7 straps
add_pdn_stripe -grid core -layer M7 -width $joint_width -spacing 0.512 -pitch $joint_pitch -offset 2.7

# Carry the supply on M8 and M9 straps
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing 1.6 -pitch $strap_pitch -offset 2.7
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing 1.6 -pitch $strap_pitch -offset 2.7

# Connect the layers
# The cut pitches on V6 and V8 keep pdngen's via arrays within the kit's cut spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Feed the register files over their own M5 and M7 stripes
# Each file draws about 7 mA through its 18 M4 rails, which the core's 5.4 um stripes reach with one or two cuts a rail.
# Dense M5 stripes over the file give every rail several cuts, and M7 stripes carry the current up to the M8 straps
# without a long run along M6.
define_pdn_grid -name macros -macro -cells $macro_master -halo [lrepeat 4 $macro_halo] -voltage_domains CORE
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.96 -pitch $macro_stripe_pitch -offset 0.5
add_pdn_stripe -grid macros -layer M7 -width $joint_width -spacing 1.616 -pitch $macro_joint_pitch -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid macros -layers {M7 M8}

pdngen

# Give M8 and M9 the extraction rules' resistance, which the platform leaves out
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Check that every supply pin reaches the grid
check_power_grid -net VDD -error_file $::env(DCC_REPORTS)/grid_VDD.rpt
check_power_grid -net VSS -error_file $::env(DCC_REPORTS)/grid_VSS.rpt

write_db $::env(DCC_OUT)
