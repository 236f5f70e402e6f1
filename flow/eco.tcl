# INPUTS
foreach name {DB ECO_DIR SRAM_LIBS PDK_ROOT FLOW_HOME DDP_ROOT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco: $name is not set"
  }
}
set eco_out ""
if {[info exists ::env(ECO_OUT)]} {
  set eco_out $::env(ECO_OUT)
}

# The round runs on a routed database (stage route, the default), with
# parasitics extracted at each corner, or on a globally routed one (stage
# grt), with the global router's parasitics, before detailed routing. The
# repairs are the same. The grt round ends with global routing of the repaired
# netlist and its antenna diodes, and leaves detailed routing to the flow.
set stage route
if {[info exists ::env(ECO_STAGE)] && $::env(ECO_STAGE) ne ""} {
  set stage $::env(ECO_STAGE)
}
if {$stage ni {route grt}} {
  error "eco: ECO_STAGE is $stage, not route or grt"
}
# Routing after the edits of a post-route round: afresh, where every signal
# net loses its wires and the block is routed again, or changed, where only
# the nets that the round changed lose them (flow/eco_reroute.tcl).
set rerouting afresh
if {[info exists ::env(ECO_ROUTING)] && $::env(ECO_ROUTING) ne ""} {
  set rerouting $::env(ECO_ROUTING)
}
if {$rerouting ni {afresh changed}} {
  error "eco: ECO_ROUTING is $rerouting, not afresh or changed"
}
# Margin of the slew and capacitance repair, in percent of the limits. The
# estimates of the edited nets stand against routed wires.
set design_margin 20
if {[info exists ::env(ECO_DESIGN_MARGIN)] && $::env(ECO_DESIGN_MARGIN) ne ""} {
  set design_margin $::env(ECO_DESIGN_MARGIN)
}
if {![string is integer -strict $design_margin] || $design_margin < 0 || $design_margin > 50} {
  error "eco: ECO_DESIGN_MARGIN is $design_margin, not a whole percentage from 0 to 50"
}
# Routing resources of the outline
set grt_tcl flow/global_route.tcl
if {[info exists ::env(GRT_TCL)] && $::env(GRT_TCL) ne ""} {
  set grt_tcl $::env(GRT_TCL)
}

# Each corner with its Liberty and its OpenRCX rules. The SRAMs have one
# typical view, which serves all three corners.
set corners {
  ss ss_100C_1v60 max
  tt tt_025C_1v80 nom
  ff ff_n40C_1v95 min
}
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
set inputs [list $::env(DB) sdc/ddp.sdc flow/eco_extract.tcl $grt_tcl {*}$::env(SRAM_LIBS)]
foreach {corner name model} $corners {
  lappend inputs $cell_libs/sky130_fd_sc_hd__$name.lib $rules.$model.calibre
}
foreach file $inputs {
  if {![file readable $file]} {
    error "eco: cannot read $file"
  }
}

file mkdir $::env(ECO_DIR)
set label [file rootname [file tail $::env(DB)]]
set stem [file join $::env(ECO_DIR) $label]
set summary $stem.summary.log
file delete $summary
set started [clock seconds]

proc elapsed {} {
  return [expr {[clock seconds] - $::started}]
}

proc summary {text} {
  set line "SUMMARY $::label $text"
  puts $line
  set channel [open $::summary a]
  puts $channel $line
  close $channel
}

proc check_report {file} {
  if {![file exists $file] || [file size $file] == 0} {
    error "eco: $file is empty"
  }
}

