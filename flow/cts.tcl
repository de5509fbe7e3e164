source [file join [file dirname [info script]] pnr_settings.tcl]
source [file join [file dirname [info script]] cts_common.tcl]

read_db $results_dir/3_3_scan_stitch.odb
load_corners $flow_sdc
source $rc_script
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked well apart from the registers.
# Their clock pins are taken off core_clk here and hung on the register tree once it is built.
set srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set clock_pin [$inst findITerm clk]
    if { [[$clock_pin getNet] getName] ne "core_clk" } {
      utl::error FLW 711 "[$inst getName] is not clocked from core_clk"
    }
    $clock_pin disconnect
    lappend srams $inst
  }
}

# TREES
# The SLVT buffers are barred while the tree is built, so that the long-wire repeaters are LVT like the rest.
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set_dont_use *_ASAP7_75t_SL
# The trees keep the default wire rule. Wide spacing on 700 tree nets slowed detailed routing on M4 to M7.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $tree_buffers -sink_clustering_enable \
  -repair_clock_nets -dont_use_dummy_load -apply_ndr none
unset_dont_use *_ASAP7_75t_SL
set_propagated_clock [all_clocks]

# PORT BUFFERS
# The SDC drives each clock port from a BUFx2, which is slow into the long wire to the tree root. A strong
# buffer is put right at each port to keep that wire off the port.
foreach port {core_clk cfg_clk} {
  set box [[$block findBTerm $port] getBBox]
  set x [ord::dbu_to_microns [expr {max([$core xMin], min([$box xMin], [$core xMax]))}]]
  set y [ord::dbu_to_microns [expr {max([$core yMin], min([$box yMin], [$core yMax]))}]]
  insert_buffer -net $port -buffer_cell BUFx12_ASAP7_75t_L -location [list $x $y] -buffer_name ${port}_port_buffer
}
detailed_placement
estimate_parasitics -placement

# REGISTER TREE
# The ungated part of the core_clk tree is every net reached from the port through buffers alone. Its leaf
# nets are those that clock registers.
set tree_nets {}
set pending [list [[$block findBTerm core_clk] getNet]]
while { [llength $pending] > 0 } {
  set pending [lassign $pending net]
  lappend tree_nets $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] } {
      lappend pending [[$inst findITerm Y] getNet]
    }
  }
}
set leaf_nets {}
foreach net $tree_nets {
  foreach iterm [$net getITerms] {
    if { [string match SDFH* [[[$iterm getInst] getMaster] getName]] } {
      lappend leaf_nets $net
      break
    }
  }
}
puts "core_clk register tree: [llength $tree_nets] nets, [llength $leaf_nets] of them clock registers"

proc pin_point { iterm } {
  lassign [$iterm getAvgXY] found x y
  if { $found } {
    return [list $x $y]
  }
  set box [[$iterm getInst] getBBox]
  return [list [$box xMin] [$box yMin]]
}

proc driver_output { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# SRAM HOOKUP
# Each SRAM gets its own BUFx12 at the driver of the tree net that it taps, so the tree sees one pin and a short
# wire. The wire on to the SRAM is repeated every 20 um, because M5 has 19 ohm/um and the SRAM clock pin is
# 25 fF, which gave 79 ps of slew at SS over the last 40 um. Each SRAM starts on the leaf nearest
# to it.
set sram_buffer_master [$db findMaster BUFx12_ASAP7_75t_L]
set sram_repeat_distance 20.0
set sram_taps [dict create]

# The SRAM clock pins face the channels, so a path from one runs down its channel first and then across.
proc point_toward { from to distance } {
  lassign $from x y
  lassign $to to_x to_y
  set along_y [expr {min(abs($to_y - $y), $distance)}]
  set y [expr {$y + ($to_y > $y ? $along_y : -$along_y)}]
  set rest [expr {$distance - $along_y}]
  set x [expr {$x + ($to_x > $x ? min($rest, $to_x - $x) : -min($rest, $x - $to_x))}]
  return [list $x $y]
}

set repeater_count 0
proc repeat_sram_wire { buffer } {
  set block [ord::get_db_block]
  set limit [ord::microns_to_dbu $::sram_repeat_distance]
  while { 1 } {
    set net [[$buffer findITerm Y] getNet]
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        set load $iterm
      }
    }
    set load_point [pin_point $load]
    lassign $load_point load_x load_y
    lassign [pin_point [$buffer findITerm Y]] x y
    if { abs($load_x - $x) + abs($load_y - $y) <= $limit } {
      break
    }
    set index [incr ::repeater_count]
    set repeater [odb::dbInst_create $block $::sram_buffer_master sram_clock_repeater_$index]
    set repeated [odb::dbNet_create $block sram_clock_repeated_$index]
    $repeated setSigType CLOCK
    $load disconnect
    $load connect $repeated
    [$repeater findITerm Y] connect $repeated
    [$repeater findITerm A] connect $net
    $repeater setLocation {*}[point_toward $load_point [list $x $y] $limit]
    $repeater setPlacementStatus PLACED
  }
}

