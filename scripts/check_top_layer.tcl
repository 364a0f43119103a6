read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set top_signal_layer Metal5
set failed 0

proc verdict {pass message} {
  global failed
  puts "[expr {$pass ? {PASS} : {FAIL}}]  $message"
  if {!$pass} {
    incr failed
  }
}

set limit [$tech findLayer $top_signal_layer]
if {$limit eq "NULL"} {
  puts "FAIL  no layer $top_signal_layer in the technology"
  exit 1
}
set limit_level [$limit getRoutingLevel]

proc above_limit {layer} {
  return [expr {$layer ne "NULL" && [$layer getRoutingLevel] > $::limit_level}]
}

# SIGNAL WIRES
# Every shape of a signal net's routing and special wiring counts, vias by their upper layer.
set nets 0
set shapes 0
set offenders {}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  incr nets
  set count 0
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set iterator [odb::dbWirePathItr]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        incr shapes
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set layer [$via getTopLayer]
        } else {
          set layer [$shape getTechLayer]
        }
        if {[above_limit $layer]} {
          incr count
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      incr shapes
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {[above_limit $layer]} {
        incr count
      }
    }
  }
  if {$count} {
    lappend offenders "[$net getName] ($count)"
  }
}
if {!$shapes} {
  puts "FAIL  the database holds no signal wiring"
  exit 1
}
foreach offender [lrange $offenders 0 19] {
  puts "      above $top_signal_layer: $offender"
}
verdict [expr {![llength $offenders]}] \
  "signal wiring above $top_signal_layer: [llength $offenders] of $nets nets, $shapes shapes read"

# PORT PINS
# A port pin above the signal layers must lie on a bond pad.
set bond_pads {}
foreach inst [$block getInsts] {
  if {[string match bondpad* [[$inst getMaster] getName]]} {
    lappend bond_pads [$inst getBBox]
  }
}
set high_pins 0
set loose_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {![above_limit [$box getTechLayer]]} {
        continue
      }
      incr high_pins
      set on_pad 0
      foreach pad $bond_pads {
        if {[$box xMin] >= [$pad xMin] && [$box xMax] <= [$pad xMax] && [$box yMin] >= [$pad yMin] && [$box yMax] <= [$pad yMax]} {
          set on_pad 1
          break
        }
      }
      if {!$on_pad} {
        lappend loose_pins "[$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach pin [lrange $loose_pins 0 19] {
  puts "      off the bond pads: $pin"
}
verdict [expr {![llength $loose_pins]}] \
  "port pins above $top_signal_layer off a bond pad: [llength $loose_pins] of $high_pins"

exit [expr {$failed ? 1 : 0}]
