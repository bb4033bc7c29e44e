source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/ties.tcl

# a repair round ends its session after its global route, and flow/eco_route.tcl routes it in a
# session of its own, since beside this session's timing data run r37's round route outgrew the
# machine's 47 GB; the next session starts from that route
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
if {$round == 1} {
  read_db $out/5_2_route.odb
} else {
  read_db $out/5_3_eco_routed[expr {$round - 1}].odb
}
read_timing

set ::scan_pins_free 1
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FILE)
set_cell_rules
set_parasitics
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]

# an instance named like a net is renamed, since a SPEF reader takes the net's node NAME:N for a
# pin of that instance (run r34: the place stage's scan_enable_gates buffer, 61 nodes dropped)
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] ne "NULL"} {
    if {![$inst rename ${name}_buffer]} {
      error "eco: instance $name, named like a net, can't be renamed"
    }
    puts "eco: instance $name renamed ${name}_buffer, since a net has its name"
  }
}


# parasitics from a snapshot of the database, extracted in a session of its own (flow/extract.tcl),
# since extraction in this session would drop the router's patches from the database that it writes
proc read_extracted {} {
  global out
  write_db $out/eco_extract.odb
  set ::env(EXTRACT_DB) $out/eco_extract.odb
  set ::env(EXTRACT_SPEF) $out/eco.spef
  exec openroad -no_init -no_splash -threads $::env(THREADS) -exit -log $out/eco_extract.log \
    $::env(FLOW_DIR)/extract.tcl >@ stdout 2>@ stderr
  file delete $out/eco_extract.odb
  foreach corner {ss ff} {
    read_spef -corner $corner $out/eco.spef
  }
}

