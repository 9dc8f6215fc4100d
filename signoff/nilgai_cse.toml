include = "signoff/nilgai_cse.limits.toml"
design = "design.json"
# 128,000 instances, flat: every tool gets four times its usual time-out
patience = 4

[files]
synth = "build/flow/results/asap7/nilgai_cse/base/1_2_yosys.v"
odb = "build/flow/results/asap7/nilgai_cse/eco/6_final.odb"
gds = "build/flow/results/asap7/nilgai_cse/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/nilgai_cse.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/nilgai_cse.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement by the flow's own scan script; the RTL ties scan_out low"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "an AHB-Lite subordinate needs only HTRANS[1] to tell a transfer (NONSEQ, SEQ) from none (IDLE, BUSY); in the interface manual NONSEQ and SEQ start a transfer and IDLE and BUSY do not, which HTRANS[1] alone decides"

[[retimed]]
registers = ["u_regs.root_high"]
reason = "synthesis merges it with u_regs.key_word[0]: both load access_addr[2] under access_valid"

# clock-domain crossings between clk and hclk (specification, section "Clocks, resets and test"; interface
# manual, register access crossing)
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.irq", "u_sync.ack", "u_sync.echo", "u_sync.hold", "u_sync.request"]
reason = "single-bit levels and toggles, each into a two-flop synchronizer (cse_sync_cell) in the other domain"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.u_sync.meta"]
reason = "asynchronous core reset into its two-flop synchronizer in clk"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_fabric_reset.u_sync.meta"]
reason = "asynchronous fabric reset into its two-flop synchronizer in hclk"

[[crossing]]
scheme = "qualified"
from = ["u_sync.held_write", "u_sync.held_addr", "u_sync.held_wdata"]
to = ["u_sync.access_write", "u_sync.access_addr", "u_sync.access_wdata"]
reason = "held in hclk from the issue of an access until its answer; clk captures them on start, which follows from the request toggle through u_request_sync and one more stage"

[[crossing]]
scheme = "qualified"
from = ["u_sync.answer_rdata", "u_sync.answer_error"]
to = ["u_sync.fabric_rdata", "u_sync.fabric_error"]
reason = "held in clk from the answer until the next request; hclk captures them when the ack toggle, through u_ack_sync, matches the request"
