# Parasitics of a routed database

read_db $::env(VIEWS_DB)
puts "views: extracting [file tail $::env(VIEWS_DB)] with [file tail $::env(VIEWS_RULES)]"

# Extract with the kit's rules
# The platform's setRC.tcl is not sourced here. Its layer values replace the resistance that extraction reads,
# which cut the extracted wire resistance to about 40% of the rules' own figures.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(VIEWS_RULES)
write_spef $::env(VIEWS_SPEF)
puts "views: parasitics [file tail $::env(VIEWS_SPEF)]"