# PARASITICS
# The three corners are extracted in processes of their own, two threads each,
# before this session reads the layout.
if {$stage eq "route"} {
  set pipes {}
  foreach {corner name model} $corners {
    set spef $stem.$name.spef
    file delete $spef
    lappend pipes [open "|[list env DB=$::env(DB) RULES=$rules.$model.calibre SPEF=$spef \
      openroad -no_init -no_splash -threads 2 -exit flow/eco_extract.tcl] >& $stem.$name.extract.log" w]
  }
  foreach pipe $pipes {
    if {[catch {close $pipe} message]} {
      error "eco: extraction failed ($message), see $stem.*.extract.log"
    }
  }
  foreach {corner name model} $corners {
    check_report $stem.$name.spef
  }
  puts "extraction done after [elapsed] s"
}

# DESIGN
define_corners {*}[lmap {corner name model} $corners {set corner}]
foreach {corner name model} $corners {
  read_liberty -corner $corner $cell_libs/sky130_fd_sc_hd__$name.lib
  foreach lib $::env(SRAM_LIBS) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(DB)
set block [ord::get_db_block]

# The SDC asks for the mean clock arrival, so the parasitics are in place
# before it is read. In the grt round the global router runs again on the
# input's netlist, with the outline's routing resources, to give them.
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_routing_layers -signal met1-met4 -clock met3-met4
source $grt_tcl

# Overflowed edges from the last line of the router's resource table
proc global_route_overflow {} {
  tee -variable log {global_route -allow_congestion -verbose}
  if {![regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $log -> overflow]} {
    error "eco: no resource table in the global router's output"
  }
  return $overflow
}

if {$stage eq "route"} {
  foreach {corner name model} $corners {
    read_spef -corner $corner $stem.$name.spef
  }
} else {
  set overflow [global_route_overflow]
  puts "global routing of the input: $overflow edges over capacity"
  estimate_parasitics -global_routing
}
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc sdc/ddp.sdc
set_propagated_clock [all_clocks]

# Sign-off's derates on cells and nets. The SDC sets the same values.
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
puts "design read after [elapsed] s"

# FIGURES
proc scene {corner} {
  return [sta::find_scene $corner]
}

proc failing_endpoints {side corner} {
  return [llength [sta::find_timing_paths -path_delay $side -scenes [list [scene $corner]] -slack_max 0 \
    -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]]
}

proc pin_slew {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set scenes [list [scene $corner]]
  return [expr {max([$vertex slew_scenes_string rise $scenes max 0 6], [$vertex slew_scenes_string fall $scenes max 0 6])}]
}

# The unused read port of a 512x32 SRAM has its clock tied low in the wrapper.
proc tied_off {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sky130_fd_sc_hd__conb_* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Clock pins over the limit at the typical corner, by net: {net {pin ...}}
proc slow_clock_pins {limit} {
  sta::worst_slack_cmd max
  set found {}
  foreach pin [all_registers -clock_pins] {
    if {![tied_off $pin] && [pin_slew $pin tt] > $limit} {
      dict lappend found [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
    }
  }
  return $found
}

# Mean of the latest rising arrival over the clock's register, latch and SRAM
# clock pins, as scripts/clock_tree.tcl takes it, at one corner.
proc mean_insertion {clock corner} {
  sta::worst_slack_cmd max
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set latest ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[lindex [$path tag] 1] eq $corner && ($latest eq "" || [$path arrival] > $latest)} {
        set latest [$path arrival]
      }
    }
    $paths finish
    if {$latest eq ""} {
      if {[tied_off $pin]} {
        continue
      }
      error "eco: no $clock arrival at [get_full_name $pin] at $corner"
    }
    set total [expr {$total + $latest}]
    incr count
  }
  return [expr {$total / $count * 1e9}]
}

proc clock_gap {corner} {
  return [expr {[mean_insertion clk $corner] - [mean_insertion aclk $corner]}]
}

# {section {{pin value status} ...}} from report_check_types. A line of any
# other form fails, so that a change of format cannot pass as a clean report.
proc read_check_types {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set found {}
  set section ""
  foreach line [split $text \n] {
    if {[regexp {^max (slew|capacitance)$} $line -> section]} {
      dict set found $section {}
    } elseif {$section ne "" && [regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+ \((VIOLATED|MET)\)$} $line -> pin value status]} {
      dict lappend found $section [list $pin $value $status]
    } elseif {[string trim $line] ne "" && ![regexp {^Pin\s+Limit\s+(Slew|Cap)\s+Slack$|^-+$} $line]} {
      error "eco: cannot read this line of $file: $line"
    }
  }
  return $found
}

