# Tables shared by the closed design and the leakage recovery ECO
# signoff/kodiak_eca.toml and signoff/kodiak_eca_leakage.toml both include this file, so that their modes,
# macros, crossings and power sources stay equal.

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan, and the chains stitched after placement and again along the clock tree"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "The registers are word aligned, so the two low bits of the APB address are ignored"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "Asynchronous reset pins, each taken only into the two-flop reset synchronizer of its own clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.u_config.transfer_request", "u_registers.u_config.transfer_acknowledge",
        "u_registers.u_config.reload_request", "u_registers.u_status.transfer_request",
        "u_registers.u_status.transfer_acknowledge"]
reason = "Request, acknowledge and reload bits of the configuration and status handshakes, each into its own two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_registers.u_config.snapshot_*"]
reason = "The snapshot is loaded only while the handshake is idle and is held while its request is up. PENDING takes it through a clock gate that the request synchronizer enables"

[[crossing]]
scheme = "qualified"
from = ["u_registers.u_status.message_*"]
reason = "The message is loaded only while the handshake is idle and is held while its request is up. The register block takes it on an enable from the request synchronizer"

# Feed points of the chip grid
# The chip grid lands on the M9 straps, which are the supply pins, and each strap passes its current down at the
# crossings with the M8 straps of its net. The drop is judged from those points.
[power]
sources.VDD = [
    ["M9", 15.0, 15.0], ["M9", 15.0, 35.0], ["M9", 15.0, 55.0], ["M9", 15.0, 75.0], ["M9", 15.0, 95.0], ["M9", 15.0, 115.0],
    ["M9", 15.0, 135.0], ["M9", 35.0, 15.0], ["M9", 35.0, 35.0], ["M9", 35.0, 55.0], ["M9", 35.0, 75.0], ["M9", 35.0, 95.0],
    ["M9", 35.0, 115.0], ["M9", 35.0, 135.0], ["M9", 55.0, 15.0], ["M9", 55.0, 35.0], ["M9", 55.0, 55.0], ["M9", 55.0, 75.0],
    ["M9", 55.0, 95.0], ["M9", 55.0, 115.0], ["M9", 55.0, 135.0], ["M9", 75.0, 15.0], ["M9", 75.0, 35.0], ["M9", 75.0, 55.0],
    ["M9", 75.0, 75.0], ["M9", 75.0, 95.0], ["M9", 75.0, 115.0], ["M9", 75.0, 135.0], ["M9", 95.0, 15.0], ["M9", 95.0, 35.0],
    ["M9", 95.0, 55.0], ["M9", 95.0, 75.0], ["M9", 95.0, 95.0], ["M9", 95.0, 115.0], ["M9", 95.0, 135.0], ["M9", 115.0, 15.0],
    ["M9", 115.0, 35.0], ["M9", 115.0, 55.0], ["M9", 115.0, 75.0], ["M9", 115.0, 95.0], ["M9", 115.0, 115.0], ["M9", 115.0, 135.0],
    ["M9", 135.0, 15.0], ["M9", 135.0, 35.0], ["M9", 135.0, 55.0], ["M9", 135.0, 75.0], ["M9", 135.0, 95.0], ["M9", 135.0, 115.0],
    ["M9", 135.0, 135.0], ["M9", 155.0, 15.0], ["M9", 155.0, 35.0], ["M9", 155.0, 55.0], ["M9", 155.0, 75.0], ["M9", 155.0, 95.0],
    ["M9", 155.0, 115.0], ["M9", 155.0, 135.0], ["M9", 175.0, 15.0], ["M9", 175.0, 35.0], ["M9", 175.0, 55.0], ["M9", 175.0, 75.0],
    ["M9", 175.0, 95.0], ["M9", 175.0, 115.0], ["M9", 175.0, 135.0], ["M9", 195.0, 15.0], ["M9", 195.0, 35.0], ["M9", 195.0, 55.0],
    ["M9", 195.0, 75.0], ["M9", 195.0, 95.0], ["M9", 195.0, 115.0], ["M9", 195.0, 135.0],
]
sources.VSS = [
    ["M9", 5.0, 5.0], ["M9", 5.0, 25.0], ["M9", 5.0, 45.0], ["M9", 5.0, 65.0], ["M9", 5.0, 85.0], ["M9", 5.0, 105.0],
    ["M9", 5.0, 125.0], ["M9", 25.0, 5.0], ["M9", 25.0, 25.0], ["M9", 25.0, 45.0], ["M9", 25.0, 65.0], ["M9", 25.0, 85.0],
    ["M9", 25.0, 105.0], ["M9", 25.0, 125.0], ["M9", 45.0, 5.0], ["M9", 45.0, 25.0], ["M9", 45.0, 45.0], ["M9", 45.0, 65.0],
    ["M9", 45.0, 85.0], ["M9", 45.0, 105.0], ["M9", 45.0, 125.0], ["M9", 65.0, 5.0], ["M9", 65.0, 25.0], ["M9", 65.0, 45.0],
    ["M9", 65.0, 65.0], ["M9", 65.0, 85.0], ["M9", 65.0, 105.0], ["M9", 65.0, 125.0], ["M9", 85.0, 5.0], ["M9", 85.0, 25.0],
    ["M9", 85.0, 45.0], ["M9", 85.0, 65.0], ["M9", 85.0, 85.0], ["M9", 85.0, 105.0], ["M9", 85.0, 125.0], ["M9", 105.0, 5.0],
    ["M9", 105.0, 25.0], ["M9", 105.0, 45.0], ["M9", 105.0, 65.0], ["M9", 105.0, 85.0], ["M9", 105.0, 105.0], ["M9", 105.0, 125.0],
    ["M9", 125.0, 5.0], ["M9", 125.0, 25.0], ["M9", 125.0, 45.0], ["M9", 125.0, 65.0], ["M9", 125.0, 85.0], ["M9", 125.0, 105.0],
    ["M9", 125.0, 125.0], ["M9", 145.0, 5.0], ["M9", 145.0, 25.0], ["M9", 145.0, 45.0], ["M9", 145.0, 65.0], ["M9", 145.0, 85.0],
    ["M9", 145.0, 105.0], ["M9", 145.0, 125.0], ["M9", 165.0, 5.0], ["M9", 165.0, 25.0], ["M9", 165.0, 45.0], ["M9", 165.0, 65.0],
    ["M9", 165.0, 85.0], ["M9", 165.0, 105.0], ["M9", 165.0, 125.0], ["M9", 185.0, 5.0], ["M9", 185.0, 25.0], ["M9", 185.0, 45.0],
    ["M9", 185.0, 65.0], ["M9", 185.0, 85.0], ["M9", 185.0, 105.0], ["M9", 185.0, 125.0], ["M9", 205.0, 5.0], ["M9", 205.0, 25.0],
    ["M9", 205.0, 45.0], ["M9", 205.0, 65.0], ["M9", 205.0, 85.0], ["M9", 205.0, 105.0], ["M9", 205.0, 125.0],
]

# One bit of a multiplier's partial products has no name partner in the rtl check's view of the RTL, which
# flattens the 2 x 4 array differently. eqcheck proves the synthesized netlist equal to the RTL and the layout
# equal to that netlist (make equiv-layout), so what the array feeds rests on the random runs.
[[retimed]]
registers = ["u_solve.u_multiply_p3.s1_partial*"]
reason = "The rtl check finds no partner for s1_partial[1][3][16] of the netlist, whose RTL array it flattens to one index; eqcheck proves the layout equal to the RTL through the synthesized netlist (make equiv-layout)"
