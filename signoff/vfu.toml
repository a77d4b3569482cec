include = "signoff/vfu.limits.toml"
design = "design.json"

# stage = "3_place" judges the placed database while the layout is not routed
[vars]
stage = "6_final"

[files]
synth = "build/vfu/results/asap7/vfu/base/1_2_yosys.v"
odb = "build/vfu/results/asap7/vfu/base/$stage.odb"
gds = "build/vfu/results/asap7/vfu/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vfu.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vfu.sdc"]

# memories
[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

# hardened slice, with views of the slice's own layout, one corner a session
[[macro]]
name = "vfu_slice"
lef = "build/vfu_slice/views/vfu_slice.lef"
gds = "build/vfu_slice/results/asap7/vfu_slice/base/6_final.gds"
lib = { slow = "build/vfu_slice/views/vfu_slice_slow.lib", typical = "build/vfu_slice/views/vfu_slice_typical.lib", fast = "build/vfu_slice/views/vfu_slice_fast.lib" }

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through their two-stage vfu_reset_sync; either also clears handshake_caught_q at once, which the apb half of the count handshake reads only through the two-stage vfu_sync u_handshake_reset_sync, so that its request, completion and abort see a core reset at the same pclk edge"

# the count handshake's apb half resets its core half
[[crossing]]
scheme = "reset"
from = ["u_handshake_reset_sync.q"]
modes = ["func"]
reason = "the apb half's synchronized reset of the count handshake resets its core half at once and is released into the core clock through the two-stage vfu_reset_sync u_core_handshake_reset"

# apb domain into the core domain
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request_q", "u_apb.ctrl_hold_q"]
reason = "the count request and CTRL.HOLD enter the core clock through two-stage vfu_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb.count_select_q"]
to = ["u_apb.count_hold_q"]
reason = "the select is held from the apb side while the request is up; the holding register loads only in the first cycle of the synchronized request"

# core domain into the apb domain
[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.stage2_q", "u_apb.acknowledge_q", "u_apb.u_hold_sync.q", "u_apb.queue_empty_q"]
reason = "core reset state, the count acknowledge, the hold seen by the core and the queue state enter pclk through two-stage vfu_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb.count_hold_q"]
to = ["u_apb.apb_rdata"]
reason = "the held count stays still while the acknowledge is up; the read data register, named after apb_rdata, takes it only after the synchronized acknowledge"

# apb inputs that no register reads
[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]", "apb_wdata[1]", "apb_wdata[2]", "apb_wdata[3]", "apb_wdata[4]", "apb_wdata[5]", "apb_wdata[6]", "apb_wdata[7]", "apb_wdata[8]", "apb_wdata[9]", "apb_wdata[10]", "apb_wdata[11]", "apb_wdata[12]", "apb_wdata[13]", "apb_wdata[14]", "apb_wdata[15]", "apb_wdata[16]", "apb_wdata[17]", "apb_wdata[18]", "apb_wdata[19]", "apb_wdata[20]", "apb_wdata[21]", "apb_wdata[22]", "apb_wdata[23]", "apb_wdata[24]", "apb_wdata[25]", "apb_wdata[26]", "apb_wdata[27]", "apb_wdata[28]", "apb_wdata[29]", "apb_wdata[30]", "apb_wdata[31]"]
reason = "accesses are word-aligned, so the two low address bits are ignored, and CTRL.HOLD in bit 0 is the only writable bit, so the other write-data bits are ignored, as the register table of the interface manual gives"

# scan lockup latches
[[allow]]
what = "latch"
names = ["scan_link", "scan_top_lockup_*"]
reason = "a scan chain passes from one slice to the next, and from the last slice to the top's own flops, through a lockup latch open while the core clock is low, because each slice's registers are clocked at the end of a tree of their own; the latches between slices are in the RTL (their outputs are scan_link), the last one is added in the layout"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and the top's part of each chain are added in the layout, where the top's flops are stitched by location after the last slice; the RTL runs each chain through the slices, with lockup latches between them, and the layout moves scan_out from the last slice to the top's last flop"
