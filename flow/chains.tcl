# SCAN CHAINS
# Eight chains from scan_in[k] to scan_out[k], ordered by placement and
# balanced in length. Chain 0 takes the aclk flip-flops first and joins the
# clk ones through a lockup latch. No chain ends on the first stage of a reset
# synchronizer.
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8
set buffer_master [$db findMaster sky130_fd_sc_hd__buf_4]

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc place_beside {inst other} {
  lassign [center $other] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc place_at_pin {inst port} {
  set core [[ord::get_db_block] getCoreArea]
  set box [[[ord::get_db_block] findBTerm $port] getBBox]
  set x [expr {max([$core xMin], min(([$box xMin] + [$box xMax]) / 2, [$core xMax]))}]
  set y [expr {max([$core yMin], min(([$box yMin] + [$box yMax]) / 2, [$core yMax]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Rows of 40 um, taken west to east and east to west in turn, so that
# neighbours in a chain are neighbours on the die.
proc serpentine {insts} {
  set keyed {}
  foreach inst $insts {
    lassign [center $inst] x y
    set row [expr {$y / 40000}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}
}

proc is_buffer {inst} {
  regexp {^sky130_fd_sc_hd__(buf_[0-9]+|conb_1)$} [[$inst getMaster] getName]
}

# DOMAINS
# Names are compared as the database spells them, since the timer's names
# drop the escapes of bus indices.
set aclk_names [dict create]
foreach cell [all_registers -clock aclk -edge_triggered] {
  dict set aclk_names [[sta::sta_to_db_inst $cell] getName] 1
}
set aclk_flops {}
set clk_flops {}
foreach inst [$block getInsts] {
  if {![regexp {^sky130_fd_sc_hd__s(e?)df} [[$inst getMaster] getName]]} {
    continue
  }
  if {[dict exists $aclk_names [$inst getName]]} {
    lappend aclk_flops $inst
  } else {
    lappend clk_flops $inst
  }
}
if {[llength $aclk_flops] != [dict size $aclk_names]} {
  error "chains.tcl: [dict size $aclk_names] aclk flip-flops in the timer, [llength $aclk_flops] found in the database"
}

# First stages of the reset synchronizers take D from a reset port, directly
# or through its port buffer.
set first_stages {}
foreach port {rst_n aresetn} {
  set nets [list [[$block findBTerm $port] getNet]]
  foreach iterm [[lindex $nets 0] getITerms] {
    if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
      lappend nets [[[$iterm getInst] findITerm X] getNet]
    }
  }
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "D"} {
        lappend first_stages [$iterm getInst]
      }
    }
  }
}

# ORDER
set ordered [concat [serpentine $aclk_flops] [serpentine $clk_flops]]
set total [llength $ordered]
set chains {}
for {set k 0} {$k < $chain_count} {incr k} {
  set chain [lrange $ordered [expr {$k * $total / $chain_count}] [expr {($k + 1) * $total / $chain_count - 1}]]
  if {[lindex $chain end] in $first_stages} {
    set chain [lreplace $chain end-1 end [lindex $chain end] [lindex $chain end-1]]
  }
  lappend chains $chain
}
if {[llength [lindex $chains 0]] <= [llength $aclk_flops]} {
  error "chains: chain 0 holds no clk flip-flop after the aclk ones"
}

# LOCKUP LATCH
# The latch is open while aclk is low, so the bit of the last aclk flip-flop
# is held for half a cycle before the clk flip-flops take it.
set last_aclk [lindex $chains 0 [expr {[llength $aclk_flops] - 1}]]
set latch [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__dlxtn_1] scan_lockup_latch]
place_beside $latch $last_aclk
[$latch findITerm D] connect [[$last_aclk findITerm Q] getNet]
[$latch findITerm GATE_N] connect [[$last_aclk findITerm CLK] getNet]
set latch_net [odb::dbNet_create $block scan_lockup_net]
[$latch findITerm Q] connect $latch_net

# STITCH
# Each chain gets a buffer at both ports. What drove scan_out before (a tie,
# perhaps through a port buffer) is cut off and removed below.
for {set k 0} {$k < $chain_count} {incr k} {
  set chain [lindex $chains $k]

  set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$k]
  set net [odb::dbNet_create $block scan_in_net_$k]
  [$buffer findITerm A] connect [[$block findBTerm "scan_in\[$k\]"] getNet]
  [$buffer findITerm X] connect $net
  place_at_pin $buffer "scan_in\[$k\]"

  foreach flop $chain {
    [$flop findITerm SCD] disconnect
    [$flop findITerm SCD] connect $net
    set net [[$flop findITerm Q] getNet]
    if {$flop eq $last_aclk} {
      set net $latch_net
    }
  }

  set port_net [[$block findBTerm "scan_out\[$k\]"] getNet]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$k]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $port_net
  place_at_pin $buffer "scan_out\[$k\]"
  puts "chains: chain $k holds [llength $chain] flip-flops"
}

# CLEAN-UP
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![is_buffer $inst]} {
      continue
    }
    set loaded 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
        set loaded 1
      }
    }
    if {!$loaded} {
      odb::dbInst_destroy $inst
      set removed 1
    }
  }
}
global_connect
