source [file join [file dirname [info script]] pnr_settings.tcl]

set eco_dir [setting_from_env ECO1_RESULTS_DIR $project_dir/build/eco1/flow]
set eco_reports $eco_dir/reports
set route_mode [setting_from_env ECO1_ROUTE changed]
file mkdir $eco_reports
read_db $results_dir/6_final.odb
set block [ord::get_db_block]
set eco_start [clock seconds]

# NETLIST QUERIES
# Names are given plain, and the database keeps the brackets of bus bits escaped.
proc inst_named { name } {
  set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  if { $inst eq "NULL" } {
    utl::error FLW 901 "no instance $name in the base database"
  }
  return $inst
}

proc pin_net { inst pin } {
  return [[$inst findITerm $pin] getNet]
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc is_repeater { inst } {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc is_inverter { inst } {
  return [string match INV* [[$inst getMaster] getName]]
}

# Nets of the buffer and inverter tree that a net drives, each with its polarity against the root (1: inverted).
proc repeater_tree { root } {
  set tree [dict create $root 0]
  set pending [list $root]
  while { [llength $pending] > 0 } {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isOutputSignal] || ![is_repeater $inst] } {
        continue
      }
      set out [pin_net $inst Y]
      if { $out ne "NULL" && ![dict exists $tree $out] } {
        dict set tree $out [expr {[dict get $tree $net] ^ [is_inverter $inst]}]
        lappend pending $out
      }
    }
  }
  return $tree
}

# Follows a net back through buffers and inverters to the first other driver, and returns its output net.
proc tree_root { net } {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [driver_of $net]
    if { $driver eq "" || ![is_repeater [$driver getInst]] } {
      return $net
    }
    set net [pin_net [$driver getInst] A]
  }
  utl::error FLW 902 "no root found behind [$net getName]"
}

# Input pins on a tree's nets whose cell also has an input on one of the other tree's nets.
proc meeting_pins { tree other_tree } {
  set pins {}
  dict for {net polarity} $tree {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isOutputSignal] || [is_repeater $inst] } {
        continue
      }
      foreach other [$inst getITerms] {
        if { $other ne $iterm && [$other isInputSignal] && [$other getNet] ne "NULL"
             && [dict exists $other_tree [$other getNet]] } {
          lappend pins [list $iterm $polarity]
          break
        }
      }
    }
  }
  return $pins
}

