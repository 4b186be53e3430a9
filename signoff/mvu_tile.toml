include = "signoff/mvu_tile.limits.toml"
design = "designs/mvu_tile.json"

[files]
synth = "build/mvu_tile/results/asap7/mvu_tile/base/1_2_yosys.v"
odb = "build/mvu_tile/results/asap7/mvu_tile/base/6_final.odb"
gds = "build/mvu_tile/results/asap7/mvu_tile/base/6_final.gds"

# The flow's deck, and the project's own rules for spacing at short edges
# on M1 to M3, which the flow's deck leaves unchecked at wire ends
[decks]
own = ["rules/short_edges.drc"]

[[mode]]
name = "func"
sdc = ["flow/mvu_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/mvu_tile/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

# Partition budgets: the top takes 60% of the period to a tile pin
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.667]
output_ns = [0.0, 0.667]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops and the chains are stitched on the placed database; functional mode holds scan_en at 0"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the tile has no reset synchronizer or test multiplexer for scan_mode to switch; the pin is kept so that every tile and the top share one scan interface"

# IR assumption of the specification: each weight memory is read every cycle
[power]
macro_mw.fakeram_256x64 = 3.0
