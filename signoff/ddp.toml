include = "signoff/ddp.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/sky130hd/ddp/base/1_2_yosys.v"
odb = "build/flow/results/sky130hd/ddp/base/6_final.odb"
gds = "build/flow/results/sky130hd/ddp/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["sdc/ddp.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/ddp.sdc"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "aresetn"]
modes = ["func"]
reason = "asynchronous reset pins, each sampled by the two-flop synchronizer of its own domain, which synchronizes assertion and release"

[[crossing]]
scheme = "other"
from = ["rst_n", "aresetn"]
modes = ["shift"]
reason = "in test mode ddp_reset_sync passes the raw reset pins to the flops' clears, so the tester controls reset directly"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are inserted by the flow; the RTL carries the scan ports with outputs tied low"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp*", "s_axi_rresp*"]
reason = "every access completes with OKAY, as the interface chapter specifies"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32-bit words, so the byte offset within a word is ignored"

[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

[[allow]]
what = "latch"
names = ["scan_lockup_latch"]
reason = "the lockup latch that joins the aclk flops at the head of chain 0 to the clk flops behind them"

[[timing.macro_pin]]
name = ["u_label/u_line_labels/u_macro/addr0*", "u_label/u_line_labels/u_macro/wmask0*",
        "u_label/u_feat_*/u_macro/addr0*", "u_label/u_feat_*/u_macro/addr1*", "u_label/u_feat_*/u_macro/wmask0*",
        "u_record_queue/u_queue_*/u_macro/addr0*", "u_record_queue/u_queue_*/u_macro/wmask0*"]
reason = "the SRAM Liberty sets 0.04 ns on address and mask pins, which no kit cell reaches at their 6.9 fF; each switching pin has a buf_16 just outside the halo and is held to the SDC's limit"
