# sinks split at the median of the wider side into groups of at most size, and no wider than
# extent where that is not zero
proc clock_tree_groups {items size {extent 0}} {
  set count [llength $items]
  if {$count <= 1} {
    return [list $items]
  }
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 0]
    lappend ys [lindex $item 1]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count <= $size && ($extent == 0 || max($width, $height) <= $extent)} {
    return [list $items]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $items]
  set parts [expr {max(2, ($count + $size - 1) / $size)}]
  set split [expr {int(round(double($count) * ($parts / 2) / $parts))}]
  return [concat [clock_tree_groups [lrange $sorted 0 [expr {$split - 1}]] $size $extent] \
    [clock_tree_groups [lrange $sorted $split end] $size $extent]]
}

# a point inside a macro moves to the nearest macro edge, since the legalizer would move it further
proc clock_tree_site {x y} {
  global clock_tree_macros
  set core [[ord::get_db_block] getCoreArea]
  set halo [expr {int(1.5 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  foreach box $clock_tree_macros {
    lassign $box x0 y0 x1 y1
    set x0 [expr {$x0 - $halo}]
    set y0 [expr {$y0 - $halo}]
    set x1 [expr {$x1 + $halo}]
    set y1 [expr {$y1 + $halo}]
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
    set inside {}
    foreach move $moves {
      lassign $move distance new_x new_y
      if {$new_x >= [$core xMin] && $new_x <= [$core xMax] && $new_y >= [$core yMin] && $new_y <= [$core yMax]} {
        lappend inside $move
      }
    }
    if {[llength $inside]} {
      lassign [lindex [lsort -integer -index 0 $inside] 0] distance x y
    }
  }
  return [list $x $y]
}

proc clock_tree_dbu {microns} {
  return [expr {int($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc clock_tree_pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# one buffer at the centre of a group, driving every input of the group
proc clock_tree_buffer {group master} {
  global clock_tree_count
  set block [ord::get_db_block]
  set x 0
  set y 0
  foreach item $group {
    set x [expr {$x + [lindex $item 0]}]
    set y [expr {$y + [lindex $item 1]}]
  }
  lassign [clock_tree_site [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]] x y
  set name clktree_[incr clock_tree_count]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach item $group {
    set iterm [lindex $item 2]
    $iterm disconnect
    $iterm connect $net
  }
  set width [[$buffer getMaster] getWidth]
  $buffer setLocation [expr {$x - $width / 2}] $y
  $buffer setPlacementStatus PLACED
  return [list $x $y [$buffer findITerm A]]
}
set clock_tree_count 0

# levels are built from the sinks up, with leaves of size sinks and upper buffers of the level's
# fanout (the last one repeats). joins holds inputs that enter at a given level, such as clock
# gates. Returns the top inputs, at most the last fanout, and the number of levels.
proc clock_tree_levels {items joins size fanouts extents leaf_master master} {
  set level 0
  set last [tcl::mathfunc::max 0 {*}[dict keys $joins]]
  while {1} {
    if {[dict exists $joins $level]} {
      lappend items {*}[dict get $joins $level]
    }
    if {$level == 0} {
      set limit $size
    } else {
      set limit [lindex $fanouts [expr {min($level, [llength $fanouts]) - 1}]]
    }
    if {$level >= $last && $level > 0 && [llength $items] <= $limit} break
    set cell [expr {$level == 0 ? $leaf_master : $master}]
    set extent [expr {$level < [llength $extents] ? [clock_tree_dbu [lindex $extents $level]] : 0}]
    set next {}
    foreach group [clock_tree_groups $items $limit $extent] {
      lappend next [clock_tree_buffer $group $cell]
    }
    set items $next
    incr level
  }
  return [list $items $level]
}

# a clock gate drives at most fanout leaves of its own sinks from the centre of its group, and copies
# of the gate, with the same enables, take the other groups. Returns the clock inputs of the gates.
proc clock_tree_gate {inst size fanout extents leaf_master gate_master} {
  set block [ord::get_db_block]
  if {$gate_master ne "NULL"} {
    $inst swapMaster $gate_master
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach pin [$gated_net getITerms] {
    if {[$pin getIoType] eq "INPUT"} {
      lappend sinks [list {*}[clock_tree_pin_point $pin] $pin]
    }
  }
  set leaves {}
  foreach group [clock_tree_groups $sinks $size [clock_tree_dbu [lindex $extents 0]]] {
    lappend leaves [clock_tree_buffer $group $leaf_master]
  }
  set inputs {}
  set copy 0
  foreach group [clock_tree_groups $leaves $fanout [clock_tree_dbu [lindex $extents 1]]] {
    if {$copy == 0} {
      set gate $inst
      set net $gated_net
    } else {
      set name [$inst getName]_copy$copy
      set gate [odb::dbInst_create $block [$inst getMaster] $name]
      set net [odb::dbNet_create $block [$gated_net getName]_copy$copy]
      $net setSigType CLOCK
      foreach pin {ENA SE} {
        [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      [$gate findITerm GCLK] connect $net
    }
    incr copy
    set x 0
    set y 0
    foreach item $group {
      set x [expr {$x + [lindex $item 0]}]
      set y [expr {$y + [lindex $item 1]}]
      [lindex $item 2] connect $net
    }
    lassign [clock_tree_site [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]] x y
    $gate setLocation [expr {$x - [[$gate getMaster] getWidth] / 2}] $y
    $gate setPlacementStatus PLACED
    set pin [$gate findITerm CLK]
    lappend inputs [list $x $y $pin]
  }
  return $inputs
}

proc clock_sink_arrivals {clock} {
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    dict set arrivals [[sta::sta_to_db_pin $pin] getName] [get_property $pin arrival_max_rise]
  }
  return $arrivals
}

# latest sink arrival below every clock cell input, kept in latest_below
proc clock_latest_below {net arrivals} {
  upvar #0 latest_below latest_below
  set latest -1e9
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set key [$iterm getName]
    if {[dict exists $arrivals $key]} {
      set latest [expr {max($latest, [dict get $arrivals $key])}]
      continue
    }
    set output [[$iterm getInst] getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set below [clock_latest_below [$output getNet] $arrivals]
    dict set latest_below $key $below
    set latest [expr {max($latest, $below)}]
  }
  return $latest
}

# an SRAM clock pin is padded with the tree's own buffer, because BUFx2 on its load takes about 90 ps at SS
proc clock_pad_input {iterm count master} {
  global clock_pad_count
  set block [ord::get_db_block]
  if {[[$iterm getInst] isBlock]} {
    set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
  }
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  for {set i 0} {$i < $count} {incr i} {
    set net [$iterm getNet]
    set name clkpad_[incr clock_pad_count]
    set buffer [odb::dbInst_create $block $master $name]
    set padded [odb::dbNet_create $block ${name}_net]
    $padded setSigType CLOCK
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $padded
    $iterm connect $padded
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
}
set clock_pad_count 0

# every branch or sink that arrives at least one step before the latest sink gets a chain of
# pad buffers at its input, from the root down, until no step is left anywhere. Arrivals are the
# latest over the corners, which is SS.
proc balance_clock_tree {clock cell step rounds} {
  upvar #0 latest_below latest_below
  set master [[ord::get_db] findMaster $cell]
  set root_net [[[ord::get_db_block] findBTerm $clock] getNet]
  set target ""
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set arrivals [clock_sink_arrivals $clock]
    set values [dict values $arrivals]
    set latest [tcl::mathfunc::max {*}$values]
    set earliest [tcl::mathfunc::min {*}$values]
    if {$target eq ""} {
      set target $latest
    }
    set latest_below {}
    clock_latest_below $root_net $arrivals
    set padded 0
    set queue [list $root_net]
    while {[llength $queue]} {
      set queue [lassign $queue net]
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set key [$iterm getName]
        if {[dict exists $arrivals $key]} {
          set below [dict get $arrivals $key]
        } elseif {[dict exists $latest_below $key]} {
          set below [dict get $latest_below $key]
        } else {
          continue
        }
        set count [expr {int(($target - $below) / $step)}]
        if {$count > 0} {
          clock_pad_input $iterm $count $master
          incr padded $count
        } elseif {![dict exists $arrivals $key]} {
          lappend queue [[[$iterm getInst] getFirstOutput] getNet]
        }
      }
    }
    puts [format "clock balance: round %d, sinks %.1f to %.1f ps, %d pad buffers" $round $earliest $latest $padded]
    if {!$padded} break
  }
}

# the builder's own delay buffers come out before the pads, since they match only the mean
# arrival of each gated branch and set the latest sink of the tree
proc remove_clock_delay_buffers {} {
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match *delaybuf_* [$inst getName]]} continue
    clock_buffer_remove $inst
    incr removed
  }
  return $removed
}

# the loads of a clock buffer move to its input net
proc clock_buffer_remove {inst} {
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}

# a clock gate is resized to master and split by location into groups of at most size sinks
# within extent, each driven by its own copy of the gate with the same inputs
proc clock_gate_split {inst size extent master} {
  set block [ord::get_db_block]
  $inst swapMaster $master
  set gated_net [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach pin [$gated_net getITerms] {
    if {[$pin getIoType] eq "INPUT"} {
      lappend sinks [list {*}[clock_tree_pin_point $pin] $pin]
    }
  }
  set groups [clock_tree_groups $sinks $size [clock_tree_dbu $extent]]
  set copy 0
  foreach group $groups {
    set gate $inst
    if {$copy > 0} {
      set gate [odb::dbInst_create $block $master [$inst getName]_copy$copy]
      set net [odb::dbNet_create $block [$gated_net getName]_copy$copy]
      $net setSigType CLOCK
      foreach pin {CLK ENA SE} {
        [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      [$gate findITerm GCLK] connect $net
      foreach item $group {
        [lindex $item 2] disconnect
        [lindex $item 2] connect $net
      }
    }
    incr copy
    set x 0
    set y 0
    foreach item $group {
      set x [expr {$x + [lindex $item 0]}]
      set y [expr {$y + [lindex $item 1]}]
    }
    lassign [clock_tree_site [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]] x y
    $gate setLocation [expr {$x - [$master getWidth] / 2}] $y
    $gate setPlacementStatus PLACED
  }
  return [llength $groups]
}

# worst slew over the inputs on the output net of a clock gate, in the session's time unit
proc clock_gate_sink_slew {inst} {
  set net [[$inst findITerm GCLK] getNet]
  set worst 0
  if {$net eq "NULL"} {
    return $worst
  }
  foreach pin [$net getITerms] {
    if {[$pin getIoType] ne "INPUT"} continue
    set slew [get_property [get_pins [$pin getName]] slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# a clock gate copy split into two halves along its longer side: the gate keeps the first half
# and moves to its centre, and a new copy on the same clock, enable and test enable drives the
# second half; returns the new copy
proc clock_gate_halve {inst} {
  set block [ord::get_db_block]
  set master [$inst getMaster]
  set gated_net [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach pin [$gated_net getITerms] {
    if {[$pin getIoType] eq "INPUT"} {
      lappend sinks [list {*}[clock_tree_pin_point $pin] $pin]
    }
  }
  set halves [clock_tree_groups $sinks [expr {([llength $sinks] + 1) / 2}]]
  set gate [odb::dbInst_create $block $master [$inst getName]_half]
  set net [odb::dbNet_create $block [$gated_net getName]_half]
  $net setSigType CLOCK
  foreach pin {CLK ENA SE} {
    [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
  }
  [$gate findITerm GCLK] connect $net
  foreach item [lindex $halves 1] {
    [lindex $item 2] disconnect
    [lindex $item 2] connect $net
  }
  foreach half $halves cell [list $inst $gate] {
    set x 0
    set y 0
    foreach item $half {
      set x [expr {$x + [lindex $item 0]}]
      set y [expr {$y + [lindex $item 1]}]
    }
    lassign [clock_tree_site [expr {$x / [llength $half]}] [expr {$y / [llength $half]}]] x y
    $cell setLocation [expr {$x - [$master getWidth] / 2}] $y
    $cell setPlacementStatus PLACED
  }
  return $gate
}

# half-perimeter of the box around the inputs on the output net of a clock gate, in microns
proc clock_gate_sink_hpwl {inst} {
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set xs {}
  set ys {}
  foreach pin [$net getITerms] {
    if {[$pin getIoType] ne "INPUT"} continue
    lassign [clock_tree_pin_point $pin] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] == 0} {
    return 0
  }
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $units}]
}

# the clock gates' test enables buffered by location: on each net that drives more than size
# clock gate test-enable pins (SE), those pins are split into groups of at most size within extent
# microns, and each group gets a buffer of master at its centre, driven from the net; the net's
# other loads stay on it. Nets driven by tie cells are left alone. Returns the number of buffers.
proc clock_gate_test_enables {size extent master} {
  set block [ord::get_db_block]
  set nets {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm SE]
    set net [$pin getNet]
    if {$net eq "NULL"} continue
    dict lappend nets [$net getName] [list {*}[clock_tree_pin_point $pin] $pin]
  }
  set count 0
  dict for {name pins} $nets {
    set net [$block findNet $name]
    set tied 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {$tied || [llength $pins] <= $size} continue
    foreach group [clock_tree_groups $pins $size [clock_tree_dbu $extent]] {
      set x 0
      set y 0
      foreach item $group {
        set x [expr {$x + [lindex $item 0]}]
        set y [expr {$y + [lindex $item 1]}]
      }
      lassign [clock_tree_site [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]] x y
      set buffer_name gate_test_enable_[incr count]
      set buffer [odb::dbInst_create $block $master $buffer_name]
      set group_net [odb::dbNet_create $block ${buffer_name}_net]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $group_net
      foreach item $group {
        [lindex $item 2] disconnect
        [lindex $item 2] connect $group_net
      }
      $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
      $buffer setPlacementStatus PLACED
    }
    puts "cts: [llength $pins] clock gate test enables on $name buffered in groups of at most $size within $extent um"
  }
  return $count
}

# latest and earliest sink arrival below each clock cell, and the clock cell that drives each sink
# and cell, kept in clock_spread and clock_driver
proc clock_tree_spread {net driver arrivals} {
  upvar #0 clock_spread spread clock_driver parent
  set latest -1e9
  set earliest 1e9
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set key [$iterm getName]
    if {[dict exists $arrivals $key]} {
      set late [dict get $arrivals $key]
      set early $late
    } else {
      set inst [$iterm getInst]
      set output [$inst getFirstOutput]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      set key [$inst getName]
      lassign [clock_tree_spread [$output getNet] $key $arrivals] late early
      dict set spread $key [list $late $early]
    }
    dict set parent $key $driver
    set latest [expr {max($latest, $late)}]
    set earliest [expr {min($earliest, $early)}]
  }
  return [list $latest $earliest]
}

# flavour of a clock buffer one step faster or slower, or "" where there is none; only pad buffers
# go down to RVT, since a slow tree buffer would break the clock slew limit
proc clock_flavour {inst direction} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUF[A-Za-z0-9]*)_ASAP7_75t_(SL|L|R)$} $master -> base flavour]} {
    return ""
  }
  if {$direction eq "faster"} {
    set next [dict get {SL "" L SL R L} $flavour]
  } else {
    set next [dict get {SL L L R R ""} $flavour]
    if {$next eq "R" && ![string match clkpad_* [$inst getName]]} {
      set next ""
    }
  }
  if {$next eq ""} {
    return ""
  }
  return ${base}_ASAP7_75t_$next
}

# Sinks later than high get a faster flavour of the nearest clock buffer above them whose branch
# stays above low, and sinks earlier than low a slower one whose branch stays under high. A swap
# keeps the cell's footprint and pins, so a routed tree keeps its wires. A swap is taken to move its
# branch by a third of the cell's delay, and each round reads the arrivals again.
proc clock_vt_trim {clock low high rounds} {
  upvar #0 clock_spread spread clock_driver parent
  set block [ord::get_db_block]
  set root_net [[$block findBTerm $clock] getNet]
  set total 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set arrivals [clock_sink_arrivals $clock]
    set spread {}
    set parent {}
    lassign [clock_tree_spread $root_net "" $arrivals] latest earliest
    set late {}
    set early {}
    dict for {key time} $arrivals {
      if {$time > $high} {
        lappend late [list $key $time]
      } elseif {$time < $low} {
        lappend early [list $key $time]
      }
    }
    puts [format "clock trim: round %d, sinks %.1f to %.1f ps, %d over %.0f ps and %d under %.0f ps" \
      $round $earliest $latest [llength $late] $high [llength $early] $low]
    if {[llength $late] == 0 && [llength $early] == 0} break
    set swaps {}
    foreach {items direction} [list [lsort -real -decreasing -index 1 $late] faster [lsort -real -index 1 $early] slower] {
      foreach item $items {
        set name [dict get $parent [lindex $item 0]]
        while {$name ne ""} {
          if {[dict exists $swaps $name]} break
          set inst [$block findInst $name]
          set master [clock_flavour $inst $direction]
          if {$master ne ""} {
            set input [[$inst findITerm A] getName]
            set output [[$inst findITerm Y] getName]
            set delay [expr {[get_property [get_pins $output] arrival_max_rise] - [get_property [get_pins $input] arrival_max_rise]}]
            lassign [dict get $spread $name] branch_late branch_early
            if {$direction eq "faster" && $branch_early - $delay / 3.0 >= $low} {
              dict set swaps $name $master
              break
            }
            if {$direction eq "slower" && $branch_late + $delay / 3.0 <= $high} {
              dict set swaps $name $master
              break
            }
          }
          set name [dict get $parent $name]
        }
      }
    }
    if {[dict size $swaps] == 0} break
    dict for {name master} $swaps {
      replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
    }
    incr total [dict size $swaps]
  }
  return $total
}
