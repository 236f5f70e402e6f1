include = "signoff/ddp.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/sky130hd/ddp/base/1_2_yosys.v"
odb = "build/flow/results/sky130hd/ddp/strip_eco/6_final.odb"
gds = "build/flow/results/sky130hd/ddp/strip_eco/6_final.gds"

# The reduced outline is an ECO on the base's final database: its logic and
# pin order stay as they are, while buffering, sizing, placement, clock tree
# and routing are redone.
[frozen]
start = "build/flow/results/sky130hd/ddp/base_eco/6_final.odb"
keep = ["logic", "pin_order"]
reason = "the south neighbour takes a strip along the south edge after the netlist freeze; the logic is frozen"

# Die area at 48% starting utilization: the base's die (2,491.36 x
# 1,569.44 um) less the strip of 89.76 um that eco/strip.tcl derives from
# the base's floorplan of ff3eafe.
[[goal]]
figure = "die_area_um2"
max = 3686416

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

[[allow]]
what = "constant_output"
names = ["s_axi_rdata[24]", "s_axi_rdata[25]", "s_axi_rdata[26]", "s_axi_rdata[27]",
         "s_axi_rdata[28]", "s_axi_rdata[29]", "s_axi_rdata[30]", "s_axi_rdata[31]"]
reason = "no register has a field in bits 31 to 24, and the interface chapter's register map reads unlisted bits as 0"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]",
         "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[3]"]
reason = "no register has a field in bits 31 to 24, so writes to that byte and its strobe are ignored, as the interface chapter says"

