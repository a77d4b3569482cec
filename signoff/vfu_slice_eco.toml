include = "signoff/vfu_slice.limits.toml"
design = "build/revision_b/signoff/vfu_slice_design.json"

# Revision B's RTL and bench are the patched copy that make eco-tree writes.
# Its synthesis runs in that copy; the layout ECO (make slice-sat-eco) writes
# its database in the partition's flow variant sat.
[files]
synth = "build/revision_b/build/vfu_slice/results/asap7/vfu_slice/base/1_2_yosys.v"
odb = "build/vfu_slice/results/asap7/vfu_slice/sat/6_final.odb"
gds = "build/vfu_slice/results/asap7/vfu_slice/sat/6_final.gds"

# revision A's routed layout, which the ECO changes in place
[frozen]
start = "build/vfu_slice/results/asap7/vfu_slice/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# The frozen check does not count filler cells. The excepted cells are the
# ECO's flops: the five spare flops renamed into the saturation chain leave
# under their spare names (placement and clock tree) and join the clock tree
# under their register names, and the three control flops that revision A's
# synthesis removed join clock leaves beside their neighbours.
except = ["spare_lane1_flop0", "spare_lane1_flop1", "spare_lane1_flop2", "spare_lane1_flop3", "spare_lane3_flop0",
  "u_ctrl.sat_pipe*1*$_DFF_P_", "u_ctrl.sat_pipe*2*$_DFF_P_", "u_ctrl.sat_pipe*3*$_DFF_P_", "u_ctrl.sat_pipe*4*$_DFF_P_",
  "u_ctrl.pack_sat$_DFF_P_", "u_ctrl.sat$_DFF_P_", "u_ctrl.lane_fields_s0*0*$_DFF_P_", "u_ctrl.lane_fields_s1*0*$_DFFE_PP_"]
reason = "revision B's saturation chain: spare flops renamed to u_ctrl.sat_pipe[1] to [4] and u_ctrl.pack_sat keep their sites and clock leaves under their register names, and u_ctrl.sat, lane_fields_s0[0] and lane_fields_s1[0] are new flops on existing clock leaves (the saturation ECO's plan, Clock leaves and scan chains)"

# the ECO's size: at most 3% of revision A's logic instances added (1,541 of
# 51,372, read by the ECO before it starts), and none moved
[[goal]]
figure = "cells_added"
max = 1541

[[goal]]
figure = "cells_moved"
max = 0

[[mode]]
name = "func"
sdc = ["constraints/vfu_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vfu_slice.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["build/revision_b/rtl/models/fakeram_256x128.sv"]

# the top's memories, for the testbench that tests the slice where it stands
[[macro]]
name = "fakeram7_128x64"
model = ["build/revision_b/rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["build/revision_b/rtl/models/fakeram7_64x256.sv"]

# port budgets from the split of boundary paths between the levels

# drive and load of every port, as at the top
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# scan ports
[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# operation word, reset and load data, launched by the top's flops
[[timing.port]]
name = ["op_*", "wr_data*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.700]

# store data and saved generators, captured by the top's flops
[[timing.port]]
name = ["rd_data*"]
modes = ["func"]
output_ns = [0.0, 0.700]

# every other port while shifting
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# inputs kept for later use
[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "scan_mode is kept so that the slice has the top's scan controls, and the slice has no reset synchronizer for it to bypass"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and the chains are added in the layout, where the chains are stitched by location; the RTL leaves scan_in unread and ties scan_out low, and its clock gates take scan_en as their test enable"