proc figures {} {
  global stem
  sta::worst_slack_cmd max

  # Setup at the slow corner
  set wns [sta::worst_slack_scene [scene ss] max]
  set tns [sta::total_negative_slack_scene_cmd [scene ss] max]
  summary [format "setup ss WNS %.3f ns TNS %.3f ns failing endpoints %d" \
    [sta::time_sta_ui $wns] [sta::time_sta_ui $tns] [failing_endpoints max ss]]
  report_checks -path_delay max -scenes [list [scene ss]] -group_path_count 5 -fields {slew cap fanout} -digits 3 > $stem.setup.rpt
  check_report $stem.setup.rpt

  # Hold at every corner
  file delete $stem.hold.rpt
  foreach corner {ss tt ff} {
    summary [format "hold %s WNS %.3f ns failing endpoints %d" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene [scene $corner] min]] [failing_endpoints min $corner]]
    report_checks -path_delay min -scenes [list [scene $corner]] -group_path_count 5 -digits 3 >> $stem.hold.rpt
  }
  check_report $stem.hold.rpt

  # Slew and capacitance at the slow corner, Liberty's limits and the SDC's.
  # The first report holds the worst pin of each check, the second every pin
  # over its limit, and is empty when there is none.
  set ss [list [scene ss]]
  report_check_types -max_slew -max_capacitance -scenes $ss -no_line_splits -digits 4 > $stem.electrical.rpt
  report_check_types -max_slew -max_capacitance -violators -scenes $ss -no_line_splits -digits 4 > $stem.violators.rpt
  check_report $stem.electrical.rpt
  set worst [read_check_types $stem.electrical.rpt]
  set violators [read_check_types $stem.violators.rpt]
  foreach {section unit scale} {slew ns 1 capacitance fF 1000} {
    if {![dict exists $worst $section] || [llength [dict get $worst $section]] != 1} {
      error "eco: no worst $section pin in $stem.electrical.rpt"
    }
    lassign [lindex [dict get $worst $section] 0] pin value
    set count 0
    if {[dict exists $violators $section]} {
      set count [llength [lsearch -all -index 2 [dict get $violators $section] VIOLATED]]
    }
    summary [format "%s ss %d pins over the limit, worst %.3f %s at %s" $section $count [expr {$value * $scale}] $unit $pin]
  }

  # Clock pins at the typical corner
  set slow [slow_clock_pins 0.150]
  set worst 0.0
  set worst_pin -
  dict for {net pins} $slow {
    foreach pin $pins {
      set slew [pin_slew $pin tt]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
  }
  summary [format "clock_slew tt %d clock pins over 150 ps on %d nets, worst %.0f ps at %s" \
    [llength [concat {*}[dict values $slow]]] [dict size $slow] [expr {$worst * 1000}] $worst_pin]

  # Mean insertion of clk against aclk
  foreach corner {ss ff} {
    set clk [mean_insertion clk $corner]
    set aclk [mean_insertion aclk $corner]
    summary [format "clock_gap %s mean clk %.3f ns, mean aclk %.3f ns, difference %.3f ns" \
      $corner $clk $aclk [expr {$clk - $aclk}]]
  }
}

summary "figures of $::env(DB) with [expr {$stage eq "route" ? "extracted parasitics" : "global-route parasitics"}]"
figures
puts "figures done after [elapsed] s"

if {$eco_out eq ""} {
  exit 0
}

