include = ["signoff/line_monitor.limits.toml", "signoff/line_monitor.sources.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/synth/line_monitor.v"
def = "build/flow/final/line_monitor.def"
gds = "build/flow/final/line_monitor.gds"

[[mode]]
name = "func"
sdc = ["constraints/line_monitor.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/line_monitor_shift.sdc"]

# scan shift budgets, a fifth of the 10 ns shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# hresetn rises synchronously to hclk from a flop at the top, as the integration notes state
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 0.5]

# scan ports in functional mode, where scan_en holds the chains still
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]

[[macro]]
name = "fakeregfile_64x64"
lib = { typical = "build/platform/lib/fakeregfile_64x64.lib" }
model = ["memories/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
lib = { typical = "build/platform/lib/fakeram_256x64.lib" }
model = ["memories/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL drives scan_out low and leaves scan_in unread"

[power]
workload = "test=workload"

[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "htrans[0]"]
reason = "the slave answers every burst as single transfers, NONSEQ and SEQ alike, and ignores protection, as the interface states"

# asynchronous assertion of each synchronized reset reaches the port flops at once, release comes from the second stage
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_capture.u_label_input.lbl_ready", "u_capture.u_symbol_input.sym_ready", "u_core_reset.stage1", "u_core_reset.stage2"]
reason = "the pin clears the core reset synchronizer at once, and its output clears the link ready flops; release comes from the second stage on core_clk"

[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_ahb.hreadyout", "u_ahb.hresp", "u_ahb.transfer_held", "u_bus_reset.stage1", "u_bus_reset.stage2"]
reason = "the pin clears the bus reset synchronizer, the AHB-Lite response flops and the held-transfer flag at once; AHB-Lite releases it synchronously to hclk, which the SDC times as a bus input, and the rest of the bus domain leaves reset from the synchronizer's second stage"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.br_req", "u_core_regs.br_ack", "u_core_regs.event_toggle"]
reason = "bridge request and acknowledge levels and the event toggles, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage2"]
reason = "the core domain's synchronized reset, seen in the hclk domain through a two-flop synchronizer as core_active"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.br_write", "u_ahb.br_wdata", "u_ahb.br_addr"]
to = ["u_core_regs.access_write", "u_core_regs.access_wdata", "u_core_regs.access_addr"]
reason = "request fields held stable while br_req is high and taken by the core side only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.br_rdata"]
to = ["u_ahb.hrdata"]
reason = "read data held stable while br_ack is high and taken by the hclk side only after the synchronized acknowledge"

# the synchronized core reset is the synchronous reset of every core flop and holds the clock gates open
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["func"]
reason = "reset assertion reaches the synchronous resets and the clock-gate enables of the core domain asynchronously through the synchronizer's cleared stages; every flop is held in reset for at least 32 cycles, so the first edge after assertion may resolve either way, and an ICG enable that changes while the clock is high only acts at the next rising edge"

[[crossing]]
scheme = "other"
from = ["hresetn"]
modes = ["func"]
reason = "reset assertion reaches the synchronous resets of the bus domain asynchronously through the synchronizer's cleared stages; every flop is held in reset for at least 8 cycles, so the first edge after assertion may resolve either way"
