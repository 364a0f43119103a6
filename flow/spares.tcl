read_db $::env(STAGE_IN)
source flow/common.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# NETLIST HELPERS
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

proc pad_p2c_net {port} {
  foreach iterm [[[$::block findBTerm $port] getNet] getITerms] {
    set p2c [[$iterm getInst] findITerm p2c]
    if {$p2c ne "NULL"} {
      return [$p2c getNet]
    }
  }
  error "spares: no input pad behind port $port"
}

# The clock port behind a register clock pin, through buffers, inverters and clock gates.
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL" && [set driver [driver_of $net]] ne "NULL"} {
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      sg13g2_IOPadIn { return [[lindex [[[$inst findITerm pad] getNet] getBTerms] 0] getName] }
      sg13g2_inv_* - sg13g2_buf_* { set net [[$inst findITerm A] getNet] }
      sg13g2_slgcp_* - sg13g2_lgcp_* { set net [[$inst findITerm CLK] getNet] }
      default { return "" }
    }
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# REGISTERS BY CLOCK
set clock_nets [dict create rxclk [pad_p2c_net rxclk] core_clk [pad_p2c_net core_clk] sclk [pad_p2c_net sclk]]
set domain_members [dict create rxclk {} core_clk {} sclk {}]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [$inst findITerm CLK]]
  if {[dict exists $clock_nets $clock]} {
    dict lappend domain_members $clock $inst
  }
}

# GROUP CONTENTS
# One tie pair per group. Every input is tied low but the flop's reset, which is tied high.
set group_masters {
  nand2 sg13g2_nand2_1
  nor2 sg13g2_nor2_1
  inv sg13g2_inv_2
  buf sg13g2_buf_2
  mux2 sg13g2_mux2_1
  a21o sg13g2_a21o_1
  flop sg13g2_sdfrbpq_1
  tiehi sg13g2_tiehi
  tielo sg13g2_tielo
}
set group_width 0
foreach {kind master} $group_masters {
  incr group_width [[$db findMaster $master] getWidth]
}

# ROW SLOTS
# Each group goes into one row near its grid point, clear of blockages, fixed cells (the port
# registers) and earlier groups. Rows are already cut around the macros and their halos.
set obstacles {}
foreach blockage [$block getBlockages] {
  lappend obstacles [$blockage getBBox]
}
foreach inst [$block getInsts] {
  if {[string match CORE* [[$inst getMaster] getType]] && [$inst isFixed]} {
    lappend obstacles [$inst getBBox]
  }
}
set taken {}
proc clear {x_low y_low x_high y_high} {
  foreach box $::obstacles {
    if {$x_low < [$box xMax] && [$box xMin] < $x_high && $y_low < [$box yMax] && [$box yMin] < $y_high} {
      return 0
    }
  }
  foreach box $::taken {
    lassign $box other_x_low other_y_low other_x_high other_y_high
    if {$x_low < $other_x_high && $other_x_low < $x_high && $y_low < $other_y_high && $other_y_low < $y_high} {
      return 0
    }
  }
  return 1
}

proc find_slot {x y} {
  set rows {}
  foreach row [$::block getRows] {
    set box [$row getBBox]
    lappend rows [list [expr {abs([$box yMin] - $y)}] $row]
  }
  set site_width [[[lindex [$::block getRows] 0] getSite] getWidth]
  foreach item [lrange [lsort -integer -index 0 $rows] 0 400] {
    set row [lindex $item 1]
    set box [$row getBBox]
    lassign [$row getOrigin] origin_x origin_y
    set start [expr {$origin_x + (max($x - $::group_width / 2, [$box xMin]) - $origin_x) / $site_width * $site_width}]
    for {set shift 0} {$shift < 100 * $::dbu} {incr shift [expr {20 * $site_width}]} {
      foreach candidate [list [expr {$start + $shift}] [expr {$start - $shift}]] {
        set end [expr {$candidate + $::group_width}]
        if {$candidate >= [$box xMin] && $end <= [$box xMax] && [clear $candidate [$box yMin] $end [$box yMax]]} {
          return [list $candidate [$box yMin] [$row getOrient]]
        }
      }
    }
  }
  return {}
}

# SPARE GROUPS
# Groups go where the registers are, one register at a time in raster order: a register that has
# fewer than the wanted number of spare flops of its clock within the reach gets a group in the
# nearest free row. The reach is 270 um, so that the 300 um coverage survives legalization. The
# core clock wants two groups, placed in two passes so that the second group lands between the
# first ones rather than beside them.
set reach [expr {270 * $dbu}]
set spare_flops [dict create rxclk {} core_clk {} sclk {}]
set group 0
set combinational {}

proc add_group {x y clock} {
  global block db dbu group group_masters group_width taken combinational clock_nets spare_flops
  set slot [find_slot $x $y]
  if {![llength $slot]} {
    error "spares: no free row near [expr {$x / $dbu}] [expr {$y / $dbu}] um"
  }
  lassign $slot slot_x slot_y orient
  lappend taken [list $slot_x $slot_y [expr {$slot_x + $group_width}] [expr {$slot_y + 3780}]]

  set prefix spare_$group
  set high [odb::dbNet_create $block ${prefix}_high]
  set low [odb::dbNet_create $block ${prefix}_low]
  set cell_x $slot_x
  foreach {kind master_name} $group_masters {
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master ${prefix}_$kind]
    $inst setOrient $orient
    $inst setLocation $cell_x $slot_y
    $inst setPlacementStatus FIRM
    incr cell_x [$master getWidth]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      switch -- [$mterm getName] {
        L_HI { $iterm connect $high }
        L_LO { $iterm connect $low }
        RESET_B { $iterm connect $high }
        CLK { $iterm connect [dict get $clock_nets $clock] }
        default {
          if {[$mterm getIoType] eq "INPUT"} {
            $iterm connect $low
          }
        }
      }
    }
    if {$kind eq "flop"} {
      dict lappend spare_flops $clock [centre $inst]
    } else {
      lappend combinational $inst
    }
  }
  incr group
}

proc covering {x y clock} {
  set count 0
  foreach point [dict get $::spare_flops $clock] {
    if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) <= $::reach} {
      incr count
    }
  }
  return $count
}

foreach {clock wanted} {rxclk 1 sclk 1 core_clk 1 core_clk 2} {
  set points [lsort -integer -index 1 [lsort -integer -index 0 [lmap inst [dict get $domain_members $clock] {centre $inst}]]]
  foreach point $points {
    lassign $point x y
    if {[covering $x $y $clock] < $wanted} {
      add_group $x $y $clock
    }
  }
  puts "spares: $clock covered $wanted deep, [llength [dict get $spare_flops $clock]] flops"
}

# SUPPLIES AND HOLDS
# The flops stay free of dont_touch, because the clock tree stage moves their clock pins onto
# its taps (ODB-0370 on a dont_touch cell). They have no data path, so no repair resizes them.
global_connect
foreach inst $combinational {
  $inst setDoNotTouch 1
}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "spares: [$inst getName] [[$iterm getMTerm] getName] is unconnected"
    }
  }
}

puts "spares: $group groups of [expr {[llength $group_masters] / 2}] cells, flops rxclk [llength [dict get $spare_flops rxclk]] core_clk [llength [dict get $spare_flops core_clk]] sclk [llength [dict get $spare_flops sclk]]"
write_db $::env(STAGE_OUT)
