source $::env(FLOW_DIR)/platform.tcl

read_db $::env(REVB_START)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set strip [expr {round($::env(REVB_STRIP) * $dbu)}]
if {$strip <= 0 || $strip % $row_height != 0} {
  error "revb: strip of $::env(REVB_STRIP) um is not a whole number of rows"
}
set top [expr {[$core yMax] - $strip}]
set die_top [expr {[$die yMax] - $strip}]
set log [open $reports/revb.txt w]
puts $log [format "strip %.3f um (%d rows), core top %.3f um, die top %.3f um" \
  [expr {double($strip) / $dbu}] [expr {$strip / $row_height}] [expr {double($top) / $dbu}] [expr {double($die_top) / $dbu}]]

# pins by the edge they lie on
set north {}
set failures {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set box [$term getBBox]
  set distances [list \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
  if {$edge eq "north"} {
    lappend north $term
  } elseif {[$box yMax] > $top} {
    lappend failures "[$term getName] on the $edge edge reaches [expr {double([$box yMax]) / $dbu}] um, inside the strip"
  }
}

# macros must already sit below the strip
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMax] > $top} {
    lappend failures "macro [$inst getName] reaches into the strip"
  }
}
foreach blockage [$block getBlockages] {
  if {[[$blockage getBBox] yMax] > $top} {
    lappend failures "a placement blockage reaches into the strip"
  }
}
if {[llength $failures]} {
  error "revb: [llength $failures] objects in the strip, first [lindex $failures 0]"
}

# grid shapes below the strip, to compare after the rebuild
# a strap that ended on the old top rail ends on the new one, so the last two rows are left out
set grid_line [expr {$top - 2 * $row_height}]
proc grid_shapes {} {
  global block grid_line
  set shapes {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box yMin] >= $grid_line} continue
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set layer [$via getName]
        } else {
          set layer [[$box getTechLayer] getName]
        }
        lappend shapes "$net $layer [$box xMin] [$box yMin] [$box xMax] [expr {min([$box yMax], $grid_line)}]"
      }
    }
  }
  return [lsort $shapes]
}
set grid_before [grid_shapes]

# standard cells before any change
proc is_standard_cell {inst} {
  set type [[$inst getMaster] getType]
  return [expr {[string match CORE* $type] && $type ni {CORE_WELLTAP CORE_SPACER}}]
}
set cells_before {}
foreach inst [$block getInsts] {
  if {[is_standard_cell $inst]} {
    dict set cells_before [$inst getName] [list [$inst getLocation] [$inst getOrient]]
  }
}

# outline
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] $die_top]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] $top]
foreach grid [$block getTrackGrids] {
  odb::dbTrackGrid_destroy $grid
}
source $platform_dir/openRoad/make_tracks.tcl

# rows and taps above the new top
set rows 0
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] > $top} {
    odb::dbRow_destroy $row
    incr rows
  }
}
set taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP" && [[$inst getBBox] yMin] >= $top} {
    odb::dbInst_destroy $inst
    incr taps
  }
}
puts $log "removed $rows rows and $taps taps"

# power grid
# the grid is rebuilt by the commands of the grid stage, and must match the old one below the strip
pdngen -ripup
set file [open $::env(FLOW_DIR)/pdn.tcl]
set grid_commands [regsub -all -line {^(source|read_db|write_db) .*$} [read $file] {}]
close $file
apply {{commands} {eval $commands}} $grid_commands
set grid_after [grid_shapes]
if {$grid_after ne $grid_before} {
  set missing 0
  foreach shape $grid_before {
    if {[lsearch -sorted -exact $grid_after $shape] < 0} {
      incr missing
    }
  }
  error "revb: rebuilt grid differs below the strip, [llength $grid_before] shapes before, [llength $grid_after] after, $missing missing"
}
puts $log "grid rebuilt, [llength $grid_after] shapes below [expr {double($grid_line) / $dbu}] um unchanged"

