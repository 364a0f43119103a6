read_db $::env(STAGE_IN)
source flow/common.tcl
set block [ord::get_db_block]
set failures {}

# CONSTRAINTS
# OpenSTA only warns about a name that matches nothing, so its messages are captured and judged here.
tee -quiet -variable sdc_log {read_sdc constraints/kultarr_fcm_func.sdc}
foreach line [split $sdc_log "\n"] {
  if {[regexp {\[(WARNING|ERROR) STA-\d+\]} $line]} {
    lappend failures "constraint: [string trim $line]"
  }
}

# txclk is an output port that carries a generated clock, so it is no endpoint of its own.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
tee -quiet -variable setup_log {check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks}
foreach line [split $setup_log "\n"] {
  set line [string trim $line]
  if {$line eq "" || $line in $clock_ports || [regexp {^Warning: There (is|are) \d+ unconstrained endpoints?\.$} $line]} {
    continue
  }
  lappend failures "check_setup: $line"
}

# MACROS
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend failures "macro: $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro: $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$grid > 0 && ($x % $grid || $y % $grid)} {
    lappend failures "macro: $name origin ($x $y) is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro: $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {![llength $macros]} {
  lappend failures "macro: the database holds no macro"
}

# SUPPLIES
# Pad ring cells share their supplies by abutment, so only core cells and macros need the grid.
foreach inst [$block getInsts] {
  set on_grid [regexp {^(CORE|BLOCK)} [[$inst getMaster] getType]]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    } elseif {$on_grid && (![$net isSpecial] || [llength [$net getSWires]] == 0)} {
      lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], which has no grid"
    }
  }
}

if {[llength $failures]} {
  foreach failure [lrange $failures 0 49] {
    puts "global_place: $failure"
  }
  error "global_place: [llength $failures] problems before placement"
}

# FIXED CELLS
# The receive delay chains are equal in every lane and sized for hold at both corners, so the
# resizer must neither size nor remove any of their cells. This is set before placement, since
# timing-driven placement keeps the resizer changes that it makes.
set chain_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match {u_core.u_rx_capture.*.u_delay.*} [$inst getName]]} {
    $inst setDoNotTouch 1
    incr chain_cells
  }
}
if {!$chain_cells} {
  error "global_place: no receive delay chain cells found"
}

# Their nets are held too, from the pad to the capture register, since placement repair would
# otherwise buffer single lanes.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match {u_core.u_rx_capture.*.u_delay.*} [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
}

# The board load on every pad output is above the pad's Liberty limit and no core buffer can
# help, so the nets between pads and ports are left alone.
foreach port [[ord::get_db_block] getBTerms] {
  if {![[$port getNet] isSpecial]} {
    [$port getNet] setDoNotTouch 1
  }
}

# LANE PLACEMENT
# Every receive lane is laid out in one pattern at the same offset from its pad: the delay chain
# and the capture register in signal order along an R0 row beside the pad's core-side pin. Every
# launch register sits at the east core edge beside its pad, in the same orientation, with the
# register that feeds it alongside. Left to the
# placer, the wires between chain cells differed from lane to lane and set the capture spread.
# The cells are fixed before global placement, so lanes differ only in their clock taps.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc pin_center_y {iterm} {
  set box [$iterm getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc lane_row {y edge_x} {
  set best NULL
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$row getOrient] ne "R0" || [$box xMin] > $edge_x || [$box xMax] < $edge_x} {
      continue
    }
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  return $best
}

proc is_register {inst} {
  return [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]
}

# Timing-driven placement sizes a few port registers up for their fanout. Every lane gets the
# strongest size of the register's family beforehand, so that the lanes stay alike. The sizes
# share one width, so the drive is read from the name.
proc equal_masters {insts} {
  set family [regsub {_[0-9]+$} [[[lindex $insts 0] getMaster] getName] {}]
  set sizes {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp "^${family}_\\d+\$" [$master getName]]} {
        lappend sizes [$master getName]
      }
    }
  }
  set largest [[ord::get_db] findMaster [lindex [lsort -dictionary $sizes] end]]
  foreach inst $insts {
    if {[$inst getMaster] ne $largest && ![$inst swapMaster $largest]} {
      error "global_place: [$inst getName] cannot take [$largest getName]"
    }
  }
}