proc center_of { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid { insts } {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [center_of $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

# REGISTERS OF THE COST STAGE
# Synthesis names the result register after the top-level port that it feeds.
set result_best [inst_named {result_data[27]_reg}]
set valid_reg [inst_named {u_cost.gen_stage_gate[3].u_gate.enable_reg}]
set error_reg [inst_named u_cost.error_3_reg]
set minimum_58 [inst_named {u_cost.block_minimum[58]_reg}]
set minimum_57 [inst_named {u_cost.block_minimum[57]_reg}]

# The ranking signal and its tree, from result bit 27 back to the compare's carry-out. Polarity 1 is taken
# against bit 27, which holds the ranking signal itself.
set best_root [tree_root [pin_net $result_best D]]
set best_tree [repeater_tree $best_root]
set offset [dict get $best_tree [pin_net $result_best D]]
dict for {net polarity} $best_tree {
  dict set best_tree $net [expr {$polarity ^ $offset}]
}

# The valid bit of the last stage: the register's QN and the tree behind it. Polarity 1 is the true valid bit.
set valid_tree [repeater_tree [pin_net $valid_reg QN]]

# The error flag as a true signal: one inverter behind the register's QN.
set error_net ""
dict for {net polarity} [repeater_tree [pin_net $error_reg QN]] {
  if { $polarity == 1 && $error_net eq "" } {
    set error_net $net
  }
}
if { $error_net eq "" } {
  utl::error FLW 904 "no true copy of the error flag"
}

# The best-term pins of the minimum's enable: wherever the valid bit meets the ranking signal. The restart term
# meets the block-last flag instead and keeps the valid bit.
set enable_pins [meeting_pins $valid_tree $best_tree]

# Every best-term pin must reach no register but the minimum and the best tag, which load together in 1.2, so
# that no other register's enable is qualified.
proc registers_reached { inst } {
  set reached [dict create]
  set seen [dict create $inst 1]
  set pending [list $inst]
  while { [llength $pending] > 0 && [dict size $seen] < 5000 } {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
        continue
      }
      if { [llength [[$iterm getNet] getBTerms]] > 0 } {
        dict set reached port 1
      }
      foreach load [[$iterm getNet] getITerms] {
        set next [$load getInst]
        if { [$load isOutputSignal] || [dict exists $seen $next] } {
          continue
        }
        dict set seen $next 1
        if { [[$next getMaster] isSequential] || [[$next getMaster] isBlock] } {
          dict set reached [$next getName] 1
        } else {
          lappend pending $next
        }
      }
    }
  }
  return [dict keys $reached]
}
proc check_reach { pins patterns } {
  foreach pin $pins {
    foreach register [registers_reached [[lindex $pin 0] getInst]] {
      set allowed 0
      foreach pattern $patterns {
        if { [string match $pattern [string map {\\ ""} $register]] } {
          set allowed 1
        }
      }
      if { !$allowed } {
        utl::error FLW 910 "[[[lindex $pin 0] getInst] getName] reaches $register, outside $patterns"
      }
    }
  }
}
check_reach $enable_pins {{u_cost.block_minimum\[*\]_reg} {u_cost.best_tag\[*\]_reg}}

# Data inputs of the reported best tag's muxes: wherever a bit of tag_3 meets the ranking signal. The best tag
# register takes tag_3 on the qualified enable, as before.
set tag_pins {}
for {set bit 0} {$bit < 8} {incr bit} {
  set tag_reg [inst_named "u_cost.tag_3\[$bit\]_reg"]
  set best_tag_reg [inst_named "u_cost.best_tag\[$bit\]_reg"]
  set pins [meeting_pins [repeater_tree [pin_net $tag_reg QN]] $best_tree]
  if { [llength $pins] != 1 || [lindex $pins 0 1] != 1 } {
    utl::error FLW 905 "tag bit $bit meets the ranking signal at [llength $pins] pins, not at one true data input"
  }
  check_reach $pins [list "result_data\\\[[expr {$bit + 8}]\\\]_reg"]
  lappend tag_pins [list $bit [lindex $pins 0 0] [pin_net $best_tag_reg QN] [pin_net $tag_reg QN]]
}

set out [open $eco_reports/eco1_points.txt w]
puts $out "ranking signal root [$best_root getName], [dict size $best_tree] nets in its tree"
puts $out "valid bit [[pin_net $valid_reg QN] getName] (QN), [dict size $valid_tree] nets in its tree"
puts $out "error flag [$error_net getName]"
puts $out "best-term pins of the minimum's enable: [llength $enable_pins]"
foreach pin $enable_pins {
  lassign $pin iterm polarity
  puts $out [format "  %-40s %-22s on %s (%s)" [[$iterm getInst] getName]/[[$iterm getMTerm] getName] \
    [[[$iterm getInst] getMaster] getName] [[$iterm getNet] getName] [expr {$polarity ? "valid" : "valid_n"}]]
}
puts $out "best-tag mux data pins:"
foreach entry $tag_pins {
  lassign $entry bit iterm
  puts $out [format "  bit %d %-40s %s" $bit [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[$iterm getNet] getName]]
}
close $out

# SPARES
set spare_pool [dict create]
foreach inst [$block getInsts] {
  if { [string match spare_g* [$inst getName]] && ![string match *_flop_* [$inst getName]]
       && ![string match *_tie_* [$inst getName]] } {
    dict lappend spare_pool [[$inst getMaster] getName] $inst
  }
}

# The unused spare of a kind nearest to a point, or "".
proc nearest_spare { kind point } {
  lassign $point x y
  set best ""
  set best_distance Inf
  dict for {master insts} $::spare_pool {
    if { ![string match ${kind}x* $master] } {
      continue
    }
    foreach inst $insts {
      lassign [center_of $inst] spare_x spare_y
      set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
      if { $distance < $best_distance || ($distance == $best_distance && [$inst getName] < [$best getName]) } {
        set best $inst
        set best_distance $distance
      }
    }
  }
  return [list $best $best_distance]
}

proc take_spare { kind point use } {
  lassign [nearest_spare $kind $point] inst distance
  if { $inst eq "" } {
    utl::error FLW 906 "no spare $kind left for $use"
  }
  set master [[$inst getMaster] getName]
  dict set ::spare_pool $master [lsearch -all -inline -not -exact [dict get $::spare_pool $master] $inst]
  lappend ::spares_used [list $inst $use [ord::dbu_to_microns $distance]]
  return $inst
}

# EDITS
# Every net that gains or loses a pin is rerouted, the spares' tie nets included.
set spares_used {}
set changed_nets [dict create]

proc mark { net } {
  if { $net ne "NULL" } {
    dict set ::changed_nets [$net getName] $net
  }
}

# The spares and their tie nets are dont_touch, so that repair leaves them alone. The flag is lifted for the
# edit and set again after it.
proc attach { inst pin net } {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set held {}
  foreach object [list $inst $old $net] {
    if { $object ne "NULL" && [$object isDoNotTouch] } {
      $object setDoNotTouch false
      lappend held $object
    }
  }
  mark $old
  if { $old ne "NULL" } {
    $iterm disconnect
  }
  $iterm connect $net
  mark $net
  foreach object $held {
    $object setDoNotTouch true
  }
}

proc new_net { name } {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  mark $net
  return $net
}

# A spare whose output drives a new net, with its inputs moved off the ties.
proc spare_gate { kind point name inputs } {
  set inst [take_spare $kind $point $name]
  set net [new_net $name]
  foreach {pin input} $inputs {
    attach $inst $pin $input
  }
  attach $inst Y $net
  return $net
}

if { $route_mode eq "changed" } {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment M2 0.60
  set_global_routing_layer_adjustment M3 0.45
  set_global_routing_layer_adjustment M4 0.20
  set_global_routing_layer_adjustment M5-M7 0.15
  global_route -start_incremental
}

# Qualified valid bit for the best term: valid & ~error, and its complement where the term takes valid_n. A
# buffer or inverter of the valid tree that feeds best terms alone keeps its loads and takes the qualified bit at
# its input instead, so that its wires stay.
set enable_point [centroid [lmap pin $enable_pins {[lindex $pin 0] getInst}]]
set ranked_valid [spare_gate NOR2 $enable_point eco1_ranked_valid [list A [pin_net $valid_reg QN] B $error_net]]
set ranked_valid_n ""
set best_terms [dict create]
foreach pin $enable_pins {
  dict set best_terms [lindex $pin 0] 1
}

# Loads of a net that keep it from feeding best terms alone: pins that are neither best terms nor repeaters
# whose own nets feed best terms alone.
proc blocking_loads { net } {
  set blocking {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] || [dict exists $::best_terms $iterm] } {
      continue
    }
    set inst [$iterm getInst]
    if { ![is_repeater $inst] || ![feeds_best_terms_only [pin_net $inst Y]] } {
      lappend blocking $iterm
    }
  }
  return $blocking
}

