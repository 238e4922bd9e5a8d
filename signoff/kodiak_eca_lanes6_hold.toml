# Weight hold ECO of kodiak_eca_lanes6, on its recovered database (designs/kodiak_eca_lanes6_hold.json)
# The design description names the patched copy's RTL, bench, vectors and model, which make LANES=6 hold-source
# writes into build/lanes6_hold/src.
include = ["signoff/kodiak_eca_lanes6.limits.toml", "signoff/kodiak_eca.common.toml", "signoff/kodiak_eca.modes.toml", "signoff/kodiak_eca_lanes6.power.toml"]
design = "designs/kodiak_eca_lanes6_hold.json"
patience = 3

[files]
synth = "build/lanes6_hold/synth/kodiak_eca.v"
def = "build/lanes6_hold/eco/kodiak_eca.def"
gds = "build/lanes6_hold/eco/kodiak_eca.gds"

[frozen]
start = "build/lanes6/eco/kodiak_eca.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "V1", "V2", "V3", "V4", "V5", "V6", "V7"]
reason = "The ECO adds the HOLD registers and their gates beside their CANCEL twins and routes only the nets that it adds or reconnects, so every start cell, the clock tree and the other wires on M1 to M7 stay as signed off"
