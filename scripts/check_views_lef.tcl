# Reads the abstract LEF back into an empty database, beside the final database, and checks:
# - the macro: CLASS BLOCK, origin 0 0, SIZE equal to the die;
# - every port of the netlist has a pin of its direction, and the LEF has no other signal pin;
# - every signal pin has exactly the shapes (layer and rectangle) of the final database's pin, and lies on its edge:
#   s_axis_coef_* and m_axis_res_* on the south edge on the vertical pin layer, s_axil_*, clocks, resets and scan_*
#   on the west edge on the horizontal pin layer;
# - VDD and VSS are POWER and GROUND pins on the supply pin layer, with the final database's shapes;
# - OBS on every routing layer below the supply pin layer (M1 to M8) cover the whole die, with no uncovered area,
#   and on the supply pin layer (M9) OBS and supply pins together cover the die, the OBS clear of the pins.
# Inputs: VIEWS_LEF, VIEWS_NETLIST, VIEWS_DB. A missing file or an unreadable LEF fails.
source [file join [file dirname [info script]] .. flow pnr_settings.tcl]

set design rdo_estimator
set failures 0
proc verdict { ok what } {
  puts "[expr {$ok ? {PASS} : {FAIL}}]  $what"
  if { !$ok } { incr ::failures }
}

proc finish {} {
  if { $::failures } {
    puts "FAIL  abstract LEF: $::failures checks failed"
    exit 1
  }
  exit 0
}

foreach name {VIEWS_LEF VIEWS_NETLIST VIEWS_DB} {
  if { ![info exists ::env($name)] || ![file readable $::env($name)] } {
    verdict 0 "$name is not a readable file"
    finish
  }
}

# NETLIST PORTS
set input [open $::env(VIEWS_NETLIST) r]
set text [read $input]
close $input
set ports {}
foreach {- direction - msb lsb name} [regexp -all -inline -line \
    {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $text] {
  if { $msb eq "" } {
    dict set ports $name $direction
  } else {
    for { set bit [expr {min($msb, $lsb)}] } { $bit <= max($msb, $lsb) } { incr bit } {
      dict set ports "$name\[$bit\]" $direction
    }
  }
}
unset text
verdict [expr {[dict size $ports] > 0}] "[dict size $ports] ports in the netlist [file tail $::env(VIEWS_NETLIST)]"

# LEF IN AN EMPTY DATABASE
set lef_db [odb::dbDatabase_create]
odb::read_lef $lef_db $platform_dir/lef/asap7_tech_1x_201209.lef
set lef_lib [odb::read_lef $lef_db $::env(VIEWS_LEF)]
set master [$lef_db findMaster $design]
if { $lef_lib eq "NULL" || $master eq "NULL" } {
  verdict 0 "no macro $design in $::env(VIEWS_LEF)"
  finish
}

# FINAL DATABASE
read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set x0 [$die xMin]
set y0 [$die yMin]
set width [expr {[$die xMax] - $x0}]
set height [expr {[$die yMax] - $y0}]
set lef_dbu [[$lef_db getTech] getDbUnitsPerMicron]
set db_dbu [$block getDbUnitsPerMicron]
if { $lef_dbu != $db_dbu } {
  verdict 0 "LEF database unit $lef_dbu, final database $db_dbu"
  finish
}

# MACRO
set origin [$master getOrigin]
verdict [expr {[$master getType] eq "BLOCK"}] "class [$master getType], expected BLOCK"
verdict [expr {[lindex $origin 0] == 0 && [lindex $origin 1] == 0}] "origin $origin"
verdict [expr {[$master getWidth] == $width && [$master getHeight] == $height}] \
  [format "size %.3f x %.3f um, die %.3f x %.3f um" [expr {[$master getWidth] / double($lef_dbu)}] \
     [expr {[$master getHeight] / double($lef_dbu)}] [expr {$width / double($db_dbu)}] [expr {$height / double($db_dbu)}]]

proc mterm_shapes { mterm } {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $shapes]
}

