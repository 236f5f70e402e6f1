#!/bin/bash
# Four-state reset check on a gate-level netlist (Icarus with the kit's cell
# and SRAM models). Usage: tests/xcheck/run.sh NETLIST [OUT]
set -euo pipefail

netlist=${1:?netlist}
out=${2:-build/xcheck}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
srams=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
mkdir -p $out

# The kit's OpenRAM models use mem before declaring it, which Icarus rejects.
# The declaration is moved to the top as the file is read.
openram() {
  sed -e '/^reg \[DATA_WIDTH-1:0\] *mem \[/d' \
      -e '/parameter T_HOLD/a reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];' "$1"
}

# Icarus does not read every SystemVerilog form of the RTL, so the check runs
# on the synthesized netlist, where unknowns propagate through real gates.
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -s xcheck_tb -o $out/xcheck.vvp \
  tests/xcheck/xcheck_tb.sv "$netlist" \
  $cells/primitives.v $cells/sky130_fd_sc_hd.v \
  <(openram $srams/sky130_sram_2kbyte_1rw1r_32x512_8.v) \
  <(openram $srams/sky130_sram_1kbyte_1rw1r_32x256_8.v)

timeout 600 vvp -n $out/xcheck.vvp > $out/xcheck.log
grep -v "Reading\|Writing" $out/xcheck.log
grep -q "^XCHECK PASS" $out/xcheck.log