proc placement_snapshot {} {
  global block
  set snapshot {}
  foreach inst [$block getInsts] {
    dict set snapshot [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $snapshot
}

# cells of a path's data part, from the endpoint back to the launching register
# A path's pins run from the endpoint back through the launch clock's tree to the clock port, so the
# walk stops at the launching register's clock pin and never swaps a clock buffer.
proc data_cells {path_end} {
  set cells {}
  foreach pin [[$path_end path] pins] {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} continue
    set name [get_full_name $cell]
    if {[lindex $cells end] ne $name} {
      lappend cells $name
    }
    if {[get_property $pin is_register_clock]} break
  }
  return $cells
}

set log [open $reports/eco.txt [expr {$round == 1 ? "w" : "a"}]]
puts $log "session $round"
fconfigure $log -buffering line

# Vt swaps
# The flavours of a cell differ only in their implant layers, so a swap keeps every routed wire.
# The resizer is not used for it, because on a routed database read afresh it follows each swap in
# the global router, which crashes outside its incremental mode, and that mode takes the wires off
# every net it reroutes. Cells and guards of a pass are read before its first swap, since a slack
# read between swaps comes out of date (1.4 ns of setup was reported that a fresh session did not
# read).
set margin 5
set hold_guard 10
set setup_guard 20
set slower_flavour {SL L L R}

# setup repair: each LVT or RVT cell on a path under the margin takes its SLVT flavour, unless the
# hold slack at its outputs is under the guard
proc setup_swaps {label} {
  global log margin hold_guard
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  for {set pass 1} {$pass <= $::env(SETUP_REPAIR_PASSES) && $setup < $margin} {incr pass} {
    set names {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max $margin] {
      foreach name [data_cells $path_end] {
        dict set names $name 1
      }
    }
    set swaps {}
    foreach name [dict keys $names] {
      set cell [get_cells $name]
      if {![regexp {^(.*)_ASAP7_75t_[LR]$} [get_property $cell ref_name] -> base]} continue
      if {[regexp {^(ICG|TAP|FILL|HB|DLL|DHL)} $base]} continue
      set faster [get_lib_cells -quiet */${base}_ASAP7_75t_SL]
      if {[llength $faster] == 0} continue
      set guard 1e9
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        set slack [get_property $output slack_min]
        if {$slack ne "" && $slack < $guard} {
          set guard $slack
        }
      }
      if {$guard >= $hold_guard} {
        lappend swaps $cell [lindex $faster 0]
      }
    }
    foreach {cell faster} $swaps {
      replace_cell $cell $faster
    }
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    puts $log [format "%s pass %d  %d cells  setup %.1f ps  hold %.1f ps" $label $pass [expr {[llength $swaps] / 2}] \
      $setup [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    if {[llength $swaps] == 0} break
  }
}

read_extracted

# clock trim
# Routing spreads the tree's arrivals (run r34: 264.8 to 362.0 ps at SS, against 302.7 to 360.0 ps
# after the tree), so the branches outside the window take a faster or slower flavour of a buffer
# above them. The window keeps 12 ps of the insertion limit and 14 ps of the skew limit.
source $::env(FLOW_DIR)/clock_balance.tcl
source $::env(FLOW_DIR)/clock_leaves.tcl
set trimmed [clock_vt_trim clk 272 338 8]
puts $log [format "clock trim  %d buffers  setup %.1f ps  hold %.1f ps" $trimmed \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
# A leaf buffer whose loads lie far apart sets sinks late that no swap brings inside the window.
# Rev B's outline step places the cells of the band above the macros again, and on run r38's
# database it left the loads of clkbuf_leaf_153_clk_regs in the channels on both sides of two
# state SRAMs, 49 by 29 um apart, with 16 sinks over 338 ps and the latest at 352.5 ps at SS after
# the trim. The repair round splits each such buffer in two by the places of its loads.
set late_leaves [clock_late_leaves clk 338 20]
puts $log "clock leaves  [llength $late_leaves] buffers drive a sink over 338 ps and loads over 20 um apart: $late_leaves"
puts $log [format "vt swap  setup %.1f ps  hold %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
setup_swaps "setup swap"

# hold repair
# The hold misses left after routing lie on short paths into scan inputs (run r24). Each SLVT or LVT
# data cell on such a path takes its next slower flavour where the setup slack at its pins is above
# the guard. Capturing registers keep their flavour, since a slower one needs more hold time, and a
# register's inputs are guarded with its outputs, since its setup time grows too.
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
for {set pass 1} {$pass <= $::env(SETUP_REPAIR_PASSES) && $hold < 0} {incr pass} {
  set names {}
  set captures {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 -slack_max 0] {
    set cells [data_cells $path_end]
    foreach name $cells {
      dict set names $name 1
    }
    dict set captures [lindex $cells 0] 1
  }
  set swaps {}
  foreach name [dict keys $names] {
    if {[dict exists $captures $name]} continue
    set cell [get_cells $name]
    if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} [get_property $cell ref_name] -> base flavour]} continue
    if {[regexp {^(ICG|TAP|FILL|TIE)} $base]} continue
    set slower [get_lib_cells -quiet */${base}_ASAP7_75t_[dict get $slower_flavour $flavour]]
    if {[llength $slower] == 0} continue
    set guard 1e9
    foreach pin [get_pins -of_objects $cell] {
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack < $guard} {
        set guard $slack
      }
    }
    if {$guard >= $setup_guard} {
      lappend swaps $cell [lindex $slower 0]
    }
  }
  foreach {cell slower} $swaps {
    replace_cell $cell $slower
  }
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts $log [format "hold swap pass %d  %d cells  setup %.1f ps  hold %.1f ps" $pass [expr {[llength $swaps] / 2}] \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] $hold]
  if {[llength $swaps] == 0} break
}

# cells of one setup path can take slower flavours in the same pass, each within the guard alone,
# so setup is repaired again, away from the hold paths
setup_swaps "setup swap after hold"

# slew repair
# Each pin over the slew limit has its net's driver take the next faster flavour (RVT to LVT, LVT to
# SLVT), unless the hold slack at the driver's outputs is under the guard. After run r25's ECO
# stage, 4 pins on two nets were over 320 ps at SS (334.9 ps worst), each net driven by an RVT cell
# (an OR3x1 into a 54 um wire, a BUFx5 into 14 loads over 80 um); the finish report and sign-off's
# electrical check read the same 4 pins.
set faster_flavour {R L L SL}
proc slew_violators {} {
  utl::redirectStringBegin
  report_check_types -max_slew -violators
  set text [utl::redirectStringEnd]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}
