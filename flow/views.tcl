source [file join [file dirname [info script]] pnr_settings.tcl]
source [file join [file dirname [info script]] timing_corners.tcl]

set design rdo_estimator
set input_db [setting_from_env PNR_VIEWS_INPUT_DB $results_dir/6_final.odb]
set views_dir $results_dir/views
set work_dir $results_dir/views_work
set spef_file $views_dir/$design.spef
set sdc_file $views_dir/$design.sdc
set rcx_rules $platform_dir/rcx_patterns.rules
set signoff_helper [setting_from_env PNR_VIEWS_SIGNOFF_SDC /opt/signoff/sdc.tcl]

# Four sessions write the views. The physical one writes the LEF, the netlists and the SPEF. The sdc one resolves
# the hand-off SDC from the func SDC at SS. One for each corner writes its Liberty model, with that corner only
# loaded: with both corners loaded, the fast model took the slow clock-to-output and hid hold misses.
set step [setting_from_env PNR_VIEWS_STEP physical]
if { $step ni {physical sdc slow fast} } {
  utl::error FLW 801 "PNR_VIEWS_STEP is '$step', not physical, sdc, slow or fast"
}

read_db $input_db
file mkdir $views_dir $work_dir

# Every view is written under a temporary name and renamed, so that a session that stops leaves no partial view.
proc write_view { command file_name } {
  {*}$command $file_name.tmp
  file rename -force $file_name.tmp $file_name
}

proc write_text { file_name text } {
  set output [open $file_name.tmp w]
  puts -nonewline $output $text
  close $output
  file rename -force $file_name.tmp $file_name
}

