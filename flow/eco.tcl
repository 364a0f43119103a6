read_db $::env(STAGE_IN)
source flow/common.tcl
source flow/timing_report.tcl
set ::clock_tree_built 1
read_sdc constraints/kultarr_fcm_func.sdc

set block [ord::get_db_block]
set reports [file dirname $::env(STAGE_OUT)]
set_dont_use [get_lib_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}]
set_routing_layers -signal Metal1-Metal5
set_global_routing_layer_adjustment Metal1 0.9
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# EXTRACTED TIMING
# The previous stage's extraction is read from its files. Extracting in this session would leave
# the wires in a state that the router then reads as hundreds of thousands of shorts.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF_IN)_$corner.spef
}
report_corners eco_before

# The transmit window is judged one corner at a time, because with both corners loaded the
# generated txclk takes its latency from one and the data from the other. It is left out here.
set_false_path -to [get_ports {txd[*] txk[*]}]

# DATABASE STATE
# Each cell's master and place, and each net's pins, so that what repair changed can be found.
proc cell_state {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $state
}

proc net_state {block} {
  set state [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set state [$net getName] [lsort $pins]
  }
  return $state
}

# On reading a routed net back, the router misplaces a wire's extended end point at a turn and
# stops with DRT-1010 (a diagonal segment) on nets that repair never touched. These are the nets
# to off-grid SRAM and pad pins, a few thousand. Every net that holds an extended point is routed
# again along with the nets that repair touched.
proc extended_nets {block} {
  set extended {}
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    $decoder begin [$net getWire]
    while {1} {
      set opcode [$decoder next]
      if {$opcode == $odb::dbWireDecoder_END_DECODE} {
        break
      }
      if {$opcode == $odb::dbWireDecoder_POINT_EXT} {
        lappend extended $net
        break
      }
    }
  }
  return $extended
}

proc route_again {block nets label {incremental 1}} {
  if {![llength $nets]} {
    puts "eco: $label, nothing to route again"
    if {$incremental} {
      global_route -end_incremental
    }
    return
  }
  set extended [extended_nets $block]
  set count 0
  foreach net [lsort -unique [concat $nets $extended]] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  puts "eco: $label, [llength $extended] nets with extended points, $count wires removed"
  if {$incremental} {
    global_route -end_incremental -congestion_report_file $::reports/${::round}_congestion.rpt
  }
  detailed_route -droute_end_iter 64 -output_drc $::drc_report -verbose 1
}

# SLOW DRIVERS
# Repair had left buffers of drive 1 on 0.34 pF of extracted wire (2.1 ns of slew) in the
# readback mux. Every logic cell whose output slews over 1.0 ns at the slow corner, that drives
# a slew or capacitance miss, or that slews over 0.3 ns on a path short of 0.05 ns of setup, is
# sized up by one step on the extracted figures. A driver of a miss that has no larger size
# (a NAND3 drove 0.24 pF) gets a buffer beside it for all its loads.
# Clock sinks keep the size and place that the tree was built for. In run l15 the two rounds
# sized 120 flops up (sdfrbpq_1 to _2, with a larger CLK pin), and two of them on the leaf net
# of term 16, one moved 14 um by legalization, took its clock slew at the typical corner from
# about 130 to 154 ps, against sign-off's 150. A flop whose output slews over 1.0 ns or drives
# a miss gets a buffer on its output instead, and repair_timing and repair_hold see the flops
# as dont_touch (see repair_round). The drivers of misses and of near-critical paths are
# mapped from the timer's names to the database's, which escapes brackets: looked up by the
# timer's name, no register among them had been found before.
proc next_size {master_name} {
  if {![regexp {^(sg13g2_.+)_(\d+)$} $master_name -> family size]} {
    return ""
  }
  foreach larger {2 4 8 16} {
    if {$larger <= $size} {
      continue
    }
    set master [[ord::get_db] findMaster ${family}_$larger]
    if {$master ne "NULL" && ![string match sg13g2_dfrbp_2 ${family}_$larger]} {
      return ${family}_$larger
    }
  }
  return ""
}