proc bterm_shapes { bterm } {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [expr {[$box xMin] - $::x0}] [expr {[$box yMin] - $::y0}] \
        [expr {[$box xMax] - $::x0}] [expr {[$box yMax] - $::y0}]]
    }
  }
  return [lsort $shapes]
}

proc expected_edge { name } {
  if { [regexp {^(s_axis_coef_|m_axis_res_)} $name] } { return south }
  if { [regexp {^(s_axil_|scan_|core_clk$|cfg_clk$|core_rst_n$|cfg_rst_n$)} $name] } { return west }
  return unknown
}

proc shape_edges { shapes } {
  set edges {}
  foreach shape $shapes {
    lassign $shape layer x1 y1 x2 y2
    if { $x1 == 0 } { lappend edges west }
    if { $y1 == 0 } { lappend edges south }
    if { $x2 == $::width } { lappend edges east }
    if { $y2 == $::height } { lappend edges north }
  }
  return [lsort -unique $edges]
}

# SIGNAL PINS
set missing 0
set wrong_direction 0
set wrong_shape 0
set wrong_edge 0
set counts {south 0 west 0}
dict for {name direction} $ports {
  set mterm [$master findMTerm $name]
  if { $mterm eq "NULL" } {
    verdict 0 "pin $name of the netlist is missing from the LEF"
    incr missing
    continue
  }
  if { [string tolower [$mterm getIoType]] ne $direction } {
    verdict 0 "pin $name is [$mterm getIoType] in the LEF, $direction in the netlist"
    incr wrong_direction
  }
  set bterm [$block findBTerm $name]
  set lef_shapes [mterm_shapes $mterm]
  if { $bterm eq "NULL" || $lef_shapes ne [bterm_shapes $bterm] } {
    verdict 0 "pin $name: LEF shapes {$lef_shapes}, final database {[expr {$bterm eq "NULL" ? "no pin" : [bterm_shapes $bterm]}]}"
    incr wrong_shape
  }
  set edge [expected_edge $name]
  set layer [dict get {south $pin_layer_vertical west $pin_layer_horizontal unknown -} $edge]
  set layer [subst $layer]
  set layers [lsort -unique [lmap shape $lef_shapes { lindex $shape 0 }]]
  if { [shape_edges $lef_shapes] ne [list $edge] || $layers ne [list $layer] } {
    verdict 0 "pin $name on edges {[shape_edges $lef_shapes]} and layers {$layers}, expected $edge edge on $layer"
    incr wrong_edge
  } else {
    dict incr counts $edge
  }
}
set extra {}
foreach mterm [$master getMTerms] {
  if { [$mterm getSigType] ni {POWER GROUND} && ![dict exists $ports [$mterm getName]] } {
    lappend extra [$mterm getName]
  }
}
verdict [expr {$missing == 0}] "every one of [dict size $ports] netlist ports has a LEF pin ($missing missing)"
verdict [expr {[llength $extra] == 0}] "no LEF signal pin outside the netlist ([llength $extra]: [lrange $extra 0 4])"
verdict [expr {$wrong_direction == 0}] "pin directions equal the netlist's ($wrong_direction differ)"
verdict [expr {$wrong_shape == 0}] "pin layers and rectangles equal the final database's ($wrong_shape differ)"
verdict [expr {$wrong_edge == 0}] \
  "[dict get $counts south] stream pins on the south edge on $pin_layer_vertical, [dict get $counts west] AXI4-Lite, clock, reset and scan pins on the west edge on $pin_layer_horizontal ($wrong_edge elsewhere)"

