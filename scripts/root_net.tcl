read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# RXCLK ROOT
# The pad's core-side pin and the root buffer that the tree stage places beside it, with the routed
# length of the root's output net, which feeds the west tap chain and the trunk.
foreach iterm [[[$block findBTerm rxclk] getNet] getITerms] {
  set p2c [[$iterm getInst] findITerm p2c]
  if {$p2c ne "NULL"} {
    lassign [$p2c getAvgXY] - pad_x pad_y
  }
}
set root [$block findInst rxclk_root]
if {![info exists pad_y] || $root eq "NULL"} {
  puts "FAIL  root-net: no rxclk pad pin or no rxclk_root buffer"
  exit 1
}
set box [$root getBBox]
set net [[$root findITerm X] getNet]
puts [format "root-net: pad pin at y %.1f um, rxclk_root at y %.1f um, output net %s" \
  [expr {$pad_y / double($dbu)}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [$net getName]]
report_wire_length -net [$net getName] -detailed_route