proc clock_sink {inst} {
  foreach iterm [$inst getITerms] {
    if {[regexp {^(CLK|GATE|GATE_N)$} [[$iterm getMTerm] getName]]} {
      return 1
    }
  }
  return 0
}

proc upsize_slow_drivers {block} {
  # Both dictionaries are keyed by the database's instance name, which escapes brackets.
  set candidates [dict create]
  set missing [dict create]
  set macro_pins {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isDoNotTouch] || ![string match CORE* [$master getType]]} {
      continue
    }
    set name [$inst getName]
    if {[regexp {^(clkbuf_|core_|rxclk_|sclk_)|_delay|_clock_} $name]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [get_pins -quiet "$name/[[$iterm getMTerm] getName]"]
      if {[llength $pin] && [get_property $pin slew_max] > 1.0} {
        dict set candidates $name 1
        if {[clock_sink $inst]} {
          dict set missing $name [get_full_name $pin]
        }
      }
    }
  }
  with_output_to_variable report {
    report_check_types -max_slew -max_capacitance -violators
  }
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if {![llength $pin] || [string match *_pad* $pin_name]} {
      continue
    }
    set load_inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[get_property $pin direction] eq "input" && $load_inst ne "NULL" && $load_inst ne "" \
        && [[$load_inst getMaster] isBlock]} {
      lappend macro_pins $pin_name
    }
    if {[get_property $pin direction] ne "output"} {
      set pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    }
    foreach driver $pin {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      if {$inst eq "NULL" || $inst eq ""} {
        continue
      }
      set name [$inst getName]
      if {![$inst isDoNotTouch] && ![[$inst getMaster] isBlock] \
          && ![regexp {^(clkbuf_|core_|rxclk_|sclk_)|_delay|_clock_} $name]} {
        dict set candidates $name 1
        dict set missing $name [get_full_name $driver]
      }
    }
  }
  set slow [dict size $candidates]
  foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0.05] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin slew_max] <= 0.3} {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {$inst eq "NULL" || $inst eq ""} {
        continue
      }
      set name [$inst getName]
      if {![$inst isDoNotTouch] && ![[$inst getMaster] isBlock] \
          && ![regexp {^(clkbuf_|core_|rxclk_|sclk_)|_delay|_clock_} $name] && ![clock_sink $inst]} {
        dict set candidates $name 1
      }
    }
  }
  set sized 0
  set buffered 0
  set held 0
  set dbu [$block getDbUnitsPerMicron]
  foreach name [dict keys $candidates] {
    set inst [$block findInst $name]
    set larger [expr {[clock_sink $inst] ? "" : [next_size [[$inst getMaster] getName]]}]
    if {$larger ne ""} {
      replace_cell $name $larger
      incr sized
    } elseif {[dict exists $missing $name]} {
      set driver [get_pins [dict get $missing $name]]
      set net [get_nets -of_objects $driver]
      if {[[sta::sta_to_db_net $net] isDoNotTouch]} {
        incr held
        continue
      }
      set loads {}
      foreach load [get_pins -of_objects $net -filter "direction==input"] {
        lappend loads [get_full_name $load]
      }
      lassign [$inst getLocation] x y
      # insert_buffer appends a number to both names.
      insert_buffer -buffer_cell sg13g2_buf_8 -net [get_full_name $net] -load_pins $loads \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name eco_drive_${::round}_${buffered}_ -net_name eco_drive_${::round}_${buffered}_out_
      incr buffered
    }
  }

  # A macro input that misses its slew limit is mostly long wire, as round a macro to a pin on
  # its far edge, so it also gets a buffer of its own at the pin.
  set pin_buffers 0
  foreach pin_name [lsort -unique $macro_pins] {
    set net [get_nets -of_objects [get_pins $pin_name]]
    if {[[sta::sta_to_db_net $net] isDoNotTouch]} {
      incr held
      continue
    }
    lassign [[sta::sta_to_db_pin [get_pins $pin_name]] getAvgXY] found x y
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_full_name $net] -load_pins [list $pin_name] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_pin_${::round}_${pin_buffers}_ -net_name eco_pin_${::round}_${pin_buffers}_out_
    incr pin_buffers
  }
  puts "eco: $slow cells slew over 1.0 ns or drive a slew or capacitance miss, [expr {[dict size $candidates] - $slow}] more on paths short of\
    0.05 ns, $sized sized up, $buffered flops or cells with no larger size buffered, $pin_buffers macro pins buffered, $held left on dont_touch nets"
}