# EDIT SETUP
# Where only the changed nets are routed again, the global router takes the
# database's guides as its routing, before the first edit, so that it routes
# again only the nets that the edits change.
if {$stage eq "route" && $rerouting eq "changed"} {
  global_route -start_incremental
}
# Edited and new nets get placement estimates, every other net keeps its
# extracted or global-route parasitics.
remove_fillers
est::set_parasitics_src placement
set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*}

# Pins of every signal net and the master of every cell, to find later the
# nets that need new wires and the cells that may move
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
array set original_pins {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set original_pins([$net getName]) [net_pins $net]
  }
}
array set original_master {}
array set original_place {}
foreach inst [$block getInsts] {
  set original_master([$inst getName]) [[$inst getMaster] getName]
  set original_place([$inst getName]) [list [$inst getLocation] [$inst getOrient]]
}

# Failed placement checks of the input: {check {cell ...}}
proc placement_misses {} {
  tee -quiet -variable text {catch {check_placement -verbose}}
  set misses {}
  set check ""
  foreach line [split $text \n] {
    if {[regexp {DPL-[0-9]+\] (\S+) check failed} $line -> check]} {
      dict set misses $check {}
    } elseif {$check ne "" && [regexp {^ (\S+)$} $line -> cell]} {
      dict lappend misses $check $cell
    } elseif {[regexp {^\[} $line]} {
      set check ""
    }
  }
  return $misses
}
set padding_misses {}
foreach {check cells} [placement_misses] {
  if {$check ne "Padding"} {
    error "eco: the input fails the $check check of the placement"
  }
  set padding_misses $cells
}
puts "placement of the input: [llength $padding_misses] tie cells closer than their padding"

# ANTENNAS OF THE ROUTED WIRES
# Diodes for the antenna violations of the routed wires go in here, so that
# one routing of the changed nets below serves them and the other edits
# together. Each antenna round of its own costs a routing pass, which took
# over an hour for the 330 diodes of route-4's first round. Where only the
# changed nets are routed again, the diodes wait for the antenna rounds after
# detailed routing: with the global router started incrementally, the repair
# routed every net globally again on an empty grid (123,565 nets, 0.52% of the
# resources), and every net would have lost the guides of its input.
if {$stage eq "route"} {
  set antenna_nets [check_antennas]
  puts "antennas of the input: $antenna_nets nets over the ratio"
  if {$antenna_nets && $rerouting eq "afresh"} {
    repair_antennas -iterations 5 -ratio_margin 30
  } elseif {$antenna_nets} {
    puts "antennas of the input: left to the antenna rounds after detailed routing"
  }
}

# Figures on the edits so far, with estimates on the edited nets
proc step_report {step} {
  sta::worst_slack_cmd max
  puts [format "STEP %s: setup ss %.3f ns, hold ss/tt/ff %.3f/%.3f/%.3f ns, slew %d, capacitance %d, clock pins over 150 ps %d, %d s" \
    $step [sta::time_sta_ui [sta::worst_slack_scene [scene ss] max]] \
    [sta::time_sta_ui [sta::worst_slack_scene [scene ss] min]] \
    [sta::time_sta_ui [sta::worst_slack_scene [scene tt] min]] \
    [sta::time_sta_ui [sta::worst_slack_scene [scene ff] min]] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [llength [concat {*}[dict values [slow_clock_pins 0.150]]]] [elapsed]]
}

# SIGNAL NETS
# The resizer leaves nets alone that case analysis holds constant, and func
# mode holds scan_en and test_mode, whose trees carry some of the worst slews.
# The case analysis is lifted for this repair. The margins (ECO_DESIGN_MARGIN,
# 20% by default) cover the gap between the estimates of the edited nets and
# their routed wires.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $design_margin -cap_margin $design_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]
step_report repair_design