proc hang_sram_buffer { buffer net } {
  set input [$buffer findITerm A]
  if { [$input getNet] ne "NULL" } {
    $input disconnect
  }
  $input connect $net
  lassign [pin_point [driver_output $net]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  repeat_sram_wire $buffer
}

foreach sram $srams {
  set clock_pin [$sram findITerm clk]
  lassign [pin_point $clock_pin] sram_x sram_y
  set best ""
  foreach net $leaf_nets {
    lassign [pin_point [driver_output $net]] x y
    set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
    if { $best eq "" || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  regexp {(\d+)\D*$} [regsub {[./][^./]*$} [$sram getName] ""] -> bank
  set buffer [odb::dbInst_create $block $sram_buffer_master sram_clock_buffer_$bank]
  set sram_net [odb::dbNet_create $block sram_clock_$bank]
  $sram_net setSigType CLOCK
  [$buffer findITerm Y] connect $sram_net
  $clock_pin connect $sram_net
  hang_sram_buffer $buffer $best
  dict set sram_taps $sram $buffer
}
estimate_parasitics -placement

# REGISTERS BY CLOCK
set register_pins [dict create core_clk {} cfg_clk {}]
set register_clock [dict create]
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    set pin [get_pins [$inst getName]/CLK]
    set clock [get_name [lindex [get_property $pin clocks] 0]]
    dict lappend register_pins $clock $pin
    dict set register_clock [$inst getName] $clock
  }
}

# CROSSING REGISTERS
# The core registers that capture cfg_clk data or launch data into cfg_clk registers are found by walking the
# netlist from the cfg_clk registers, forward from QN and back from D.
set cfg_outputs {}
set cfg_inputs {}
dict for {name clock} $register_clock {
  if { $clock eq "cfg_clk" } {
    set inst [$block findInst $name]
    lappend cfg_outputs [[$inst findITerm QN] getNet]
    lappend cfg_inputs [[$inst findITerm D] getNet]
  }
}
set crossing_core {}
dict for {name found} [dict merge [walk_to_registers $cfg_outputs forward] [walk_to_registers $cfg_inputs backward]] {
  if { [dict get $register_clock $name] eq "core_clk" } {
    lappend crossing_core [get_pins $name/CLK]
  }
}
puts "crossing registers: [llength $crossing_core] core_clk against [llength [dict get $register_pins cfg_clk]] cfg_clk"

# DOMAIN BALANCE
# cfg_clk and core_clk come from one source, so the core registers that cross are brought to the mean arrival of
# the cfg_clk registers. The earlier tree gets buffers behind its port buffer. The gap is the mean over both
# corners. One buffer gives the step, and the rest go in together.
set balance_master BUFx8_ASAP7_75t_L
proc domain_gap { } {
  set gap 0.0
  foreach corner {slow fast} {
    set gap [expr {$gap + ([mean_latency $::crossing_core $corner] - [mean_latency [dict get $::register_pins cfg_clk] $corner]) / 2.0}]
  }
  return $gap
}

proc add_balance_buffers { clock count } {
  set block [ord::get_db_block]
  set port_buffer [[lindex [[[$block findBTerm $clock] getNet] getITerms] 0] getInst]
  set box [$port_buffer getBBox]
  set location [list [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMin]]]
  for {set i 0} {$i < $count} {incr i} {
    set root_net [[$port_buffer findITerm Y] getNet]
    insert_buffer -net [$root_net getName] -buffer_cell $::balance_master -location $location -buffer_name ${clock}_balance
  }
  estimate_parasitics -placement
}

