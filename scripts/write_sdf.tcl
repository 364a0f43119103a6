# Extracted parasitics are required here. Without SPEF the setup would estimate them from
# placement, and the SDF would no longer describe the routed layout.
if {![info exists ::env(SPEF)] || $::env(SPEF) eq ""} {
  puts "FAIL  write_sdf: SPEF is not set"
  exit 1
}
if {![info exists ::env(SDF)] || $::env(SDF) eq ""} {
  puts "FAIL  write_sdf: SDF is not set"
  exit 1
}
source scripts/timing_setup.tcl
if {!$tree_built} {
  puts "FAIL  write_sdf: [file tail $database] has no clock tree"
  exit 1
}

write_sdf -no_timestamp $::env(SDF)
if {![file exists $::env(SDF)] || [file size $::env(SDF)] == 0} {
  puts "FAIL  write_sdf: no SDF written to $::env(SDF)"
  exit 1
}
puts "write_sdf: $::env(SDF)"