# CLOCK LEAF NETS
# The resizer does not touch clock nets. A slow leaf first gets a stronger
# driver, then its slow pins are split off to a clock buffer for each group
# of them within 150 um, placed at the group's centre.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set upsized 0
dict for {name pins} [slow_clock_pins 0.150] {
  set inst [[net_driver [$block findNet $name]] getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^sky130_fd_sc_hd__sdlclkp_[12]$} $master]} {
    set bigger sky130_fd_sc_hd__sdlclkp_4
  } elseif {[regexp {^sky130_fd_sc_hd__clkbuf_[1248]$} $master]} {
    set bigger sky130_fd_sc_hd__clkbuf_16
  } else {
    continue
  }
  replace_cell [sta::find_instance [$inst getName]] $bigger
  puts "clock leaf $name: [$inst getName] $master to $bigger"
  incr upsized
}

set dbu [$block getDbUnitsPerMicron]

# Pins grouped with the first pin of their group within the reach (Manhattan),
# each group as {x y {pin ...}} at its centre in microns
proc pin_groups {pins {reach_um 150}} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set reach [expr {$reach_um * $dbu}]
  set groups {}
  foreach pin $pins {
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index 0] seed_x seed_y
      if {abs($x - $seed_x) + abs($y - $seed_y) <= $reach} {
        lset groups $index 1 [concat [lindex $groups $index 1] [list [list $pin $x $y]]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list [list $x $y] [list [list $pin $x $y]]]
    }
  }
  set centred {}
  foreach group $groups {
    set members [lindex $group 1]
    set sum_x 0
    set sum_y 0
    foreach member $members {
      set sum_x [expr {$sum_x + [lindex $member 1]}]
      set sum_y [expr {$sum_y + [lindex $member 2]}]
    }
    set count [llength $members]
    lappend centred [list [expr {$sum_x / $count / double($dbu)}] [expr {$sum_y / $count / double($dbu)}] \
      [lmap member $members {lindex $member 0}]]
  }
  return $centred
}

# The split waits for routed wires. Before detailed routing the buffers' nets
# have only placement estimates, and hold on the split leaves came out 0.4 to
# 0.8 ns worse once they were routed globally (run grt-11).
set splits 0
set slow_leaves [expr {$stage eq "route" ? [slow_clock_pins 0.150] : {}}]
dict for {name pins} $slow_leaves {
  set groups [pin_groups $pins]
  foreach group $groups {
    lassign $group x y members
    set cell [expr {[llength $members] > 4 ? "sky130_fd_sc_hd__clkbuf_8" : "sky130_fd_sc_hd__clkbuf_4"}]
    insert_buffer -load_pins $members -buffer_cell $cell -location [list $x $y] \
      -buffer_name clock_slew_$splits -net_name clock_slew_${splits}_net
    incr splits
  }
  puts "clock leaf $name: [llength $pins] pins to [llength $groups] buffers"
}
puts "clock leaves: $upsized drivers upsized, $splits buffers inserted"
step_report clock_leaves

# SLOW NETS
# Some nets keep their slew after repair_design: clock nets above the leaves,
# which the resizer leaves alone, the scan enables of the unit clock gates and
# long gate-enable nets with many antenna diodes (runs signoff-5 and eco-4).
# On a signal net each pin over the limit at ss is split off with its
# neighbours to a buffer at their centre. A driver pin over the limit stands
# for every load of its net. Clock nets are left as they are: a buffer in
# series delayed its branch by 1.2 ns, and copies of the driver beside their
# loads moved the mean clk arrival by 0.35 ns once routed (run grt-11).
proc clock_net {net} {
  set driver [net_driver $net]
  if {$driver eq ""} {
    return 0
  }
  return [sta::is_clock [sta::find_pin [$driver getName]]]
}