proc feeds_best_terms_only { net } {
  return [expr {[llength [blocking_loads $net]] == 0 && [$net getITermCount] > 1}]
}

proc qualified_valid { polarity } {
  if { $polarity == 1 } {
    return $::ranked_valid
  }
  if { $::ranked_valid_n eq "" } {
    set ::ranked_valid_n [spare_gate INV $::enable_point eco1_ranked_valid_n [list A $::ranked_valid]]
  }
  return $::ranked_valid_n
}

proc qualify { net polarity } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    set inst [$iterm getInst]
    if { [dict exists $::best_terms $iterm] } {
      attach $inst [[$iterm getMTerm] getName] [qualified_valid $polarity]
    } elseif { [is_repeater $inst] } {
      # A buffer whose other loads are one or two pins, such as the stage's clock gate, hands them up to its
      # input net and then takes the qualified bit.
      set out [pin_net $inst Y]
      set blocking [blocking_loads $out]
      if { ![is_inverter $inst] && [llength $blocking] in {1 2} && [$out getITermCount] > 8 } {
        foreach other $blocking {
          attach [$other getInst] [[$other getMTerm] getName] $net
          lappend ::raised_loads [[$other getInst] getName]/[[$other getMTerm] getName]
        }
        set blocking {}
      }
      if { [llength $blocking] == 0 } {
        attach $inst A [qualified_valid $polarity]
        lappend ::qualified_repeaters [$inst getName]
      } else {
        qualify $out [expr {$polarity ^ [is_inverter $inst]}]
      }
    }
  }
}
set qualified_repeaters {}
set raised_loads {}
qualify [pin_net $valid_reg QN] 0
set out [open $eco_reports/eco1_points.txt a]
puts $out "repeaters of the valid tree that take the qualified bit: [join $qualified_repeaters {, }]"
puts $out "loads moved up to the repeater's input net: [join $raised_loads {, }]"
close $out

