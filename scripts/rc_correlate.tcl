source [file join [file dirname [info script]] .. flow pnr_settings.tcl]
source [file join [file dirname [info script]] .. flow timing_corners.tcl]
source $::env(FLOW_HOME)/util/write_net_rc.tcl
proc env_var_exists_and_non_empty { name } {
  return [expr {[info exists ::env($name)] && $::env($name) ne ""}]
}

# Net resistance and capacitance from the global route estimate against the extracted SPEF of the same routed
# design, with each net's global route length per layer, for the fit in rc_fit.py.
read_db [setting_from_env RC_GRT_DB $results_dir/5_1_global_route.odb]
set ::clock_tree_built 1
load_corners $flow_sdc
set_propagated_clock [all_clocks]
source $rc_script
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers

estimate_parasitics -global_routing
record_wire_rc grt
read_spef $::env(RC_SPEF)
record_wire_rc rcx
write_rc_csv $::env(RC_CSV)