set ss [list [scene ss]]
report_check_types -max_slew -violators -scenes $ss -no_line_splits -digits 4 > $stem.slow_nets.rpt
set slow_loads {}
set violators [read_check_types $stem.slow_nets.rpt]
if {[dict exists $violators slew]} {
  foreach entry [dict get $violators slew] {
    lassign $entry name value status
    if {$status ne "VIOLATED"} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      set pin [sta::find_pin [string map {\\ {}} $name]]
    }
    if {$pin eq "NULL" || [$pin is_top_level_port]} {
      puts "slow nets: $name left as it is"
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [tied_off $pin]} {
      continue
    }
    set loads [list $pin]
    if {[$pin is_driver]} {
      set loads {}
      foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
        if {[$other is_load]} {
          lappend loads $other
        }
      }
    }
    foreach load $loads {
      dict set slow_loads [$net getName] [get_full_name $load] $load
    }
  }
}
set slow_splits 0
dict for {name loads} $slow_loads {
  set net [$block findNet $name]
  if {![clock_net $net]} {
    foreach group [pin_groups [dict values $loads]] {
      lassign $group x y members
      insert_buffer -load_pins $members -buffer_cell sky130_fd_sc_hd__buf_8 -location [list $x $y] \
        -buffer_name slow_net_$slow_splits -net_name slow_net_${slow_splits}_net
      incr slow_splits
    }
    continue
  }
  puts "slow nets: clock net $name left as it is"
}
puts "slow nets: [dict size $slow_loads] nets, $slow_splits buffers on signal nets"
step_report slow_nets

# CLOCK MATCH
# The trunk of each clock is the last cell before its root net fans out to
# the branches. A delay cell ahead of the earlier clock's trunk moves all of
# its sinks at once. Each candidate is tried in place and the one that leaves
# the smaller of the two corner gaps is kept.
proc trunk_input {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set input ""
  for {set depth 0} {$depth < 10} {incr depth} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      return $input
    }
    set input [lindex $loads 0]
    set output [net_driver_of_inst [$input getInst]]
    if {$output eq ""} {
      return $input
    }
    set net [$output getNet]
  }
  return $input
}

