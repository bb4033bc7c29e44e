# Routing of one net in DEF terms: read from a DEF file, and encoded afresh into the database.
# Used by the ECO stage for its wire edits; the encoder takes points, extensions, vias and patches,
# and stops on any other token (TAPER, MASK, VIRTUAL), so that an edit of such a net fails.
# On the stock gcd block of the flow, every net without TAPER re-encoded to the same DEF (429 nets).

# routing statements of a net, as in its DEF, read from a DEF file: one string a statement
proc def_net_routing {def_file net_name} {
  set stream [open $def_file r]
  set statements {}
  set in_nets 0
  set found 0
  set current ""
  while {[gets $stream line] >= 0} {
    if {!$in_nets} {
      if {[string match "NETS *" $line]} { set in_nets 1 }
      continue
    }
    set text [string trim $line]
    if {!$found} {
      if {[regexp {^- (\S+)} $text -> name] && $name eq $net_name} { set found 1 }
      continue
    }
    if {[string match "- *" $text] || [string match "END NETS*" $text]} break
    if {[regexp {^\+ ROUTED (.*)$} $text -> rest] || [regexp {^NEW (.*)$} $text -> rest]} {
      set rest [string trim [string trimright [string trim $rest] ";"]]
      lappend statements $rest
    } elseif {[string match "+ *" $text]} {
      continue
    }
    if {[string match "*;" $text]} break
  }
  close $stream
  if {!$found} { error "def_net_routing: no net $net_name in $def_file" }
  return $statements
}

# a net's wire encoded afresh from routing statements in DEF terms
proc encode_net_routing {net statements} {
  set tech [[ord::get_db] getTech]
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach statement $statements {
    set tokens [regexp -all -inline {\S+} $statement]
    set layer [$tech findLayer [lindex $tokens 0]]
    if {$layer eq "NULL"} { error "encode_net_routing: no layer in '$statement'" }
    $encoder newPath $layer ROUTED
    set x ""; set y ""
    set i 1
    set n [llength $tokens]
    while {$i < $n} {
      set token [lindex $tokens $i]
      if {$token eq "("} {
        set close [lsearch -start $i $tokens ")"]
        set values [lrange $tokens [expr {$i + 1}] [expr {$close - 1}]]
        if {[lindex $values 0] ne "*"} { set x [lindex $values 0] }
        if {[lindex $values 1] ne "*"} { set y [lindex $values 1] }
        if {[llength $values] == 3} {
          $encoder addPoint $x $y [lindex $values 2]
        } else {
          $encoder addPoint $x $y
        }
        set i [expr {$close + 1}]
      } elseif {$token eq "RECT"} {
        set values [lrange $tokens [expr {$i + 2}] [expr {$i + 5}]]
        $encoder addRect {*}$values
        set i [expr {$i + 7}]
      } else {
        set via [$tech findVia $token]
        if {$via eq "NULL"} { error "encode_net_routing: unknown token $token in '$statement'" }
        $encoder addTechVia $via
        incr i
      }
    }
  }
  $encoder end
}
