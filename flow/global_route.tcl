read_db $::env(STAGE_IN)
source flow/common.tcl
source flow/timing_report.tcl
set ::clock_tree_built 1
read_sdc constraints/kultarr_fcm_func.sdc

set block [ord::get_db_block]
set_dont_use [get_lib_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}]

# LAYERS
# Metal1 is kept to pin access, since the cells and the followpin rails fill it. The count
# macros block Metal1 to Metal4, so every net between the middle band and the bank channels
# turns round a macro corner in the strips. Reductions of 0.2 on Metal2 and Metal3 routed
# globally but crowded Metal2, which slowed detailed routing, and 0.65 on Metal2 overflowed at
# the macro corners. Reductions of 0.45 and 0.35, with 0.15 on Metal4 and Metal5, moved wire up
# to Metal4 and still routed without overflow.
set_routing_layers -signal Metal1-Metal5
set_global_routing_layer_adjustment Metal1 0.9
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# GLOBAL ROUTE
set reports [file dirname $::env(STAGE_OUT)]
global_route -congestion_iterations 100 -congestion_report_file $reports/10_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners grt_initial

# TIMING REPAIR
# Setup is repaired with 0.15 ns in hand, because detailed routing took up to 1 ns from the
# worst paths that global routing had met. The transmit window is judged one corner at a time,
# because with both corners loaded the generated txclk takes its latency from one and the data
# from the other. It is left out here.
set_false_path -to [get_ports {txd[*] txk[*]}]
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 100 -setup_margin 0.15
remove_strung_rebuffers $block
repair_hold -hold_margin 0.08
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/10_grt_congestion_repair.rpt

# ANTENNAS
# A diode may land on a receive lane or a launch net, which are dont_touch, so those nets are
# released while the diodes go in. A diode adds about 1 fF, which the lane spread does not see.
set held_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend held_nets $net
    $net setDoNotTouch 0
  }
}
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
foreach net $held_nets {
  $net setDoNotTouch 1
}
check_placement -verbose
check_antennas -report_file $reports/10_grt_antennas.rpt

# The diodes are new cells on the grid, and the lane chains need the same care as in the grid stage.
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend held $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
check_delay_chains $block
check_port_registers $block

write_db $::env(STAGE_OUT)

# REPORT
read_sdc constraints/kultarr_fcm_func.sdc
estimate_parasitics -global_routing
report_corners grt
