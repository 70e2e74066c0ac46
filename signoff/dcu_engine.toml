include = "signoff/dcu_engine.limits.toml"
design = "designs/dcu_engine.json"

[files]
synth = "build/dcu_engine/synth.v"
odb = "build/dcu_engine/final.odb"
gds = "build/dcu_engine/final.gds"

[[mode]]
name = "func"
sdc = ["flow/dcu_engine/func.sdc", "flow/dcu_engine/func_mode.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/dcu_engine/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# Port budgets, as in flow/dcu_engine/budgets.tcl
# Each earliest time here is the largest of the table's three corners.
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.075, 0.595]
output_ns = [-0.06, 0.23]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "eg_*"
modes = ["func"]
input_ns = [0.145, 0.555]
output_ns = [-0.07, 0.39]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.08, 0.44]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ring_rst_n"
modes = ["func"]
input_ns = [0.05, 0.785]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.035, 0.88]
output_ns = [-0.015, 0.68]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*[4]"
modes = ["func"]
input_ns = [0.055, 2.73]
output_ns = [0.05, 2.635]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.135, 0.565]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.135, 0.565]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.075, 0.605]
output_ns = [0.02, 0.395]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.075, 1.505]
output_ns = [-0.05, 1.14]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "eg_*"
modes = ["shift"]
input_ns = [0.145, 1.465]
output_ns = [-0.065, 1.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "core_rst_n"
modes = ["shift"]
input_ns = [0.08, 1.35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ring_rst_n"
modes = ["shift"]
input_ns = [0.05, 1.285]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.035, 1.38]
output_ns = [-0.015, 1.18]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*[4]"
modes = ["shift"]
input_ns = [0.055, 4.23]
output_ns = [0.05, 4.135]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.135, 1.475]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "test_mode"
modes = ["shift"]
input_ns = [0.135, 1.475]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.075, 4.335]
output_ns = [0.02, 4.13]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Scan is stitched in the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to SDFH and stitched into chains after placement"

# Register bridge of the ring node
# The handshake crosses both ways through two-stage dcu_sync chains.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_bridge.ring_req"]
reason = "request level of the four-phase handshake, ring to core, into u_req_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_bridge.core_ack"]
reason = "acknowledge level of the four-phase handshake, core to ring, into u_ack_sync"

# The core reset is seen in the ring domain only as a status, through u_core_reset_sync.
[[crossing]]
scheme = "reset"
from = ["core_reset_n"]
modes = ["func"]
reason = "the core pin flop's reset, synchronized into ring_clk by u_core_reset_sync so the ring side can answer status 1"

# Held buses, loaded only while the handshake keeps them still
[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_bridge.request_write", "u_ring_node.u_bridge.request_addr", "u_ring_node.u_bridge.request_wdata"]
to = ["u_ring_node.u_bridge.reg_write", "u_ring_node.u_bridge.reg_addr", "u_ring_node.u_bridge.reg_wdata"]
reason = "the request is held from before req rises until ack is seen, and the core copies it only on take, which follows u_req_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_bridge.answer_refused", "u_ring_node.u_bridge.answer_mapped", "u_ring_node.u_bridge.answer_rdata"]
to = ["u_ring_node.u_bridge.result_refused", "u_ring_node.u_bridge.result_mapped", "u_ring_node.u_bridge.done_rdata"]
reason = "the answer is held from the access until req falls, and the ring side captures it only once u_ack_sync shows ack"

# Test mode holds the resets inactive at the top, ahead of the engine's pins.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the engine keeps the pin for the interface, but its resets arrive already held by the top in test mode, so nothing inside reads it"
