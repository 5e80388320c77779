include = ["signoff/almandine_iotlb_b0.limits.toml", "signoff/almandine_iotlb.power.toml"]
design = "eco/b1/design.json"

# The ECO's folder holds the B0 layout that it started from under start/. Another
# folder is judged with -D b1=FOLDER.
[vars]
b1 = "build/b1"

[files]
synth = "build/b1/synth/almandine_iotlb.v"
def = "$b1/9_final.def"
gds = "$b1/9_final.gds"

# ECO
# Metal only. Every cell, fill included, stands as in B0. The new connections reach the
# cells' pins on M1 and take long wires up to M7, so M1 to M7 and V1 to V6 change
# (the ECO's layer report names them); the layers held here, the grid's and the
# cells' own, must not.
[frozen]
start = "$b1/start/9_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V0", "V7", "M8", "V8", "M9"]

# The ECO connects about 110 nets, old and new; the router may move a few neighbours.
[[goal]]
figure = "nets_rerouted"
max = 150

# MODES
[[mode]]
name = "func"
sdc = ["constraints/b0/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/b0/scan_shift.sdc"]

# PORT BUDGETS
# Shift runs every port at the same shares of its 10 ns clocks as in function.
[[timing.port]]
name = "lk*"
modes = ["scan_shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "wf_*"
modes = ["scan_shift"]
input_pct = [0, 35]
output_pct = [0, 35]

[[timing.port]]
name = "cmd_*"
modes = ["scan_shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "cpl_*"
modes = ["scan_shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "ring_*"
modes = ["scan_shift"]
input_pct = [0, 45]
output_pct = [0, 45]

# The tester's scan pins get half of their domain's period in either mode.
[[timing.port]]
name = "scan_*"
input_pct = [0, 50]
output_pct = [0, 50]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps flops for scan flops and stitches the chains by location after global placement"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["lk0_req_iova[0]", "lk0_req_iova[1]", "lk0_req_iova[2]", "lk0_req_iova[3]", "lk0_req_iova[4]", "lk0_req_iova[5]", "lk0_req_iova[6]", "lk0_req_iova[7]", "lk0_req_iova[8]", "lk0_req_iova[9]", "lk0_req_iova[10]", "lk0_req_iova[11]",
         "lk1_req_iova[0]", "lk1_req_iova[1]", "lk1_req_iova[2]", "lk1_req_iova[3]", "lk1_req_iova[4]", "lk1_req_iova[5]", "lk1_req_iova[6]", "lk1_req_iova[7]", "lk1_req_iova[8]", "lk1_req_iova[9]", "lk1_req_iova[10]", "lk1_req_iova[11]"]
reason = "a lookup translates the page number, so the page offset bits 11 to 0 are not used"

[[allow]]
what = "unread_input"
names = ["wf_iova[0]", "wf_iova[1]", "wf_iova[2]", "wf_iova[3]", "wf_iova[4]", "wf_iova[5]", "wf_iova[6]", "wf_iova[7]", "wf_iova[8]", "wf_iova[9]", "wf_iova[10]", "wf_iova[11]",
         "wf_iova[57]", "wf_iova[58]", "wf_iova[59]", "wf_iova[60]", "wf_iova[61]", "wf_iova[62]", "wf_iova[63]"]
reason = "a fill stores only IOVA bits 56 to 12, so bits 63 to 57 and 11 to 0 are not used"

[[allow]]
what = "unread_input"
names = ["cmd_data[121]", "cmd_data[122]", "cmd_data[123]", "cmd_data[124]", "cmd_data[125]", "cmd_data[126]", "cmd_data[127]"]
reason = "descriptor bits 127 to 121 are reserved and ignored by the specification"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.release_stage", "u_core_reset.rst"]
reason = "Core reset pin, asynchronous by the specification. It sets both flops of reset_sync asynchronously and is released through them on clk."

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.release_stage", "u_ring_reset.rst"]
reason = "Ring reset pin, asynchronous by the specification. It sets both flops of reset_sync asynchronously and is released through them on ring_clk."

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_handshake.req", "u_ring.u_config_regs.count_enable"]
gated_by = ["u_core_reset.rst"]
reason = "Counter request of the four-phase handshake and the CONTROL count_enable level, each through sync_2ff on clk, which the core reset clears."

[[crossing]]
scheme = "synchroniser"
from = ["u_counters.u_handshake.ack", "u_core_reset.rst"]
gated_by = ["u_ring_reset.rst"]
reason = "Acknowledge of the four-phase handshake and the core's synchronized reset (STATUS core_in_reset), each through sync_2ff on ring_clk, which the ring reset clears."

[[crossing]]
scheme = "qualified"
from = ["u_ring.ring_req_index", "u_ring.ring_req_clear"]
reason = "Held stable by the ring node while ring_req is high. The core takes them on the start pulse decoded from the synchronized request."

[[crossing]]
scheme = "qualified"
from = ["u_counters.core_snapshot"]
reason = "Written in the cycle that core_ack rises and held until the next request, which cannot begin before the ring has dropped ring_req. The ring takes it into its response register when the synchronized acknowledge is seen."

# The ECO builds CONTROL bit 1 from the ring-domain spare flop beside the ring node
# (spare_g01_sdfh0, by the ECO's plan report), and the synchronizer from two clk spare
# flops, each with a NOR2 of the core reset.
[[crossing]]
scheme = "synchroniser"
from = ["spare_g01_sdfh0"]
gated_by = ["u_core_reset.rst"]
reason = "CONTROL sweep_miss level (u_ring.u_config_regs.sweep_miss in the RTL), through a two-stage synchronizer on clk (u_sweep_miss_sync in the RTL), which the core reset clears."