# north pins move down with the edge, keeping layer, size and x
set moved_nets {}
foreach term $north {
  foreach pin [$term getBPins] {
    set status [$pin getPlacementStatus]
    set shapes {}
    foreach box [$pin getBoxes] {
      lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    odb::dbBPin_destroy $pin
    set pin [odb::dbBPin_create $term]
    foreach shape $shapes {
      lassign $shape layer x1 y1 x2 y2
      odb::dbBox_create $pin $layer $x1 [expr {$y1 - $strip}] $x2 [expr {$y2 - $strip}]
    }
    $pin setPlacementStatus $status
  }
  if {[$term getNet] ne "NULL"} {
    dict set moved_nets [[$term getNet] getName] [$term getNet]
  }
}
puts $log "[llength $north] north pins moved down by the strip"

# cells in the strip
# every other cell is held in place, so the legalizer moves only these, into the nearest free sites
set displaced {}
set statuses {}
foreach inst [$block getInsts] {
  if {![is_standard_cell $inst]} continue
  set box [$inst getBBox]
  if {[$box yMax] > $top} {
    lassign [$inst getLocation] x y
    $inst setLocation $x [expr {$top - [$box getDY]}]
    $inst setPlacementStatus PLACED
    lappend displaced $inst
  } else {
    dict set statuses $inst [$inst getPlacementStatus]
    $inst setPlacementStatus FIRM
  }
}
puts $log "[llength $displaced] standard cells stood in the strip"
set held [expr {![catch {detailed_placement}]}]
dict for {inst status} $statuses {
  $inst setPlacementStatus $status
}
if {!$held} {
  puts $log "no free sites near some strip cells, so their neighbors are moved too"
  detailed_placement
}
# band above the macros
# The band between the upper macro row and the new top holds what the strip held, and the nearest
# free sites leave it about 90% full from x = 40 to 180 um, where run r38's global route
# overflowed 8,931 edges (Rev A none), while its east end stood almost empty. Its cells are
# spread again by global placement, with every other cell held in place.
set macro_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_top [expr {max($macro_top, [[$inst getBBox] yMax])}]
  }
}
set statuses {}
set band 0
foreach inst [$block getInsts] {
  if {![is_standard_cell $inst]} continue
  dict set statuses $inst [$inst getPlacementStatus]
  if {[[$inst getBBox] yMin] >= $macro_top} {
    $inst setPlacementStatus PLACED
    incr band
  } else {
    $inst setPlacementStatus FIRM
  }
}
# the incremental mode places only unplaced cells, so the placer starts from where they stand
global_placement -skip_initial_place -skip_io -density $::env(REVB_BAND_DENSITY)
detailed_placement
dict for {inst status} $statuses {
  $inst setPlacementStatus $status
}
puts $log [format "%d cells above the macros at %.2f um spread at a density of %s" $band \
  [expr {double($macro_top) / $dbu}] $::env(REVB_BAND_DENSITY)]

utl::redirectStringBegin
check_placement -verbose
set placement_log [string trim [utl::redirectStringEnd]]
if {[regexp {DPL-\d+} $placement_log]} {
  error "revb: placement is not legal after the strip cells moved: [lindex [split $placement_log \n] 0]"
}

# moved cells
set moved 0
set cells 0
foreach inst [$block getInsts] {
  if {![is_standard_cell $inst]} continue
  incr cells
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [list [$inst getLocation] [$inst getOrient]]} continue
  incr moved
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set moved_nets [$net getName] $net
    }
  }
}
puts $log [format "%d of %d standard cells moved (%.2f%%)" $moved $cells [expr {100.0 * $moved / $cells}]]
if {$moved * 5 > $cells} {
  error "revb: $moved of $cells standard cells moved, more than a fifth"
}

# wires of moved cells and pins, and wires or guides that reach above the new top, are removed
# global_route then routes exactly the nets without wires, so it also takes nets whose pins
# stayed put but whose wires crossed the strip, which -start_incremental would leave unrouted
proc reaches_strip {net} {
  global top decoder
  foreach guide [$net getGuides] {
    if {[[$guide getBox] yMax] > $top} {
      return 1
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  $decoder begin $wire
  while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$step == $odb::dbWireDecoder_POINT || $step == $odb::dbWireDecoder_POINT_EXT} {
      if {[lindex [$decoder getPoint] 1] > $top} {
        return 1
      }
    }
  }
  return 0
}
set decoder [odb::dbWireDecoder]
set crossing 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [dict exists $moved_nets [$net getName]]} continue
  if {[reaches_strip $net]} {
    dict set moved_nets [$net getName] $net
    incr crossing
  }
}
dict for {name net} $moved_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  $net clearGuides
}
puts $log "[dict size $moved_nets] nets lose their wires, $crossing of them only for crossing the new top"
close $log

write_db $out/5_1_revb.odb
