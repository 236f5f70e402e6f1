# MODE
# Sign-off sets SIGNOFF_MODE to func or shift. The implementation flow sets
# neither and times the functional clocks with scan_en free, so that the shift
# paths get hold repair as well.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift flow}} {
  error "sdc/ddp.sdc: unknown mode $mode"
}

# CLOCKS
if {$mode eq "shift"} {
  set clk_period 50.0
  set aclk_period 50.0
} else {
  set clk_period 12.5
  set aclk_period 25.0
}
create_clock -name clk -period $clk_period [get_ports clk]

# aclk is divided outside the block from the source of clk and rises with
# every other rising edge of clk, so both are created with edges at time 0 and
# every path between them is timed.
create_clock -name aclk -period $aclk_period -waveform [list 0 [expr {$aclk_period / 2}]] [get_ports aclk]

set_clock_uncertainty -setup 0.375 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TEST CONTROLS
# Functional mode holds scan_en and test_mode low, which deselects the scan
# inputs of every flip-flop and the reset bypass of ddp_reset_sync.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# The flow holds test_mode low as well. It is static during a test, and left
# free it would time the reset bypass as an 80 MHz path from the pins to every
# flip-flop's clear and to the clock gate enables. Shift mode times the bypass
# at the tester's rate.
if {$mode eq "flow"} {
  set_case_analysis 0 [get_ports test_mode]
}

# Shift mode holds scan_en and test_mode high, so every flip-flop takes its scan
# input and every clock gate is open.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# OCV
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have only a typical view, so their own delays get 10%.
set sram_cells [get_lib_cells {*/sky130_sram_1kbyte_1rw1r_32x256_8 */sky130_sram_2kbyte_1rw1r_32x512_8}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# ELECTRICAL LIMITS
# The SRAM address and mask pins carry 0.04 ns in their Liberty, which no cell
# of the kit reaches at 6.9 fF. Each gets a buf_16 at its halo edge and is held
# to this limit instead. OpenSTA takes the limit only for the whole design, so
# it is the SRAM library's own default for its other inputs.
set_max_transition 0.5 [current_design]

# PORT GROUPS
set pixel_inputs  [get_ports {pix_valid pix_ch0[*] pix_ch1[*] pix_ch2[*] pix_eol pix_eos}]
set pixel_outputs [get_ports pix_ready]
set record_inputs  [get_ports rec_ready]
set record_outputs [get_ports {rec_valid rec_data[*]}]
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
                           s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready
                            s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set test_outputs [get_ports scan_out[*]]
set resets [get_ports {rst_n aresetn}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
# The pixel link's lighter load holds for the functional budgets only.
set pixel_load [expr {$mode eq "shift" ? 0.020 : 0.010}]
set_load $pixel_load [concat $pixel_inputs $pixel_outputs]
set_load 0.020 [concat $record_inputs $record_outputs $axi_inputs $axi_outputs]
set_load 0.020 [concat $test_inputs $test_outputs $resets [get_ports {clk aclk irq}]]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set at_clk [at_mean_arrival clk]
set at_aclk [at_mean_arrival aclk]

# SHIFT MODE
# Every port is timed against its own clock with half the shift period.
if {$mode eq "shift"} {
  set half_clk [expr {$clk_period / 2}]
  set half_aclk [expr {$aclk_period / 2}]
  set clk_inputs [concat $pixel_inputs $record_inputs $test_inputs [get_ports rst_n]]
  set clk_outputs [concat $pixel_outputs $record_outputs $test_outputs]
  set aclk_inputs [concat $axi_inputs [get_ports aresetn]]
  set aclk_outputs [concat $axi_outputs [get_ports irq]]

  set_input_delay {*}$at_clk -max $half_clk $clk_inputs
  set_input_delay {*}$at_clk -min 0.0 $clk_inputs
  set_output_delay {*}$at_clk -max $half_clk $clk_outputs
  set_output_delay {*}$at_clk -min 0.0 $clk_outputs

  set_input_delay {*}$at_aclk -max $half_aclk $aclk_inputs
  set_input_delay {*}$at_aclk -min 0.0 $aclk_inputs
  set_output_delay {*}$at_aclk -max $half_aclk $aclk_outputs
  set_output_delay {*}$at_aclk -min 0.0 $aclk_outputs
} else {
  # PIXEL LINK
  set_input_delay {*}$at_clk -max 4.4 $pixel_inputs
  set_input_delay {*}$at_clk -min 0.0 $pixel_inputs
  set_output_delay {*}$at_clk -max 4.4 $pixel_outputs
  set_output_delay {*}$at_clk -min 0.0 $pixel_outputs

  # RECORDS
  set_input_delay {*}$at_clk -max 6.2 $record_inputs
  set_input_delay {*}$at_clk -min 0.0 $record_inputs
  set_output_delay {*}$at_clk -max 6.2 $record_outputs
  set_output_delay {*}$at_clk -min 0.0 $record_outputs

  # AXI4-LITE
  set_input_delay {*}$at_aclk -max 11.0 $axi_inputs
  set_input_delay {*}$at_aclk -min 0.0 $axi_inputs
  set_output_delay {*}$at_aclk -max 11.0 $axi_outputs
  set_output_delay {*}$at_aclk -min 0.0 $axi_outputs

  # INTERRUPT
  set_output_delay {*}$at_aclk -max [expr {$aclk_period / 2}] [get_ports irq]
  set_output_delay {*}$at_aclk -min 0.0 [get_ports irq]

  # TEST PORTS
  # Chain 0 starts with the aclk flip-flops, the other chains with clk ones,
  # and every chain ends on a clk flip-flop.
  set clk_test_inputs [get_ports {scan_en test_mode scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
  set_input_delay {*}$at_clk -max [expr {$clk_period / 2}] $clk_test_inputs
  set_input_delay {*}$at_clk -min 0.0 $clk_test_inputs
  set_input_delay {*}$at_aclk -max [expr {$aclk_period / 2}] [get_ports scan_in[0]]
  set_input_delay {*}$at_aclk -min 0.0 [get_ports scan_in[0]]
  set_output_delay {*}$at_clk -max [expr {$clk_period / 2}] $test_outputs
  set_output_delay {*}$at_clk -min 0.0 $test_outputs

  # The flow leaves scan_en free only so that the shift paths get hold repair.
  # Its setup to every flip-flop and clock gate is a tester-rate path, which
  # shift mode times at 20 MHz, so the flow does not repair it at 80 MHz.
  if {$mode eq "flow"} {
    set_false_path -setup -from [get_ports scan_en]
  }

  # RESETS
  # rst_n and aresetn are asynchronous to the block and reach only the first
  # stage of ddp_reset_sync while test_mode is low. A synchronizer takes them,
  # so they get no hold check, and their delay inside the block is bounded to
  # one clk period. The port delay is 0 so that the bound starts at the pin.
  set_input_delay {*}$at_clk 0.0 [get_ports rst_n]
  set_input_delay {*}$at_aclk 0.0 [get_ports aresetn]
  set_max_delay $clk_period -ignore_clock_latency -from $resets
  set_false_path -hold -from $resets
}