for {set pass 1} {$pass <= 3} {incr pass} {
  set pins [slew_violators]
  if {[llength $pins] == 0} break
  set drivers {}
  foreach name $pins {
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net eq ""} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  set swaps {}
  foreach name [dict keys $drivers] {
    set cell [get_cells $name]
    if {![regexp {^(.*)_ASAP7_75t_(R|L)$} [get_property $cell ref_name] -> base flavour]} continue
    set faster [get_lib_cells -quiet */${base}_ASAP7_75t_[dict get $faster_flavour $flavour]]
    if {[llength $faster] == 0} continue
    set guard 1e9
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      set slack [get_property $output slack_min]
      if {$slack ne "" && $slack < $guard} {
        set guard $slack
      }
    }
    if {$guard >= $hold_guard} {
      lappend swaps $cell [lindex $faster 0]
    } else {
      puts $log "slew swap pass $pass  $name kept, hold slack [format %.1f $guard] ps under the guard"
    }
  }
  foreach {cell faster} $swaps {
    replace_cell $cell $faster
  }
  puts $log [format "slew swap pass %d  %d pins over the limit  %d drivers swapped" $pass [llength $pins] \
    [expr {[llength $swaps] / 2}]]
  if {[llength $swaps] == 0} break
}
puts $log "slew  [llength [slew_violators]] pins over the limit"

# nets named by a router's violation report
proc violation_nets {report} {
  set nets {}
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*srcs:} $line]} {
      foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
        dict set nets $name 1
      }
    }
  }
  close $file
  return [dict keys $nets]
}

proc violation_count {report} {
  set file [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}

# buffers for far loads
# repair_design judges slew on its own wire estimate, which left run r37's two pins at 334 ps on
# the extracted parasitics: 50 fF of routed wire from an SLVT BUFx3 to two loads 100 um away.
# The loads over the limit on each such net are driven by a new buffer, placed halfway between
# the driver and them.
proc buffer_far_loads {pins} {
  global block log
  set nets {}
  foreach name $pins {
    set pin [get_pins $name]
    if {[get_property $pin direction] ne "input"} continue
    dict lappend nets [get_full_name [get_nets -of_objects $pin]] $name
  }
  dict for {net loads} $nets {
    set driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
    if {[llength $driver] != 1} {
      puts $log "far loads  $net left, [llength $driver] drivers"
      continue
    }
    set x 0
    set y 0
    foreach name [concat [list [get_full_name $driver]] $loads] {
      lassign [[$block findITerm $name] getAvgXY] found pin_x pin_y
      if {!$found} {
        error "eco: no location for pin $name"
      }
      if {$name eq [get_full_name $driver]} {
        set driver_x $pin_x
        set driver_y $pin_y
      } else {
        set x [expr {$x + $pin_x}]
        set y [expr {$y + $pin_y}]
      }
    }
    set count [llength $loads]
    set micron [$block getDbUnitsPerMicron]
    set x [expr {($driver_x + $x / double($count)) / 2.0 / $micron}]
    set y [expr {($driver_y + $y / double($count)) / 2.0 / $micron}]
    # the resizer's insert_buffer crashed here in makeNewInstName (run r38), so the cell is made in odb
    incr ::far_buffers
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R] eco_far_buffer_${::round}_$::far_buffers]
    set far_net [odb::dbNet_create $block eco_far_net_${::round}_$::far_buffers]
    foreach name $loads {
      set load [$block findITerm $name]
      $load disconnect
      $load connect $far_net
    }
    [$buffer findITerm A] connect [$block findNet $net]
    [$buffer findITerm Y] connect $far_net
    $buffer setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
    $buffer setPlacementStatus PLACED
    puts $log [format "far loads  %s  %d loads on eco_far_buffer_%d_%d at (%.1f, %.1f)" $net $count $::round $::far_buffers $x $y]
  }
  global_connect
}
set far_buffers 0