# DECAP ROOM
# The routing stage leaves gaps of about eight sites between decap cells, too short for a flop
# that repair sized up (36 sites). Decap cells closer to a new or resized cell than its own width
# (4 um at least), in its row and the rows beside it, are removed before legalization, and the
# fill stage takes their sites.
proc clear_decaps {block insts} {
  set dbu [$block getDbUnitsPerMicron]
  set rise [expr {4 * $dbu}]
  set bucket [expr {40 * $dbu}]
  set boxes [dict create]
  foreach inst $insts {
    set box [$inst getBBox]
    set reach [expr {max([$box xMax] - [$box xMin], 4 * $dbu)}]
    set x_low [expr {[$box xMin] - $reach}]
    set x_high [expr {[$box xMax] + $reach}]
    set y_low [expr {[$box yMin] - $rise}]
    set y_high [expr {[$box yMax] + $rise}]
    for {set column [expr {$x_low / $bucket}]} {$column <= $x_high / $bucket} {incr column} {
      dict lappend boxes $column [list $x_low $y_low $x_high $y_high]
    }
  }
  set removed 0
  set capacitance 0.0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_decap_* $master]} {
      continue
    }
    set box [$inst getBBox]
    set column [expr {[$box xMin] / $bucket}]
    if {![dict exists $boxes $column]} {
      continue
    }
    foreach area [dict get $boxes $column] {
      lassign $area x_low y_low x_high y_high
      if {[$box xMin] < $x_high && [$box xMax] > $x_low && [$box yMin] < $y_high && [$box yMax] > $y_low} {
        set capacitance [expr {$capacitance + ($master eq "sg13g2_decap_8" ? 35.5 : 17.9)}]
        odb::dbInst_destroy $inst
        incr removed
        break
      }
    }
  }
  puts [format "eco: %d decap cells (%.1f pF) removed beside %d new or resized cells" $removed [expr {$capacitance / 1000}] [llength $insts]]
}

# REPAIR
# Repair runs on the extracted parasitics. The resizer takes new nets there by wire load models,
# and its fanout buffers then drove 0.28 pF from drive 1, so it only sizes cells for setup and
# adds no buffer but hold's. Global-routing estimates are no way out: the stored guides miss
# pins that the global route stage's and the rounds' repairs added, and the resizer stops on
# such a net (RSZ-0074). Only what repair added or resized is legalized, with every other cell
# locked meanwhile. A net is routed again when its pins changed or a cell on it is new, resized
# or moved.
# SPARE FLOPS ON THE EXTRACTION
# The clock tree stage puts each spare flop inside its tree's spread on the placement estimates,
# which overstate the tree's long wires more than a spare's line. In run l34 two rxclk spares on
# lines of their own read up to 0.084 ns after the latest rxclk register on the extraction, and a
# core spare shared the latest leaf. Each round therefore judges the spares on the previous
# stage's extraction at the slow corner. A spare within 20 ps of the latest sink loses small
# buffers of its own line, about 60 ps each. Failing that it moves to the nearest ungated leaf
# within 300 um, clear of the macros, whose registers lie 50 ps inside both ends of the spread,
# and a line of its own that is left without a load is taken out. A spare on a shared leaf with
# no such leaf near joins the leaf buffer's input net, one level up the tree. One within
# 20 ps of the earliest sink gets a small buffer in front of it.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

