# Times the wrapper that check_views_lib.py wrote (kit flops around one rdo_estimator) with the Liberty model in
# OpenSTA, and checks that the model works as a cell:
# - the model and the kit's flop library read, and the wrapper links, without a warning;
# - check_setup finds no unconstrained endpoint, unclocked register, loop or generated clock;
# - every input of the instance ends setup and hold checks against exactly its expected clocks, and every output
#   starts paths clocked by exactly its expected clock (expect.txt); ports that the netlist ties off or never
#   reads have none.
# The slacks are printed but not judged: the wrapper's flops are clocked with no insertion delay, unlike a
# parent that balances its registers to the block's.
# Inputs: VIEWS_LIB, VIEWS_CORNER (ss or ff), VIEWS_WORK (the folder of wrapper.v and expect.txt).
set failures 0
proc verdict { ok what } {
  puts "[expr {$ok ? {PASS} : {FAIL}}]  $what"
  if { !$ok } { incr ::failures }
}
proc stop { what } {
  verdict 0 $what
  exit 1
}
foreach name {VIEWS_LIB VIEWS_CORNER VIEWS_WORK FLOW_HOME} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } { stop "$name is not set" }
}
set corner $::env(VIEWS_CORNER)
set work $::env(VIEWS_WORK)
foreach file_name [list $::env(VIEWS_LIB) $work/wrapper.v $work/expect.txt] {
  if { ![file readable $file_name] } { stop "$file_name is not readable" }
}
set flop_lib [glob -nocomplain $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_[string toupper $corner]_nldm_*.lib]
if { [llength $flop_lib] != 1 } { stop "no single SEQ LVT [string toupper $corner] library: $flop_lib" }

proc quietly { what command } {
  sta::redirect_string_begin
  set failed [catch { uplevel #0 $command } error]
  set log [sta::redirect_string_end]
  set problems [regexp -all -inline -line {^.*(?:Warning|Error|WARNING|ERROR).*$} $log]
  if { $failed } { lappend problems $error }
  if { [llength $problems] } {
    foreach problem [lrange $problems 0 9] { puts "      $problem" }
    stop "[llength $problems] messages while reading $what"
  }
}

quietly $flop_lib [list read_liberty $flop_lib]
quietly $::env(VIEWS_LIB) [list read_liberty $::env(VIEWS_LIB)]
quietly $work/wrapper.v [list read_verilog $work/wrapper.v]
quietly "the wrapper's top" [list link_design rdo_views_wrapper]
create_clock -name core_clk -period 941 [get_ports core_clk]
create_clock -name cfg_clk -period 1882 [get_ports cfg_clk]
set_propagated_clock [all_clocks]
set block [get_cells u_block]
verdict [expr {[get_property [get_lib_cells -of_objects $block] name] eq "rdo_estimator"}] \
  "wrapper linked: [llength [get_cells *]] cells, u_block is the model's cell rdo_estimator"

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
set setup_log [string trim [sta::redirect_string_end]]
if { $setup_log ne "" } { puts $setup_log }
verdict [expr {$setup_log eq ""}] "check_setup: no unconstrained endpoint, unclocked register, loop or generated clock"

proc clock_names { path_ends property } {
  set names {}
  foreach path_end $path_ends {
    set clock [get_property $path_end $property]
    lappend names [expr {$clock eq "" || $clock eq "NULL" ? "none" : [get_full_name $clock]}]
  }
  return [lsort -unique $names]
}

set input [open $work/expect.txt r]
set wrong {}
set counts {input 0 output 0 exempt 0}
foreach line [split [string trim [read $input]] "\n"] {
  lassign $line port direction expected
  set pin [get_pins u_block/$port]
  if { [llength $pin] != 1 } {
    lappend wrong "$port: no pin u_block/$port"
    continue
  }
  set expected [expr {$expected eq "exempt" ? {} : [lsort [split $expected ,]]}]
  if { $direction eq "input" } {
    set setup [clock_names [find_timing_paths -to $pin -path_delay max -group_path_count 8 -endpoint_path_count 8] endpoint_clock]
    set hold [clock_names [find_timing_paths -to $pin -path_delay min -group_path_count 8 -endpoint_path_count 8] endpoint_clock]
    if { $setup ne $expected || $hold ne $expected } {
      lappend wrong "$port: setup checks against {$setup}, hold checks against {$hold}, expected {$expected}"
    }
  } else {
    set paths [clock_names [find_timing_paths -through $pin -path_delay max -group_path_count 8 -endpoint_path_count 8] startpoint_clock]
    if { $paths ne $expected } { lappend wrong "$port: paths launched by {$paths}, expected {$expected}" }
  }
  dict incr counts [expr {$expected eq "" ? "exempt" : $direction}]
}
close $input
foreach line [lrange $wrong 0 19] { puts "FAIL  $line" }
verdict [expr {[llength $wrong] == 0}] \
  "[dict get $counts input] inputs checked against their own clocks, [dict get $counts output] outputs launched by theirs, [dict get $counts exempt] tied-off or unread ports without paths ([llength $wrong] wrong)"

set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "FIGURE lib %s wrapper in OpenSTA: %d timing checks, setup WNS %.1f ps, hold WNS %.1f ps (flops without clock insertion; not judged)" \
  $corner [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1]] $setup_wns $hold_wns]
if { $failures } {
  puts "FAIL  $corner model in OpenSTA: $failures checks failed"
  exit 1
}
puts "PASS  wrapper timed with the $corner model in OpenSTA"
exit 0