[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
# The chip's grid feeds the block only where its met5 straps cross the block
# edge, so each strap is fed at its two ends. scripts/power_sources.tcl
# writes the lists below from the reduced outline's floorplan.
sources.VDD = [
  ["met5", 10.92, 127.84],
  ["met5", 10.92, 155.04],
  ["met5", 10.92, 182.24],
  ["met5", 10.92, 209.44],
  ["met5", 10.92, 236.64],
  ["met5", 10.92, 263.84],
  ["met5", 10.92, 291.04],
  ["met5", 10.92, 318.24],
  ["met5", 10.92, 345.44],
  ["met5", 10.92, 372.64],
  ["met5", 10.92, 399.84],
  ["met5", 10.92, 427.04],
  ["met5", 10.92, 454.24],
  ["met5", 10.92, 481.44],
  ["met5", 10.92, 508.64],
  ["met5", 10.92, 535.84],
  ["met5", 10.92, 563.04],
  ["met5", 10.92, 590.24],
  ["met5", 10.92, 617.44],
  ["met5", 10.92, 644.64],
  ["met5", 10.92, 671.84],
  ["met5", 10.92, 699.04],
  ["met5", 10.92, 726.24],
  ["met5", 10.92, 753.44],
  ["met5", 10.92, 780.64],
  ["met5", 10.92, 807.84],
  ["met5", 10.92, 835.04],
  ["met5", 10.92, 862.24],
  ["met5", 10.92, 889.44],
  ["met5", 10.92, 916.64],
  ["met5", 10.92, 943.84],
  ["met5", 10.92, 971.04],
  ["met5", 10.92, 998.24],
  ["met5", 10.92, 1025.44],
  ["met5", 10.92, 1052.64],
  ["met5", 10.92, 1079.84],
  ["met5", 10.92, 1107.04],
  ["met5", 10.92, 1134.24],
  ["met5", 10.92, 1161.44],
  ["met5", 10.92, 1188.64],
  ["met5", 10.92, 1215.84],
  ["met5", 10.92, 1243.04],
  ["met5", 10.92, 1270.24],
  ["met5", 10.92, 1297.44],
  ["met5", 10.92, 1324.64],
  ["met5", 10.92, 1351.84],
  ["met5", 10.92, 1379.04],
  ["met5", 10.92, 1406.24],
  ["met5", 10.92, 1433.44],
  ["met5", 10.92, 1460.64],
  ["met5", 10.92, 1487.84],
  ["met5", 10.92, 1515.04],
  ["met5", 10.92, 1542.24],
  ["met5", 2466.18, 127.84],
  ["met5", 2466.18, 155.04],
  ["met5", 2466.18, 182.24],
  ["met5", 2466.18, 209.44],
  ["met5", 2466.18, 236.64],
  ["met5", 2466.18, 263.84],
  ["met5", 2466.18, 291.04],
  ["met5", 2466.18, 318.24],
  ["met5", 2466.18, 345.44],
  ["met5", 2466.18, 372.64],
  ["met5", 2466.18, 399.84],
  ["met5", 2466.18, 427.04],
  ["met5", 2466.18, 454.24],
  ["met5", 2466.18, 481.44],
  ["met5", 2466.18, 508.64],
  ["met5", 2466.18, 535.84],
  ["met5", 2466.18, 563.04],
  ["met5", 2466.18, 590.24],
  ["met5", 2466.18, 617.44],
  ["met5", 2466.18, 644.64],
  ["met5", 2466.18, 671.84],
  ["met5", 2466.18, 699.04],
  ["met5", 2466.18, 726.24],
  ["met5", 2466.18, 753.44],
  ["met5", 2466.18, 780.64],
  ["met5", 2466.18, 807.84],
  ["met5", 2466.18, 835.04],
  ["met5", 2466.18, 862.24],
  ["met5", 2466.18, 889.44],
  ["met5", 2466.18, 916.64],
  ["met5", 2466.18, 943.84],
  ["met5", 2466.18, 971.04],
  ["met5", 2466.18, 998.24],
  ["met5", 2466.18, 1025.44],
  ["met5", 2466.18, 1052.64],
  ["met5", 2466.18, 1079.84],
  ["met5", 2466.18, 1107.04],
  ["met5", 2466.18, 1134.24],
  ["met5", 2466.18, 1161.44],
  ["met5", 2466.18, 1188.64],
  ["met5", 2466.18, 1215.84],
  ["met5", 2466.18, 1243.04],
  ["met5", 2466.18, 1270.24],
  ["met5", 2466.18, 1297.44],
  ["met5", 2466.18, 1324.64],
  ["met5", 2466.18, 1351.84],
  ["met5", 2466.18, 1379.04],
  ["met5", 2466.18, 1406.24],
  ["met5", 2466.18, 1433.44],
  ["met5", 2466.18, 1460.64],
  ["met5", 2466.18, 1487.84],
  ["met5", 2466.18, 1515.04],
  ["met5", 2466.18, 1542.24]
]
sources.VSS = [
  ["met5", 10.92, 114.24],
  ["met5", 10.92, 141.44],
  ["met5", 10.92, 168.64],
  ["met5", 10.92, 195.84],
  ["met5", 10.92, 223.04],
  ["met5", 10.92, 250.24],
  ["met5", 10.92, 277.44],
  ["met5", 10.92, 304.64],
  ["met5", 10.92, 331.84],
  ["met5", 10.92, 359.04],
  ["met5", 10.92, 386.24],
  ["met5", 10.92, 413.44],
  ["met5", 10.92, 440.64],
  ["met5", 10.92, 467.84],
  ["met5", 10.92, 495.04],
  ["met5", 10.92, 522.24],
  ["met5", 10.92, 549.44],
  ["met5", 10.92, 576.64],
  ["met5", 10.92, 603.84],
  ["met5", 10.92, 631.04],
  ["met5", 10.92, 658.24],
  ["met5", 10.92, 685.44],
  ["met5", 10.92, 712.64],
  ["met5", 10.92, 739.84],
  ["met5", 10.92, 767.04],
  ["met5", 10.92, 794.24],
  ["met5", 10.92, 821.44],
  ["met5", 10.92, 848.64],
  ["met5", 10.92, 875.84],
  ["met5", 10.92, 903.04],
  ["met5", 10.92, 930.24],
  ["met5", 10.92, 957.44],
  ["met5", 10.92, 984.64],
  ["met5", 10.92, 1011.84],
  ["met5", 10.92, 1039.04],
  ["met5", 10.92, 1066.24],
  ["met5", 10.92, 1093.44],
  ["met5", 10.92, 1120.64],
  ["met5", 10.92, 1147.84],
  ["met5", 10.92, 1175.04],
  ["met5", 10.92, 1202.24],
  ["met5", 10.92, 1229.44],
  ["met5", 10.92, 1256.64],
  ["met5", 10.92, 1283.84],
  ["met5", 10.92, 1311.04],
  ["met5", 10.92, 1338.24],
  ["met5", 10.92, 1365.44],
  ["met5", 10.92, 1392.64],
  ["met5", 10.92, 1419.84],
  ["met5", 10.92, 1447.04],
  ["met5", 10.92, 1474.24],
  ["met5", 10.92, 1501.44],
  ["met5", 10.92, 1528.64],
  ["met5", 10.92, 1555.84],
  ["met5", 2466.18, 114.24],
  ["met5", 2466.18, 141.44],
  ["met5", 2466.18, 168.64],
  ["met5", 2466.18, 195.84],
  ["met5", 2466.18, 223.04],
  ["met5", 2466.18, 250.24],
  ["met5", 2466.18, 277.44],
  ["met5", 2466.18, 304.64],
  ["met5", 2466.18, 331.84],
  ["met5", 2466.18, 359.04],
  ["met5", 2466.18, 386.24],
  ["met5", 2466.18, 413.44],
  ["met5", 2466.18, 440.64],
  ["met5", 2466.18, 467.84],
  ["met5", 2466.18, 495.04],
  ["met5", 2466.18, 522.24],
  ["met5", 2466.29, 549.44],
  ["met5", 2466.29, 576.64],
  ["met5", 2466.29, 603.84],
  ["met5", 2466.29, 631.04],
  ["met5", 2466.29, 658.24],
  ["met5", 2466.29, 685.44],
  ["met5", 2466.29, 712.64],
  ["met5", 2466.29, 739.84],
  ["met5", 2466.29, 767.04],
  ["met5", 2466.29, 794.24],
  ["met5", 2466.29, 821.44],
  ["met5", 2466.29, 848.64],
  ["met5", 2466.29, 875.84],
  ["met5", 2466.29, 903.04],
  ["met5", 2466.29, 930.24],
  ["met5", 2466.29, 957.44],
  ["met5", 2466.29, 984.64],
  ["met5", 2466.29, 1011.84],
  ["met5", 2466.29, 1039.04],
  ["met5", 2466.29, 1066.24],
  ["met5", 2466.29, 1093.44],
  ["met5", 2466.29, 1120.64],
  ["met5", 2466.29, 1147.84],
  ["met5", 2466.29, 1175.04],
  ["met5", 2466.29, 1202.24],
  ["met5", 2466.29, 1229.44],
  ["met5", 2466.29, 1256.64],
  ["met5", 2466.29, 1283.84],
  ["met5", 2466.29, 1311.04],
  ["met5", 2466.29, 1338.24],
  ["met5", 2466.29, 1365.44],
  ["met5", 2466.29, 1392.64],
  ["met5", 2466.29, 1419.84],
  ["met5", 2466.29, 1447.04],
  ["met5", 2466.29, 1474.24],
  ["met5", 2466.29, 1501.44],
  ["met5", 2466.29, 1528.64],
  ["met5", 2466.29, 1555.84]
]

[[allow]]
what = "latch"
names = ["scan_lockup_latch_*"]
reason = "lockup latches where a scan chain passes from one clock branch to another, one of them joining the aclk flops at the head of chain 0 to the clk flops behind them"

[[timing.macro_pin]]
name = ["u_label/u_line_labels/u_macro/addr0*", "u_label/u_line_labels/u_macro/wmask0*",
        "u_label/u_feat_*/u_macro/addr0*", "u_label/u_feat_*/u_macro/addr1*", "u_label/u_feat_*/u_macro/wmask0*",
        "u_record_queue/u_queue_*/u_macro/addr0*", "u_record_queue/u_queue_*/u_macro/wmask0*"]
reason = "the SRAM Liberty sets 0.04 ns on address and mask pins, which no kit cell reaches at their 6.9 fF; each switching pin has a buf_16 just outside the halo and is held to the SDC's limit"
