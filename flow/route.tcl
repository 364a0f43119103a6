read_db $::env(STAGE_IN)
source flow/common.tcl
source flow/timing_report.tcl
set block [ord::get_db_block]
set reports [file dirname $::env(STAGE_OUT)]

# DETAILED ROUTE
set_routing_layers -signal Metal1-Metal5
detailed_route -droute_end_iter 64 \
  -output_drc $reports/11_route_drc.rpt -verbose 1

check_delay_chains $block
check_port_registers $block
write_db $::env(STAGE_OUT)

# A routed database with markers is kept for diagnosis under another name, and the stage fails.
set file [open $reports/11_route_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $file]]
close $file
puts "route: $markers router markers"
if {$markers} {
  file rename -force $::env(STAGE_OUT) $reports/11_route_markers.odb
  error "route: $markers router markers remain"
}

# REPORT
set ::clock_tree_built 1
read_sdc constraints/kultarr_fcm_func.sdc
load_extracted_parasitics $reports/11_route
report_corners route