# Hold at FF in each of sign-off's modes, as flow/mode_hold.tcl reads it in a session of its own on a
# snapshot of the database and the session's extracted parasitics; returns each endpoint under
# margin with its worst slack over the modes, and logs each mode's count.
proc mode_hold_violators {margin} {
  global out log
  write_db $out/mode_hold.odb
  set violators {}
  foreach mode {func capture shift} {
    set ::env(MODE_HOLD_DB) $out/mode_hold.odb
    set ::env(MODE_HOLD_SDC) [file dirname $::env(SDC_FILE)]/$mode.sdc
    set ::env(MODE_HOLD_SPEF) $out/eco.spef
    set ::env(MODE_HOLD_MARGIN) $margin
    set ::env(MODE_HOLD_OUT) $out/mode_hold_$mode.txt
    exec openroad -no_init -no_splash -threads $::env(THREADS) -exit -log $out/mode_hold_$mode.log \
      $::env(FLOW_DIR)/mode_hold.tcl >@ stdout 2>@ stderr
    set file [open $out/mode_hold_$mode.txt]
    set lines [split [string trim [read $file]] \n]
    close $file
    set worst ""
    foreach line $lines {
      if {$line eq ""} continue
      if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
        error "eco: unread line in $out/mode_hold_$mode.txt: $line"
      }
      lassign $line pin slack
      if {![dict exists $violators $pin] || $slack < [dict get $violators $pin]} {
        dict set violators $pin $slack
      }
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    puts $log [format "mode hold  %s  %d endpoints under %.1f ps at FF%s" $mode [llength [lsearch -all -inline -not $lines ""]] \
      $margin [expr {$worst eq "" ? "" : ", worst [format %.1f $worst] ps"}]]
  }
  file delete $out/mode_hold.odb
  return $violators
}

# Each endpoint of violators gets a chain of HB1xp67 cells ahead of it, one for each 12 ps that it
# lacks of target (one takes 14.3 ps at FF on average on run r38's Rev A), unless the setup slack at
# the pin is under twice that delay and the setup guard; the cells are made in odb at the pin's
# place, for the legalizer.
proc hold_delay_pins {violators target} {
  global block log setup_guard
  set master [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]
  set micron [$block getDbUnitsPerMicron]
  dict for {name slack} $violators {
    set count [expr {int(ceil(($target - $slack) / 12.0))}]
    # a bus bit's brackets in a name are escaped, or the pattern takes them for a set of characters
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $pin] != 1} {
      error "eco: mode hold endpoint $name matches [llength $pin] pins"
    }
    set setup [get_property $pin slack_max]
    if {[string is double -strict $setup] && $setup < 2 * 12.0 * $count + $setup_guard} {
      puts $log [format "mode hold  %s left at %.1f ps: setup slack %.1f ps" $name $slack $setup]
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      error "eco: no location for pin $name"
    }
    set net [$iterm getNet]
    for {set i 0} {$i < $count} {incr i} {
      incr ::hold_delays
      set cell [odb::dbInst_create $block $master eco_hold_buffer_${::round}_$::hold_delays]
      set delayed [odb::dbNet_create $block eco_hold_net_${::round}_$::hold_delays]
      [$cell findITerm A] connect $net
      [$cell findITerm Y] connect $delayed
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      set net $delayed
    }
    $iterm disconnect
    $iterm connect $net
    puts $log [format "mode hold  %s at %.1f ps: %d HB1xp67 ahead of it at (%.1f, %.1f)" $name $slack $count \
      [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
  }
  global_connect
}
set hold_delays 0

