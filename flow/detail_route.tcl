source [file join [file dirname [info script]] pnr_settings.tcl]

read_db $results_dir/5_1_global_route.odb
file mkdir $reports_dir

# DETAILED ROUTE
# The guides start at M2, and M1 is opened here for the router's pin access.
set_routing_layers -signal M1-$top_signal_layer -clock $clock_layers
set start [clock seconds]
detailed_route -output_drc $reports_dir/5_2_route_drc.rpt -drc_report_iter_step 5 -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "detailed route: $violations violations after [expr {([clock seconds] - $start) / 60}] min"

# ANTENNAS
check_antennas -report_file $reports_dir/5_2_antenna.rpt

# OPEN NETS
# A signal net with two or more terminals and no wire is left unrouted.
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  if { [$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL" } {
    puts "unrouted net [$net getName]"
    incr unrouted
  }
}
if { $unrouted > 0 } {
  utl::error FLW 521 "$unrouted nets are not routed"
}

report_design_area
write_db $results_dir/5_2_detail_route.odb