set gap [domain_gap]
set early [expr {$gap > 0 ? "cfg_clk" : "core_clk"}]
add_balance_buffers $early 1
set step [expr {abs($gap - [domain_gap])}]
set balance_count [expr {max(1, round(abs($gap) / $step))}]
add_balance_buffers $early [expr {$balance_count - 1}]
while { abs([domain_gap]) > $step / 2.0 && ([domain_gap] > 0) == ($gap > 0) && $balance_count < 40 } {
  add_balance_buffers $early 1
  incr balance_count
}
puts [format "%d balance buffers on %s, gap %.1f ps before, %.1f ps after, %.1f ps a buffer" $balance_count $early \
  $gap [domain_gap] $step]

# PORT BUDGETS
# From here on the port delays follow the tree, so the SRAM hold below is judged against real port timing.
set ::clock_tree_built 1
tee -quiet -variable sdc_log [list read_sdc $flow_sdc]
if { [regexp -line {^\[(?:WARNING|ERROR) STA-.*$} $sdc_log problem] } {
  utl::error FLW 715 "while reading $flow_sdc again: $problem"
}

# SRAM TAPS
# An SRAM clocked late misses hold on the inputs that its own write registers drive from close by, and one
# clocked early misses setup on the address from afar. Each SRAM buffer is moved up its branch, one net at a
# time, while the input hold is short of its margin and the input setup can give the time away.
set sram_hold_margin 10.0
set sram_setup_margin 30.0
proc input_slacks { sram } {
  set pins [get_pins "[$sram getName]/*_in*"]
  set hold [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin slack_min}]]
  set setup [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin slack_max}]]
  return [list $hold $setup]
}

proc net_latency { net corner } {
  set driver [driver_output $net]
  return [latency "[[$driver getInst] getName]/[[$driver getMTerm] getName]" $corner]
}

for {set round 0} {$round < 4} {incr round} {
  set moves {}
  sta::worst_slack_cmd max
  foreach sram $srams {
    set buffer [dict get $sram_taps $sram]
    lassign [input_slacks $sram] hold setup
    set start_tap [[$buffer findITerm A] getNet]
    set tap $start_tap
    set shift_fast 0.0
    set shift_slow 0.0
    while { $hold + $shift_fast < $sram_hold_margin } {
      set driver [driver_output $tap]
      if { $driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
        break
      }
      set parent [[[$driver getInst] findITerm A] getNet]
      if { [llength [$parent getBTerms]] > 0 } {
        break
      }
      set next_fast [expr {[net_latency $start_tap fast] - [net_latency $parent fast]}]
      set next_slow [expr {[net_latency $start_tap slow] - [net_latency $parent slow]}]
      if { $setup - $next_slow < $sram_setup_margin } {
        break
      }
      set tap $parent
      set shift_fast $next_fast
      set shift_slow $next_slow
    }
    puts [format "round %d %s: input hold %.1f setup %.1f, tap %s, earlier by %.1f ps fast and %.1f ps slow" $round \
      [$sram getName] $hold $setup [$tap getName] $shift_fast $shift_slow]
    if { $tap ne $start_tap } {
      lappend moves $buffer $tap
    }
  }
  if { [llength $moves] == 0 } {
    break
  }
  foreach {buffer tap} $moves {
    hang_sram_buffer $buffer $tap
  }
  estimate_parasitics -placement
}

