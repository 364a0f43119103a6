# Two signal nets of a routed database gain TopMetal1 wiring, one in its routing and one as a
# special wire, and one port gains a TopMetal2 pin beside its bond pad.
read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set top_metal [$tech findLayer TopMetal1]
set top_pin_metal [$tech findLayer TopMetal2]

set routed {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" && ![$net isSpecial]} {
    lappend routed $net
    if {[llength $routed] == 2} {
      break
    }
  }
}
lassign $routed first second

set box [[lindex [$first getITerms] 0] getBBox]
set encoder [odb::dbWireEncoder]
$encoder append [$first getWire]
$encoder newPath $top_metal ROUTED
$encoder addPoint [$box xMin] [$box yMin]
$encoder addPoint [expr {[$box xMin] + 20000}] [$box yMin]
$encoder end
puts "raised_nets: [$first getName] gets a TopMetal1 segment"

set box [[lindex [$second getITerms] 0] getBBox]
set swire [odb::dbSWire_create $second ROUTED]
odb::dbSBox_create $swire $top_metal [$box xMin] [$box yMin] [expr {[$box xMin] + 20000}] [expr {[$box yMin] + 2000}] STRIPE
puts "raised_nets: [$second getName] gets a TopMetal1 special wire"

set bterm [$block findBTerm sclk]
set pin [lindex [$bterm getBPins] 0]
set pin_box [lindex [$pin getBoxes] 0]
odb::dbBox_create $pin $top_pin_metal [expr {[$pin_box xMax] + 100000}] [$pin_box yMin] [expr {[$pin_box xMax] + 110000}] [expr {[$pin_box yMin] + 10000}]
puts "raised_nets: port sclk gets a TopMetal2 pin off its bond pad"

write_db $::env(STAGE_OUT)