# repair round
# A round runs while setup or hold is missed, a pin is over the slew limit, a clock leaf buffer
# with late sinks has its loads far apart, an endpoint is under 2 ps of hold at FF in one of
# sign-off's modes or the route left a violation, with new buffers and sizes, and its session
# ends after the global route. The detailed route can end with a violation
# or two that its last passes do not clear (run r31: one M2 spacing at an SRAM pin after 64
# passes), so the round also takes the wires off the nets that the route's report names, for its
# route to draw afresh.
set route_report [expr {$round == 1 ? "$reports/route_drc.rpt" : "$reports/eco_drc.rpt"}]
if {![file exists $route_report]} {
  error "eco: no report of the detailed route ($route_report)"
}
set violation_nets [violation_nets $route_report]
puts $log "detailed route  [violation_count $route_report] violations on [llength $violation_nets] nets: $violation_nets"
# After run r38's slew swaps the session read -926.6 ps of setup, where a fresh session on the same
# database and parasitics read +5.2 ps, so the parasitics are read afresh here.
read_extracted
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set slew_pins [slew_violators]
puts $log [format "session %d  setup %.1f ps  hold %.1f ps  %d pins over the slew limit" $round $setup $hold \
  [llength $slew_pins]]
# sign-off's modes at FF: endpoints under 2 ps in any of them get delay up to 5 ps in the round
set mode_holds [mode_hold_violators 2]
if {$round <= $::env(ECO_ROUNDS) &&
    ($setup < 0 || $hold < 0 || [llength $slew_pins] > 0 || [llength $late_leaves] > 0 ||
     [dict size $mode_holds] > 0 || [llength $violation_nets] > 0)} {
  set before [placement_snapshot]
  global_route -start_incremental
  if {$round == 1} {
    # a tie cell that drives many loads breaks the slew limit (run r15: one TIELO drove 82 AO21 pins at
    # 494 ps); each load gets a tie cell of its own beside it
    split_tie_nets
  }
  buffer_far_loads $slew_pins
  foreach split [clock_leaves_split $late_leaves eco_clock_leaf_$round] {
    puts $log [format "clock leaf split  %s: %s drives %d of its loads at (%.1f, %.1f)" {*}$split]
  }
  hold_delay_pins $mode_holds 5
  # A round changes only what misses: the slew and capacitance limits with ECO_SLEW_MARGIN, and
  # setup or hold only where they are missed, so that few nets lose their wires.
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
  if {$setup < 0 && $::env(SETUP_REPAIR_PASSES) > 0} {
    repair_setup 5 $::env(SETUP_REPAIR_PASSES)
  }
  if {$hold < 0} {
    unset_dont_use {HB1xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_R}
    repair_timing -hold -hold_margin 5 -max_buffer_percent 5
    set_dont_use {HB1xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_R}
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
  }

  # only new and resized cells move: the others are locked around the legalisation
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]] &&
        [dict get $before [$inst getName]] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # nets on new, moved or resized cells lose their wires and are routed again
  # the router would otherwise keep wires that no longer reach a moved pin (DRT-1231)
  # Cells beside a changed cell lose their nets' wires too: run r31's first round route stopped with
  # DRT-1231 on the SE pin of a flop whose own nets were untouched, as the router keeps a wire that
  # reaches a pin at an access point that a new neighbour can block.
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    lappend changed $inst
  }
  foreach inst $changed {
    set location [$inst getLocation]
    puts $log [format "round %d  %s (%s) at (%.1f, %.1f)" $round [$inst getName] [[$inst getMaster] getName] \
      [expr {[lindex $location 0] / double([$block getDbUnitsPerMicron])}] \
      [expr {[lindex $location 1] / double([$block getDbUnitsPerMicron])}]]
  }
  set bin [expr {5 * [$block getDbUnitsPerMicron]}]
  set bins {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
      dict lappend bins "$x [$box yMin]" $inst
    }
  }
  set reach [expr {[$block getDbUnitsPerMicron] / 2}]
  set neighbours {}
  foreach inst $changed {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set row_height [expr {[$box yMax] - [$box yMin]}]
    foreach y [list [expr {[$box yMin] - $row_height}] [$box yMin] [$box yMax]] {
      for {set x [expr {$x0 / $bin}]} {$x <= $x1 / $bin} {incr x} {
        if {![dict exists $bins "$x $y"]} continue
        foreach other [dict get $bins "$x $y"] {
          set other_box [$other getBBox]
          if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1} continue
          dict set neighbours [$other getName] $other
        }
      }
    }
  }
  set touched {}
  set cells $changed
  dict for {name inst} $neighbours {
    lappend cells $inst
  }
  foreach inst $cells {
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  puts $log "round $round  [llength $changed] cells new, moved or resized, [dict size $neighbours] cells beside them"
  foreach name $violation_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: the route's report names net $name, which the database does not hold"
    }
    dict set touched $name $net
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts $log "round $round  [dict size $touched] nets rerouted"
  global_route -end_incremental -resistance_aware
  close $log
  write_db $out/5_3_eco_round$round.odb
  exit
}