proc clock_latency {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL" || ![regexp {^\S+ \S+ \S+ (\S+) ([\^v]) } [$path tag] -> clock mark]} {
    return ""
  }
  set edge [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
  return [list [expr {([$path arrival] - $edge) * 1e9}] $clock]
}

# A leaf buffer whose path back to its pad holds buffers only, and which drives registers only.
proc ungated_leaf {inst} {
  set output [[$inst findITerm X] getNet]
  if {$output eq "NULL"} {
    return {}
  }
  set registers {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} {
      continue
    }
    if {[[$iterm getMTerm] getName] ne "CLK" || [string match spare_* [[$iterm getInst] getName]]} {
      return {}
    }
    lappend registers $iterm
  }
  set current $inst
  while {[string match sg13g2_buf_* [[$current getMaster] getName]]} {
    set input [[$current findITerm A] getNet]
    set driver [expr {$input eq "NULL" ? "NULL" : [driver_of $input]}]
    if {$driver eq "NULL"} {
      return {}
    }
    set current [$driver getInst]
  }
  if {[[$current getMaster] getName] ne "sg13g2_IOPadIn"} {
    return {}
  }
  return $registers
}

proc clear_of_macros {x_1 y_1 x_2 y_2} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      if {min($x_1, $x_2) < [$box xMax] && max($x_1, $x_2) > [$box xMin] \
          && min($y_1, $y_2) < [$box yMax] && max($y_1, $y_2) > [$box yMin]} {
        return 0
      }
    }
  }
  return 1
}

proc nearest_leaf {block inst clock earliest latest} {
  lassign [$inst getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  set best NULL
  set best_distance [expr {300.0 * $dbu}]
  foreach leaf [$block getInsts] {
    if {![string match sg13g2_buf_* [[$leaf getMaster] getName]]} {
      continue
    }
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance >= $best_distance || ![clear_of_macros $x $y $leaf_x $leaf_y]} {
      continue
    }
    set registers [ungated_leaf $leaf]
    if {![llength $registers] || [llength $registers] >= 8} {
      continue
    }
    set register [lindex $registers 0]
    set found [clock_latency [sta::find_pin "[[$register getInst] getName]/CLK"]]
    if {$found eq "" || [lindex $found 1] ne $clock} {
      continue
    }
    set arrival [lindex $found 0]
    if {$arrival > $earliest + 0.05 && $arrival < $latest - 0.05} {
      set best $leaf
      set best_distance $distance
    }
  }
  return $best
}

