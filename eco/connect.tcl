read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# HELPERS
# Every name below is one of the 1.1 database, which make rebuilds exactly. A lookup that finds
# another cell or net than expected stops the stage.
proc inst {name {master ""}} {
  set found [$::block findInst $name]
  if {$found eq "NULL"} {
    error "eco: no instance $name"
  }
  if {$master ne "" && [[$found getMaster] getName] ne $master} {
    error "eco: $name is [[$found getMaster] getName], not $master"
  }
  return $found
}

proc net {name} {
  set found [$::block findNet $name]
  if {$found eq "NULL"} {
    error "eco: no net $name"
  }
  return $found
}

proc pin_net {inst_name pin} {
  set net [[[inst $inst_name] findITerm $pin] getNet]
  return [expr { $net eq "NULL" ? "" : [$net getName] }]
}

proc expect_pin {inst_name pin net_name} {
  set seen [pin_net $inst_name $pin]
  if {$seen ne $net_name} {
    error "eco: $inst_name/$pin is on '$seen', not on '$net_name'"
  }
}

# Each net that gains or loses a pin is changed. The routing stage keeps its wiring, less the
# branches that led to lost pins, and routes only the new branches.
set changed [dict create]
set pin_changes {}
proc touch {net change iterm} {
  if {$net ne "NULL"} {
    dict set ::changed [$net getName] 1
    lappend ::pin_changes [list $change [$net getName] [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  }
}

# The spares and some nets carry dont_touch from the flow, which odb enforces on every edit, so
# it is lifted for the edit and set again after it.
proc move_pin {inst_name pin net_name} {
  set cell [inst $inst_name]
  set iterm [$cell findITerm $pin]
  set source [$iterm getNet]
  set target [$::block findNet $net_name]
  if {$target eq "NULL"} {
    set target [odb::dbNet_create $::block $net_name]
    $target setSigType SIGNAL
  }
  set held {}
  foreach object [list $cell $source $target] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  touch $source lost $iterm
  $iterm disconnect
  $iterm connect $target
  touch $target gained $iterm
  foreach object $held {
    $object setDoNotTouch 1
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SPARES
# Each cell below is the nearest spare of its kind whose pins are clear of other nets' Metal2,
# so that the router can reach them without moving held wiring.
set used {
  spare_14_flop sg13g2_sdfrbpq_1
  spare_14_nand2 sg13g2_nand2_1
  spare_29_flop sg13g2_sdfrbpq_1
  spare_58_mux2 sg13g2_mux2_1
  spare_9_nand2 sg13g2_nand2_1
  spare_9_inv sg13g2_inv_2
  spare_34_nor2 sg13g2_nor2_1
  spare_34_inv sg13g2_inv_2
}
foreach {name master} $used {
  set cell [inst $name $master]
  set group [lindex [split $name _] 1]
  foreach iterm [$cell getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
      continue
    }
    set pin [$mterm getName]
    set wanted [expr { $pin eq "RESET_B" ? "spare_${group}_high" : ($pin eq "CLK" ? "" : "spare_${group}_low") }]
    if {$wanted ne "" && [pin_net $name $pin] ne $wanted} {
      error "eco: $name/$pin is not tied as a spare"
    }
  }
}

# ANCHORS IN THE 1.1 NETLIST
# write node: count_write = !(write_q' nor clear_active'), with write_q from the retire flop
expect_pin _35865_ Y u_core.u_flow_table.count_write
expect_pin _35865_ A _23712_
expect_pin _35864_ Y _23712_
expect_pin _35864_ A net13415
expect_pin place13415 A net13585
expect_pin fanout13585 A u_core.flow_retire
expect_pin {u_core.u_flow_table.retire$_DFF_PN0_} Q u_core.flow_retire
inst _35864_ sg13g2_nor2_2
inst _35865_ sg13g2_inv_1

# tag miss: net9289 is the buffered nand4 that the merge stage reads as !flow_hit
expect_pin place9289 X net9289
expect_pin place9289 A _29591_
expect_pin _44786_ B net9289
inst place9289 sg13g2_buf_4

# request: net9137 is !request_valid (the load enable of class_q), net9287 the frame's errored bit
expect_pin place9137 X net9137
expect_pin _44312_ A2 net9137
expect_pin {u_core.u_flow_table.class_q\[0\]$_DFFE_PN0P_} D _03243_
expect_pin place9287 X net9287
expect_pin place9287 A _31534_
expect_pin _47578_ A2 net9287

# register map: _06435_ decodes address 0 (ID), _07146_ address 4 (TERM_COUNT)
expect_pin _51557_ Y _06435_
expect_pin _52388_ B1 _06435_
expect_pin _52394_ B _07206_
expect_pin _52388_ Y _07206_
expect_pin _52394_ Y {u_core.u_spi_bridge.map_value\[0\]}
expect_pin _52323_ Y _07146_
expect_pin _52374_ B1 _07146_
expect_pin _52380_ B _07193_
expect_pin _52374_ Y _07193_
expect_pin _52380_ Y {u_core.u_spi_bridge.map_value\[1\]}

# CORE RESET
# The errored flop takes the branch of the core reset tree whose nearest flop is closest to it.
set errored_flop [inst spare_29_flop]
lassign [centre $errored_flop] flop_x flop_y
set reset_net ""
set reset_distance inf
set pending [list [net u_core.core_rst_n]]
while {[llength $pending]} {
  set pending [lassign $pending current]
  foreach iterm [$current getITerms] {
    set cell [$iterm getInst]
    set master [[$cell getMaster] getName]
    if {[string match sg13g2_buf_* $master] && [[$iterm getMTerm] getName] eq "A"} {
      lappend pending [[$cell findITerm X] getNet]
    } elseif {[[$iterm getMTerm] getName] eq "RESET_B" && [string match u_core.* [$cell getName]]} {
      lassign [centre $cell] x y
      set distance [expr { abs($x - $flop_x) + abs($y - $flop_y) }]
      if {$distance < $reset_distance} {
        set reset_distance $distance
        set reset_net [$current getName]
      }
    }
  }
}
puts [format "eco: errored flop reset from %s, nearest reset pin %.1f um away" $reset_net \
  [expr { $reset_distance / double($dbu) }]]

# FLOW TABLE
# tag_miss_q: loaded every cycle with the merge stage's miss, no reset
move_pin spare_14_flop D net9289
move_pin spare_14_flop Q eco_tag_miss_q

# errored_q: loaded with the request, reset by the core reset
move_pin spare_58_mux2 S net9137
move_pin spare_58_mux2 A0 net9287
move_pin spare_58_mux2 A1 eco_errored_q
move_pin spare_58_mux2 X eco_errored_next
move_pin spare_29_flop D eco_errored_next
move_pin spare_29_flop Q eco_errored_q
move_pin spare_29_flop RESET_B $reset_net

# write_kept = write_q & !(errored_q & tag_miss_q), into the write node in place of write_q
move_pin spare_14_nand2 A eco_errored_q
move_pin spare_14_nand2 B eco_tag_miss_q
move_pin spare_14_nand2 Y eco_write_keep
move_pin spare_9_nand2 A eco_write_keep
move_pin spare_9_nand2 B net13415
move_pin spare_9_nand2 Y eco_write_kept_n
move_pin spare_9_inv A eco_write_kept_n
move_pin spare_9_inv Y eco_write_kept
move_pin _35864_ A eco_write_kept

# REVISION ID
# Bit 0 loses the ID term and bit 1 gains it, so ID reads 0x46434D02.
move_pin _52388_ B1 spare_54_low
move_pin spare_34_nor2 A _06435_
move_pin spare_34_nor2 B _07146_
move_pin spare_34_nor2 Y eco_map_value_1_terms_n
move_pin spare_34_inv A eco_map_value_1_terms_n
move_pin spare_34_inv Y eco_map_value_1_terms
move_pin _52374_ B1 eco_map_value_1_terms

# CHANGED NETS
set names [lsort [dict keys $changed]]
set handle [open $::env(CHANGED_NETS) w]
puts $handle [join $names "\n"]
close $handle
set handle [open $::env(PIN_CHANGES) w]
foreach change $pin_changes {
  puts $handle [join $change " "]
}
close $handle
puts "eco: [llength $names] changed nets: $names"

write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
