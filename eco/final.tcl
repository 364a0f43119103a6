source flow/common.tcl
read_def $::env(STAGE_IN)
source flow/timing_report.tcl
set block [ord::get_db_block]
set results [file dirname $::env(STAGE_OUT)]

# ANTENNAS
# The changed nets are whole again here, kept wiring and new branches together.
set violations [check_antennas -report_file $results/3_eco_antennas.rpt]
puts "eco: $violations nets over the antenna ratio"
if {$violations} {
  error "eco: $violations nets over the antenna ratio, see $results/3_eco_antennas.rpt"
}

# FINAL VIEWS
write_db $::env(STAGE_OUT)
write_def $results/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_decap_4 sg13g2_decap_8} $results/final.v

# TIMING
set ::clock_tree_built 1
read_sdc constraints/kultarr_fcm_func.sdc
load_extracted_parasitics $results/final
report_corners eco

# The seven macro pins that follow the gated write node, and the two map-value registers whose
# next state changed for the ID.
set pins {
  u_core.u_flow_table.u_flow_tags.u_macro/A_MEN
  u_core.u_flow_table.u_flow_tags.u_macro/A_WEN
  u_core.u_flow_table.u_flow_tags.u_macro/A_REN
  u_core.u_flow_table.u_flow_frames.u_macro/B_MEN
  u_core.u_flow_table.u_flow_frames.u_macro/B_WEN
  u_core.u_flow_table.u_flow_words.u_macro/B_MEN
  u_core.u_flow_table.u_flow_words.u_macro/B_WEN
  {u_core.u_spi_bridge.map_value_q\[0\]$_DFF_PN0_/D}
  {u_core.u_spi_bridge.map_value_q\[1\]$_DFF_PN0_/D}
}
puts [format "%-58s %9s %9s %9s" pin "setup ns" "hold ns" "slew ns"]
foreach name $pins {
  set pin [get_pins $name]
  if {$pin eq ""} {
    error "eco: no pin $name"
  }
  set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max -scenes slow] 0] slack]
  set hold [get_property [lindex [find_timing_paths -to $pin -path_delay min -scenes fast] 0] slack]
  set slew [get_property $pin slew_max]
  puts [format "%-58s %9.3f %9.3f %9.3f" $name $setup $hold $slew]
}

# Worst slew on each changed net, at the slow corner.
set handle [open $results/changed_nets.txt]
set changed [split [string trim [read $handle]] "\n"]
close $handle
puts [format "%-40s %5s %9s" net pins "slew ns"]
foreach name $changed {
  set worst 0.0
  set count 0
  foreach pin [get_pins -quiet -of_objects [get_nets $name]] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
    incr count
  }
  puts [format "%-40s %5d %9.3f" $name $count $worst]
}
