read_db $::env(STAGE_IN)
source flow/common.tcl
read_sdc constraints/kultarr_fcm_func.sdc

set_dont_use [get_lib_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}]

# The launch registers drive their pads directly in every lane, so repair may not buffer one
# lane's output. Their nets are held only now, because stitching joined the chains to them.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match {u_core.u_passthrough.launch_q*} [$inst getName]]} {
    [[$inst findITerm Q] getNet] setDoNotTouch 1
  }
}

proc legalize {} {
  detailed_placement
  optimize_mirroring
  check_placement -verbose
}

# DESIGN REPAIR
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

# DETAILED PLACEMENT
legalize

# TIMING REPAIR
# The capture and launch registers keep their size in every lane. They are held only after design
# repair, which buffers the reset net in front of them, and the clock tree stage releases them
# while it joins their clock pins.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match {u_core.u_passthrough.launch_q*} [$inst getName]] || [string match {u_core.u_rx_capture.capture_q*} [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
repair_hold -hold_margin 0.05
legalize

write_db $::env(STAGE_OUT)

# REPORT
# Path ends from find_timing_paths are freed by its next call, so each list is used up first.
estimate_parasitics -placement
foreach clock {rxclk txclk core sclk} {
  set result "$clock:"
  foreach side {max min} {
    set total 0.0
    foreach path [find_timing_paths -path_group $clock -path_delay $side -corner slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
      set total [expr {$total + [get_property $path slack]}]
    }
    set worst [find_timing_paths -path_group $clock -path_delay $side -corner slow -group_path_count 1]
    set label [expr {$side eq "max" ? "setup" : "hold"}]
    if {[llength $worst]} {
      append result [format "  %s WNS %.3f TNS %.3f" $label [get_property [lindex $worst 0] slack] $total]
    } else {
      append result "  $label no paths"
    }
  }
  puts "place: slow corner $result"
}
