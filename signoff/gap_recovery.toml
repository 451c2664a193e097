# gap_recovery sign-off configuration
include = ["signoff/gap_recovery.limits.toml", "signoff/gap_recovery.bumps.toml"]
design = "design.json"
patience = 4

# the final database; -D stage=4_cts reads an earlier one while the flow runs
[vars]
stage = "6_final"

[files]
synth = "build/flow/results/asap7/gap_recovery/base/1_2_yosys.v"
odb = "build/flow/results/asap7/gap_recovery/base/$stage.odb"
gds = "build/flow/results/asap7/gap_recovery/base/6_final.gds"

# seven-metal technology first, then the cells that the flow places
[platform]
lef = [
  "build/platform/asap7_m7/lef/asap7_tech_1x_201209.lef",
  "build/platform/asap7_m7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "build/platform/asap7_m7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]

# the kit's corners, extracted with the seven-metal rules
[[corner]]
name = "SS"
rcx = "build/platform/asap7_m7/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "build/platform/asap7_m7/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "build/platform/asap7_m7/rcx_patterns.rules"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan chains in shift mode, at half the shift period
[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_ring_in", "scan_ring_out"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# every port: the block's driver and load
[[timing.port]]
name = "*"
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*", "scan_ring_in", "scan_ring_out"]
stage = "layout"
reason = "the flow swaps every flop but those with an asynchronous clear (the reset synchronizers and the port registers that fall as soon as the reset is asserted) for a scan flop and stitches the chains after synthesis"

# scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the scan stitch puts a latch that is open while its clock is low on each chain link between two clock gates' branches, clocked from the launching flop's branch, so that the shifted bit holds for half a cycle; it feeds only the next flop's scan input"

# bits that the formats fix
[[allow]]
what = "constant_output"
names = ["out_tkeep[0]"]
reason = "tkeep is contiguous from bit 0 and never zero, so its bit 0 is always high"

[[allow]]
what = "constant_output"
names = ["rewind_data[14]", "rewind_data[15]"]
reason = "the request kind is 1 or 2, so its two upper bits are always low"

[[allow]]
what = "constant_output"
names = ["snap_data[11]", "snap_data[15]"]
reason = "the escalation reason is 1 to 4 and the retry count is three bits wide, so their top bits are always low"

[[allow]]
what = "unread_input"
names = ["feed_tkeep[0]", "fill_tkeep[0]"]
reason = "tkeep is contiguous from bit 0 and never zero, so bit 0 carries no information and is not read"

# ring bridge handshake, both directions
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request_q"]
reason = "the ring's request, held high until the acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.ack_q", "u_bridge.core_ready_q"]
reason = "the core's acknowledge and its registered ready, each held until the other side answers"

# ring bridge data, stable while the handshake that qualifies it is in flight
[[crossing]]
scheme = "qualified"
from = ["u_ring.req_op", "u_ring.req_address", "u_ring.req_wdata"]
reason = "the command is held from the request until the acknowledge, and the core captures it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.ring_rdata", "u_bridge.ring_error"]
reason = "the result is written before the acknowledge rises, and the ring reads it on the synchronized acknowledge"

# resets, asserted at once and released through reset_sync
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset is released through its own two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in scan mode the resets reach the flops straight from their pins, which the tester holds still while it shifts"
