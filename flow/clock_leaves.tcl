# clock leaf split of the ECO stage (flow/eco.tcl), on the procedures of flow/clock_balance.tcl

# clock buffers that drive a sink later than high, directly or through the sink's pad buffers, and
# whose loads spread over more than extent microns
proc clock_late_leaves {clock high extent} {
  set block [ord::get_db_block]
  set leaves {}
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set time [get_property $pin arrival_max_rise]
    if {![string is double -strict $time] || $time <= $high} continue
    set iterm [sta::sta_to_db_pin $pin]
    while 1 {
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        error "clock_late_leaves: [$iterm getName] has no driver"
      }
      set inst [$driver getInst]
      if {![string match clkpad_* [$inst getName]]} break
      set iterm [$inst findITerm A]
    }
    if {[string match BUF* [[$inst getMaster] getName]]} {
      dict set leaves [$inst getName] $inst
    }
  }
  set stretched {}
  dict for {name inst} $leaves {
    set loads [clock_leaf_loads $inst]
    if {[clock_group_extent $loads] > $extent * [$block getDbUnitsPerMicron]} {
      lappend stretched $name
    }
  }
  return $stretched
}

# inputs on a clock buffer's output net, each as {x y iterm}
proc clock_leaf_loads {inst} {
  set loads {}
  foreach pin [[[$inst findITerm Y] getNet] getITerms] {
    if {[$pin getIoType] eq "INPUT"} {
      lappend loads [list {*}[clock_tree_pin_point $pin] $pin]
    }
  }
  return $loads
}

# bounding box {x0 y0 x1 y1} and larger side of a group of {x y ...} items
proc clock_group_box {items} {
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 0]
    lappend ys [lindex $item 1]
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] \
    [tcl::mathfunc::max {*}$ys]]
}

proc clock_group_extent {items} {
  lassign [clock_group_box $items] x0 y0 x1 y1
  return [expr {max($x1 - $x0, $y1 - $y0)}]
}

# Each clock buffer of names is split in two by the places of its loads, at the cut along the
# wider side that leaves the smaller larger extent of the two groups. The buffer keeps the group
# whose centre lies nearer to it, and a copy on the same input net, at the centre of the other
# group and outside the macros' halos, drives that group. Returns {buffer copy loads x y} for each.
proc clock_leaves_split {names prefix} {
  global clock_tree_macros
  set block [ord::get_db_block]
  set clock_tree_macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend clock_tree_macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set made {}
  set count 0
  foreach name $names {
    set inst [$block findInst $name]
    set loads [clock_leaf_loads $inst]
    lassign [clock_group_box $loads] x0 y0 x1 y1
    set sorted [lsort -integer -index [expr {$x1 - $x0 >= $y1 - $y0 ? 0 : 1}] $loads]
    set best ""
    for {set cut 1} {$cut < [llength $sorted]} {incr cut} {
      set cost [expr {max([clock_group_extent [lrange $sorted 0 [expr {$cut - 1}]]], \
        [clock_group_extent [lrange $sorted $cut end]])}]
      if {$best eq "" || $cost < $best} {
        set best $cost
        set best_cut $cut
      }
    }
    set groups [list [lrange $sorted 0 [expr {$best_cut - 1}]] [lrange $sorted $best_cut end]]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances {}
    set centres {}
    foreach group $groups {
      lassign [clock_group_box $group] gx0 gy0 gx1 gy1
      set cx [expr {($gx0 + $gx1) / 2}]
      set cy [expr {($gy0 + $gy1) / 2}]
      lappend centres [list $cx $cy]
      lappend distances [expr {abs($cx - $x) + abs($cy - $y)}]
    }
    set far [expr {[lindex $distances 1] > [lindex $distances 0] ? 1 : 0}]
    set group [lindex $groups $far]
    set master [$inst getMaster]
    incr count
    set copy [odb::dbInst_create $block $master ${prefix}_$count]
    set net [odb::dbNet_create $block ${prefix}_net_$count]
    $net setSigType CLOCK
    [$copy findITerm A] connect [[$inst findITerm A] getNet]
    [$copy findITerm Y] connect $net
    foreach item $group {
      [lindex $item 2] disconnect
      [lindex $item 2] connect $net
    }
    lassign [clock_tree_site {*}[lindex $centres $far]] cx cy
    $copy setLocation [expr {$cx - [$master getWidth] / 2}] [expr {$cy - [$master getHeight] / 2}]
    $copy setPlacementStatus PLACED
    lappend made [list $name [$copy getName] [llength $group] [expr {$cx / double([$block getDbUnitsPerMicron])}] \
      [expr {$cy / double([$block getDbUnitsPerMicron])}]]
  }
  return $made
}
