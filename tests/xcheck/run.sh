#!/bin/bash
set -euo pipefail

rtl=${1:-rtl}
shift || true
out=build/xcheck
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
srams=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
mkdir -p $out

# The kit's OpenRAM models use mem before declaring it, which Icarus rejects.
# The declaration is moved to the top as the file is read.
openram() {
  sed -e '/^reg \[DATA_WIDTH-1:0\] *mem \[/d' \
      -e '/parameter T_HOLD/a reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];' "$1"
}

iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -s xcheck_tb -o $out/xcheck.vvp \
  tests/xcheck/xcheck_tb.sv $rtl/*.sv "$@" \
  $cells/primitives.v $cells/sky130_fd_sc_hd.v \
  <(openram $srams/sky130_sram_2kbyte_1rw1r_32x512_8.v) \
  <(openram $srams/sky130_sram_1kbyte_1rw1r_32x256_8.v)

timeout 300 vvp -n $out/xcheck.vvp > $out/xcheck.log
grep -v "Reading\|Writing" $out/xcheck.log
grep -q "^XCHECK PASS" $out/xcheck.log