proc net_driver_of_inst {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

set gap_limit 0.15
set gaps [dict create ss [clock_gap ss] ff [clock_gap ff]]
puts [format "clock gap before the match: %.3f ns at ss, %.3f ns at ff" [dict get $gaps ss] [dict get $gaps ff]]
if {abs([dict get $gaps ss]) > $gap_limit || abs([dict get $gaps ff]) > $gap_limit} {
  set early [expr {[dict get $gaps ss] > 0 ? "aclk" : "clk"}]
  set sign [expr {$early eq "aclk" ? 1 : -1}]
  set input [trunk_input $early]
  if {$input eq ""} {
    error "eco: no trunk found from port $early"
  }
  set trunk [$input getInst]
  lassign [$trunk getLocation] x y
  set candidates {
    sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s15_2
    sky130_fd_sc_hd__clkdlybuf4s18_1 sky130_fd_sc_hd__clkdlybuf4s18_2
    sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s25_2
    sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s50_2
  }
  insert_buffer -load_pins [list [sta::find_pin [$trunk getName]/[[$input getMTerm] getName]]] \
    -buffer_cell [lindex $candidates 0] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name ${early}_match -net_name ${early}_match_net
  set delay [sta::find_instance [[[net_driver [$input getNet]] getInst] getName]]
  set best ""
  foreach cell $candidates {
    replace_cell $delay $cell
    set ss [expr {$sign * [clock_gap ss]}]
    set ff [expr {$sign * [clock_gap ff]}]
    set score [expr {max(abs($ss), abs($ff))}]
    puts [format "clock match %s: %.3f ns at ss, %.3f ns at ff" $cell $ss $ff]
    if {$best eq "" || $score < [lindex $best 1]} {
      set best [list $cell $score]
    }
  }
  replace_cell $delay [lindex $best 0]
  puts "clock match: [lindex $best 0] ahead of [$trunk getName] on $early"
}
set gaps [dict create ss [clock_gap ss] ff [clock_gap ff]]
puts [format "clock gap after the match: %.3f ns at ss, %.3f ns at ff" [dict get $gaps ss] [dict get $gaps ff]]
step_report clock_match

# SETUP
source $::env(DDP_ROOT)/flow/eco_setup_repair.tcl
step_report repair_setup

# HOLD
# The hold misses are scan paths into the SCD pins of the scan flip-flops,
# worst at the fast corner. What the resizer leaves gets a delay gate of its
# own at the endpoint.
#
# Shift mode checks hold from rst_n and aresetn into the synchronizers' first
# stages, which the functional constraints exempt because those inputs are
# asynchronous there. The exemption is dropped here so that the repair meets
# the shift-mode check as well.
unset_path_exceptions -hold -from [get_ports {rst_n aresetn}]
repair_timing -hold -hold_margin 0.05
sta::worst_slack_cmd max
set left {}
foreach corner {ss tt ff} {
  foreach end [sta::find_timing_paths -path_delay min -scenes [list [scene $corner]] -slack_max 0 \
                 -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    dict set left [get_full_name [$end pin]] [$end pin]
  }
}
set fixes 0
dict for {name pin} $left {
  if {[$pin is_top_level_port]} {
    puts "hold miss at port $name left as it is"
    continue
  }
  lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
  insert_buffer -load_pins [list $pin] -buffer_cell sky130_fd_sc_hd__dlygate4sd3_1 \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name hold_fix_$fixes -net_name hold_fix_${fixes}_net
  incr fixes
}
puts "hold: $fixes delay gates after the resizer"
step_report repair_hold

# PLACEMENT
# Only the given cells move, every other placed cell is held. Should a cell
# find no room among the held ones (DPL-0035 names it, route-5's ECO round
# stopped so on two resized flip-flops), the placed cells within 10 um of it
# may move as well, then within 20 and 40 um. Their nets lose their wires
# below, since their pins moved. Some tie cells of the routed layout already
# sit closer to a neighbour than their padding, so a failed placement check
# is accepted when it names no other cell.
proc legalize {movable} {
  global padding_misses
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moving {}
  foreach inst $movable {
    dict set moving $inst 1
  }
  foreach reach {10 20 40 0} {
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving $inst]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    set log ""
    set failed [catch {tee -variable log {detailed_placement}} message]
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    if {!$failed} {
      return
    }
    set unplaced {}
    foreach {match name} [regexp -all -inline {DPL-0035\]\s+(\S+)} $log] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $name]]
      }
      if {$inst eq "NULL"} {
        error "eco: detailed placement names $name, which is not in the database"
      }
      lappend unplaced $inst
    }
    if {![llength $unplaced] || $reach == 0} {
      break
    }
    set reach_dbu [expr {$reach * $dbu}]
    set freed 0
    foreach inst $unplaced {
      set box [$inst getBBox]
      set x0 [expr {[$box xMin] - $reach_dbu}]
      set y0 [expr {[$box yMin] - $reach_dbu}]
      set x1 [expr {[$box xMax] + $reach_dbu}]
      set y1 [expr {[$box yMax] + $reach_dbu}]
      foreach other [$block getInsts] {
        if {[$other getPlacementStatus] ne "PLACED" || [dict exists $moving $other]} {
          continue
        }
        set other_box [$other getBBox]
        if {[$other_box xMax] > $x0 && [$other_box xMin] < $x1 && [$other_box yMax] > $y0 && [$other_box yMin] < $y1} {
          dict set moving $other 1
          incr freed
        }
      }
    }
    puts "placement: [llength $unplaced] cells found no room, $freed placed cells within $reach um of them may move"
  }
  foreach {check cells} [placement_misses] {
    if {$check ne "Padding"} {
      error "eco: detailed placement failed: $message"
    }
    foreach cell $cells {
      if {$cell ni $padding_misses} {
        error "eco: $cell breaks the tie cell padding after detailed placement"
      }
    }
  }
  puts "placement: only the tie cells of the input break the padding"
}

