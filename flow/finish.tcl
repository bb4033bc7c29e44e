source $::env(FLOW_DIR)/platform.tcl

set rcx_rules $platform_dir/rcx_patterns.rules

read_db $out/5_3_eco.odb

# supply pins of every cell, checked before the fill adds over a million cells to the walk
global_connect
set failures {}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    if {[$pin getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
      lappend failures "[$inst getName]/[[$pin getMTerm] getName] has no supply net"
    }
  }
}

# fill every row
# the placer matches each gap to the implant of its neighbours, so fillers of all three flavours are given
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect

# final checks
utl::redirectStringBegin
check_placement -verbose
set log [string trim [utl::redirectStringEnd]]
if {[regexp {DPL-\d+} $log]} {
  lappend failures "check_placement: [lindex [split $log \n] 0]"
}
if {![design_is_routed]} {
  lappend failures "unrouted nets"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}
set file [open $reports/final_checks.txt w]
puts $file [join $failures \n]
close $file
if {[llength $failures]} {
  error "finish: [llength $failures] final checks failed, first [lindex $failures 0]"
}

# database and DEF before extraction, which drops the router's patches
write_db $out/6_final.odb
write_def $out/6_final.def

# layout
set lefs [list $lef_dir/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
  lappend lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lefs $lef_dir/fakeram_256x128.lef $lef_dir/fakeram7_64x256.lef
set gds_files {}
foreach vt {L R SL} {
  lappend gds_files $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
exec $::env(PYTHON_EXE) $::env(FLOW_DIR)/stream_gds.py --tech $platform_dir/KLayout/asap7.lyt \
  --def $out/6_final.def --top flow_cache --lef {*}$lefs --gds {*}$gds_files \
  --allow-empty {fakeram.*} --out $out/6_final.gds >@ stdout 2>@ stderr

# parasitics
extract_parasitics -ext_model_file $rcx_rules
write_spef $out/6_final.spef

# timing at ss and ff on the extracted parasitics
read_timing
foreach corner {ss ff} {
  read_spef -corner $corner $out/6_final.spef
}
set ::scan_pins_free 1
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FILE)
utl::redirectFileBegin $reports/final_timing.txt
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_clock_skew -setup
report_clock_skew -hold
report_checks -path_delay max -corner ss -group_path_count 5 -format end
report_checks -path_delay min -corner ff -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
utl::redirectFileEnd
