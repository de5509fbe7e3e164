source [file join [file dirname [info script]] pnr_settings.tcl]

read_db $results_dir/5_3_eco.odb
file mkdir $reports_dir
set block [ord::get_db_block]

# FILL
# The filler placer matches each gap's implant to its neighbours, so the SLVT fillers are needed beside SLVT
# cells as well as the LVT ones. Only plain filler is placed, which has no metal but the rails. Decap cells carry
# M1 shapes that the router never saw: in R12, 1,047 of them shorted routed M1 and failed sign-off's LVS. The
# stage used to replace every decap that a checker marker named, but the checker keeps at most 10,000 markers of
# each type and hit that cap on this block, so shorts went unnamed; checked in tiles, it needed more than 200
# runs of 15 s and more (R13). Placing decaps before detailed routing, where the router sees them, would take
# them out of the ECO's way too, and is left open.
set filler_cells {}
foreach flavour {L SL} {
  lappend filler_cells FILLERxp5_ASAP7_75t_$flavour FILLER_ASAP7_75t_$flavour
}
filler_placement $filler_cells
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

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
