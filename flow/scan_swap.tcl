source $::env(FLOW_DIR)/platform.tcl

read_db $out/2_1_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_swap: no scan_en net"
}

# SI takes the flop's own QN until the chains are stitched after global placement, so no tie net with every flop on it is built
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    if {[regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} [$master getName]]} {
      lappend kept "[$inst getName] [$master getName]"
    }
    continue
  }
  set name [$inst getName]
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  set output [dict get $nets QN]
  if {$output ne "NULL"} {
    [$scan findITerm SI] connect $output
  }
  incr swapped
}

set file [open $reports/scan_swap.txt w]
puts $file "swapped $swapped"
puts $file "kept [llength $kept]"
foreach line $kept {
  puts $file "  $line"
}
close $file
puts "scan_swap: $swapped flops swapped, [llength $kept] sequential cells kept"

write_db $out/2_2_scan.odb
