# Checks the hand-off SDC against the func SDC, both at SS with the extracted SPEF, in two sessions.
#
# VIEWS_CHECK_STEP=reference (openroad): the final database, the SPEF and constraints/rdo_estimator_func.sdc as
#   sign-off reads it, with the helper. Writes the setup and hold WNS and every port's worst setup and hold slack
#   to VIEWS_FIGURES.
# VIEWS_CHECK_STEP=text: the first check of handoff alone, so that an unresolved SDC fails before any loading.
# VIEWS_CHECK_STEP=handoff (sta, or openroad): the netlist VIEWS_NETLIST, the SPEF and the hand-off SDC alone, in a
#   session without the helper. Fails on:
#   - a helper call, a 'source', a variable or a reference pin left in the SDC text;
#   - any warning or error while the netlist, the SPEF or the SDC is read, or a helper command defined afterwards;
#   - an unlinked netlist, or a driver without parasitics whose net has loads;
#   - any check_setup finding (unconstrained endpoint, unclocked register, loop, generated clock);
#   - a setup or hold WNS, or any port's worst setup or hold slack, more than 1 ps from the reference.
# Library warning STA-1212 (timing groups on output ports in the kit's SIMPLE libraries) is suppressed, as in the
# flow.
source [file join [file dirname [info script]] .. flow pnr_settings.tcl]
source [file join [file dirname [info script]] .. flow timing_corners.tcl]

set failures 0
proc verdict { ok what } {
  puts "[expr {$ok ? {PASS} : {FAIL}}]  $what"
  if { !$ok } { incr ::failures }
}

proc stop { what } {
  verdict 0 $what
  exit 1
}

proc setting { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } { stop "$name is not set" }
  return $::env($name)
}

proc readable { name } {
  set file_name [setting $name]
  if { ![file readable $file_name] } { stop "$name: $file_name is not a readable file" }
  return $file_name
}

proc finite { value } {
  return [expr {[string is double -strict $value] && ![regexp -nocase {inf|nan} $value]}]
}

proc slack_text { value } {
  if { [finite $value] } { return [format %.3f $value] }
  return [string toupper $value]
}

