# Slack at SS and FF of the paths that release 1.2 changes: through the ranking signal of the cost stage, and into
# the block minimum, the best-tag registers and result bits 27 and 15:8. Run on the 1.1 final database before the
# change and on the ECO's after it, with the same extraction.
source [file join [file dirname [info script]] .. flow pnr_settings.tcl]
source [file join [file dirname [info script]] .. flow timing_corners.tcl]

set paths_db [setting_from_env PATHS_DB $results_dir/6_final.odb]
set paths_report [setting_from_env PATHS_REPORT $reports_dir/eco1_paths.txt]
read_db $paths_db
set block [ord::get_db_block]

# TIMING SETUP
# The flow SDC with scan_en held low, the propagated tree and the flow's own extraction in both corners.
set ::clock_tree_built 1
load_corners $flow_sdc
set_propagated_clock [all_clocks]
source $rc_script
set_case_analysis 0 [get_ports scan_en]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef_file [file rootname $paths_report].spef
write_spef $spef_file
foreach corner {slow fast} {
  read_spef -corner $corner $spef_file
}

# RANKING SIGNAL
# The compare's carry-out: the first driver behind result bit 27 that is not a buffer or an inverter, or the
# spare NOR2 of the ECO and the ranking net behind it.
proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}
set net [[[$block findInst {result_data\[27\]_reg}] findITerm D] getNet]
for {set depth 0} {$depth < 32} {incr depth} {
  set driver [driver_of $net]
  set master [[[$driver getInst] getMaster] getName]
  if { [string match eco1_* [$net getName]] } {
    set net [[[$driver getInst] findITerm A] getNet]
  } elseif { [regexp {^(BUF|INV|HB)} $master] } {
    set net [[[$driver getInst] findITerm A] getNet]
  } else {
    break
  }
}
set root_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"

set out [open $paths_report w]
puts $out "database $paths_db"
puts $out "ranking signal [$net getName], driven by $root_pin ($master)"
puts $out ""

# ENDPOINTS
set groups [list \
  "block minimum" {u_cost.block_minimum\[*\]_reg/D} \
  "best tag" {u_cost.best_tag\[*\]_reg/D} \
  "result bit 27" {result_data\[27\]_reg/D} \
  "result bits 15:8" [lmap bit {8 9 10 11 12 13 14 15} {string cat result_data\\\[ $bit \\\]_reg/D}]]
puts $out [format "%-18s %5s  %-44s %9s  %-44s %9s" group pins "worst setup at SS" ps "worst hold at FF" ps]
foreach {label patterns} $groups {
  set pins {}
  foreach pattern $patterns {
    lappend pins {*}[get_pins $pattern]
  }
  set setup {Inf ""}
  set hold {Inf ""}
  foreach pin $pins {
    set name [get_full_name $pin]
    set pin_setup [get_property $pin slack_max]
    set pin_hold [get_property $pin slack_min]
    if { $pin_setup < [lindex $setup 0] } {
      set setup [list $pin_setup $name]
    }
    if { $pin_hold < [lindex $hold 0] } {
      set hold [list $pin_hold $name]
    }
  }
  puts $out [format "%-18s %5d  %-44s %9.1f  %-44s %9.1f" $label [llength $pins] [lindex $setup 1] [lindex $setup 0] \
    [lindex $hold 1] [lindex $hold 0]]
}
puts $out ""
close $out

# PATHS THROUGH THE RANKING SIGNAL
set out [open $paths_report a]
puts $out "worst setup paths at SS through $root_pin, one an endpoint"
close $out
report_checks -through [get_pins $root_pin] -path_delay max -corner slow -group_path_count 12 \
  -endpoint_path_count 1 -format end -digits 1 >> $paths_report
report_checks -through [get_pins $root_pin] -path_delay max -corner slow -format full_clock_expanded -digits 1 \
  -fields {fanout cap slew} >> $paths_report
set out [open $paths_report a]
puts $out "worst hold paths at FF through $root_pin, one an endpoint"
close $out
report_checks -through [get_pins $root_pin] -path_delay min -corner fast -group_path_count 12 \
  -endpoint_path_count 1 -format end -digits 1 >> $paths_report
puts "[exec head -12 $paths_report]"
