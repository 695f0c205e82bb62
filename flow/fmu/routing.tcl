# DETAILED ROUTE
# A route with markers is saved under another name, so that the stage never
# leaves a routed database that failed. A missing marker file counts as a
# failure too.
proc route_in_detail {out name} {
  set report $out/${name}_drc.rpt
  file delete $report
  detailed_route -output_drc $report -bottom_routing_layer M2 -top_routing_layer $::max_routing_layer \
    -droute_end_iter 64 -verbose 1
  if {![file exists $report]} {
    error "the router wrote no marker file"
  }
  set channel [open $report]
  set markers [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  puts "router markers after the $name: $markers"
  if {$markers > 0} {
    save_stage $out/markers.odb
    write_def $out/markers.def
    error "detailed routing left $markers markers, listed in $report"
  }
}