# LONG LEAVES
# A leaf net that reaches a few registers far from its buffer gives them a slow clock edge (107 ps at SS on the
# result registers of the accumulator clock), and sign-off allows 60 ps at typical. Those registers get a buffer
# of their own beside them, fed from the leaf buffer's input, so that they keep about the leaf's arrival.
set leaf_slew_limit 45.0                ;# ps, at SS with placement parasitics
set leaf_far_distance 15.0              ;# um from the leaf buffer
set leaf_master [$db findMaster BUFx12_ASAP7_75t_L]
set slow_leaves {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  if { [get_property [get_pins [$inst getName]/CLK] slew_max] > $leaf_slew_limit } {
    set net [[$inst findITerm CLK] getNet]
    if { $net ni $slow_leaves } {
      lappend slow_leaves $net
    }
  }
}
set split_count 0
foreach net $slow_leaves {
  set driver [driver_output $net]
  if { $driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  set parent [[[$driver getInst] findITerm A] getNet]
  if { [llength [$parent getBTerms]] > 0 } {
    continue
  }
  set parent_driver [driver_output $parent]
  set below_gate [expr {$parent_driver eq "" || ![string match BUF* [[[$parent_driver getInst] getMaster] getName]]}]
  lassign [pin_point $driver] driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    lassign [pin_point $iterm] x y
    if { abs($x - $driver_x) + abs($y - $driver_y) > [ord::microns_to_dbu $leaf_far_distance] } {
      lappend far $iterm
    }
  }
  if { [llength $far] == 0 } {
    continue
  }

  # Far registers within 20 um of each other share a buffer.
  set groups {}
  foreach iterm $far {
    lassign [pin_point $iterm] x y
    set placed 0
    for {set k 0} {$k < [llength $groups]} {incr k} {
      lassign [pin_point [lindex $groups $k 0]] group_x group_y
      if { abs($x - $group_x) + abs($y - $group_y) <= [ord::microns_to_dbu 20.0] } {
        lset groups $k [concat [lindex $groups $k] [list $iterm]]
        set placed 1
        break
      }
    }
    if { !$placed } {
      lappend groups [list $iterm]
    }
  }
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [pin_point $iterm] x y
      incr sum_x $x
      incr sum_y $y
    }
    set index [incr split_count]
    set buffer [odb::dbInst_create $block $leaf_master clock_leaf_buffer_$index]
    set leaf [odb::dbNet_create $block clock_leaf_$index]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $leaf
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $leaf
    }
    # Below a clock gate the buffer stands beside the leaf buffer and drives the long wire itself. The gate is
    # a weak driver, and long wires on its output put a whole gated branch 150 ps after the mean.
    if { $below_gate } {
      $buffer setLocation $driver_x $driver_y
    } else {
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    }
    $buffer setPlacementStatus PLACED
    puts "[$net getName]: [llength $group] far registers moved to [$leaf getName][expr {$below_gate ? ", below a clock gate" : ""}]"
  }
}
puts "$split_count buffers added on split leaf nets"
estimate_parasitics -placement

# PORT REGISTERS
# Registers on port paths must clock within 5% of the period (at least 30 ps) of their clock's mean arrival.
# One outside 60% of that window is moved to the net of its own branch, below the same clock gate, whose
# arrival is nearest the mean. Only leaf nets, which already clock registers, with a pin within 20 um are
# candidates: on a trunk net a register saw 144 ps of slew. The SRAM clock wires are not candidates. This comes
# after the long leaves are split, which move registers too.
set port_register_reach 20.0            ;# um from the register's clock pin to the nearest pin of the net
proc net_distance { net point } {
  lassign $point x y
  set nearest 1e18
  foreach iterm [$net getITerms] {
    lassign [pin_point $iterm] pin_x pin_y
    set nearest [expr {min($nearest, abs($pin_x - $x) + abs($pin_y - $y))}]
  }
  return $nearest
}

proc clocks_registers { net } {
  foreach iterm [$net getITerms] {
    if { [string match SDFH* [[[$iterm getInst] getMaster] getName]] } {
      return 1
    }
  }
  return 0
}

