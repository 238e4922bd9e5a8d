# Power grid

# Connect the supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Give the top layers a resistance
# The platform leaves M8 and M9 without one, which stops the power analysis (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Core grid
# The M8 and M9 straps repeat at the chip grid's pitch, and the M9 straps are the block's supply pins.
set chip_grid_pitch 20.0
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch $chip_grid_pitch -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch $chip_grid_pitch -offset 5.0

# Vias between the layers
# Cut pitches keep V6 and V8 arrays at the deck's spacing, which the default arrays break.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grids
# Every macro has its supply straps on M4, joined to the core grid's M5 straps that cross it.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo 0.5
add_pdn_connect -grid macros -layers {M4 M5}
puts "pdn: core grid from M1 rails to M9 pins at a $chip_grid_pitch um pitch, macro grids on M4 and M5"
