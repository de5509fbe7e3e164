source [file join [file dirname [info script]] pnr_settings.tcl]

read_db $results_dir/3_2_detail_place.odb
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8

# CLOCK DOMAINS
# Each flop's clock is followed back through clock gates and buffers to its port.
proc clock_root { net } {
  set seen 0
  while { $net ne "NULL" } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "" || [incr seen] > 64 } {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    switch -glob $master {
      ICG* { set net [[$inst findITerm CLK] getNet] }
      BUF* - INV* - CKINV* - HB* { set net [[$inst findITerm A] getNet] }
      default { return "" }
    }
  }
  return ""
}

set flop_domain [dict create]
set domain_flops [dict create core_clk {} cfg_clk {}]
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if { ![dict exists $domain_flops $root] } {
    utl::error FLW 601 "[$inst getName] is clocked from '$root', neither core_clk nor cfg_clk"
  }
  dict set flop_domain [$inst getName] $root
  dict lappend domain_flops $root $inst
}
set core_total [llength [dict get $domain_flops core_clk]]
set cfg_total [llength [dict get $domain_flops cfg_clk]]
puts "scan flops: core_clk $core_total, cfg_clk $cfg_total"

# CHAIN SPLIT
# The split between the domains is the one with the shortest longest chain, since that sets the shift time.
set best_length Inf
for {set count 1} {$count < $chain_count} {incr count} {
  set core_length [expr {($core_total + $chain_count - $count - 1) / ($chain_count - $count)}]
  set cfg_length [expr {($cfg_total + $count - 1) / $count}]
  if { max($core_length, $cfg_length) < $best_length } {
    set best_length [expr {max($core_length, $cfg_length)}]
    set cfg_chains $count
  }
}
set domain_chains [dict create core_clk [expr {$chain_count - $cfg_chains}] cfg_clk $cfg_chains]

# The SDCs budget scan_in[6:7] and scan_out[6:7] against cfg_clk and the other scan ports against core_clk.
if { $cfg_chains != 2 } {
  utl::error FLW 608 "$cfg_chains cfg_clk chains, but the constraints budget chains 6 and 7 on cfg_clk"
}