# Any STA warning while an SDC is read stops the stage, as in load_corners, and so does any check_setup finding.
proc read_sdc_strictly { sdc } {
  tee -quiet -variable sdc_log [list read_sdc $sdc]
  set problems [regexp -all -inline -line {^\[(?:WARNING|ERROR) STA-.*$} $sdc_log]
  if { [llength $problems] > 0 } {
    puts [join $problems "\n"]
    utl::error FLW 803 "[llength $problems] STA messages while reading $sdc"
  }
  tee -quiet -variable setup_log {check_setup -unconstrained_endpoints -no_clock -generated_clocks -loops}
  if { [string trim $setup_log] ne "" } {
    puts $setup_log
    utl::error FLW 804 "check_setup found problems with $sdc"
  }
}

proc ps { seconds } {
  return [format %.3f [sta::time_sta_ui $seconds]]
}

# ABSTRACT LEF
# Every pin as placed, on its layer, and the supply pins on M9. M1 to M8 are obstructed over the whole die: the
# block routes signals on M2 to M7 and has its mesh on M8, so the parent routes nothing over it there. On the
# supply pin layer the obstruction is the die less the supply pins, so the parent reaches the pins from above and
# routes nothing else over the block on M9.
proc lef_um { value } {
  set text [format %.4f [expr { $value / double([[ord::get_db_block] getDbUnitsPerMicron]) }]]
  return [regsub {\.?0+$} $text ""]
}

proc lef_rect { box x0 y0 } {
  lassign $box x1 y1 x2 y2
  return "RECT [lef_um [expr {$x1 - $x0}]] [lef_um [expr {$y1 - $y0}]] [lef_um [expr {$x2 - $x0}]] [lef_um [expr {$y2 - $y0}]] ;"
}

# The die less a set of boxes, as rectangles: the plane is cut on every box edge and the uncovered cells are
# merged into columns.
proc rect_complement { die boxes } {
  lassign $die dx1 dy1 dx2 dy2
  set xs [list $dx1 $dx2]
  set ys [list $dy1 $dy2]
  set clipped {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set x1 [expr {max($x1, $dx1)}]; set x2 [expr {min($x2, $dx2)}]
    set y1 [expr {max($y1, $dy1)}]; set y2 [expr {min($y2, $dy2)}]
    if { $x1 >= $x2 || $y1 >= $y2 } continue
    lappend clipped [list $x1 $y1 $x2 $y2]
    lappend xs $x1 $x2
    lappend ys $y1 $y2
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set columns {}
  for { set i 0 } { $i < [llength $xs] - 1 } { incr i } {
    set xa [lindex $xs $i]; set xb [lindex $xs $i+1]
    set runs {}
    set start ""
    for { set j 0 } { $j < [llength $ys] - 1 } { incr j } {
      set ya [lindex $ys $j]; set yb [lindex $ys $j+1]
      set covered 0
      foreach box $clipped {
        lassign $box x1 y1 x2 y2
        if { $x1 <= $xa && $xb <= $x2 && $y1 <= $ya && $yb <= $y2 } { set covered 1; break }
      }
      if { !$covered && $start eq "" } { set start $ya }
      if { $covered && $start ne "" } { lappend runs [list $start $ya]; set start "" }
    }
    if { $start ne "" } { lappend runs [list $start [lindex $ys end]] }
    lappend columns [list $xa $xb $runs]
  }
  # Neighbouring columns with the same runs become one rectangle.
  set rects {}
  set open {}
  foreach column $columns {
    lassign $column xa xb runs
    if { [llength $open] && [lindex $open 2] eq $runs && [lindex $open 1] == $xa } {
      lset open 1 $xb
      continue
    }
    if { [llength $open] } { lappend rects $open }
    set open [list $xa $xb $runs]
  }
  if { [llength $open] } { lappend rects $open }
  set result {}
  foreach rect $rects {
    lassign $rect xa xb runs
    foreach run $runs { lappend result [list $xa [lindex $run 0] $xb [lindex $run 1]] }
  }
  return $result
}

proc write_block_lef { file_name } {
  global design supply_pin_layer
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set die [$block getDieArea]
  set x0 [$die xMin]
  set y0 [$die yMin]
  set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

  set lines [list "VERSION 5.8 ;" {BUSBITCHARS "[]" ;} {DIVIDERCHAR "/" ;} "UNITS" \
    "  DATABASE MICRONS [$block getDbUnitsPerMicron] ;" "END UNITS" "" "MACRO $design" "  CLASS BLOCK ;" \
    "  ORIGIN 0 0 ;" "  FOREIGN $design 0 0 ;" \
    "  SIZE [lef_um [expr {[$die xMax] - $x0}]] BY [lef_um [expr {[$die yMax] - $y0}]] ;"]

  set supply_boxes {}
  set bterms [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]]
  foreach bterm $bterms {
    set name [$bterm getName]
    set sig [$bterm getSigType]
    set use [dict get {SIGNAL SIGNAL CLOCK CLOCK POWER POWER GROUND GROUND} $sig]
    set direction [dict get {INPUT INPUT OUTPUT OUTPUT INOUT INOUT FEEDTHRU INOUT} [$bterm getIoType]]
    lappend lines "  PIN $name" "    DIRECTION $direction ;" "    USE $use ;"
    set boxes 0
    foreach bpin [$bterm getBPins] {
      if { [$bpin getPlacementStatus] ni {PLACED FIRM LOCKED COVER} } {
        utl::error FLW 805 "pin $name is not placed"
      }
      lappend lines "    PORT"
      set by_layer {}
      foreach box [$bpin getBoxes] {
        dict lappend by_layer [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      foreach layer [lsort -dictionary [dict keys $by_layer]] {
        lappend lines "      LAYER $layer ;"
        foreach box [lsort -dictionary [dict get $by_layer $layer]] {
          lappend lines "        [lef_rect $box $x0 $y0]"
          incr boxes
          if { $sig in {POWER GROUND} } {
            if { $layer ne $supply_pin_layer } {
              utl::error FLW 806 "supply pin $name has a shape on $layer, not on $supply_pin_layer"
            }
            lappend supply_boxes $box
          }
        }
      }
      lappend lines "    END"
    }
    if { $boxes == 0 } { utl::error FLW 807 "pin $name has no shape" }
    lappend lines "  END $name"
  }
  if { [llength $supply_boxes] == 0 } { utl::error FLW 808 "no supply pin shapes on $supply_pin_layer" }

  set top_layer [$tech findLayer $supply_pin_layer]
  lappend lines "  OBS"
  foreach layer [$tech getLayers] {
    if { [$layer getType] ne "ROUTING" } continue
    if { [$layer getRoutingLevel] < [$top_layer getRoutingLevel] } {
      lappend lines "    LAYER [$layer getName] ;" "      [lef_rect $die_box $x0 $y0]"
    } elseif { $layer eq $top_layer } {
      lappend lines "    LAYER [$layer getName] ;"
      foreach rect [rect_complement $die_box $supply_boxes] {
        lappend lines "      [lef_rect $rect $x0 $y0]"
      }
    }
  }
  lappend lines "  END" "END $design" "" "END LIBRARY"
  write_text $file_name "[join $lines \n]\n"
  puts "LEF $file_name: [llength $bterms] pins, [llength $supply_boxes] supply pin shapes on $supply_pin_layer"
}

# PHYSICAL VIEWS
# The netlist for timing and simulation leaves out fillers, decaps and taps; the power-aware one keeps every cell
# and the supply connections, for LVS.
if { $step eq "physical" } {
  write_block_lef $views_dir/$design.lef

  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if { [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} } {
        lappend physical_only [$master getName]
      }
    }
  }
  write_view [list write_verilog -remove_cells $physical_only] $views_dir/$design.v
  write_view {write_verilog -include_pwr_gnd} $views_dir/${design}_pwr.v

  # The platform's rules file holds one process corner, and the SPEF serves both timing corners.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules
  write_view write_spef $spef_file
  exit 0
}

# TIMING SETUP
# One corner only. An SDC is read after the SPEF, so that the func SDC's port budgets follow the routed clock
# arrival.
lassign [dict get {sdc {ss corner_slow_files} slow {ss corner_slow_files} fast {ff corner_fast_files}} $step] \
  suffix lib_list
suppress_message STA 1212
foreach lib_file [set $lib_list] {
  read_liberty $lib_file
}
read_spef $spef_file

# HAND-OFF SDC
# The func SDC counts each port budget from the mean clock arrival of the block's registers, which the sign-off
# helper finds in the routed database and passes as '-clock C -reference_pin P'. OpenSTA then adds the clock
# arrival at P to an input delay and takes it from an output delay, the late arrival for -max and the early one
# for -min, with no reconvergence credit. The hand-off SDC holds those sums as plain numbers at SS, so that it
# needs neither the helper nor the database.
#
# The func SDC is read once as sign-off reads it, for the reference figures. It is then evaluated a second time in
# a plain Tcl interpreter in which each SDC command is recorded instead of run: port queries come back as explicit
# port lists, at_mean_arrival as a marker of its clock, and every other value as written. Each recorded command
# becomes one line, under the comments that stand above it in the func SDC.
set sdc_object_marker "\x01"
set sdc_reference_marker "\x02"
set sdc_records {}
set sdc_references {}

proc port_list_text { ports } {
  set all_bits {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if { [regexp {^(.*)\[(\d+)\]$} $name -> base bit] } { dict lappend all_bits $base $bit }
  }
  set chosen {}
  set names {}
  foreach port $ports {
    set name [get_full_name $port]
    if { [regexp {^(.*)\[(\d+)\]$} $name -> base bit] } {
      dict lappend chosen $base $bit
    } else {
      lappend names $name
    }
  }
  dict for {base bits} $chosen {
    if { [llength [lsort -unique $bits]] == [llength [dict get $all_bits $base]] } {
      lappend names "$base\[*\]"
    } else {
      foreach bit [lsort -integer -unique $bits] { lappend names "$base\[$bit\]" }
    }
  }
  return "\[get_ports [list [lsort -dictionary $names]]\]"
}

proc sdc_port_query { command args } {
  set ports [$command {*}$args]
  if { [llength $ports] == 0 } { error "$command $args matches no port" }
  return "$::sdc_object_marker[port_list_text $ports]"
}

proc sdc_object_query { command args } {
  set text [join [lmap arg $args { sdc_quote $arg }] " "]
  return "$::sdc_object_marker\[$command[expr {$text eq "" ? "" : " $text"}]\]"
}

proc sdc_quote { arg } {
  if { [string index $arg 0] eq $::sdc_object_marker } { return [string range $arg 1 end] }
  if { [string first $::sdc_object_marker $arg] >= 0 || [string first $::sdc_reference_marker $arg] >= 0 } {
    error "an SDC argument mixes objects with other words: [string map [list $::sdc_object_marker <object> $::sdc_reference_marker <reference>] $arg]"
  }
  return [list $arg]
}

# The clock arrival at a register's clock pin in ps, for the rising edge, late (max) or early (min).
proc clock_arrival_at { pin clock min_max } {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  set paths [$vertex path_iterator rise $min_max]
  while { [$paths has_next] } {
    set path [$paths next]
    if { [regexp "\\s[string map {. \\.} $clock] \\^ \\(clock prop\\)" [$path tag]] } {
      lappend found [sta::time_sta_ui [$path arrival]]
    }
  }
  $paths finish
  if { [llength $found] != 1 } {
    error "[llength $found] $min_max clock paths of $clock at [get_full_name $pin], not one"
  }
  return [lindex $found 0]
}

proc sdc_at_mean_arrival { clock } {
  set words [at_mean_arrival $clock]
  set pin [dict get $words -reference_pin]
  set name [get_full_name $pin]
  if { [dict exists $::sdc_references $clock] && [dict get $::sdc_references $clock pin] ne $name } {
    error "at_mean_arrival $clock gave two reference pins"
  }
  dict set ::sdc_references $clock [dict create pin $name late [clock_arrival_at $pin $clock max] \
    early [clock_arrival_at $pin $clock min]]
  return [list -clock $clock -reference_pin "$::sdc_reference_marker$clock"]
}

proc sdc_source { file_name } {
  if { [file normalize $file_name] ne [file normalize $::signoff_helper] } {
    error "the func SDC sources $file_name; the hand-off SDC can only leave out the sign-off helper"
  }
}

proc sdc_record { line command args } {
  lappend ::sdc_records [list $line $command $args]
  return ""
}

# A port delay with a reference pin becomes one with a number, for -max and -min apart.
proc resolve_port_delay { command words } {
  set options {}
  set flags {}
  set positional {}
  set clock ""
  set reference ""
  for { set i 0 } { $i < [llength $words] } { incr i } {
    set word [lindex $words $i]
    switch -- $word {
      -clock { set clock [lindex $words [incr i]] }
      -reference_pin { set reference [lindex $words [incr i]] }
      -max - -min { lappend flags $word }
      -rise - -fall - -add_delay { lappend options $word }
      default {
        if { [string index $word 0] eq "-" && ![string is double -strict $word] } {
          error "$command: option $word is not handled by the hand-off SDC writer"
        }
        lappend positional $word
      }
    }
  }
  if { [llength $positional] != 2 } { error "$command $words: expected a delay and an object list" }
  lassign $positional delay objects
  if { $reference eq "" } {
    return [list [list $command {*}[expr {$clock eq "" ? {} : [list -clock $clock]}] {*}$flags {*}$options $delay $objects]]
  }
  set reference_clock [string range $reference 1 end]
  if { $reference_clock ne $clock } { error "$command: reference pin of $reference_clock with -clock $clock" }
  if { ![string is double -strict $delay] } { error "$command: delay '$delay' is not a number" }
  if { [llength $flags] == 0 } { set flags {-max -min} }
  set sign [dict get {set_input_delay 1 set_output_delay -1} $command]
  set result {}
  foreach flag $flags {
    set arrival [dict get $::sdc_references $clock [dict get {-max late -min early} $flag]]
    set value [format %.3f [expr {$delay + $sign * $arrival}]]
    lappend result [list $command -clock $clock $flag {*}$options $value $objects]
  }
  return $result
}

proc write_handoff_sdc { func_sdc handoff_sdc } {
  set interp [interp create]
  foreach command {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
                   set_clock_groups set_propagated_clock set_case_analysis set_driving_cell set_drive set_load
                   set_input_transition set_timing_derate set_input_delay set_output_delay set_false_path
                   set_multicycle_path set_max_delay set_min_delay set_disable_timing set_max_transition
                   set_max_capacitance set_max_fanout set_min_pulse_width set_ideal_network set_sense} {
    $interp eval [list proc $command args "sdc_record \[sdc_line \[info frame -1\]\] $command {*}\$args"]
  }
  $interp eval {proc sdc_line { frame } { expr {[dict exists $frame line] ? [dict get $frame line] : 0} }}
  interp alias $interp sdc_record {} sdc_record
  foreach command {get_ports all_inputs all_outputs} {
    interp alias $interp $command {} sdc_port_query $command
  }
  foreach command {get_clocks all_clocks get_pins get_cells get_nets get_lib_cells get_lib_pins all_registers} {
    interp alias $interp $command {} sdc_object_query $command
  }
  interp alias $interp at_mean_arrival {} sdc_at_mean_arrival
  $interp eval {rename source _source}
  interp alias $interp source {} sdc_source
  $interp eval [list _source $func_sdc]
  interp delete $interp

  set input [open $func_sdc r]
  set source_lines [split [read $input] "\n"]
  close $input

  set lines {}
  lappend lines "# Hand-off SDC of $::design, functional mode, written by flow/views.tcl from [file tail $::input_db]" \
    "# and its extracted SPEF at SS. It needs no other file." \
    "#" \
    "# Every value is resolved. The port budgets of [file tail $func_sdc] count from the mean clock arrival of the" \
    "# block's registers, found by the sign-off helper: an input's delay here is its budget plus the routed clock" \
    "# arrival at the reference register below, an output's is its budget less that arrival (late for -max, early" \
    "# for -min, at SS)."
  dict for {clock reference} $::sdc_references {
    lappend lines [format "#   %-8s reference %s, %.3f ps late, %.3f ps early" $clock [dict get $reference pin] \
      [dict get $reference late] [dict get $reference early]]
  }
  lappend lines "#" "# At SS with the func SDC: setup WNS $::sdc_reference_wns" ""

  set emitted 0
  set written 0
  foreach record $::sdc_records {
    lassign $record line command words
    # The comments and blank lines of the func SDC since the last command written, once.
    if { $line > $emitted } {
      for { set n [expr {$emitted + 1}] } { $n < $line } { incr n } {
        set text [string trim [lindex $source_lines [expr {$n - 1}]]]
        if { [regexp {^(#.*)?$} $text] && ($text ne "" || [lindex $lines end] ne "") } { lappend lines $text }
      }
      set emitted $line
    }
    set commands [list [list $command {*}$words]]
    if { $command in {set_input_delay set_output_delay} } {
      set commands [resolve_port_delay $command $words]
    }
    foreach words $commands {
      lappend lines [join [lmap word $words { sdc_quote $word }] " "]
      incr written
    }
  }
  lappend lines "" "# ROUTED CLOCKS" "# The clock trees are built, so the clocks propagate." "set_propagated_clock \[all_clocks\]"
  set text "[join $lines \n]\n"
  foreach word {source at_mean_arrival mean_clock_arrival clock_arrival "$" "{*}"} {
    if { [string first $word $text] >= 0 } { error "'$word' left in the hand-off SDC" }
  }
  write_text $handoff_sdc $text
  puts "hand-off SDC $handoff_sdc: $written commands from [llength $::sdc_records] in $func_sdc"
}

if { $step eq "sdc" } {
  set ::clock_tree_built 1
  read_sdc_strictly $func_sdc
  set sdc_reference_wns [format "%s ps, hold WNS %s ps" [ps [sta::worst_slack_cmd max]] [ps [sta::worst_slack_cmd min]]]
  puts "func SDC at SS, extracted parasitics: setup WNS $sdc_reference_wns"
  write_handoff_sdc $func_sdc $sdc_file
  exit 0
}

# MODEL SDC
# The model is written from the hand-off SDC less its set_driving_cell lines, because write_timing_model counts
# an input's driving cell into every arc from that input, the clock ports' included. Its set_case_analysis on
# scan_en is dropped too: held at 0, scan_en would get no arc, and the parent could not time it in shift mode.
# Left free, it gets setup and hold against both clocks, since it reaches flops and clock gates of both. The scan
# data ports take the clock of their chain. write_timing_model sets its own port delays, so the budgets of the
# SDC do not enter the model.
proc model_sdc { sdc_file model_file } {
  set input [open $sdc_file r]
  set kept {}
  set dropped 0
  foreach line [split [read $input] "\n"] {
    if { [regexp {^\s*set_driving_cell\M} $line] || [regexp {^\s*set_case_analysis\M.*\mscan_en\M} $line] } {
      incr dropped
      continue
    }
    lappend kept $line
  }
  close $input
  set text [join $kept "\n"]
  if { [regexp {set_driving_cell|set_case_analysis[^\n]*scan_en} $text] } {
    utl::error FLW 802 "set_driving_cell or the scan_en case left in the model copy of $sdc_file"
  }
  write_text $model_file $text
  puts "model SDC $model_file: $dropped lines dropped from $sdc_file"
}

set model_file $work_dir/${design}_$suffix.sdc
model_sdc $sdc_file $model_file
read_sdc_strictly $model_file

# LIBERTY MODEL
# The supply ports become pg_pins, so that a parent does not take them for signal inputs.
proc supply_pins_as_pg { lib_file } {
  set input [open $lib_file r]
  set text [read $input]
  close $input
  regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage
  foreach {net type} {VDD primary_power VSS primary_ground} {
    set pattern "\n(\\s*)pin\\(\"$net\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
    if { [regsub $pattern $text "\n\\1pg_pin(\"$net\") {\n\\1  voltage_name : $net;\n\\1  pg_type : $type;\n\\1}" text] != 1 } {
      utl::error FLW 809 "no plain pin $net to turn into a pg_pin in $lib_file"
    }
  }
  set voltages "  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);\n"
  if { [regsub "\n(  nom_voltage\[^\n\]*\n)" $text "\n\\1$voltages" text] != 1 } {
    utl::error FLW 810 "no nom_voltage in $lib_file"
  }
  set output [open $lib_file w]
  puts -nonewline $output $text
  close $output
}

set lib_file $views_dir/${design}_$suffix.lib
write_timing_model -library_name ${design}_$suffix -cell_name $design $lib_file.tmp
supply_pins_as_pg $lib_file.tmp
file rename -force $lib_file.tmp $lib_file
