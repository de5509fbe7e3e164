source [file join [file dirname [info script]] .. flow pnr_settings.tcl]

set spare_db [setting_from_env CHECK_DB $results_dir/6_final.odb]
read_db $spare_db
set block [ord::get_db_block]
set failures 0

# Spares that an ECO has taken into use, one a line with the instance first. They are held to being used, and
# every other spare to the rules of an unused one.
set used_list [setting_from_env SPARES_USED ""]
set listed [dict create]
if { $used_list ne "" } {
  set in [open $used_list]
  foreach line [split [read $in] "\n"] {
    if { [llength $line] > 0 } {
      dict set listed [lindex $line 0] 1
    }
  }
  close $in
}

proc report_check { name passed detail } {
  if { $passed } {
    puts [string trimright [format "PASS  %-24s %s" $name $detail]]
  } else {
    puts [string trimright [format "FAIL  %-24s %s" $name $detail]]
    incr ::failures
  }
}

proc first_names { names } {
  set shown [lrange $names 0 4]
  if { [llength $names] > 5 } {
    lappend shown ...
  }
  return [join $shown {, }]
}

proc center_of { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# Follows a net back through buffers and inverters to the port that drives it, or returns "".
proc source_port { net } {
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if { $driver eq "" } {
      return ""
    }
    set inst [$driver getInst]
    if { ![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]] } {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Loads of a net reached through buffers: scan inputs, scan_out ports, and anything else.
proc scan_only_loads { net } {
  set pending [list $net]
  for {set visited 0} {[llength $pending] > 0 && $visited < 64} {incr visited} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if { ![string match scan_out* [$bterm getName]] } {
        return 0
      }
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI" } {
        continue
      }
      if { [regexp {^(BUF|HB)} $master] } {
        lappend pending [[$inst findITerm Y] getNet]
        continue
      }
      return 0
    }
  }
  return [expr {[llength $pending] == 0}]
}

# SPARES BY GROUP
set groups [dict create]
foreach inst [$block getInsts] {
  if { [regexp {^spare_(g\d+)_(\S+)$} [$inst getName] -> group rest] } {
    dict lappend groups $group $inst
  }
}
report_check "groups" [expr {[dict size $groups] > 0}] "[dict size $groups] groups in $spare_db"
if { [dict size $groups] == 0 } {
  puts "SPARES FAIL"
  exit 1
}

set listed_seen {}
set listed_idle {}
set unplaced {}
set untied {}
set used {}
set unchained {}
set loose_ties {}
set compositions [dict create]
set centers {}
set core [$block getCoreArea]
set micron [$block getDbUnitsPerMicron]
puts ""
puts [format "%-6s %9s %9s %6s %6s %5s  %s" group "x um" "y um" cells flops ties "spread um"]
foreach group [lsort [dict keys $groups]] {
  set cells [dict get $groups $group]
  set kinds [dict create]
  set sum_x 0.0
  set sum_y 0.0
  set flops 0
  set ties 0
  foreach inst $cells {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    regexp {^spare_g\d+_([a-z]+)} $name -> kind
    if { $kind eq "flop" } {
      regexp {^spare_g\d+_flop_(\S+)_\d+$} $name -> clock
      set kind "flop $clock"
    }
    dict incr kinds "$kind $master"
    set box [$inst getBBox]
    if { [$inst getPlacementStatus] ni {PLACED LOCKED FIRM} || [$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]
         || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax] } {
      lappend unplaced $name
    }
    lassign [center_of $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]

    if { [dict exists $listed $name] } {
      lappend listed_seen $name
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if { [$mterm getSigType] in {POWER GROUND} } {
          continue
        }
        set net [$iterm getNet]
        if { $net eq "NULL" } {
          lappend listed_idle "$name/[$mterm getName] open"
        } elseif { [$iterm isInputSignal] } {
          set driver [driver_of $net]
          if { $driver eq "" || [string match TIE* [[[$driver getInst] getMaster] getName]] } {
            lappend listed_idle "$name/[$mterm getName] tied"
          }
        } elseif { [$iterm isOutputSignal] && [llength [$net getITerms]] < 2 && [llength [$net getBTerms]] == 0 } {
          lappend listed_idle "$name/[$mterm getName] unloaded"
        }
      }
      continue
    }

    if { $kind eq "tie" } {
      incr ties
      set net [[$inst findITerm L] getNet]
      if { $net ne "NULL" } {
        foreach load [$net getITerms] {
          if { [$load getInst] ne $inst && ![string match spare_* [[$load getInst] getName]] } {
            lappend loose_ties "$name drives [[$load getInst] getName]"
          }
        }
        if { [llength [$net getBTerms]] > 0 } {
          lappend loose_ties "$name drives a port"
        }
      }
      continue
    }

    # Tied inputs: D of a flop, every input of the other cells, each on a tie of the spares.
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if { [$mterm getSigType] in {POWER GROUND CLOCK} || [$mterm getIoType] ne "INPUT" } {
        continue
      }
      set pin [$mterm getName]
      if { [string match flop* $kind] && $pin ne "D" } {
        continue
      }
      set net [$iterm getNet]
      set driver [expr {$net eq "NULL" ? "" : [driver_of $net]}]
      if { $driver eq "" || ![string match TIE* [[[$driver getInst] getMaster] getName]]
           || ![string match spare_* [[$driver getInst] getName]] } {
        lappend untied "$name/$pin"
      }
    }

    if { [string match flop* $kind] } {
      incr flops
      set clock_port [source_port [[$inst findITerm CLK] getNet]]
      if { $clock_port ne $clock } {
        lappend unchained "$name clocked from '$clock_port'"
      }
      if { [source_port [[$inst findITerm SE] getNet]] ne "scan_en" } {
        lappend unchained "$name SE not from scan_en"
      }
      set scan_in [[$inst findITerm SI] getNet]
      set scan_driver [expr {$scan_in eq "NULL" ? "" : [driver_of $scan_in]}]
      if { $scan_driver eq "" || [$scan_driver getInst] eq $inst } {
        lappend unchained "$name SI not in a chain"
      }
      set output [[$inst findITerm QN] getNet]
      if { $output eq "NULL" || ![scan_only_loads $output] } {
        lappend used "$name/QN"
      }
    } else {
      foreach iterm [$inst getITerms] {
        if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
          if { [llength [[$iterm getNet] getITerms]] > 1 || [llength [[$iterm getNet] getBTerms]] > 0 } {
            lappend used "$name/[[$iterm getMTerm] getName]"
          }
        }
      }
    }
  }

  set count [llength $cells]
  set center_x [expr {$sum_x / $count}]
  set center_y [expr {$sum_y / $count}]
  set spread 0.0
  foreach inst $cells {
    lassign [center_of $inst] x y
    set spread [expr {max($spread, abs($x - $center_x) + abs($y - $center_y))}]
  }
  lappend centers [list $center_x $center_y]
  dict set compositions $group [lsort [dict keys $kinds]]
  dict set compositions_count $group $kinds
  puts [format "%-6s %9.2f %9.2f %6d %6d %5d  %.1f" $group [expr {$center_x / $micron}] [expr {$center_y / $micron}] \
    $count $flops $ties [expr {$spread / $micron}]]
}
puts ""

