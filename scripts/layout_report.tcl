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

# cells by class and threshold voltage
# fill is left out, since it occupies whatever the cells leave free
set area [dict create cell 0.0 tap 0.0 macro 0.0]
set count [dict create cell 0 tap 0 macro 0 fill 0 slvt 0 lvt 0 rvt 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set class macro
  } elseif {[string match FILLER* $name]} {
    dict incr count fill
    continue
  } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
    set class tap
  } else {
    set class cell
    switch -glob -- $name {
      *_ASAP7_75t_SL { dict incr count slvt }
      *_ASAP7_75t_L { dict incr count lvt }
      *_ASAP7_75t_R { dict incr count rvt }
    }
  }
  dict incr count $class
  dict set area $class [expr {[dict get $area $class] + $size}]
}

# pins
set pins {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set shapes {}
  foreach pin [$term getBPins] {
    foreach shape [$pin getBoxes] {
      lappend shapes "{\"layer\": \"[[$shape getTechLayer] getName]\", \"box\": [box_list $shape]}"
    }
  }
  lappend pins "{\"name\": \"[$term getName]\", \"shapes\": \[[join $shapes {, }]\]}"
}

set file [open $::env(REPORT_JSON) w]
puts $file "{"
puts $file "  \"database\": \"$::env(REPORT_DB)\","
puts $file "  \"die\": [box_list [$block getDieArea]],"
puts $file "  \"core\": [box_list [$block getCoreArea]],"
foreach class {cell tap macro} {
  puts $file "  \"${class}_area\": [format %.3f [dict get $area $class]],"
}
foreach class {cell tap macro fill slvt lvt rvt} {
  puts $file "  \"${class}_count\": [dict get $count $class],"
}
puts $file "  \"pins\": \[\n    [join $pins ",\n    "]\n  \]"
puts $file "}"
close $file