# SUPPLY PINS
set supply_shapes {}
foreach {net use} {VDD POWER VSS GROUND} {
  set mterm [$master findMTerm $net]
  set bterm [$block findBTerm $net]
  if { $mterm eq "NULL" } {
    verdict 0 "no supply pin $net in the LEF"
    continue
  }
  set shapes [mterm_shapes $mterm]
  set layers [lsort -unique [lmap shape $shapes { lindex $shape 0 }]]
  verdict [expr {[$mterm getSigType] eq $use && $layers eq [list $supply_pin_layer] && [llength $shapes] > 0}] \
    "supply pin $net: USE [$mterm getSigType], [llength $shapes] shapes on {$layers}, expected $use on $supply_pin_layer"
  verdict [expr {$bterm ne "NULL" && $shapes eq [bterm_shapes $bterm]}] "supply pin $net shapes equal the final database's"
  foreach shape $shapes { lappend supply_shapes [lrange $shape 1 end] }
}

# OBSTRUCTIONS
# The die is cut on every rectangle edge, and each cell of that grid is covered or not.
proc uncovered_area { rects } {
  set xs [list 0 $::width]
  set ys [list 0 $::height]
  foreach rect $rects {
    lassign $rect x1 y1 x2 y2
    lappend xs [expr {min(max($x1, 0), $::width)}] [expr {min(max($x2, 0), $::width)}]
    lappend ys [expr {min(max($y1, 0), $::height)}] [expr {min(max($y2, 0), $::height)}]
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set area 0
  for { set i 0 } { $i < [llength $xs] - 1 } { incr i } {
    set xa [lindex $xs $i]; set xb [lindex $xs $i+1]
    for { set j 0 } { $j < [llength $ys] - 1 } { incr j } {
      set ya [lindex $ys $j]; set yb [lindex $ys $j+1]
      set covered 0
      foreach rect $rects {
        lassign $rect x1 y1 x2 y2
        if { $x1 <= $xa && $xb <= $x2 && $y1 <= $ya && $yb <= $y2 } { set covered 1; break }
      }
      if { !$covered } { set area [expr {$area + ($xb - $xa) * ($yb - $ya)}] }
    }
  }
  return $area
}

proc overlap_area { rects others } {
  set area 0
  foreach a $rects {
    lassign $a ax1 ay1 ax2 ay2
    foreach b $others {
      lassign $b bx1 by1 bx2 by2
      set w [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
      set h [expr {min($ay2, $by2) - max($ay1, $by1)}]
      if { $w > 0 && $h > 0 } { set area [expr {$area + $w * $h}] }
    }
  }
  return $area
}

set obstructions {}
set outside 0
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if { [$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > $width || [$box yMax] > $height } { incr outside }
  dict lappend obstructions $layer $rect
}
verdict [expr {$outside == 0}] "no obstruction outside the die ($outside)"

set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $supply_pin_layer] getRoutingLevel]
set full {}
set um2 [expr {double($db_dbu) * $db_dbu}]
foreach layer [$tech getLayers] {
  if { [$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level } continue
  set name [$layer getName]
  set rects [expr {[dict exists $obstructions $name] ? [dict get $obstructions $name] : {}}]
  if { [$layer getRoutingLevel] < $top_level } {
    set open [uncovered_area $rects]
    verdict [expr {$open == 0}] [format "OBS on %s: %d rectangles, %.3f um2 of the die uncovered" $name \
      [llength $rects] [expr {$open / $um2}]]
    if { $open == 0 } { lappend full $name }
  } else {
    set open [uncovered_area [concat $rects $supply_shapes]]
    set overlap [overlap_area $rects $supply_shapes]
    verdict [expr {$open == 0 && $overlap == 0 && [llength $rects] > 0}] [format \
      "OBS on %s: %d rectangles, with the supply pins %.3f um2 of the die uncovered, %.3f um2 over the pins" \
      $name [llength $rects] [expr {$open / $um2}] [expr {$overlap / $um2}]]
  }
}

puts [format "FIGURE lef %s: %d pins (%d south, %d west, VDD and VSS on %s), %.2f x %.2f um, OBS over the whole die on %s" \
  $::env(VIEWS_LEF) [llength [$master getMTerms]] [dict get $counts south] [dict get $counts west] $supply_pin_layer \
  [expr {$width / double($db_dbu)}] [expr {$height / double($db_dbu)}] [join $full ,]]
finish
