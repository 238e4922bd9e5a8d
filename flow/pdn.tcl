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
# M5 pairs stand every 2.7 um, so that the 18 nm rails reach a via stack within 1.35 um. At 5.4 um the
# lane band, which switches every cycle, dropped 20 mV on its rows.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# M7 straps of each net stand every 5.4 um and the M8 straps have the layer's widest 2 um. With M7 every
# 10.8 um and M8 at 1.6 um, the SRAMs at the die's edges took their current sideways over M6 and M8 and
# dropped 26 mV.
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 2.0 -pitch $chip_grid_pitch -offset 5.0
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
# Every macro has its supply straps on M4. Its own M5 pairs stand every 1.08 um over it and join the M4 straps
# to the core grid's M6 straps, because with the core's M5 alone an accumulator SRAM took its 13 mA through one
# or two straps a net and dropped 35 mV.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo 0.5
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
puts "pdn: core grid from M1 rails to M9 pins at a $chip_grid_pitch um pitch, macro grids from M4 to M6"