proc branch_nets { net } {
  while { 1 } {
    set driver [driver_output $net]
    if { $driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      break
    }
    set parent [[[$driver getInst] findITerm A] getNet]
    if { [llength [$parent getBTerms]] > 0 } {
      break
    }
    set net $parent
  }
  set nets {}
  set pending [list $net]
  while { [llength $pending] > 0 } {
    set pending [lassign $pending current]
    lappend nets $current
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] } {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $nets
}

set port_names [port_registers]
set moved_registers 0
foreach clock {core_clk cfg_clk} {
  set window [expr {max(0.05 * [get_property [get_clocks $clock] period], 30.0)}]
  set limit [expr {0.6 * $window}]
  set mean [dict create]
  foreach corner {slow fast} {
    dict set mean $corner [mean_latency [dict get $register_pins $clock] $corner]
  }
  foreach pin [dict get $register_pins $clock] {
    set name [regsub {/CLK$} [get_full_name $pin] ""]
    set odb_name [string map {[ \\[ ] \\]} $name]
    if { ![dict exists $port_names $odb_name] } {
      continue
    }
    set offset 0.0
    foreach corner {slow fast} {
      set offset [expr {max($offset, abs([latency $pin $corner] - [dict get $mean $corner]))}]
    }
    if { $offset <= $limit } {
      continue
    }
    set clock_term [[$block findInst $odb_name] findITerm CLK]
    set clock_point [pin_point $clock_term]
    set best [$clock_term getNet]
    set best_offset $offset
    foreach net [branch_nets [$clock_term getNet]] {
      if { [string match sram_clock_* [$net getName]] || ![clocks_registers $net]
           || [net_distance $net $clock_point] > [ord::microns_to_dbu $port_register_reach] } {
        continue
      }
      set net_offset 0.0
      foreach corner {slow fast} {
        set net_offset [expr {max($net_offset, abs([net_latency $net $corner] - [dict get $mean $corner]))}]
      }
      if { $net_offset < $best_offset } {
        set best $net
        set best_offset $net_offset
      }
    }
    puts [format "port register %s: %.1f ps off the mean, %.1f ps on %s" $name $offset $best_offset [$best getName]]
    if { $best ne [$clock_term getNet] } {
      $clock_term disconnect
      $clock_term connect $best
      incr moved_registers
    }
  }
}
puts "$moved_registers port registers moved to another clock net"
estimate_parasitics -placement

# LEGALIZATION
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORT
foreach sram $srams {
  lassign [input_slacks $sram] hold setup
  puts [format "%s clock slow %.1f fast %.1f, input hold %.1f setup %.1f" [$sram getName] \
    [latency [$sram getName]/clk slow] [latency [$sram getName]/clk fast] $hold $setup]
}
foreach corner {slow fast} {
  puts [format "%s: core_clk crossing registers %.1f ps, all %.1f ps, cfg_clk registers %.1f ps" $corner \
    [mean_latency $crossing_core $corner] [mean_latency [dict get $register_pins core_clk] $corner] \
    [mean_latency [dict get $register_pins cfg_clk] $corner]]
}
foreach clock {core_clk cfg_clk} {
  foreach corner {slow fast} {
    set mean [mean_latency [dict get $register_pins $clock] $corner]
    set worst 0.0
    set worst_name ""
    foreach pin [dict get $register_pins $clock] {
      set name [regsub {/CLK$} [get_full_name $pin] ""]
      if { [dict exists $port_names [string map {[ \\[ ] \\]} $name]] } {
        set offset [expr {[latency $pin $corner] - $mean}]
        if { abs($offset) > abs($worst) } {
          set worst $offset
          set worst_name $name
        }
      }
    }
    puts [format "%s %s: port registers within %+.1f ps of the mean (%s)" $clock $corner $worst $worst_name]
  }
}
report_worst_slack -max
report_worst_slack -min

write_db $results_dir/4_1_cts.odb
