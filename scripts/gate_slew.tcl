# Clock-pin slew at TT below each clock gate, one line per gated net, worst first.
# Run from the checkout: DB=<database> PAR=grt|placement|spef BUILD_DIR=<scratch> FLOW_DIR=flow THREADS=2
#   openroad -no_init -exit scripts/gate_slew.tcl (with SPEF=<file> when PAR=spef)
# PAR=grt estimates from the database's global route, so DB must hold one (5_0_groute.odb or later);
# PAR=spef reads the extracted parasitics in SPEF (the finish stage's 6_final.spef beside 6_final.odb).
# It is an estimate for finding the gates to fix, not a check: sign-off's clocks check judges the
# routed, extracted slew.
source $::env(FLOW_DIR)/platform.tcl
read_physical
read_db $::env(DB)
source $platform_dir/liberty_suppressions.tcl
define_corners tt
foreach lib [corner_libs TT] { read_liberty -corner tt $lib }
set ::scan_pins_free 1
read_sdc constraints/func.sdc
set_parasitics
switch $::env(PAR) {
  grt { estimate_parasitics -global_routing }
  placement { estimate_parasitics -placement }
  spef { read_spef $::env(SPEF) }
  default { error "gate_slew: PAR is '$::env(PAR)', not grt, placement or spef" }
}
set block [ord::get_db_block]
set rows {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set worst 0; set wpin ""; set n 0
  set xs {}; set ys {}
  foreach it [$net getITerms] {
    if {[$it getIoType] ne "INPUT"} continue
    incr n
    set p [get_pins [$it getName]]
    set s [get_property $p slew_max]
    lassign [$it getAvgXY] ok x y
    lappend xs $x; lappend ys $y
    if {$s > $worst} { set worst $s; set wpin [$it getName] }
  }
  lassign [$inst getLocation] gx gy
  set ext [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
  set cin [get_property [get_pins [$inst getName]/CLK] slew_max]
  lappend rows [list $worst $n $ext $cin [$inst getName] [[$inst getMaster] getName] $wpin]
}
set rows [lsort -real -decreasing -index 0 $rows]
puts "gated nets: [llength $rows]"
foreach r [lrange $rows 0 39] { puts [format "%.1f ps  sinks %d  hpwl %.1f um  clk-in %.1f  %s %s worst %s" [lindex $r 0] [lindex $r 1] [lindex $r 2] [lindex $r 3] [lindex $r 4] [lindex $r 5] [lindex $r 6]] }
