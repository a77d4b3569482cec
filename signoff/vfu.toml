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
reason = "both resets are asserted asynchronously and released through their two-stage vfu_reset_sync"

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

# scan lockup latches
[[allow]]
what = "latch"
names = ["u_slice*_scan_lockup_*"]
reason = "each scan chain enters a slice through a lockup latch, open while the core clock is low, because the slice's registers are clocked at the end of a tree of their own"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, the clock gates' test enables and the chains are added in the layout, where the chains are stitched by location; the RTL leaves scan_in unread and ties scan_out low"
