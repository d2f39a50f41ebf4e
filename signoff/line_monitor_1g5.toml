include = ["signoff/line_monitor_1g5.limits.toml", "signoff/line_monitor.sources.toml", "signoff/line_monitor.four_engines.toml"]
name = "line_monitor_1g5"
design = "$source/design.json"
patience = 3

# speed grade line_monitor_1g5: release 1.2's block at a core_clk period of 666 ps, a layout of its own; its source is
# the copy that make 1g5-src writes, fed at release 1.2's points (signoff/line_monitor.sources.toml)
[vars]
source = "build/1g5/src"
synth = "build/1g5/synth"
layout = "build/1g5/flow/final"

[files]
synth = "$synth/line_monitor.v"
def = "$layout/line_monitor_1g5.def"
gds = "$layout/line_monitor_1g5.gds"

# the grade's functional constraints; the rest of this file is the four-engine block's common settings
# (signoff/line_monitor.common.toml), repeated here so that the grade changes no file of the released products
[[mode]]
name = "func"
sdc = ["1g5/constraints/line_monitor_1g5.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/line_monitor_shift.sdc"]

# scan shift budgets, a fifth of the 10 ns shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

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

# coverage arms that no input reaches
[[coverage.exclude]]
module = "dither_tracker"
text = ["assign guard_length = (cfg_guard < GUARD_MIN) ? GUARD_MIN : cfg_guard;"]
reason = "cfg_guard comes only from core_regs, which raises a GUARD below 1,024 to 1,024 (cfg_guard = (guard[15:10] == 6'd0) ? 16'd1024 : guard), so cfg_guard < GUARD_MIN never holds; the labels run writes GUARD = 100 and sees the guard act as 1,024 cycles"

[[coverage.exclude]]
module = "drain_sequencer"
text = ["default: begin"]
reason = "link_state is two bits and is only ever assigned LINK_IDLE, LINK_SKIP or LINK_DRAIN (0, 1, 2), LINK_IDLE at reset, so the code 3 never occurs"

[[coverage.exclude]]
module = "sweep_sequencer"
text = ["default: begin"]
reason = "state is a three-bit enum that is only ever assigned its five members, CLEAR at reset, so the codes 5 to 7 never occur"

[[coverage.exclude]]
module = "fit_sequencer"
text = ["5'd8: special_value = h_value;", "default: special_value = 32'h0000_0000;"]
reason = "ir_source_a, _b and _c are reset to 0 or loaded from the fit_program ROM alone, and no ROM word names special source 8 or any above 18 (decoding the 402 words gives sources 0 to 7 and 9 to 18)"

[[coverage.exclude]]
module = "fit_sequencer"
text = ["4'd5: predicate_true = three_level;"]
reason = "ir_predicate is reset to 0 or loaded from the fit_program ROM alone, and no ROM word uses predicate 5 (decoding the 402 words gives predicates 0 to 4 and 6 to 9)"

[[coverage.exclude]]
module = "fit_sequencer"
text = ["if ((slot_check[0] == 2'd1) && not_finite) begin"]
reason = "check 1 is set only on gmi, avg_step and avg_next in the ROM; GMI = 4 - PENALTY / SAMPLES / 256 lies between 4 - 4 x 5909 / 256 and 4, since a sample adds at most four table entries of at most 5,909 and a valid half-period's accumulators do not wrap, and avg starts at 0 after a reset or FIT_CLEAR and moves by weights of 2^-AVG_SHIFT, so none of the three is ever infinite or NaN"
