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
# checker's other markers (net against net, at its tile edges) are counted and left to sign-off.
proc check_fill { report_file } {
  drt::check_drc -output_file $report_file -marker_name FILL
  set category [[ord::get_db_block] findMarkerCategory FILL]
  if { $category ne "NULL" } {
    odb::dbMarkerCategory_destroy $category
  }
  set input [open $report_file r]
  set text [read $input]
  close $input
  return [list [regexp -all {violation type:} $text] [lsort -unique [regexp -all -inline {inst:\S+} $text]]]
}

set drc_report $reports_dir/6_1_fill_drc.rpt
lassign [check_fill $drc_report] markers sources
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set replaced 0
foreach source $sources {
  set decap [$block findInst [string range $source 5 end]]
  if { $decap eq "NULL" || ![string match DECAP* [[$decap getMaster] getName]] } {
    continue
  }
  set name [$decap getName]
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
  incr replaced
}
puts "fill check: $markers markers, $replaced decaps replaced by filler"
if { $replaced > 0 } {
  lassign [check_fill $drc_report] markers sources
}
puts "fill check after replacement: $markers markers, cells named in them: [join $sources { }]"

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