proc fix_cell {inst x y} {
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# Receive lanes: pad, then single-load cells that must not be touched, then a register D pin.
set lanes 0
set lane_lengths {}
set lane_cells {}
foreach pad [$block getInsts] {
  set p2c [$pad findITerm p2c]
  if {$p2c eq "NULL" || [$p2c getNet] eq "NULL" || [[$p2c getBBox] xMax] > [$core xMin]} {
    continue
  }
  set cells {}
  set net [$p2c getNet]
  while {[llength $cells] < 16} {
    set loads {}
    set pins {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
        lappend loads [$iterm getInst]
        lappend pins [[$iterm getMTerm] getName]
      }
    }
    if {[llength [lsort -unique $loads]] != 1} {
      break
    }
    set inst [lindex $loads 0]
    if {[is_register $inst]} {
      if {$pins eq "D"} {
        lappend cells $inst
      }
      break
    }
    if {![$inst isDoNotTouch]} {
      break
    }
    lappend cells $inst
    set output NULL
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        set output $iterm
      }
    }
    set net [$output getNet]
  }
  if {[llength $cells] < 2 || ![is_register [lindex $cells end]]} {
    continue
  }

  lappend lane_cells $cells
}
equal_masters [lmap cells $lane_cells {lindex $cells end}]
foreach cells $lane_cells {
  set p2c [[[lindex $cells 0] findITerm A] getNet]
  set pad_pin NULL
  foreach iterm [$p2c getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      set pad_pin $iterm
    }
  }
  set row [lane_row [pin_center_y $pad_pin] [$core xMin]]
  set x [expr {[$core xMin] + $site_width}]
  set y [[$row getBBox] yMin]
  foreach inst $cells {
    fix_cell $inst $x $y
    set x [expr {$x + [[$inst getMaster] getWidth] + $site_width}]
  }
  lappend lane_lengths [llength $cells]
  incr lanes
}
if {$lanes != 18 || [llength [lsort -unique $lane_lengths]] != 1} {
  error "global_place: found $lanes receive lanes with [lsort -unique $lane_lengths] cells, expected 18 alike"
}
puts "global_place: $lanes receive lanes of [lindex $lane_lengths 0] cells fixed beside their pads"

# Transmit lanes: a register Q pin that drives an east pad directly.
set launch_pins {}
set launch_registers {}
foreach pad [$block getInsts] {
  set c2p [$pad findITerm c2p]
  if {$c2p eq "NULL" || [$c2p getNet] eq "NULL" || [[$c2p getBBox] xMin] < [$core xMax]} {
    continue
  }
  foreach iterm [[$c2p getNet] getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [is_register [$iterm getInst]]} {
      lappend launch_pins $c2p
      lappend launch_registers [$iterm getInst]
    }
  }
}
set launches [llength $launch_registers]
if {$launches != 18} {
  error "global_place: found $launches launch registers beside east pads, expected 18"
}
equal_masters $launch_registers

foreach c2p $launch_pins driver $launch_registers {
  set row [lane_row [pin_center_y $c2p] [$core xMax]]
  set x [expr {[$core xMax] - [[$driver getMaster] getWidth]}]
  fix_cell $driver $x [[$row getBBox] yMin]

  # The register behind it goes alongside, since scan stitching makes it the launch register's
  # successor in the chain.
  set source NULL
  foreach iterm [[[$driver findITerm D] getNet] getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [is_register [$iterm getInst]]} {
      set source [$iterm getInst]
    }
  }
  if {$source eq "NULL"} {
    error "global_place: no register drives [$driver getName]"
  }
  fix_cell $source [expr {$x - $site_width - [[$source getMaster] getWidth]}] [[$row getBBox] yMin]
}
puts "global_place: $launches launch registers fixed beside their pads"

# EDGE STRIPS
# Each receive lane (delay chain and capture register) is held in a strip along the west core edge
# and each launch register, with the txclk inverter, along the east edge. Left free, the placer
# pulls them towards the aligner and stretches the dont_touch chains over hundreds of microns.
set dbu [$block getDbUnitsPerMicron]
set strip [expr {50 * $dbu}]
proc edge_region {name x_low x_high patterns} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x_low [$core yMin] $x_high [$core yMax]
  set members 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $region addInst $inst
        incr members
        break
      }
    }
  }
  if {!$members} {
    error "global_place: no instance matches $patterns for $name"
  }
  puts "global_place: $members instances in $name"
}
edge_region receive_strip [$core xMin] [expr {[$core xMin] + $strip}] {u_core.u_rx_capture.*}
edge_region transmit_strip [expr {[$core xMax] - $strip}] [$core xMax] {u_core.u_passthrough.launch_q* u_core.u_passthrough.*invert*}

# GLOBAL PLACEMENT
set_dont_use [get_lib_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}]
# At a target density of 0.60 the revision 3 netlist, with the frame copies, put 37 matcher
# registers above the lowest counter macro, and their readback and clock nets went round it
# (run l32: leaf clock nets of 1.1 to 1.6 mm over 400 to 540 um of pins, 273 ps of clock slew).
# At 0.65 none lies above it.
global_placement -timing_driven -density 0.65 -pad_left 1 -pad_right 1

# The placement is legalized here, so that the keep-out and scan checks after this stage see
# final positions and the chains are stitched between legal sites.
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_tns
report_wns

write_db $::env(STAGE_OUT)