# SERPENTINE ORDER
# Flops are sorted into horizontal bands, east-bound and west-bound in turn. A band height of sqrt(3A/N)
# gives the shortest tour of this kind for N flops spread over an area A.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
proc center { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc serpentine { flops row_height } {
  set points {}
  foreach inst $flops {
    lappend points [list $inst {*}[center $inst]]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set x_low [tcl::mathfunc::min {*}$xs]
  set y_low [tcl::mathfunc::min {*}$ys]
  set area [expr {double([tcl::mathfunc::max {*}$xs] - $x_low) * ([tcl::mathfunc::max {*}$ys] - $y_low)}]
  set band [expr {max(1, round(sqrt(3.0 * $area / [llength $flops]) / $row_height)) * $row_height}]
  set keyed {}
  foreach point $points {
    lassign $point inst x y
    set index [expr {($y - $y_low) / $band}]
    set along [expr {$index % 2 ? -$x : $x}]
    lappend keyed [list $index $along $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return [list $ordered [expr {$band / double([$::block getDbUnitsPerMicron])}]]
}

proc distance { a b } {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc port_point { name } {
  set box [[$::block findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# CHAIN ENDS
# A chain must not end on a flop whose D samples the other domain, so the D cone of the last flop is searched
# back to its registers and input ports before the chain is closed.
proc port_domain { name } {
  if { [string match s_axil_* $name] || $name eq "cfg_rst_n" } {
    return cfg_clk
  }
  return core_clk
}

proc samples_other_domain { inst domain } {
  set pending [list [[$inst findITerm D] getNet]]
  set visited [dict create]
  while { [llength $pending] > 0 } {
    set pending [lassign $pending net]
    if { $net eq "NULL" || [dict exists $visited [$net getName]] } {
      continue
    }
    dict set visited [$net getName] 1
    if { [dict size $visited] > 50000 } {
      return 1
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" && ![string match scan_* [$bterm getName]]
           && [port_domain [$bterm getName]] ne $domain } {
        return 1
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      set source [$iterm getInst]
      set name [$source getName]
      if { [dict exists $::flop_domain $name] } {
        if { [dict get $::flop_domain $name] ne $domain } {
          return 1
        }
        continue
      }
      if { [[$source getMaster] isBlock] } {
        if { $domain ne "core_clk" } {
          return 1
        }
        continue
      }
      foreach input [$source getITerms] {
        if { [$input isInputSignal] } {
          lappend pending [$input getNet]
        }
      }
    }
  }
  return 0
}

# CHAINS
set chains {}
set chain_index 0
foreach domain {core_clk cfg_clk} {
  lassign [serpentine [dict get $domain_flops $domain] $row_height] ordered band
  set count [dict get $domain_chains $domain]
  set total [llength $ordered]
  puts [format "%s: %d flops in %d chains, bands of %.2f um" $domain $total $count $band]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * $total / $count}]
    set last [expr {($part + 1) * $total / $count - 1}]
    set flops [lrange $ordered $first $last]

    set head [port_point "scan_in\[$chain_index\]"]
    set tail [port_point "scan_out\[$chain_index\]"]
    set forward [expr {[distance $head [center [lindex $flops 0]]] + [distance $tail [center [lindex $flops end]]]}]
    set backward [expr {[distance $head [center [lindex $flops end]]] + [distance $tail [center [lindex $flops 0]]]}]
    if { $backward < $forward } {
      set flops [lreverse $flops]
    }

    set position [expr {[llength $flops] - 1}]
    while { $position >= 0 && [samples_other_domain [lindex $flops $position] $domain] } {
      incr position -1
    }
    if { $position < 0 } {
      utl::error FLW 602 "chain $chain_index has no flop that may end it"
    }
    if { $position < [llength $flops] - 1 } {
      set end_flop [lindex $flops $position]
      set flops [lreplace $flops $position $position]
      lappend flops $end_flop
      puts "chain $chain_index ends on [$end_flop getName], moved from position $position"
    }
    lappend chains [list $chain_index $domain $flops]
    incr chain_index
  }
}

# INPUT BUFFERS
# scan_in had no load at placement, so buffer_ports left it bare. Each input gets its buffer here, at its pin.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set head_delay_stages 4
set core [$block getCoreArea]
set added_cells 0
set chain_inputs [dict create]
foreach chain $chains {
  set index [lindex $chain 0]
  set port [$block findBTerm "scan_in\[$index\]"]
  set port_net [$port getNet]
  if { [llength [$port_net getITerms]] != 0 } {
    utl::error FLW 603 "scan_in\[$index\] already has loads"
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$index]
  set buffered [odb::dbNet_create $block scan_in_buffered_$index]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $buffered
  lassign [port_point "scan_in\[$index\]"] x y
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$buffer_master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$buffer_master getHeight]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr added_cells

  # Head delay
  # The port's minimum delay is 0 ps against the mean clock arrival, and a head flop behind a clock gate can clock
  # 40 to 50 ps after the mean at FF. Four more buffers give the head path about 40 ps at FF before any hold
  # repair, for about 90 ps at SS against the 380 ps left of the functional budget.
  for {set stage 1} {$stage <= $head_delay_stages} {incr stage} {
    set delay [odb::dbInst_create $block $buffer_master scan_in_delay_${index}_$stage]
    set delayed [odb::dbNet_create $block scan_in_delayed_${index}_$stage]
    [$delay findITerm A] connect $buffered
    [$delay findITerm Y] connect $delayed
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    set buffered $delayed
    incr added_cells
  }
  dict set chain_inputs $index $buffered
}

# STITCHING
set removed_ties {}
foreach chain $chains {
  lassign $chain index domain flops
  set previous [dict get $chain_inputs $index]
  foreach inst $flops {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The output buffer from buffer_ports stays, and only its tie-low input is replaced by the last QN.
  set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set drivers {}
  foreach iterm [$port_net getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend drivers $iterm
    }
  }
  if { [llength $drivers] != 1 } {
    utl::error FLW 604 "scan_out\[$index\] has [llength $drivers] drivers"
  }
  set output_buffer [[lindex $drivers 0] getInst]
  set buffer_input [$output_buffer findITerm A]
  set tie_net [$buffer_input getNet]
  $buffer_input disconnect
  $buffer_input connect $previous
  if { $tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0 } {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if { ![string match TIELO* [[$tie getMaster] getName]] } {
      utl::error FLW 605 "scan_out\[$index\] was driven from [$tie getName], not a tie-low cell"
    }
    lappend removed_ties [$tie getName]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
}
puts "removed [llength $removed_ties] tie cells, added $added_cells input and head delay buffers"

# CHECKS
# Every scan flop must now take SI from another flop's QN or from a scan_in buffer, never from its own QN.
set stitched 0
foreach chain $chains {
  lassign $chain index domain flops
  foreach inst $flops {
    if { [[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet] } {
      utl::error FLW 606 "[$inst getName] still scans its own QN"
    }
    incr stitched
  }
}
if { $stitched != $core_total + $cfg_total } {
  utl::error FLW 607 "$stitched flops stitched out of [expr {$core_total + $cfg_total}]"
}

# LEGALIZATION
global_connect
detailed_placement
check_placement -verbose

# CHAIN REPORT
set micron [$block getDbUnitsPerMicron]
file mkdir $reports_dir
set report [open $reports_dir/scan_chains.txt w]
puts $report [format "%-6s %-9s %7s %12s  %s" chain clock flops "wire um" "first flop / last flop"]
foreach chain $chains {
  lassign $chain index domain flops
  set wire [distance [port_point "scan_in\[$index\]"] [center [lindex $flops 0]]]
  for {set i 1} {$i < [llength $flops]} {incr i} {
    set wire [expr {$wire + [distance [center [lindex $flops $i-1]] [center [lindex $flops $i]]]}]
  }
  set wire [expr {$wire + [distance [center [lindex $flops end]] [port_point "scan_out\[$index\]"]]}]
  puts $report [format "%-6d %-9s %7d %12.1f  %s / %s" $index $domain [llength $flops] [expr {double($wire) / $micron}] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
foreach chain $chains {
  lassign $chain index domain flops
  puts $report ""
  puts $report "chain $index $domain [llength $flops] scan_in\[$index\] scan_out\[$index\]"
  foreach inst $flops {
    puts $report "  [$inst getName]"
  }
}
close $report

write_db $results_dir/3_3_scan_stitch.odb
write_verilog $results_dir/3_3_scan_stitch.v