proc spare_trim {block round} {
  sta::find_timing_cmd 1
  set spread [dict create]
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set found [clock_latency $pin]
    if {[string match spare_* $name] || $found eq ""} {
      continue
    }
    dict lappend spread [lindex $found 1] [lindex $found 0]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]]} {
          set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
          set found [expr {$pin eq "" ? "" : [clock_latency $pin]}]
          if {$found ne ""} {
            dict lappend spread [lindex $found 1] [lindex $found 0]
          }
        }
      }
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_[0-9]+_flop$} $name]} {
      continue
    }
    set found [clock_latency [sta::find_pin $name/CLK]]
    if {$found eq ""} {
      continue
    }
    lassign $found latency clock
    set sorted [lsort -real [dict get $spread $clock]]
    set earliest [lindex $sorted 0]
    set latest [lindex $sorted end]
    set clock_pin [$inst findITerm CLK]
    set leaf [[driver_of [$clock_pin getNet]] getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {$latency >= $latest - 0.02} {
      set excess [expr {$latency - $latest + 0.03}]
      set own [string match clkbuf_${name}_* [$leaf getName]]
      set removed 0
      while {$own && $removed < int(ceil($excess / 0.06))} {
        set input [[$leaf findITerm A] getNet]
        set previous [[driver_of $input] getInst]
        if {![regexp "^clkbuf_${name}_(delay|trim)" [$previous getName]]} {
          break
        }
        [$leaf findITerm A] disconnect
        [$leaf findITerm A] connect [[$previous findITerm A] getNet]
        odb::dbInst_destroy $previous
        odb::dbNet_destroy $input
        incr removed
      }
      set target [expr {$removed ? "NULL" : [nearest_leaf $block $inst $clock $earliest $latest]}]
      if {$removed} {
        puts [format "eco: spare %s at %.3f ns, latest other sink %.3f ns: small buffers taken out, %d" \
          $name $latency $latest $removed]
      } elseif {$target eq "NULL"} {
        set input [[$leaf findITerm A] getNet]
        if {![string match clkbuf_${name}_* [$leaf getName]] && [llength [$input getITerms]] <= 8} {
          $clock_pin disconnect
          $clock_pin connect $input
          puts [format "eco: spare %s at %.3f ns, latest other sink %.3f ns: no leaf within 300 um fits, moved to the input of %s" \
            $name $latency $latest [$input getName]]
        } else {
          puts [format "eco: spare %s at %.3f ns, latest other sink %.3f ns: no leaf within 300 um fits, left" \
            $name $latency $latest]
        }
      } else {
        $clock_pin disconnect
        $clock_pin connect [[$target findITerm X] getNet]
        # A line of the spare's own that now drives nothing is taken out back to its trunk.
        while {[string match clkbuf_${name}_* [$leaf getName]]} {
          set output [[$leaf findITerm X] getNet]
          if {[llength [$output getITerms]] > 1} {
            break
          }
          set input [[$leaf findITerm A] getNet]
          odb::dbInst_destroy $leaf
          odb::dbNet_destroy $output
          set driver [driver_of $input]
          if {$driver eq "NULL"} {
            break
          }
          set leaf [$driver getInst]
        }
        puts [format "eco: spare %s at %.3f ns, latest other sink %.3f ns: moved to leaf %s" \
          $name $latency $latest [$target getName]]
      }
      incr moved
    } elseif {$latency <= $earliest + 0.02} {
      set net [$clock_pin getNet]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] ${name}_delay_$round]
      set output [odb::dbNet_create $block ${name}_delay_${round}_out]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $output
      $clock_pin disconnect
      $clock_pin connect $output
      $buffer setLocation {*}[$inst getLocation]
      $buffer setPlacementStatus PLACED
      puts [format "eco: spare %s at %.3f ns, earliest other sink %.3f ns: a small buffer put in front" \
        $name $latency $earliest]
      incr moved
    }
    $inst setDoNotTouch $held
  }
  puts "eco: $moved spare flops moved inside their trees' spreads"
}

proc repair_round {block round} {
  set cells_before [cell_state $block]
  set nets_before [net_state $block]

  global_route -start_incremental
  spare_trim $block $round
  upsize_slow_drivers $block
  set sinks {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![$inst isDoNotTouch] && [clock_sink $inst]} {
      $inst setDoNotTouch 1
      lappend sinks $inst
    }
  }
  # A cloned gate takes some of its loads along, and OpenROAD stops with ODB-0370 when one of
  # them is a held clock sink (run l32, at a scan input of a term register).
  repair_timing -setup -repair_tns 100 -setup_margin 0.15 -skip_buffer_removal -skip_buffering -skip_gate_cloning
  remove_strung_rebuffers $block
  repair_hold -hold_margin 0.05
  foreach inst $sinks {
    $inst setDoNotTouch 0
  }

  set fresh_cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
      lappend fresh_cells $inst
    }
  }
  clear_decaps $block $fresh_cells

  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set fresh [expr {![dict exists $cells_before $name] \
      || [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]}]
    if {!$fresh && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set cells_after [cell_state $block]
  set touched [dict create]
  dict for {name pins} [net_state $block] {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
      dict set touched $name 1
    }
  }
  set changed 0
  dict for {name state} $cells_after {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
      incr changed
      foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
          dict set touched [[$iterm getNet] getName] 1
        }
      }
    }
  }
  set nets {}
  foreach name [dict keys $touched] {
    lappend nets [$block findNet $name]
  }
  route_again $block $nets "round $round, $changed new, resized or moved cells, [llength $nets] nets changed"
  check_delay_chains $block
  check_port_registers $block
}

