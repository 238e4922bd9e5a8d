# Final report

# Give the top layers a resistance
# The platform leaves M8 and M9 without one, which stops the drop analysis of the final report (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
