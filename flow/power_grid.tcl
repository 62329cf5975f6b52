# Power grid: Metal1 rails, Metal5 straps east to west, TopMetal1 straps north to south

source flow/settings.tcl
open_stage 3_pins

# Supply nets
# The SRAMs' periphery (VDD!) and array (VDDARRAY!) both run from the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails and Metal5 straps run the same way, so both are tied to the TopMetal1
# straps, which are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $strap_m5_width -pitch $strap_m5_pitch -spacing $strap_m5_spacing \
  -offset $strap_m5_offset -starts_with GROUND
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_tm1_width -pitch $strap_tm1_pitch -offset $strap_tm1_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grid
# Metal5 straps cross the upright Metal4 supply pins of every macro. At a 20 um
# pitch each VDD strap meets the periphery pins (the lowest 39 um of the macro
# in R0) and the array pins, on the 336 um tall 1024x64 and even on the 64 um
# tall eigenvector store.
define_pdn_grid -name sram -macro -cells [join $macro_masters |] -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $macro_m5_width -pitch $macro_m5_pitch -offset $macro_m5_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

check_supplies 1

save_stage 4_grid