# Result bit 27: ranking signal & ~error, from the complement net nearest the register.
set result_point [center_of $result_best]
set best_n ""
set best_n_distance Inf
dict for {net polarity} $best_tree {
  set driver [driver_of $net]
  if { $polarity == 1 && $driver ne "" } {
    lassign [center_of [$driver getInst]] x y
    set distance [expr {abs($x - [lindex $result_point 0]) + abs($y - [lindex $result_point 1])}]
    if { $distance < $best_n_distance } {
      set best_n $net
      set best_n_distance $distance
    }
  }
}
set ranked_bit [spare_gate NOR2 $result_point eco1_ranked_bit [list A $best_n B $error_net]]
attach $result_best D $ranked_bit

# Select of the tag muxes: error & ~none_yet, where none_yet is bits 58 and 57 of the minimum both set.
set mux_point [centroid [lmap entry $tag_pins {[lindex $entry 1] getInst}]]
set keep_best_n [spare_gate OAI21 $mux_point eco1_keep_best_n \
  [list A1 [pin_net $minimum_58 QN] A2 [pin_net $minimum_57 QN] B $error_net]]
set keep_best [spare_gate INV $mux_point eco1_keep_best [list A $keep_best_n]]

# One mux a bit: keep_best ? best_tag : tag_3. Each form gives the true mux output, and the form whose cells lie
# nearest the mux's data pin is taken, one-cell forms first at equal distance.
set mux_forms {
  {AOI22}
  {OAI22}
  {NAND2 OAI21}
  {NOR2 AOI21}
  {INV AO22}
}
foreach entry $tag_pins {
  lassign $entry bit iterm best_tag_n tag_n
  set tag [$iterm getNet]
  set point [center_of [$iterm getInst]]
  set chosen ""
  set chosen_cost Inf
  foreach form $mux_forms {
    set cost 0
    foreach kind $form {
      lassign [nearest_spare $kind $point] inst distance
      if { $inst eq "" } {
        set cost Inf
        break
      }
      set cost [expr {max($cost, $distance)}]
    }
    if { $cost < $chosen_cost } {
      set chosen $form
      set chosen_cost $cost
    }
  }
  set name eco1_tag_mux_$bit
  switch -- [join $chosen _] {
    AOI22 {
      set mux [spare_gate AOI22 $point $name [list A1 $keep_best A2 $best_tag_n B1 $keep_best_n B2 $tag_n]]
    }
    OAI22 {
      set mux [spare_gate OAI22 $point $name [list A1 $keep_best_n A2 $best_tag_n B1 $keep_best B2 $tag_n]]
    }
    NAND2_OAI21 {
      set inner [spare_gate NAND2 $point ${name}_term [list A $keep_best_n B $tag]]
      set mux [spare_gate OAI21 $point $name [list A1 $keep_best_n A2 $best_tag_n B $inner]]
    }
    NOR2_AOI21 {
      set inner [spare_gate NOR2 $point ${name}_term [list A $keep_best B $tag]]
      set mux [spare_gate AOI21 $point $name [list A1 $keep_best A2 $best_tag_n B $inner]]
    }
    INV_AO22 {
      set best_tag [spare_gate INV $point ${name}_best [list A $best_tag_n]]
      set mux [spare_gate AO22 $point $name [list A1 $keep_best A2 $best_tag B1 $keep_best_n B2 $tag]]
    }
    default {
      utl::error FLW 907 "no spare mux left for tag bit $bit"
    }
  }
  attach [$iterm getInst] [[$iterm getMTerm] getName] $mux
}

