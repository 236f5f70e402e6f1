include = "signoff/ddp.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/sky130hd/ddp/base/1_2_yosys.v"
odb = "build/flow/results/sky130hd/ddp/base/6_final.odb"
gds = "build/flow/results/sky130hd/ddp/base/6_final.gds"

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
hold = { scan_en = 0 }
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
