set output [lindex $argv 0]
set macros {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}
set source $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
file mkdir $output

foreach macro $macros {
  # LIBERTY
  # The address and mask pins keep no max_transition of their own, because
  # repair_design stops on a limit that no cell meets (RSZ-0090). The SDC
  # holds them to its design limit instead.
  set name ${macro}_TT_1p8V_25C.lib
  set in [open $source/lib/$name]
  set text [read $in]
  close $in
  set count [regsub -all {\n\s*max_transition\s*:\s*0\.04\s*;} $text "" text]
  if {$count != 3} {
    error "$name: expected 3 pin limits of 0.04 ns, found $count"
  }
  set out [open $output/$name w]
  puts -nonewline $out $text
  close $out

  # LEF
  # The macro LEF has no antenna data, so check_antennas passes nets that
  # break the rule in the GDS. Every input gets the gate area of a small cell.
  set in [open $source/lef/$macro.lef]
  set text [read $in]
  close $in
  set count [regsub -all {(\n(\s*)DIRECTION INPUT ;)} $text "\\1\n\\2ANTENNAGATEAREA 0.06 ;" text]
  if {$count == 0} {
    error "$macro.lef: no input pins"
  }
  set out [open $output/$macro.lef w]
  puts -nonewline $out $text
  close $out
  puts "$macro: $count inputs with antenna gate area"
}