set out [open $eco_reports/spares_used.txt w]
foreach entry $spares_used {
  lassign $entry inst use distance
  puts $out [format "%-28s %-24s %-22s %6.2f" [$inst getName] [[$inst getMaster] getName] $use $distance]
}
close $out
set out [open $eco_reports/changed_nets.txt w]
foreach name [lsort [dict keys $changed_nets]] {
  puts $out $name
}
close $out
puts "ECO: [llength $spares_used] spares used, [dict size $changed_nets] nets changed"
if { $route_mode eq "plan" } {
  exit
}

# ROUTE
# plan: the edits and their reports only, nothing written. changed: only the changed nets lose their wires and
# get new guides by the incremental global route, and the router keeps every other wire. full: every signal wire
# is destroyed and the block is routed again from the guides, as the 1.1 ECO does.
#
# With the other wires in place, the router can find a pin of an untouched net without an access point
# (DRT-1231) and stop. That pin's net is then rerouted too: its wire is destroyed and it is routed from its
# guides. The pins below were found so in R23, and the make rule runs the stage again with any other pin that a
# route names, from reports/access_pins.txt.
set access_pins {_137054_/Y}
set access_file $eco_reports/access_pins.txt
if { [file exists $access_file] } {
  set in [open $access_file]
  lappend access_pins {*}[read $in]
  close $in
}
set rerouted 0
if { $route_mode eq "changed" } {
  foreach pin_name [lsort -unique $access_pins] {
    set inst [$block findInst [file dirname $pin_name]]
    if { $inst eq "NULL" || [$inst findITerm [file tail $pin_name]] eq "NULL" } {
      utl::error FLW 911 "no pin $pin_name to reroute for its access"
    }
    mark [pin_net $inst [file tail $pin_name]]
  }
  dict for {name net} $changed_nets {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
  global_route -end_incremental -congestion_report_file $eco_reports/eco1_congestion.rpt
} else {
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
}
puts "ECO: wires of $rerouted nets destroyed ($route_mode)"
set_routing_layers -signal M1-$top_signal_layer -clock $clock_layers
set route_start [clock seconds]
if { [catch {detailed_route -output_drc $eco_reports/eco1_route_drc.rpt -drc_report_iter_step 5 -verbose 1}] } {
  puts "ECO route stopped"
  exit 3
}
set violations [drt::detailed_route_num_drvs]
set route_seconds [expr {[clock seconds] - $route_start}]
puts "ECO route: $violations violations after $route_seconds s"
if { $violations > 0 } {
  utl::error FLW 908 "$violations routing violations after the ECO route"
}
set unrouted 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  if { [$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL" } {
    puts "unrouted net [$net getName]"
    incr unrouted
  }
}
if { $unrouted > 0 } {
  utl::error FLW 909 "$unrouted nets are not routed after the ECO"
}
check_antennas -report_file $eco_reports/eco1_antenna.rpt

set out [open $eco_reports/eco1.rpt w]
puts $out "route $route_mode: $rerouted nets rerouted, $violations violations, $route_seconds s"
puts $out "spares used [llength $spares_used], nets changed [dict size $changed_nets], pins rerouted for access:\
  [join [lsort -unique $access_pins] {, }]"
puts $out "ECO in all [expr {[clock seconds] - $eco_start}] s"
close $out

# FINAL VIEWS
# Written before any extraction, which would drop the router's patches (see flow/eco.tcl).
write_db $eco_dir/6_final.odb
write_def $eco_dir/6_final.def
write_verilog $eco_dir/6_final.v
write_verilog -include_pwr_gnd $eco_dir/6_final_pwr.v
