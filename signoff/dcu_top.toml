include = ["signoff/dcu_top.limits.toml", "flow/dcu_top/power_sources.toml"]
design = "designs/dcu_top.json"

[files]
synth = "build/dcu_top/synth.v"
odb = "build/dcu_top/final.odb"
gds = "build/dcu_top/final.gds"

[[mode]]
name = "func"
sdc = ["flow/dcu_top/func.sdc", "flow/dcu_top/func_mode.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/dcu_top/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# Views and layout of the routed engine; its RTL stands in the design's files
[[macro]]
name = "dcu_engine"
lef = "build/dcu_top/views/dcu_engine.lef"
lib = { slow = "build/dcu_top/views/dcu_engine_SS.lib", typical = "build/dcu_top/views/dcu_engine_TT.lib", fast = "build/dcu_top/views/dcu_engine_FF.lib" }
gds = "build/dcu_engine/final.gds"

# Design rules inside the RTL
# The checkers bind to the bridges, the kit's clock gates and the FIFO register
# files. The design's bench must not reach inside dut, so they run as a bench
# of their own. The mutants' netlist keeps only the cells' and macros' names.
[[extra_bench]]
top = "dcu_tb"
files = ["tb/dcu_tb.sv", "tb/dcu_tb_rules.sv"]
inc = ["tb"]
plusargs = ["+test=mix", "+test=ring"]

# Test pins in the functional mode: 20% of the core period at the pin
[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.1777]

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 0.1777]

# Ring scan chains in the functional mode, as the ring ports
[[timing.port]]
name = "scan_*[4]"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_*[9]"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_*[14]"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_*[19]"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_*[24]"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Core scan chains in the functional mode: 20% of the core period
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1777]
output_ns = [0.0, 0.1777]

[[timing.port]]
name = "ring_in_ready"
modes = ["func"]
output_ns = [0.0, 2.0]

# Functional ports while shifting
[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

# Scan is stitched in the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to SDFH and stitched into chains after placement"

# Reset pins
# Each asynchronous pin enters its own dcu_sync chain in u_reset, three stages
# on core_clk and two on ring_clk, ahead of the test_mode gate.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "the asynchronous reset pins, each synchronized in u_reset before the test_mode gate and the distribution pipeline"

# Register bridge of the ring node
# The handshake crosses both ways through two-stage dcu_sync chains.
[[crossing]]
scheme = "synchroniser"
from = ["u_node.u_bridge.ring_req"]
reason = "request level of the four-phase handshake, ring to core, into u_req_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_node.u_bridge.core_ack"]
reason = "acknowledge level of the four-phase handshake, core to ring, into u_ack_sync"

# The core reset is seen in the ring domain only as a status, through u_core_reset_sync.
[[crossing]]
scheme = "reset"
from = ["u_reset.top_core_rst_n"]
modes = ["func"]
reason = "the top's core reset from u_reset, synchronized into ring_clk by u_core_reset_sync so the ring side can answer status 1"

# Held buses, loaded only while the handshake keeps them still
[[crossing]]
scheme = "qualified"
from = ["u_node.u_bridge.request_write", "u_node.u_bridge.request_addr", "u_node.u_bridge.request_wdata"]
to = ["u_node.u_bridge.reg_write", "u_node.u_bridge.reg_addr", "u_node.u_bridge.reg_wdata"]
reason = "the request is held from before req rises until ack is seen, and the core copies it only on take, which follows u_req_sync"

[[crossing]]
scheme = "qualified"
from = ["u_node.u_bridge.answer_refused", "u_node.u_bridge.answer_mapped", "u_node.u_bridge.answer_rdata"]
to = ["u_node.u_bridge.result_refused", "u_node.u_bridge.result_mapped", "u_node.u_bridge.done_rdata"]
reason = "the answer is held from the access until req falls, and the ring side captures it only once u_ack_sync shows ack"