# The design's figures: setup and hold WNS, and each port's worst setup and hold slack.
proc figures {} {
  set result [dict create wns_setup [slack_text [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
    wns_hold [slack_text [sta::time_sta_ui [sta::worst_slack_cmd min]]]]
  foreach port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
    set object [get_ports $port]
    dict set result "port $port" [list [slack_text [get_property $object slack_max]] \
      [slack_text [get_property $object slack_min]]]
  }
  return $result
}

set step [setting VIEWS_CHECK_STEP]
if { $step ni {reference text handoff} } { stop "VIEWS_CHECK_STEP is '$step', not reference, text or handoff" }

if { $step eq "reference" } {
  set spef [readable VIEWS_SPEF]
  set figures_file [setting VIEWS_FIGURES]
  read_db [readable VIEWS_DB]
  suppress_message STA 1212
  foreach lib_file $corner_slow_files { read_liberty $lib_file }
  read_spef $spef
  set ::clock_tree_built 1
  tee -quiet -variable sdc_log [list read_sdc $func_sdc]
  set problems [regexp -all -inline -line {^\[(?:WARNING|ERROR) STA-.*$} $sdc_log]
  if { [llength $problems] } { stop "[llength $problems] STA messages while reading $func_sdc: [lindex $problems 0]" }
  set reference [figures]
  set output [open $figures_file w]
  dict for {key value} $reference { puts $output "$key\t$value" }
  close $output
  puts "reference func SDC at SS with the SPEF: setup WNS [dict get $reference wns_setup] ps, hold WNS [dict get $reference wns_hold] ps"
  exit 0
}

# SDC TEXT
set sdc [readable VIEWS_HANDOFF_SDC]
set input [open $sdc r]
set number 0
set left {}
foreach line [split [read $input] "\n"] {
  incr number
  set code [regsub {#.*$} $line ""]
  if { [regexp {\m(source|at_mean_arrival|mean_clock_arrival|clock_arrival)\M|\$|\{\*\}|-reference_pin} $code] } {
    lappend left "line $number: [string trim $line]"
  }
}
close $input
if { [llength $left] } {
  foreach line $left { puts "      $line" }
  stop "helper call left in $sdc: [llength $left] lines need the helper, a variable or a reference pin"
}
verdict 1 "no helper call, source, variable or reference pin in $sdc"
if { $step eq "text" } { exit 0 }
set spef [readable VIEWS_SPEF]
set figures_file [setting VIEWS_FIGURES]

# LOAD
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
  return $log
}

suppress_msg 1212
foreach lib_file $corner_slow_files { read_liberty $lib_file }
set netlist [readable VIEWS_NETLIST]
quietly $netlist [list read_verilog $netlist]
quietly "the netlist's top" [list link_design rdo_estimator]
verdict 1 "netlist [file tail $netlist] read and linked: [llength [get_cells *]] cells, [llength [get_ports *]] ports"
quietly $spef [list read_spef $spef]
quietly $sdc [list read_sdc $sdc]
verdict [expr {[info commands at_mean_arrival] eq "" && ![namespace exists ::clock_arrival]}] \
  "the session has no sign-off helper"

# PARASITICS
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
set loaded {}
set section ""
foreach line [split $annotation "\n"] {
  if { [regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind] } {
    set section $kind
    continue
  }
  set name [string trim $line]
  if { $name eq "" || $section eq "" } continue
  # A port's net has the port's name; a port without one drives nothing.
  if { [llength [get_pins -quiet $name]] } {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } elseif { [llength [get_ports -quiet $name]] } {
    set net [get_nets -quiet $name]
  } else {
    lappend loaded "$name (not found)"
    continue
  }
  set loads [expr {[llength $net] ? [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
    + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] : 0}]
  # An input port's own net counts it as a load, so only other loads count.
  if { $section eq "partially unannotated" || $loads > 0 } { lappend loaded "$name ($section, $loads loads)" }
  lappend unannotated $name
}
verdict [expr {[llength $loaded] == 0}] \
  "SPEF annotates every driver with loads ([llength $unannotated] unannotated drivers drive nothing; [llength $loaded] with loads: [lrange $loaded 0 3])"

# CONSTRAINTS
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
set setup_log [string trim [sta::redirect_string_end]]
if { $setup_log ne "" } { puts $setup_log }
verdict [expr {$setup_log eq ""}] "check_setup: no unconstrained endpoint, unclocked register, loop or generated clock"

# FIGURES
set reference {}
if { ![file readable $figures_file] } { stop "no reference figures $figures_file" }
set input [open $figures_file r]
foreach line [split [string trim [read $input]] "\n"] {
  lassign [split $line "\t"] key value
  dict set reference $key $value
}
close $input
set handoff [figures]

proc differs { a b } {
  if { [finite $a] && [finite $b] } { return [expr {abs($a - $b) > 1.0}] }
  return [expr {![string equal -nocase $a $b]}]
}

foreach key {wns_setup wns_hold} {
  set a [dict get $reference $key]
  set b [dict get $handoff $key]
  verdict [expr {![differs $a $b]}] "[string map {wns_setup {setup WNS} wns_hold {hold WNS}} $key]: $b ps with the hand-off SDC, $a ps with the func SDC"
}
# A port without any timing path (an input never read, or scan_en, held by set_case_analysis) has no slack in
# OpenROAD, while OpenSTA reports one against the port's own delay. Such a port matches when the hand-off
# session finds no path from or to it either.
proc pathless { name } {
  set port [get_ports $name]
  set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  return [expr {[llength [find_timing_paths $side $port -path_delay min_max]] == 0}]
}
set compared 0
set pathless 0
set worst 0.0
set different {}
dict for {key value} $reference {
  if { ![string match "port *" $key] } continue
  if { ![dict exists $handoff $key] } {
    # The final database has the supply ports, the netlist without supply pins has not.
    if { [lindex $key 1] ni {VDD VSS} } { lappend different "[lindex $key 1] missing" }
    continue
  }
  if { [string equal -nocase $value "inf inf"] && [pathless [lindex $key 1]] } {
    incr pathless
    continue
  }
  foreach a $value b [dict get $handoff $key] side {setup hold} {
    incr compared
    if { [differs $a $b] } { lappend different "[lindex $key 1] $side $b against $a" }
    if { [finite $a] && [finite $b] } {
      set worst [expr {max($worst, abs($a - $b))}]
    }
  }
}
verdict [expr {[llength $different] == 0}] [format \
  "%d port slacks (setup and hold of %d ports, and %d ports without a path in both) within 1 ps of the func SDC's, largest difference %.3f ps%s" \
  $compared [expr {$compared / 2}] $pathless $worst [expr {[llength $different] ? ": [lrange $different 0 3]" : ""}]]

puts "FIGURE sdc $sdc: setup WNS [dict get $handoff wns_setup] ps (func SDC [dict get $reference wns_setup] ps), hold WNS [dict get $handoff wns_hold] ps (func SDC [dict get $reference wns_hold] ps), largest port slack difference [format %.3f $worst] ps"
if { $failures } {
  puts "FAIL  hand-off SDC: $failures checks failed"
  exit 1
}
puts "PASS  hand-off SDC read alone with the netlist and the SPEF"
exit 0
