source flow/common.tcl

read_verilog $::env(STAGE_IN)
link_design kultarr_fcm

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

remove_synthesis_buffers $block

# CORE SIZE
# The outline is frozen at the specification's die area. The core was sized at 52% utilization
# from the netlist of release 1.0, and a later netlist raises the utilization instead.
set areas [design_areas $block]
set placed_area [expr { [dict get $areas scan_area] + [dict get $areas macro_area] }]

set site [[$db findMaster sg13g2_inv_1] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set core_width [expr { 2445 * $site_width }]
set core_height [expr { 621 * $row_height }]

# DIE SIZE
# From the die edge inwards: seal ring, bond pad, pad, and the band that
# holds the core ring. The core origin sits on the track grid in x and on
# the row grid, which the floorplan snaps to, in y. The die is a whole number of microns so that I/O filler closes the rows.
set seal_ring [expr { 70 * $dbu }]
set bondpad_size [[$db findMaster bondpad_70x70] getHeight]
set pad_height [[$db findMaster sg13g2_IOPadIn] getHeight]
set ring_band [expr { 45 * $dbu }]
set io_offset [expr { $seal_ring + $bondpad_size }]
set margin [expr { $io_offset + $pad_height + $ring_band }]

set track_x 480
set core_x [expr { int(ceil(double($margin) / $track_x)) * $track_x }]
set core_y [expr { int(ceil(double($margin) / $row_height)) * $row_height }]
set die_width [expr { int(ceil(double($core_x + $core_width + $margin) / $dbu)) * $dbu }]
set die_height [expr { int(ceil(double($core_y + $core_height + $margin) / $dbu)) * $dbu }]

proc microns { value } {
  return [format %.3f [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]]
}

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [microns $die_width] [microns $die_height]] \
  -core_area [list [microns $core_x] [microns $core_y] \
    [microns [expr { $core_x + $core_width }]] [microns [expr { $core_y + $core_height }]]]

# TRACKS AND ROUTING LAYERS
# Metal1 to Metal5 follow the cells' own grid, which the platform's tracks miss.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal Metal1-Metal5

# PAD RING
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

make_fake_io_site -name IOLibSite -width 1 -height [microns $pad_height]
make_fake_io_site -name IOLibCSite -width [microns $pad_height] -height [microns $pad_height]
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset [microns $io_offset]

# A signal pad is found through the port that its pad pin joins, a supply
# pad by its instance name.
proc find_pad { name } {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if { $port ne "NULL" } {
    foreach iterm [[$port getNet] getITerms] {
      if { [string match PAD* [[[$iterm getInst] getMaster] getType]] } {
        return [$iterm getInst]
      }
    }
    error "port $name reaches no pad"
  }
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    set inside [expr { [string first "$name." $inst_name] == 0 || [string first "$name/" $inst_name] == 0 }]
    if { ($inst_name eq $name || $inside) && [string match PAD* [[$inst getMaster] getType]] } {
      return $inst
    }
  }
  error "no pad named $name"
}

# Pads are spread evenly along each row with whole-micron gaps, so every pair
# of neighbours gets I/O filler between them. The kit's supply pads break its
# rules where they abut another pad.
proc place_row { row names } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach candidate [$block getRows] {
    if { [$candidate getName] eq $row } {
      set box [$candidate getBBox]
    }
  }
  set vertical [expr { $row eq "IO_WEST" || $row eq "IO_EAST" }]
  if { $vertical } {
    set start [$box yMin]
    set length [expr { ([$box yMax] - $start) / $dbu }]
  } else {
    set start [$box xMin]
    set length [expr { ([$box xMax] - $start) / $dbu }]
  }
  set pads {}
  set pad_length 0
  foreach name $names {
    set inst [find_pad $name]
    lappend pads $inst
    incr pad_length [expr { [[$inst getMaster] getWidth] / $dbu }]
  }
  set count [llength $pads]
  set gap [expr { ($length - $pad_length) / ($count + 1) }]
  if { $gap < 1 } {
    error "$row holds $pad_length um of pads in $length um: the core is too small for the pad ring"
  }
  set position [expr { $start / $dbu + ($length - $pad_length - ($count - 1) * $gap) / 2 }]
  foreach inst $pads {
    place_pad -row $row -location $position [$inst getName]
    incr position [expr { [[$inst getMaster] getWidth] / $dbu + $gap }]
  }
  puts "$row: $count pads, $gap um apart"
}

# Both link buses run south to north in lane order, so the east row mirrors
# the west and each lane leaves the core at the height where it enters.
place_row IO_WEST {
  u_pad_w_vss u_pad_w_iovss0 u_pad_w_iovdd0
  rxk[0] rxd[0] rxd[1] rxd[2] rxd[3] rxd[4] rxd[5] rxd[6] rxd[7]
  rxclk
  rxd[8] rxd[9] rxd[10] rxd[11] rxd[12] rxd[13] rxd[14] rxd[15] rxk[1]
  u_pad_w_iovdd1 u_pad_w_iovss1 u_pad_w_vdd
}
place_row IO_EAST {
  u_pad_e_vss u_pad_e_iovss0 u_pad_e_iovdd0
  txk[0] txd[0] txd[1] txd[2] txd[3] txd[4] txd[5] txd[6] txd[7]
  txclk
  txd[8] txd[9] txd[10] txd[11] txd[12] txd[13] txd[14] txd[15] txk[1]
  u_pad_e_iovdd1 u_pad_e_iovss1 u_pad_e_vdd
}
place_row IO_NORTH {
  u_pad_n_vss0 u_pad_n_vdd0 scan_in[1] scan_out[1] u_pad_n_iovss core_clk
  u_pad_n_iovdd rst_n scan_in[2] scan_out[2] u_pad_n_vdd1 u_pad_n_vss1
}
place_row IO_SOUTH {
  u_pad_s_vss scan_in[0] scan_out[0] test_mode scan_en u_pad_s_iovss sclk
  u_pad_s_iovdd cs_n mosi miso scan_in[3] scan_out[3] u_pad_s_vdd
}

set unplaced {}
foreach inst [$block getInsts] {
  if { [string match PAD* [[$inst getMaster] getType]] && ![$inst isPlaced] } {
    lappend unplaced [$inst getName]
  }
}
if { [llength $unplaced] > 0 } {
  error "pads missing from the pad order: $unplaced"
}

place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
    sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment

place_bondpad -bond bondpad_70x70 -offset [list 5.0 [expr { -[microns $bondpad_size] }]] \
  [get_cells -filter "ref_name =~ sg13g2_IOPad*" *]
remove_io_rows

# FIGURES
set core_um2 [expr { double($core_width) * $core_height / $dbu / $dbu }]
puts [format "cells %d (flops %d), standard-cell area %.0f um2, %.0f um2 with scan flops" \
  [dict get $areas cells] [dict get $areas flops] [dict get $areas cell_area] [dict get $areas scan_area]]
puts [format "macro area %.0f um2" [dict get $areas macro_area]]
puts [format "core %s x %s um, die %s x %s um, utilization %.1f%% with scan flops" \
  [microns $core_width] [microns $core_height] [microns $die_width] [microns $die_height] \
  [expr { 100.0 * $placed_area / $core_um2 }]]

write_db $::env(STAGE_OUT)