# GROUP CONTENTS
set first [lindex [lsort [dict keys $groups]] 0]
set reference [dict get $compositions_count $first]
set odd {}
dict for {group kinds} $compositions_count {
  if { [lsort -stride 2 $kinds] ne [lsort -stride 2 $reference] } {
    lappend odd $group
  }
}
puts "cells of each group:"
dict for {kind count} $reference {
  puts [format "  %-34s %d" $kind $count]
}
report_check "same cells in every group" [expr {[llength $odd] == 0}] [first_names $odd]
report_check "placed" [expr {[llength $unplaced] == 0}] "[llength $unplaced] not placed in the core [first_names $unplaced]"
report_check "tied" [expr {[llength $untied] == 0}] "[llength $untied] inputs not on a spare tie [first_names $untied]"
report_check "unused" [expr {[llength $used] == 0}] "[llength $used] outputs with loads [first_names $used]"
if { $used_list ne "" } {
  set missing [lmap name [dict keys $listed] {expr {$name in $listed_seen ? [continue] : $name}}]
  report_check "used as listed" [expr {[llength $missing] == 0 && [llength $listed_idle] == 0}] \
    "[llength $listed_seen] of [dict size $listed] listed spares in use, [llength $missing] not spares [first_names $missing], [llength $listed_idle] pins idle [first_names $listed_idle]"
}
report_check "ties" [expr {[llength $loose_ties] == 0}] "[llength $loose_ties] ties with other loads [first_names $loose_ties]"
report_check "flops in scan" [expr {[llength $unchained] == 0}] \
  "[llength $unchained] flops off their clock, scan_en or chain [first_names $unchained]"

# REACH
# Every row is sampled at 1 um steps, and each sample must lie within the reach of some group's centre.
set worst 0.0
set worst_point {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  for {set x [$box xMin]} {$x <= [$box xMax]} {incr x $micron} {
    set nearest Inf
    foreach center $centers {
      lassign $center center_x center_y
      set distance [expr {hypot($x - $center_x, $y - $center_y)}]
      if { $distance < $nearest } {
        set nearest $distance
      }
    }
    if { $nearest > $worst } {
      set worst $nearest
      set worst_point [list $x $y]
    }
  }
}
lassign $worst_point x y
report_check "reach" [expr {$worst / $micron <= $spare_reach_um}] \
  [format "farthest site %.2f um from a group, at (%.2f, %.2f) um, limit %.1f um" [expr {$worst / $micron}] \
    [expr {$x / $micron}] [expr {$y / $micron}] $spare_reach_um]

if { $failures > 0 } {
  puts "SPARES FAIL"
  exit 1
}
puts "SPARES PASS"
