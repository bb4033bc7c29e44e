source $::env(FLOW_DIR)/platform.tcl

set handoff $out/handoff
file mkdir $handoff
read_db $out/6_final.odb

switch $::env(HANDOFF_VIEW) {
  abstract {
    write_abstract_lef -bloat_occupied_layers $handoff/flow_cache.lef
  }

  netlist {
    # fillers, decaps and taps are the spacer and well-tap masters of the cell LEFs
    set physical_cells {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
          lappend physical_cells [$master getName]
        }
      }
    }
    write_verilog -remove_cells $physical_cells $handoff/flow_cache.v
  }

  physical_netlist {
    # the physical cells connect to the supplies alone, so the supply pins are written too
    write_verilog -include_pwr_gnd $handoff/flow_cache_physical.v
  }

  model {
    # One corner is loaded in each session, because with several loaded the fast view takes the
    # slow clock-to-output and hides hold at the top level. The SRAM macros have a typical view
    # only, which every corner reads under the SDC's macro derate.
    set corner $::env(MODEL_CORNER)
    source $platform_dir/liberty_suppressions.tcl
    foreach lib [corner_libs [string toupper $corner]] {
      read_liberty $lib
    }
    read_spef $out/6_final.spef

    # write_timing_model counts the clock port's driving cell into every arc, so the model is
    # timed from a copy of the SDC without set_driving_cell
    set file [open $::env(SDC_FILE)]
    set sdc_text [read $file]
    close $file
    set model_sdc $out/model_$corner.sdc
    set file [open $model_sdc w]
    puts $file [regsub -all -line {^set_driving_cell .*$} $sdc_text {}]
    close $file
    set ::clock_tree_built 1
    read_sdc_strict $model_sdc
    file delete $model_sdc

    write_timing_model -library_name flow_cache_$corner -cell_name flow_cache $handoff/flow_cache_$corner.lib
  }

  default {
    error "handoff: unknown view $::env(HANDOFF_VIEW)"
  }
}
