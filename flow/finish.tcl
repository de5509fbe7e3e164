source [file join [file dirname [info script]] pnr_settings.tcl]

read_db $results_dir/5_3_eco.odb
file mkdir $reports_dir
set block [ord::get_db_block]

# FILL
# The filler placer matches each gap's implant to its neighbours, so the SLVT fillers are needed beside SLVT
# cells as well as the LVT ones.
set filler_cells {}
set decap_cells {}
foreach flavour {L SL} {
  lappend filler_cells FILLERxp5_ASAP7_75t_$flavour FILLER_ASAP7_75t_$flavour
  foreach size {1 2 4 6 10} {
    lappend decap_cells DECAPx${size}_ASAP7_75t_$flavour
  }
}
filler_placement [concat $filler_cells $decap_cells]

# DECAPS AGAINST ROUTED M1
# Decap cells carry M1 shapes that the router never saw, and some of them short or crowd a routed M1 wire.
# Every decap named in a checker marker is replaced by plain filler, which has no metal but the rails. The
# checker keeps at most 10,000 markers of each type. On the whole block its markers (most of them between nets
# and at cell shapes, which sign-off does not find) reached that cap in R12, so 1,047 decap shorts went unnamed
# and failed sign-off's LVS. The die is therefore checked in tiles, and a tile that reaches the cap in any type
# is checked again as four smaller ones.
set marker_cap 10000
proc check_box { box report_file } {
  drt::check_drc -box $box -output_file $report_file -marker_name FILL
  set category [[ord::get_db_block] findMarkerCategory FILL]
  if { $category ne "NULL" } {
    odb::dbMarkerCategory_destroy $category
  }
  set input [open $report_file r]
  set text [read $input]
  close $input
  set types [regexp -all -inline {violation type: [^\n]*} $text]
  set capped 0
  foreach type [lsort -unique $types] {
    if { [llength [lsearch -all -exact $types $type]] >= $::marker_cap } {
      set capped 1
    }
  }
  lassign $box x1 y1 x2 y2
  if { $capped } {
    if { $x2 - $x1 < 2000 } {
      utl::error FLW 532 "checker markers reach the cap in a tile of [expr {$x2 - $x1}] dbu at $box"
    }
    set xm [expr {($x1 + $x2) / 2}]
    set ym [expr {($y1 + $y2) / 2}]
    set markers 0
    set sources {}
    foreach quarter [list [list $x1 $y1 $xm $ym] [list $xm $y1 $x2 $ym] [list $x1 $ym $xm $y2] [list $xm $ym $x2 $y2]] {
      lassign [check_box $quarter $report_file] count names
      incr markers $count
      set sources [concat $sources $names]
    }
    return [list $markers [lsort -unique $sources]]
  }
  return [list [llength $types] [lsort -unique [regexp -all -inline {inst:\S+} $text]]]
}

# Tiles of about 27 um, and the decaps named in each tile's markers.
proc check_fill { report_file tiles } {
  set markers 0
  set decaps {}
  set block [ord::get_db_block]
  foreach box $tiles {
    lassign [check_box $box $report_file] count sources
    incr markers $count
    foreach source $sources {
      set inst [$block findInst [string range $source 5 end]]
      if { $inst ne "NULL" && [string match DECAP* [[$inst getMaster] getName]] } {
        lappend decaps [$inst getName]
      }
    }
  }
  return [list $markers [lsort -unique $decaps]]
}

set die [$block getDieArea]
set tile_count_x 10
set tile_count_y 5
set tiles {}
for { set i 0 } { $i < $tile_count_x } { incr i } {
  for { set j 0 } { $j < $tile_count_y } { incr j } {
    set x1 [expr {[$die xMin] + $i * [$die dx] / $tile_count_x}]
    set x2 [expr {[$die xMin] + ($i + 1) * [$die dx] / $tile_count_x}]
    set y1 [expr {[$die yMin] + $j * [$die dy] / $tile_count_y}]
    set y2 [expr {[$die yMin] + ($j + 1) * [$die dy] / $tile_count_y}]
    lappend tiles [list $x1 $y1 $x2 $y2]
  }
}

# Each pass replaces the decaps named in the markers, until a pass names none (three passes at most).
set drc_report $reports_dir/6_1_fill_drc.rpt
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set pass 1
while { 1 } {
  set check_start [clock seconds]
  lassign [check_fill $drc_report $tiles] markers decaps
  puts "fill check, pass $pass: $markers markers in [llength $tiles] tiles, [llength $decaps] decaps named,\
    [expr {[clock seconds] - $check_start}] s"
  if { [llength $decaps] == 0 } {
    break
  }
  if { $pass == 3 } {
    utl::error FLW 533 "decaps still named in checker markers after $pass passes: [join $decaps { }]"
  }
  foreach name $decaps {
    set decap [$block findInst $name]
    set flavour [lindex [split [[$decap getMaster] getName] _] end]
    set sites [expr {[[$decap getMaster] getWidth] / $site_width}]
    set orient [$decap getOrient]
    set x [[$decap getBBox] xMin]
    set y [[$decap getBBox] yMin]
    odb::dbInst_destroy $decap

    # Two-site filler, and a one-site filler for an odd width
    set k 0
    while { $k < $sites } {
      set width [expr {$sites - $k >= 2 ? 2 : 1}]
      set filler [expr {$width == 2 ? "FILLER_ASAP7_75t_$flavour" : "FILLERxp5_ASAP7_75t_$flavour"}]
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $filler] ${name}_$k]
      $inst setOrient $orient
      $inst setLocation [expr {$x + $k * $site_width}] $y
      $inst setPlacementStatus PLACED
      incr k $width
    }
  }
  puts "fill check, pass $pass: [llength $decaps] decaps replaced by filler"
  incr pass
}

check_placement -verbose
global_connect

# ROW COVERAGE
# Every site of every row must hold a cell, so that the wells and the implant layers run unbroken.
set row_cells [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax]]
}
set gaps 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set x [$box xMin]
  set spans [expr {[dict exists $row_cells [$box yMin]] ? [dict get $row_cells [$box yMin]] : {}}]
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span left right
    if { $left >= [$box xMax] || $right <= [$box xMin] } {
      continue
    }
    if { $left > $x } {
      incr gaps
      puts "gap of [expr {($left - $x) / $site_width}] sites in [$row getName] at x [ord::dbu_to_microns $x]"
    }
    set x [expr {max($x, $right)}]
  }
  if { $x < [$box xMax] } {
    incr gaps
    puts "gap at the end of [$row getName] from x [ord::dbu_to_microns $x]"
  }
}
if { $gaps > 0 } {
  utl::error FLW 531 "$gaps gaps left in the rows after fill"
}
report_design_area
write_db $results_dir/6_1_fill.odb

# FINAL VIEWS
write_db $results_dir/6_final.odb
write_def $results_dir/6_final.def
write_verilog $results_dir/6_final.v
write_verilog -include_pwr_gnd $results_dir/6_final_pwr.v