# New and resized cells keep a site free on either side, so that they take no
# access point from the pins of their neighbours.
set padded {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists original_master($name)] || $original_master($name) ne [[$inst getMaster] getName]} {
    dpl::set_padding_inst $inst 1 1
    lappend padded $inst
  }
}
legalize $padded
puts "placement done after [elapsed] s, [llength $padded] cells placed"

# PIN ACCESS
# Global routing takes each pin at its access point, so the access points of
# the moved and new cells are found first, as the flow does before global
# routing. A cell that has a pin without one moves ten sites and is placed
# again, since the router would stop there with DRT-1231.
proc blocked_pins {} {
  pin_access
  set blocked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && ![llength [$iterm getPrefAccessPoints]]} {
        lappend blocked $iterm
      }
    }
  }
  return $blocked
}

set site [[[lindex [$block getRows] 0] getSite] getWidth]
set core [$block getCoreArea]
for {set round 0} {$round < 4} {incr round} {
  set blocked [blocked_pins]
  puts "pin access: [llength $blocked] pins without an access point"
  if {![llength $blocked]} {
    break
  }
  set moved {}
  foreach iterm $blocked {
    set inst [$iterm getInst]
    puts "  [$iterm getName]"
    if {$inst ni $moved} {
      lassign [$inst getLocation] x y
      set step [expr {$x + 20 * $site < [$core xMax] - [[$inst getMaster] getWidth] ? 10 * $site : -10 * $site}]
      $inst setLocation [expr {$x + $step}] $y
      lappend moved $inst
    }
  }
  legalize $moved
}
if {[llength $blocked]} {
  error "eco: [llength $blocked] pins still have no access point"
}

# GLOBAL ROUTING OF THE REPAIRED NETLIST (grt round)
# The whole block is routed globally again, which takes minutes before
# detailed routing. Antenna diodes follow with the flow's margin, and the
# figures are taken again on the new routes. An overflow fails the round
# unless the outline goes on with its congestion to detailed routing
# (ALLOW_OVERFLOW=1, which the Makefile sets for both outlines).
set allow_overflow [expr {[info exists ::env(ALLOW_OVERFLOW)] && $::env(ALLOW_OVERFLOW) eq "1"}]
proc route_globally {} {
  global allow_overflow
  set overflow [global_route_overflow]
  puts "global routing of the repaired netlist: $overflow edges over capacity"
  if {$overflow > 0 && !$allow_overflow} {
    error "eco: global routing of the repaired netlist overflows on $overflow edges"
  }
  # The repair's own incremental routing stops on congestion unless told.
  set antenna_options {-iterations 5 -ratio_margin 30}
  if {$allow_overflow} {
    lappend antenna_options -allow_congestion
  }
  repair_antennas {*}$antenna_options
  foreach {check cells} [placement_misses] {
    if {$check ne "Padding"} {
      error "eco: the $check check of the placement fails after the antenna repair"
    }
    puts "antenna repair: [llength $cells] cells closer to a tie cell than its padding: $cells"
  }
  set antenna_nets [check_antennas]
  puts "antennas after the repair: $antenna_nets nets over the ratio"
}

if {$stage eq "grt"} {
  route_globally

  foreach inst $padded {
    dpl::set_padding_inst $inst 0 0
  }
  global_connect
  est::set_parasitics_src global_routing
  estimate_parasitics -global_routing
  set label [file rootname [file tail $eco_out]]
  set stem [file join $::env(ECO_DIR) $label]
  set summary $stem.summary.log
  file delete $summary
  summary "figures of the repaired netlist with global-route parasitics"
  figures
  write_db $eco_out
  check_report $eco_out
  puts "written $eco_out after [elapsed] s"
  exit 0
}

# ROUTING
# The post-route round's routing stands in a file of its own, so that the grt
# round does not run again when only the routing changes.
source $::env(DDP_ROOT)/flow/eco_route.tcl