# ANTENNAS
# Rerouted nets can break the antenna ratio again. Diodes go in after each reroute, with the
# lane and launch nets released from dont_touch meanwhile, until the checker finds none or five
# passes have run. The diodes' nets keep their guides and are routed again whole.
# The checker leaves out a cell's own Metal1 on the input pin, worth a ratio of up to 4, and
# -ratio_margin does not reach the cumulative ratio, the only one the kit gives the metals. In
# run l14 a flop's CLK pin read 198.5 here and 200.1 in the kit's deck. The passes therefore
# judge the metals at 95% of the limit, and the limit is restored for the final count.
proc repair_routed_antennas {block round} {
  set metal_rules {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer hasDefaultAntennaRule] && [[$layer getDefaultAntennaRule] getCAR] > 0} {
      set rule [$layer getDefaultAntennaRule]
      lappend metal_rules $rule [$rule getCAR]
      $rule setCAR [expr { [$rule getCAR] * 0.95 }]
    }
  }
  for {set pass 1} {$pass <= 5} {incr pass} {
    set violations [check_antennas -report_file $::reports/${round}_antennas_margin.rpt]
    puts "eco: round $round antenna pass $pass, $violations nets over 95% of the ratio"
    if {!$violations} {
      break
    }
    set held_nets {}
    foreach net [$block getNets] {
      if {[$net isDoNotTouch]} {
        lappend held_nets $net
        $net setDoNotTouch 0
      }
    }
    set cells_before [dict create]
    foreach inst [$block getInsts] {
      dict set cells_before [$inst getName] 1
    }
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
    foreach net $held_nets {
      $net setDoNotTouch 1
    }
    set held {}
    foreach inst [$block getInsts] {
      if {[$inst isDoNotTouch]} {
        lappend held $inst
        $inst setDoNotTouch 0
      }
    }
    global_connect
    foreach inst $held {
      $inst setDoNotTouch 1
    }
    set nets {}
    foreach inst [$block getInsts] {
      if {[dict exists $cells_before [$inst getName]]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
          lappend nets [$iterm getNet]
        }
      }
    }
    route_again $block $nets "round $round antenna pass $pass, [llength $nets] nets with new diodes" 0
  }
  foreach {rule limit} $metal_rules {
    $rule setCAR $limit
  }
  set violations [check_antennas -report_file $::reports/${round}_antennas.rpt]
  puts "eco: round $round, $violations nets over the antenna ratio"
}

set round [file rootname [file tail $::env(STAGE_OUT)]]
set drc_report $reports/${round}_drc.rpt
repair_round $block $round
repair_routed_antennas $block $round
check_delay_chains $block
check_port_registers $block
write_db $::env(STAGE_OUT)

# A routed database with markers is kept for diagnosis under another name, and the stage fails.
set file [open $drc_report]
set markers [regexp -all -line {^\s*violation type:} [read $file]]
close $file
puts "eco: $markers router markers"
if {$markers} {
  file rename -force $::env(STAGE_OUT) $reports/${round}_markers.odb
  error "eco: $markers router markers remain"
}

# REPORT
read_sdc constraints/kultarr_fcm_func.sdc
load_extracted_parasitics [file rootname $::env(STAGE_OUT)]
report_corners $round
report_check_types -max_slew -max_capacitance -max_fanout -violators

# CLOCK SINK SLEW
# Sign-off judges clock pins at the typical corner, which the flow does not load. The worst
# clock pins at the slow corner are listed for reading; in run l15 a pin at 0.197 ns here read
# 154 ps at the typical corner.
set sink_slews {}
foreach pin [all_registers -clock_pins] {
  lappend sink_slews [list [get_property $pin slew_max] [get_full_name $pin]]
}
foreach row [lrange [lsort -real -decreasing -index 0 $sink_slews] 0 4] {
  puts [format "eco: clock pin slew %.3f ns at the slow corner, %s" {*}$row]
}
