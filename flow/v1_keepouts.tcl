# V1 keep-outs at the clock gates' clock pins, for a detailed route
# The layout deck spaces V1 cuts that face corner to corner by 23 nm where both have a 5 nm M2
# end-cap (V1.S.2); the technology LEF gives the router 18 nm. The clock pin of ICGx8DC is M1 in
# fifteen rectangles joined by an M2 strap through six V1 cuts of its own, and every pair found so
# far (run r26's one, run r30's two) was a router V1 landed on that pin's M1 beside one of those
# cuts. v1_keepouts_add puts a V1 obstruction, grown by 5 nm on each side, on each of the pin's
# cuts, so the router keeps the deck's distance; the pin stays reachable on its M2 strap.
# v1_keepouts_remove takes them out again before the database is written.

# obstructions on the V1 cuts of the clock pins of every instance of a master matching pattern
proc v1_keepouts_add {pattern grow} {
  set block [ord::get_db_block]
  set v1_layer [[[ord::get_db] getTech] findLayer V1]
  set keepouts {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match $pattern [$master getName]]} continue
    set box [$inst getBBox]
    set width [$master getWidth]
    set height [$master getHeight]
    set orient [$inst getOrient]
    foreach mpin [[$master findMTerm CLK] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] ne $v1_layer} continue
        set x0 [$shape xMin]
        set y0 [$shape yMin]
        set x1 [$shape xMax]
        set y1 [$shape yMax]
        switch $orient {
          R0 { set cut [list $x0 $y0 $x1 $y1] }
          MX { set cut [list $x0 [expr {$height - $y1}] $x1 [expr {$height - $y0}]] }
          MY { set cut [list [expr {$width - $x1}] $y0 [expr {$width - $x0}] $y1] }
          R180 { set cut [list [expr {$width - $x1}] [expr {$height - $y1}] [expr {$width - $x0}] [expr {$height - $y0}]] }
          default { error "v1_keepouts: [$inst getName] has orientation $orient" }
        }
        lassign $cut x0 y0 x1 y1
        lappend keepouts [odb::dbObstruction_create $block $v1_layer \
          [expr {[$box xMin] + $x0 - $grow}] [expr {[$box yMin] + $y0 - $grow}] \
          [expr {[$box xMin] + $x1 + $grow}] [expr {[$box yMin] + $y1 + $grow}]]
      }
    }
  }
  if {[llength $keepouts] == 0} {
    error "v1_keepouts: no clock pin cut found on $pattern"
  }
  puts "v1_keepouts: [llength $keepouts] V1 keep-outs at $pattern clock pins"
  return $keepouts
}

proc v1_keepouts_remove {keepouts} {
  foreach keepout $keepouts {
    odb::dbObstruction_destroy $keepout
  }
}

# V2 keep-outs along the SRAMs' pin edges, for a detailed route
# The router lands VIA23 on the last M3 track beside an SRAM's pin edge, 27 nm from the macro,
# where the cut's M2 pad stands 13 nm from the macro's M2 obstruction (run r31: wd_in[104], run r34:
# rd_out[207], both at the export SRAM). A V2 obstruction over the 45 nm beside each pin edge keeps
# the cut off that track, and the M4 pins stay reachable on M3 and M4.
proc macro_keepouts_add {width} {
  set block [ord::get_db_block]
  set v2_layer [[[ord::get_db] getTech] findLayer V2]
  set keepouts {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set low 1e12
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          set low [expr {min($low, [$shape xMin])}]
        }
      }
    }
    if {$low > [$master getWidth] / 2} {
      error "macro_keepouts: [$inst getName] has its pins off its left edge"
    }
    set box [$inst getBBox]
    switch [$inst getOrient] {
      R0 - MX { set x0 [expr {[$box xMin] - $width}]; set x1 [$box xMin] }
      MY - R180 { set x0 [$box xMax]; set x1 [expr {[$box xMax] + $width}] }
      default { error "macro_keepouts: [$inst getName] has orientation [$inst getOrient]" }
    }
    lappend keepouts [odb::dbObstruction_create $block $v2_layer $x0 [$box yMin] $x1 [$box yMax]]
  }
  if {[llength $keepouts] == 0} {
    error "macro_keepouts: no SRAM found"
  }
  puts "macro_keepouts: [llength $keepouts] V2 keep-outs along the SRAMs' pin edges"
  return $keepouts
}
