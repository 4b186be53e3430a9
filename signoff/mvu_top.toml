include = ["signoff/mvu_top.limits.toml", "flow/mvu_top/bumps.toml"]
design = "design.json"

# The top holds four tiles and five times their cells: longer time-outs
patience = 3

# The routed top after its ECO stage (make top-eco); -D variant=base reads
# the flow's own routed top before it
[vars]
variant = "eco"

[files]
synth = "build/mvu_top/results/asap7/mvu_top/base/1_2_yosys.v"
odb = "build/mvu_top/results/asap7/mvu_top/$variant/6_final.odb"
gds = "build/mvu_top/results/asap7/mvu_top/$variant/6_final.gds"

# The flow's deck, and the project's own rules for spacing at short edges
# on M1 to M3, which the flow's deck leaves unchecked at wire ends
[decks]
own = ["rules/short_edges.drc"]

[[mode]]
name = "func"
sdc = ["flow/mvu_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/mvu_top/shift.sdc"]

# Scan pins in functional mode, where they are idle: the stream budgets
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.555]

# The case past the bench's twelve runs: a core reset just after a weight
# and a scale packet. It runs in the tile's bench too.
[[extra_bench]]
top = "mvu_tb"
files = ["tb/mvu_tb.sv"]
plusargs = ["+test=reset_after_load"]

# Register port through a core reset in scan capture, at eight phases of core_clk
[[extra_bench]]
top = "scan_reset_tb"
files = ["tests/scan_reset_tb.sv"]
plusargs = ["+seed=1"]

# Register port through a core reset at phases of the acknowledge cycle and the five before it
[[extra_bench]]
top = "reg_gate_tb"
files = ["tests/reg_gate_tb.sv"]
plusargs = ["+seed=1"]

[[macro]]
name = "mvu_tile"
lef = "build/mvu_tile/abstract/mvu_tile.lef"
gds = "build/mvu_tile/results/asap7/mvu_tile/base/6_final.gds"
lib = { slow = "build/mvu_tile/abstract/mvu_tile_slow.lib", typical = "build/mvu_tile/abstract/mvu_tile_typical.lib", fast = "build/mvu_tile/abstract/mvu_tile_fast.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

# IR power: every memory is read every cycle. The bumps, each a source
# patch on the M9 straps under its pad, are in flow/mvu_top/bumps.toml.
[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_128x64 = 2.0
macro_mw.fakeregfile_64x64 = 2.0

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins; each enters reset synchronizers (mvu_reset_sync) in the domains it resets, which assert at once and release after two edges"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "with scan_mode at 1 the reset pins drive the logic directly, bypassing their synchronizers, so that the tester controls reset; both stay inactive while the chains shift"

# Register port: the latch that lets a core reset reach reg_ack and
# reg_rdata only while reg_clk is high
[[allow]]
what = "latch"
names = ["u_regport.u_core_reset_gate.u_latch"]
reason = "core_rst_n is asynchronous to reg_clk; the latch passes its reg_clk synchronizer's output to the gate on reg_ack and reg_rdata in the first half of each reg_clk cycle and holds it in the second, so that a core reset never changes those outputs as a register captures them"

# Register port: four-phase request and acknowledge handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_regport.request"]
reason = "request from reg_clk into core_clk through a two-flop synchronizer (mvu_sync)"

[[crossing]]
scheme = "synchroniser"
from = ["u_regport.acknowledge"]
reason = "acknowledge from core_clk into reg_clk through a two-flop synchronizer (mvu_sync)"

[[crossing]]
scheme = "qualified"
from = ["u_regport.hold_write", "u_regport.hold_address", "u_regport.hold_wdata"]
reason = "held access, loaded one reg_clk cycle before the request rises and kept until the acknowledge returns; core_clk captures it only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_regport.rdata_hold"]
reason = "read data, held in core_clk before the acknowledge rises and kept until the request falls; reg_clk captures it only once the synchronized acknowledge is seen"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the top's flops become scan flops after floorplan and are stitched into chains 32 to 39 after global placement; the RTL ties scan_out[39:32] low"
