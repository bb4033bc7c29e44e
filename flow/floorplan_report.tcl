source $::env(FLOW_DIR)/platform.tcl

read_db $::env(REPORT_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}
proc box_list {box} {
  return "\[[um [$box xMin]], [um [$box yMin]], [um [$box xMax]], [um [$box yMax]]\]"
}
proc quote {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

set core [$block getCoreArea]
set die [$block getDieArea]

# blockages
set blockages {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
  lappend blockages [$blockage getBBox]
}

# cells
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set macros {}
set sequential {}
set centres {}
set in_blockage 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros "{\"name\": [quote [$inst getName]], \"master\": [quote [$master getName]], \"orient\": [quote [$inst getOrient]], \"box\": [box_list $box]}"
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend centres [um $y]
  foreach blocked $blockages {
    if {$x > [$blocked xMin] && $x < [$blocked xMax] && $y > [$blocked yMin] && $y < [$blocked yMax]} {
      incr in_blockage
      break
    }
  }
  if {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} [$master getName]]} {
    lappend sequential "\[[quote [$inst getName]], [quote [$master getName]]\]"
  }
}

# pins
set pins {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  foreach pin [$term getBPins] {
    foreach shape [$pin getBoxes] {
      lappend pins "{\"name\": [quote [$term getName]], \"layer\": [quote [[$shape getTechLayer] getName]], \"box\": [box_list $shape]}"
    }
  }
}

set blockage_boxes {}
foreach blocked $blockages {
  lappend blockage_boxes [box_list $blocked]
}

set file [open $::env(REPORT_JSON) w]
puts $file "{"
puts $file "  \"database\": [quote $::env(REPORT_DB)],"
puts $file "  \"min_routing_layer\": [quote $::env(MIN_ROUTING_LAYER)],"
puts $file "  \"max_routing_layer\": [quote $::env(MAX_ROUTING_LAYER)],"
puts $file "  \"die\": [box_list $die],"
puts $file "  \"core\": [box_list $core],"
puts $file "  \"cell_area\": [format %.3f $cell_area],"
puts $file "  \"tap_area\": [format %.3f $tap_area],"
puts $file "  \"macro_area\": [format %.3f $macro_area],"
puts $file "  \"cells_in_blockages\": $in_blockage,"
puts $file "  \"blockages\": \[[join $blockage_boxes {, }]\],"
puts $file "  \"cell_centres_y\": \[[join $centres {, }]\],"
puts $file "  \"macros\": \[\n    [join $macros ",\n    "]\n  \],"
puts $file "  \"pins\": \[\n    [join $pins ",\n    "]\n  \],"
puts $file "  \"sequential\": \[\n    [join $sequential ",\n    "]\n  \]"
puts $file "}"
close $file
