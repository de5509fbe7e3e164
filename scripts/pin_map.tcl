set db_file [expr {[info exists ::env(PIN_MAP_DB)] ? $::env(PIN_MAP_DB) : "build/flow/6_final.odb"}]
read_db $db_file
set block [ord::get_db_block]

proc microns { dbu } {
  return [format %.3f [ord::dbu_to_microns $dbu]]
}

# SIGNAL PINS
# Pins are grouped by bus, one line each, in bit order.
set buses [dict create]
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$bterm getName]
  set bit 0
  regexp {^(.*)\[(\d+)\]$} $name -> name bit
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend buses $name [list $bit [[$box getTechLayer] getName] $x $y]
}

puts [format "%-20s %5s %5s %-20s %-20s %8s" bus bits layer "first (x, y) um" "last (x, y) um" "pitch um"]
dict for {name pins} $buses {
  set pins [lsort -integer -index 0 $pins]
  lassign [lindex $pins 0] first_bit layer first_x first_y
  lassign [lindex $pins end] last_bit - last_x last_y
  set pitch ""
  if { [llength $pins] > 1 } {
    set pitch [microns [expr {(abs($last_x - $first_x) + abs($last_y - $first_y)) / ([llength $pins] - 1)}]]
  }
  puts [format "%-20s %5d %5s %-20s %-20s %8s" $name [llength $pins] $layer \
    "[microns $first_x], [microns $first_y]" "[microns $last_x], [microns $last_y]" $pitch]
}

# SUPPLY PINS AND STRAPS
puts ""
puts [format "%-4s %-6s %5s %5s %9s %9s %8s %7s" net shape layer count first last "pitch" width]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set shapes [dict create]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict lappend shapes [list pin [[$box getTechLayer] getName]] $box
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] in {M8 M9} } {
        dict lappend shapes [list strap [[$box getTechLayer] getName]] $box
      }
    }
  }
  dict for {key boxes} $shapes {
    lassign $key shape layer
    set vertical [expr {[[[lindex $boxes 0] getTechLayer] getDirection] eq "VERTICAL"}]
    set centres {}
    foreach box $boxes {
      lappend centres [expr {$vertical ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
    }
    set centres [lsort -integer $centres]
    set box [lindex $boxes 0]
    set width [expr {$vertical ? [$box xMax] - [$box xMin] : [$box yMax] - [$box yMin]}]
    set pitch [expr {[llength $centres] > 1 ? ([lindex $centres end] - [lindex $centres 0]) / ([llength $centres] - 1) : 0}]
    puts [format "%-4s %-6s %5s %5d %9s %9s %8s %7s" $net_name $shape $layer [llength $centres] \
      [microns [lindex $centres 0]] [microns [lindex $centres end]] [microns $pitch] [microns $width]]
  }
}