# wire edits
# The layout deck spaces V1 cuts that face corner to corner by 23 nm where both have a 5 nm M2
# end-cap (V1.S.2), a rule that the technology LEF does not give the router. Run r26's route put
# one pin access cut 4 nm by 18 nm from a V1 of the same pin inside an ICGx8DC, the deck's only
# V1.S.2 marker on its 175 windows and the only such pair on the die (flow/v1_pairs.py). Each edit
# takes routing statements off a net and puts others on, after checking that the old ones stand;
# the net's wire is then encoded afresh (flow/wires.tcl). flow/v1_pairs.py then reads the stage's
# DEF and the stage fails on any routed V1 cut under 23 nm from a cell's V1, so that a new route
# that brings another pair stops here.
source $::env(FLOW_DIR)/wires.tcl
# An edit belongs to the route that it was written on, so the edits come from the file that
# WIRE_EDITS names, which sets wire_edits to a list of {net, statements taken off, statements put
# on, reason}, and there are none by default.
set wire_edits {}
if {[info exists ::env(WIRE_EDITS)] && $::env(WIRE_EDITS) ne ""} {
  source $::env(WIRE_EDITS)
}
set def_file $out/eco_wires.def
write_def $def_file
foreach edit $wire_edits {
  lassign $edit name removed added reason
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: wire edit of $name: no such net"
  }
  set statements [def_net_routing $def_file $name]
  # an edit belongs to the route that it was written on: where none of its statements stand, the
  # route is another and the edit is left out (the V1 pair check below judges that route); where
  # only some stand, the stage fails
  set standing 0
  foreach statement $removed {
    if {[lsearch -exact $statements $statement] >= 0} {
      incr standing
    }
  }
  if {$standing == 0} {
    puts $log "wire edit $name: none of its [llength $removed] statements on this route, left out"
    continue
  }
  foreach statement $removed {
    set index [lsearch -exact $statements $statement]
    if {$index < 0} {
      error "eco: wire edit of $name: the net's routing has no '$statement'"
    }
    set statements [lreplace $statements $index $index]
  }
  encode_net_routing $net [concat $statements $added]
  puts $log "wire edit $name: [llength $removed] statements off, [llength $added] on; [regsub -all {\s+} $reason { }]"
}
write_def $def_file
set lefs [list $lef_dir/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
  lappend lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lefs $lef_dir/fakeram_256x128.lef $lef_dir/fakeram7_64x256.lef
set gds_files {}
foreach vt {L R SL} {
  lappend gds_files $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
exec $::env(PYTHON_EXE) $::env(FLOW_DIR)/v1_pairs.py --tech $platform_dir/KLayout/asap7.lyt \
  --def $def_file --lef {*}$lefs --gds {*}$gds_files --out $reports/v1_pairs.txt 2>@ stderr >@ stdout
file delete $def_file
set pairs [string trim [read [set file [open $reports/v1_pairs.txt]]]]
close $file
puts $log "v1 pairs  [expr {$pairs eq "" ? 0 : [llength [split $pairs \n]]}] under 23 nm after the wire edits"
if {$pairs ne ""} {
  close $log
  error "eco: routed V1 cuts under 23 nm from a cell's V1 ($reports/v1_pairs.txt): $pairs"
}
close $log

write_db $out/5_3_eco.odb
