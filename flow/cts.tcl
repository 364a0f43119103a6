read_db $::env(STAGE_IN)
source flow/common.tcl
source flow/timing_report.tcl
read_sdc constraints/kultarr_fcm_func.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set_dont_use [get_lib_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}]

# The tree builder cannot join a clock pin of a dont_touch register, nor repair a buffer tree in
# front of one (RSZ-3006), so the port registers held since placement are released until the
# tree is built. They already have the largest size of their family.
foreach inst [$block getInsts] {
  if {[string match u_core.u_rx_capture.capture_q* [$inst getName]] || [string match u_core.u_passthrough.launch_q* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}

# NETLIST HELPERS
proc um {value} {
  return [expr {round($value * $::dbu)}]
}

# The core-side pin of the input pad behind a port, found by the pad instance and the pin name.
proc pad_p2c_pin {port} {
  foreach iterm [[[$::block findBTerm $port] getNet] getITerms] {
    set p2c [[$iterm getInst] findITerm p2c]
    if {$p2c ne "NULL"} {
      return $p2c
    }
  }
  error "cts: no input pad behind port $port"
}

proc pad_p2c_net {port} {
  return [[pad_p2c_pin $port] getNet]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc location_of {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# A clock buffer placed at (x, y) in microns, reading input_net. Legalized later.
proc clock_buffer {name master x y input_net} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  [$inst findITerm A] connect $input_net
  # The net takes a name of its own, since a netlist in which a cell and a net
  # share a name cannot be read back by Yosys.
  set net [odb::dbNet_create $::block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {[um $x] - $width / 2}] [um $y]
  $inst setPlacementStatus PLACED
  return $net
}

proc centroid {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [location_of $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $iterms]
  return [list [expr {$sum_x / $count / $::dbu}] [expr {$sum_y / $count / $::dbu}]]
}

proc macro_box {suffix} {
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*.$suffix.u_macro" [$inst getName]]} {
      set box [$inst getBBox]
      return [list [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}] \
        [expr {[$box xMax] / double($::dbu)}] [expr {[$box yMax] / double($::dbu)}]]
    }
  }
  error "cts: no macro $suffix"
}

# Moves each sink from the pad net to its tap net.
proc hang_sinks {taps assignment} {
  dict for {tap sinks} $assignment {
    set net [dict get $taps $tap]
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $net
    }
    puts [format "cts: tap %-14s %5d sinks" $tap [llength $sinks]]
  }
}

# FLOORPLAN FIGURES
# Everything below is in microns.
set core_west [expr {[$core xMin] / double($dbu)}]
set core_east [expr {[$core xMax] / double($dbu)}]
set core_south [expr {[$core yMin] / double($dbu)}]
set core_north [expr {[$core yMax] / double($dbu)}]
set core_middle_x [expr {($core_west + $core_east) / 2}]

lassign [macro_box u_count_words1] - words1_bottom - -
lassign [macro_box u_count_frames1] - - - frames1_top
lassign [macro_box u_count_words0] - words0_bottom - -
lassign [macro_box u_count_frames0] frames0_west north_bottom - frames0_top
lassign [macro_box u_flow_tags] tags_west tags_bottom - south_top
lassign [macro_box u_flow_frames] - flow_frames_bottom - -
lassign [macro_box u_flow_words] - - - flow_words_top
set macro_west [expr {min($frames0_west, $tags_west)}]

set bank1_y [expr {($frames1_top + $words1_bottom) / 2}]
set bank0_y [expr {($frames0_top + $words0_bottom) / 2}]
set flow_y [expr {($flow_words_top + $flow_frames_bottom) / 2}]
set middle_y [expr {($south_top + $north_bottom) / 2}]

# SPARE FLOPS OUT OF THE TREES
# The spare flops take no part in the tree build or the tap balance. Each is hung on a leaf buffer
# of its own clock once the trees are done.
set spare_clocks [dict create]
foreach inst [$block getInsts] {
  if {![string match spare_*_flop [$inst getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  foreach port {rxclk core_clk sclk} {
    if {[$clock_pin getNet] eq [pad_p2c_net $port]} {
      dict set spare_clocks [$inst getName] $port
    }
  }
  if {![dict exists $spare_clocks [$inst getName]]} {
    error "cts: spare flop [$inst getName] is on no clock pad net"
  }
  $clock_pin disconnect
}
puts "cts: [dict size $spare_clocks] spare flops held out of the trees"

# HIGH-FANOUT NETS
# Synthesis left one tie cell for all 1288 tied SRAM pins, and scan_en drives every scan flop.
# Placement repair skips both, the first as a constant and the second because the functional
# constraints hold it by case analysis. Each tied pin gets its own tie cell, and scan_en gets a
# buffer tree while its case analysis is lifted in this session only.
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
read_sdc constraints/kultarr_fcm_func.sdc
detailed_placement

# RXCLK TRUNK
# The receive clock enters at the west pad in the middle band. The root buffer sits at the core
# edge beside the pad. A west tap feeds the capture registers and the aligner and FIFO write side,
# and a trunk across the middle band feeds an east tap for the txclk inverter and the rest of the
# east side. The launch registers and the middle stage beside them stand in one column along the
# east edge and get a tap of their own, so that the tree builder balances them alone. Repeaters
# stand at most 300 um apart.
set rxclk_net [pad_p2c_net rxclk]
set rxclk_sinks [loads_of $rxclk_net]
lassign [location_of [pad_p2c_pin rxclk]] - pad_y
set rxclk_y [expr {$pad_y / double($dbu)}]
set west_sinks {}
set east_sinks {}
foreach iterm $rxclk_sinks {
  lassign [location_of $iterm] x
  if {$x < [um $core_middle_x]} {
    lappend west_sinks $iterm
  } else {
    lappend east_sinks $iterm
  }
}

set launch_sinks {}
set other_sinks {}
foreach iterm $east_sinks {
  if {[regexp {^u_core\.u_passthrough\.(launch|middle)_q} [[$iterm getInst] getName]]} {
    lappend launch_sinks $iterm
  } else {
    lappend other_sinks $iterm
  }
}
set east_sinks $other_sinks

set root [clock_buffer rxclk_root sg13g2_buf_16 [expr {$core_west + 10}] $rxclk_y $rxclk_net]
lassign [centroid $west_sinks] west_x west_y
lassign [centroid $east_sinks] east_x east_y
set rxclk_taps [dict create]
dict set rxclk_taps rxclk_west [clock_buffer rxclk_west sg13g2_buf_16 $west_x $west_y $root]

set span [expr {$east_x - $core_west - 10}]
set repeaters [expr {int(ceil($span / 300.0)) - 1}]
set trunk $root
for {set index 1} {$index <= $repeaters} {incr index} {
  set x [expr {$core_west + 10 + $span * $index / ($repeaters + 1)}]
  set trunk [clock_buffer rxclk_trunk$index sg13g2_buf_16 $x $rxclk_y $trunk]
}
dict set rxclk_taps rxclk_east [clock_buffer rxclk_east sg13g2_buf_16 $east_x $east_y $trunk]
lassign [centroid $launch_sinks] launch_x launch_y
dict set rxclk_taps rxclk_launch [clock_buffer rxclk_launch sg13g2_buf_16 $launch_x $launch_y $trunk]
hang_sinks $rxclk_taps [dict create rxclk_west $west_sinks rxclk_east $east_sinks rxclk_launch $launch_sinks]

# CORE TRUNK
# The core clock enters at the north pad, above the count macros. The trunk runs down the west
# strip just outside the macros, with a branch into each macro channel and two into the middle
# band. The clock gates have a branch of their own.
set core_net [pad_p2c_net core_clk]
set core_sinks [loads_of $core_net]
set trunk_x [expr {$macro_west - 20}]

set branches [dict create bank1 {} bank0 {} middle_west {} middle_east {} gates {} flow {}]
foreach iterm $core_sinks {
  set inst [$iterm getInst]
  set name [$inst getName]
  lassign [location_of $iterm] x y
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    set branch gates
  } elseif {[string match *.u_count_frames1.* $name] || [string match *.u_count_words1.* $name]} {
    set branch bank1
  } elseif {[string match *.u_count_frames0.* $name] || [string match *.u_count_words0.* $name]} {
    set branch bank0
  } elseif {[string match *.u_flow_frames.* $name] || [string match *.u_flow_words.* $name]} {
    set branch flow
  } elseif {$y >= $north_bottom} {
    set branch [expr {abs($y - $bank1_y) < abs($y - $bank0_y) ? "bank1" : "bank0"}]
  } elseif {$y < $south_top && ![string match *.u_flow_tags.* $name]} {
    set branch flow
  } else {
    set branch [expr {$x < $core_middle_x ? "middle_west" : "middle_east"}]
  }
  dict lappend branches $branch $iterm
}

# Repeaters in a straight line from one point to another, at most spacing apart, ending with one
# at the far point. Returns the last repeater's output net.
proc repeater_line {prefix from_x from_y to_x to_y spacing input} {
  set length [expr {hypot($to_x - $from_x, $to_y - $from_y)}]
  set count [expr {max(1, int(ceil($length / $spacing)))}]
  set net $input
  for {set step 1} {$step <= $count} {incr step} {
    set x [expr {$from_x + ($to_x - $from_x) * $step / $count}]
    set y [expr {$from_y + ($to_y - $from_y) * $step / $count}]
    set net [clock_buffer $prefix$step sg13g2_buf_16 $x $y $net]
  }
  return $net
}

# The gates' own branch leaves the root and runs straight to them, because every gate adds its
# own delay and a tree of 72 registers, and the gated registers are most of the domain. The trunk
# stops at each branch height. Repeaters on both stand at most 600 um apart.
set root_y [expr {$core_north - 10}]
set core_taps [dict create]
set root [clock_buffer core_root sg13g2_buf_16 $trunk_x $root_y $core_net]

lassign [centroid [dict get $branches gates]] gates_x gates_y
set line [repeater_line core_gates_line $trunk_x $root_y $gates_x $gates_y 600.0 $root]
dict set core_taps gates [clock_buffer core_gates sg13g2_buf_16 $gates_x $gates_y $line]

set stops [list [list $bank1_y {bank1}] [list $bank0_y {bank0}] [list $middle_y {middle_west middle_east}] \
  [list $flow_y {flow}]]
set trunk $root
set previous_y $root_y
set index 0
foreach stop $stops {
  lassign $stop stop_y names
  incr index
  set trunk [repeater_line core_trunk${index}_ $trunk_x $previous_y $trunk_x $stop_y 600.0 $trunk]
  foreach name $names {
    if {![llength [dict get $branches $name]]} {
      continue
    }
    lassign [centroid [dict get $branches $name]] x y
    dict set core_taps $name [clock_buffer core_$name sg13g2_buf_16 $x $y $trunk]
  }
  set previous_y $stop_y
}
hang_sinks $core_taps [dict filter $branches script {name sinks} {llength $sinks}]

# LEAF TREES
# The tree builder works below the taps only, on each tap net and on every net behind a clock
# gate or inverter that the taps reach. The SPI clock is small and gets a plain tree from its pad.
set tree_nets [concat [dict values $rxclk_taps] [dict values $core_taps] [list [pad_p2c_net sclk]]]
set pending $tree_nets
while {[llength $pending]} {
  set next {}
  foreach net $pending {
    foreach iterm [loads_of $net] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {^sg13g2_(slgcp|lgcp|inv)_} $master]} {
        set output [output_of [$iterm getInst]]
        if {$output ne "NULL" && [$output getNet] ne "NULL" && [$output getNet] ni $tree_nets} {
          lappend tree_nets [$output getNet]
          lappend next [$output getNet]
        }
      }
    }
  }
  set pending $next
}
set tree_names {}
foreach net $tree_nets {
  lappend tree_names [$net getName]
}
puts "cts: trees on [llength $tree_names] nets"

# The txclk inverter is a sink of the east tap, not a tree root.
set txclk_net [[[$block findInst u_core.u_passthrough.u_txclk_invert.u_cell] findITerm Y] getNet]
set tree_names [lsearch -all -inline -not -exact $tree_names [$txclk_net getName]]

estimate_parasitics -placement
# The tree builder splits the net list at spaces, so the names go in as one plain string. Leaf
# clusters hold 7 sinks, one under the fanout limit, so that a spare flop can join any leaf later.
clock_tree_synthesis -clk_nets [join $tree_names " "] \
  -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable -sink_clustering_size 7 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 200 -apply_ndr none -dont_use_dummy_load -repair_clock_nets

detailed_placement
check_placement -verbose

# PROPAGATED CLOCKS
set ::clock_tree_built 1
read_sdc constraints/kultarr_fcm_func.sdc
estimate_parasitics -placement

# TAP BALANCE
# Each tap's registers are timed at the slow corner, and buffers are put ahead of every tap that
# is early against the latest tap of its clock, until none is early by more than 60% of one
# buffer's delay. A tighter bound would let each tap overshoot and the taps chase each other.
set buffer_step 0.128
proc tap_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set next {}
    foreach current $pending {
      foreach iterm [loads_of $current] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || ([$master isSequential] && ![string match sg13g2_*lgcp* [$master getName]])} {
          lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
        } else {
          set output [output_of $inst]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set pending $next
  }
  return $sinks
}

proc late_arrival {name} {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    return ""
  }
  set arrival [get_property $pin arrival_max_rise]
  return [expr {$arrival eq "" ? "" : $arrival}]
}

proc mean_latency {names} {
  set sum 0.0
  set count 0
  foreach name $names {
    set arrival [late_arrival $name]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {!$count} {
    error "cts: no clock arrival at any of [llength $names] sinks, [lindex $names 0] first"
  }
  return [expr {$sum / $count}]
}

proc balance {clock taps} {
  set sinks [dict create]
  dict for {tap net} $taps {
    dict set sinks $tap [tap_sinks $net]
  }
  for {set round 1} {$round <= 16} {incr round} {
    estimate_parasitics -placement
    set latencies [dict create]
    dict for {tap names} $sinks {
      dict set latencies $tap [mean_latency $names]
    }
    set latest [tcl::mathfunc::max {*}[dict values $latencies]]
    set early {}
    dict for {tap latency} $latencies {
      puts [format "cts: %s round %d  %-14s mean %.3f ns" $clock $round $tap $latency]
      if {$latest - $latency > 0.6 * $::buffer_step} {
        lappend early $tap
      }
    }
    if {![llength $early]} {
      return
    }
    foreach tap $early {
      set tap_inst [[driver_of [dict get $taps $tap]] getInst]
      set input [$tap_inst findITerm A]
      lassign [location_of $input] x y
      set count [expr {max(1, round(($latest - [dict get $latencies $tap]) / $::buffer_step))}]
      for {set step 1} {$step <= $count} {incr step} {
        insert_buffer -buffer_cell sg13g2_buf_4 -net [[$input getNet] getName] -load_pins [list "[$tap_inst getName]/A"] \
          -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]] \
          -buffer_name ${tap}_delay${round}_$step -net_name ${tap}_delay${round}_${step}_out
      }
    }
  }
  puts "cts: $clock taps still apart after 16 rounds"
}
balance rxclk $rxclk_taps
balance core $core_taps

# MACRO CLOCKS
# The tree builder puts the SRAMs on a shallow tree of their own, which reached them up to 0.6 ns
# ahead of the latest register at the slow corner and set the core skew. Buffers ahead of each
# macro's clock pins bring it to within 0.42 ns of the latest register. The macros are left early
# by that much, because their read paths are the longer ones.
estimate_parasitics -placement
set register_latest 0.0
foreach pin [all_registers -clock_pins -clock core] {
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} {
    set arrival [late_arrival [get_full_name $pin]]
    if {$arrival ne "" && $arrival > $register_latest} {
      set register_latest $arrival
    }
  }
}
puts [format "cts: core registers latest %.3f ns" $register_latest]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set pins [list $name/A_CLK $name/B_CLK]
  if {[$inst findITerm B_CLK] eq "NULL"} {
    set pins [list $name/A_CLK]
  }
  set arrival [late_arrival $name/A_CLK]
  set count [expr {int(ceil(($register_latest - 0.42 - $arrival) / $buffer_step))}]
  puts [format "cts: %s clock %.3f ns, %d buffers" $name $arrival [expr {max(0, $count)}]]
  lassign [location_of [$inst findITerm A_CLK]] x y
  for {set step 1} {$step <= $count} {incr step} {
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_full_name [get_nets -of_objects $name/A_CLK]] -load_pins $pins \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name [string map {. _} $name]_clock_delay$step -net_name [string map {. _} $name]_clock_delay${step}_out
  }
}

# RECEIVE LATENCY
# With an ideal clock the receive lanes miss setup by about 2 ns at the slow corner, since the pad
# and the lane chain take that much longer than the 3.0 ns of valid data before the edge. The
# capture clock is therefore held back to 2.5 ns by buffers ahead of the rxclk root, which moves
# every rxclk register alike and keeps receive hold within the lane chain's margin.
set capture_pins {}
foreach inst [$block getInsts] {
  if {[string match u_core.u_rx_capture.capture_q* [$inst getName]]} {
    lappend capture_pins "[$inst getName]/CLK"
  }
}
set root_inst [$block findInst rxclk_root]
for {set round 1} {$round <= 16} {incr round} {
  estimate_parasitics -placement
  set capture_latency [mean_latency $capture_pins]
  puts [format "cts: rxclk round %d  capture registers mean %.3f ns" $round $capture_latency]
  if {$capture_latency >= 2.45} {
    break
  }
  set count [expr {max(1, round((2.5 - $capture_latency) / $buffer_step))}]
  lassign [location_of [$root_inst findITerm A]] x y
  for {set step 1} {$step <= $count} {incr step} {
    insert_buffer -buffer_cell sg13g2_buf_4 -net [[[$root_inst findITerm A] getNet] getName] -load_pins [list rxclk_root/A] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name rxclk_delay${round}_$step -net_name rxclk_delay${round}_${step}_out
  }
}
detailed_placement

# SPARE FLOPS ON LEAVES
# A leaf is a buffer with only buffers between it and the pad, so no clock gate or inverter. It may
# drive no port register, macro or clock gate, and must have a load to spare under the fanout limit
# of 8. Each spare flop goes on the nearest such leaf within 300 um whose registers arrive at least
# 50 ps after the earliest sink of the clock and 80 ps before the latest at the slow corner. The
# placement estimates overstate the tree's long wires against the extraction (in run l20 a spare on
# a late leaf came out 0.8 ps after every core register at the route stage), hence the margins.
# Only the slow and fast corners are loaded here, and clock slews at the typical corner run about
# 22% under the slow ones (0.176 ns against 137.75 ps on the worst pin in l16), so a leaf must slew
# under 0.150 ns at the slow corner before the spare and 0.160 ns with it. The typical corner is
# checked against its own bound after the stage.
proc register_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[$master isSequential] && ![string match sg13g2_*lgcp* [$master getName]]}]
}

# Buffers reached from the pad through buffers alone, as leaves that may take a spare and as trunk
# nets that drive buffers only. The receive clock offers only its own trunk and west and east taps,
# where one more load moves every register below alike, so that the lanes stay matched.
proc ungated_tree {port} {
  set leaves {}
  set trunks [list [pad_p2c_net $port]]
  set pending [list [pad_p2c_net $port]]
  while {[llength $pending]} {
    set next {}
    foreach net $pending {
      foreach iterm [loads_of $net] {
        set inst [$iterm getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
          continue
        }
        set output [[output_of $inst] getNet]
        set registers 0
        set buffers 0
        set unfit 0
        foreach load [loads_of $output] {
          set name [[$load getInst] getName]
          if {[register_sink $load]} {
            incr registers
            if {[regexp {^u_core\.u_(rx_capture\.capture|passthrough\.(launch|middle))_q} $name]} {
              set unfit 1
            }
          } elseif {[string match sg13g2_buf_* [[[$load getInst] getMaster] getName]]} {
            incr buffers
          } else {
            set unfit 1
          }
        }
        if {$registers && !$unfit} {
          lappend leaves $inst
        } elseif {!$registers && !$unfit && $buffers && ($port ne "rxclk" || [regexp {^rxclk_(root|trunk|west|east)} [$output getName]])} {
          lappend trunks $output
        }
        lappend next $output
      }
    }
    set pending $next
  }
  return [list $leaves $trunks]
}

# Latency of a sink from its clock edge. The SPI registers behind the clock inverter see the falling
# edge, so their rising arrival holds half a period on top.
proc sink_latency {port name} {
  set half_period [dict get {rxclk 9.41175 core_clk 4.16665 sclk 25.0} $port]
  return [expr {fmod([late_arrival $name], $half_period)}]
}

proc clock_spread {port} {
  set clock [dict get {rxclk rxclk core_clk core sclk sclk} $port]
  set arrivals {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    set name [get_full_name $pin]
    if {![string match spare_* $name] && [late_arrival $name] ne ""} {
      lappend arrivals [sink_latency $port $name]
    }
  }
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set found [get_property [get_pins [$inst getName]/A_CLK] clocks]
      if {[llength $found] && [get_full_name [lindex $found 0]] eq $clock} {
        lappend arrivals [sink_latency $port [$inst getName]/A_CLK]
      }
    }
  }
  set sorted [lsort -real $arrivals]
  return [list [lindex $sorted 0] [lindex $sorted end] [lindex $sorted [expr {[llength $sorted] / 2}]]]
}

proc leaf_slew {leaf} {
  set worst 0.0
  foreach iterm [loads_of [[output_of $leaf] getNet]] {
    set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
    set worst [expr {max($worst, $slew)}]
  }
  return $worst
}

# A leaf or line with no L-shaped path to the spare clear of the macros would be routed round a
# macro, and a line's buffers follow the clear path. Cells stand inside a 20 um halo along the
# channels, so the macro outlines alone are the obstacles. In the first routed run of
# this scheme a spare 270 um from its leaf across a count macro got 1013 um of wire and 171 ps of
# clock slew at the typical corner.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc segment_clear {x_1 y_1 x_2 y_2} {
  foreach box $::macro_boxes {
    lassign $box x_low y_low x_high y_high
    if {min($x_1, $x_2) < $x_high && max($x_1, $x_2) > $x_low && min($y_1, $y_2) < $y_high && max($y_1, $y_2) > $y_low} {
      return 0
    }
  }
  return 1
}

# The corner of an L-shaped path from one pin to another that passes no macro, or none.
proc clear_corner {iterm_a iterm_b} {
  lassign [location_of $iterm_a] x_a y_a
  lassign [location_of $iterm_b] x_b y_b
  foreach {x_c y_c} [list $x_b $y_a $x_a $y_b] {
    if {[segment_clear $x_a $y_a $x_c $y_c] && [segment_clear $x_c $y_c $x_b $y_b]} {
      return [list $x_c $y_c]
    }
  }
  return {}
}

proc across_macro {iterm_a iterm_b} {
  return [expr {![llength [clear_corner $iterm_a $iterm_b]]}]
}

proc distance_um {iterm_a iterm_b} {
  lassign [location_of $iterm_a] x_a y_a
  lassign [location_of $iterm_b] x_b y_b
  return [expr {(abs($x_a - $x_b) + abs($y_a - $y_b)) / double($::dbu)}]
}

estimate_parasitics -placement
set spare_spread [dict create]
foreach port {rxclk core_clk sclk} {
  lassign [clock_spread $port] earliest latest median
  dict set spare_spread $port [list $earliest $latest $median]
  puts [format "cts: %s sinks from %.3f to %.3f ns at the slow corner, spares left out" $port $earliest $latest]
  lassign [ungated_tree $port] leaves trunks
  set candidates {}
  set late_candidates {}
  foreach leaf $leaves {
    set names {}
    foreach iterm [loads_of [[output_of $leaf] getNet]] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set arrival [mean_latency $names]
    if {$arrival > $earliest + 0.05 && $arrival < $latest - 0.08 && [leaf_slew $leaf] < 0.150} {
      lappend candidates $leaf
    }
    if {$arrival > $earliest + 0.02 && $arrival < $latest - 0.02 && [leaf_slew $leaf] < 0.150} {
      lappend late_candidates $leaf
    }
  }
  puts "cts: $port has [llength $candidates] leaves open to spares and [llength $trunks] trunk nets"
  dict set spare_candidates $port $candidates
  dict set spare_late_candidates $port $late_candidates
  dict set spare_trunks $port $trunks
}

# Spares go on one at a time, and a leaf that then slews too much, or brings its spare within 40 ps
# of the earliest sink or 60 ps of the latest, refuses it.
set spare_leaf [dict create]
set refused [dict create]
for {set round 1} {$round <= 8} {incr round} {
  foreach name [lsort -dictionary [dict keys $spare_clocks]] {
    if {[dict exists $spare_leaf $name]} {
      continue
    }
    set clock_pin [[$block findInst $name] findITerm CLK]
    set best NULL
    set best_distance 300.0
    foreach leaf [dict get $spare_candidates [dict get $spare_clocks $name]] {
      if {[dict exists $refused $name [$leaf getName]] || [llength [loads_of [[output_of $leaf] getNet]]] >= 8} {
        continue
      }
      set distance [distance_um $clock_pin [$leaf findITerm X]]
      if {$distance < $best_distance && ![across_macro $clock_pin [$leaf findITerm X]]} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best ne "NULL"} {
      $clock_pin connect [[output_of $best] getNet]
      dict set spare_leaf $name $best
    }
  }

  estimate_parasitics -placement
  set moved 0
  foreach name [lsort -dictionary [dict keys $spare_leaf]] {
    set leaf [dict get $spare_leaf $name]
    set port [dict get $spare_clocks $name]
    lassign [dict get $spare_spread $port] earliest latest median
    set latency [sink_latency $port $name/CLK]
    if {[leaf_slew $leaf] > 0.160 || $latency <= $earliest + 0.04 || $latency >= $latest - 0.06} {
      [[$block findInst $name] findITerm CLK] disconnect
      dict set refused $name [$leaf getName] 1
      dict unset spare_leaf $name
      incr moved
    }
  }
  puts "cts: spare round $round, $moved spares moved for slew or spread"
  if {!$moved} {
    break
  }
}

# SPARE LEAVES OF THEIR OWN
# A spare with no such leaf within 300 um, as beside the receive capture and launch registers, whose
# leaves must stay alike, gets a leaf of its own: a line of buffers from a trunk net of its clock,
# the first beside that net's driver so that the trunk only sees one more input, then at most 250
# um apart up to the spare. Small buffers go in at the spare until it arrives 40 ps after the
# earliest sink. The line must then arrive in the first half of the spread, because a line reads
# later against the tree on the extraction than on the estimates (0.029 ns after the latest rxclk
# register in run l20, 0.12 ns before it on the estimates). The nearest twenty trunk nets are
# tried in turn.
proc spare_line {name port trunk} {
  set clock_pin [[$::block findInst $name] findITerm CLK]
  set driver [driver_of $trunk]
  lassign [location_of $driver] from_x from_y
  lassign [clear_corner $driver $clock_pin] corner_x corner_y
  lassign [location_of $clock_pin] to_x to_y
  set points {}
  foreach value [list $from_x $from_y $corner_x $corner_y $to_x $to_y] {
    lappend points [expr {$value / double($::dbu)}]
  }
  lassign $points from_x from_y corner_x corner_y to_x to_y
  set first [expr {abs($corner_x - $from_x) + abs($corner_y - $from_y)}]
  set second [expr {abs($to_x - $corner_x) + abs($to_y - $corner_y)}]
  set steps [expr {max(1, int(ceil(($first + $second) / 250.0)))}]
  set net $trunk
  set cells {}
  for {set step 0} {$step <= $steps} {incr step} {
    set along [expr {($first + $second) * $step / $steps}]
    if {$along <= $first && $first > 0} {
      set x [expr {$from_x + ($corner_x - $from_x) * $along / $first}]
      set y [expr {$from_y + ($corner_y - $from_y) * $along / $first}]
    } else {
      set rest [expr {$second > 0 ? ($along - $first) / $second : 1.0}]
      set x [expr {$corner_x + ($to_x - $corner_x) * $rest}]
      set y [expr {$corner_y + ($to_y - $corner_y) * $rest}]
    }
    set net [clock_buffer clkbuf_${name}_$step sg13g2_buf_8 $x $y $net]
    lappend cells [[driver_of $net] getInst]
  }
  $clock_pin connect $net

  lassign [dict get $::spare_spread $port] earliest latest
  for {set extra 1} {$extra <= 17} {incr extra} {
    estimate_parasitics -placement
    set latency [sink_latency $port $name/CLK]
    if {$latency > $earliest + 0.04 || $extra == 17} {
      break
    }
    set leaf [[driver_of $net] getInst]
    set input [[$leaf findITerm A] getNet]
    set added [clock_buffer clkbuf_${name}_delay$extra sg13g2_buf_1 $to_x $to_y $input]
    lappend cells [[driver_of $added] getInst]
    [$leaf findITerm A] disconnect
    [$leaf findITerm A] connect $added
  }
  return [list $cells $latency]
}

proc remove_line {name cells} {
  [[$::block findInst $name] findITerm CLK] disconnect
  foreach inst $cells {
    set output [[output_of $inst] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
}

set own_leaves 0
foreach name [lsort -dictionary [dict keys $spare_clocks]] {
  if {[dict exists $spare_leaf $name]} {
    continue
  }
  set port [dict get $spare_clocks $name]
  lassign [dict get $spare_spread $port] earliest latest median
  set highest [expr {$earliest + 0.5 * ($latest - $earliest)}]
  set clock_pin [[$block findInst $name] findITerm CLK]
  set trunks {}
  foreach net [dict get $spare_trunks $port] {
    set driver [driver_of $net]
    if {$driver ne "NULL" && [llength [loads_of $net]] < 7 && ![across_macro $clock_pin $driver]} {
      lappend trunks [list [distance_um $clock_pin $driver] $net]
    }
  }
  # The first line in the first half of the spread is kept. Failing that, the earliest line that
  # stays 20 ps before the latest sink is built again, and the clock report judges it on the
  # extraction.
  set placed NULL
  set fallback {}
  foreach item [lrange [lsort -real -index 0 $trunks] 0 19] {
    set trunk [lindex $item 1]
    lassign [spare_line $name $port $trunk] cells latency
    puts [format "cts: spare %s line from %s, %d buffers, %.3f ns" $name [$trunk getName] [llength $cells] $latency]
    if {$latency > $earliest + 0.04 && $latency < $highest} {
      set placed $trunk
      break
    }
    if {$latency > $earliest + 0.04 && $latency < $latest - 0.02 && (![llength $fallback] || $latency < [lindex $fallback 1])} {
      set fallback [list $trunk $latency]
    }
    remove_line $name $cells
  }
  if {$placed eq "NULL" && [llength $fallback]} {
    set placed [lindex $fallback 0]
    lassign [spare_line $name $port $placed] cells latency
    puts [format "cts: spare %s has no line in the first half of the %s spread, the earliest arrives at %.3f ns" \
      $name $port $latency]
  }
  # Last, the nearest leaf within 20 ps of the spread's ends, as the first version of this stage
  # allowed.
  if {$placed eq "NULL"} {
    set best NULL
    set best_distance 300.0
    foreach leaf [dict get $spare_late_candidates $port] {
      set distance [distance_um $clock_pin [$leaf findITerm X]]
      if {[llength [loads_of [[output_of $leaf] getNet]]] < 8 && $distance < $best_distance \
          && ![across_macro $clock_pin [$leaf findITerm X]]} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq "NULL"} {
      error "cts: no line from a trunk and no leaf brings spare flop $name inside the $port spread"
    }
    $clock_pin connect [[output_of $best] getNet]
    dict set spare_leaf $name $best
    puts [format "cts: spare %s has no line inside the %s spread and goes on leaf %s, %.0f um" $name $port \
      [$best getName] $best_distance]
    continue
  }
  dict set spare_leaf $name [[driver_of [$clock_pin getNet]] getInst]
  incr own_leaves
  puts [format "cts: spare %s on a leaf of its own from %s, %d buffers, %.3f ns" $name [$placed getName] \
    [llength $cells] $latency]
}

estimate_parasitics -placement
foreach name [lsort -dictionary [dict keys $spare_leaf]] {
  set leaf [dict get $spare_leaf $name]
  set port [dict get $spare_clocks $name]
  lassign [dict get $spare_spread $port] earliest latest
  set latency [sink_latency $port $name/CLK]
  puts [format "cts: spare %-16s %-8s leaf %-32s %4.0f um, %d loads, slew %.3f ns, latency %.3f ns" $name $port \
    [$leaf getName] [distance_um [[$block findInst $name] findITerm CLK] [$leaf findITerm X]] \
    [llength [loads_of [[output_of $leaf] getNet]]] [leaf_slew $leaf] $latency]
  if {[leaf_slew $leaf] > 0.160 || $latency <= $earliest || $latency >= $latest} {
    error "cts: spare flop $name misses its slew or spread"
  }
}
puts "cts: [dict size $spare_leaf] spare flops on leaves, $own_leaves of them on leaves of their own"

# PORT LANES
# The receive lanes and transmit launch registers must stay alike in every lane, so repair may
# neither buffer their nets nor size their cells. Clock pins were free for the tree builder. The
# launch registers' inputs are held too, because hold repair otherwise stops with RSZ-3009 on
# a net whose only load is dont_touch.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match *.u_delay.* $name]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
  if {[string match u_core.u_rx_capture.capture_q* $name] || [string match u_core.u_passthrough.launch_q* $name]} {
    $inst setDoNotTouch 1
    if {[string match u_core.u_passthrough.launch_q* $name]} {
      [[$inst findITerm Q] getNet] setDoNotTouch 1
      [[$inst findITerm D] getNet] setDoNotTouch 1
    }
  }
}
[$block findInst u_core.u_passthrough.u_txclk_invert.u_cell] setDoNotTouch 1
$txclk_net setDoNotTouch 1

# TIMING REPAIR
# The transmit window is judged one corner at a time, because with both corners loaded the
# generated txclk takes its latency from one and the data from the other. It is left out here.
set_false_path -to [get_ports {txd[*] txk[*]}]
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 100 -setup_margin 0.05

remove_strung_rebuffers $block

repair_hold -hold_margin 0.08
detailed_placement

# Scan shift paths are timed only in the shift mode, so their hold is repaired there.
read_sdc constraints/kultarr_fcm_shift.sdc
estimate_parasitics -placement
repair_hold -hold_margin 0.08
read_sdc constraints/kultarr_fcm_func.sdc

detailed_placement
optimize_mirroring
check_placement -verbose
check_delay_chains $block
check_port_registers $block

# SPARE FLOPS INSIDE THE SPREAD
# Repair and legalization after the spares went on moved them by up to 0.16 ns, and in run l34
# an rxclk spare on a line of its own became the latest sink. A spare on its own line that lies
# within 20 ps of an end loses the last of its small buffers, or gets one more, one at a time.
proc trim_spare {name port earliest latest} {
  set clock_pin [[$::block findInst $name] findITerm CLK]
  for {set step 1} {$step <= 8} {incr step} {
    estimate_parasitics -placement
    set arrival [sink_latency $port $name/CLK]
    set leaf [[driver_of [$clock_pin getNet]] getInst]
    if {![string match clkbuf_${name}_* [$leaf getName]] || \
        ($arrival > $earliest + 0.02 && $arrival < $latest - 0.02)} {
      return
    }
    set input [[$leaf findITerm A] getNet]
    set previous [[driver_of $input] getInst]
    if {$arrival >= $latest - 0.02 && [string match clkbuf_${name}_delay* [$previous getName]]} {
      [$leaf findITerm A] disconnect
      [$leaf findITerm A] connect [[$previous findITerm A] getNet]
      odb::dbInst_destroy $previous
      odb::dbNet_destroy $input
      puts [format "cts: spare %s at %.3f ns, one small buffer taken out" $name $arrival]
    } elseif {$arrival <= $earliest + 0.02} {
      lassign [location_of $clock_pin] x y
      set added [clock_buffer clkbuf_${name}_trim$step sg13g2_buf_1 [expr {$x / double($::dbu)}] \
        [expr {$y / double($::dbu)}] $input]
      [$leaf findITerm A] disconnect
      [$leaf findITerm A] connect $added
      puts [format "cts: spare %s at %.3f ns, one small buffer added" $name $arrival]
    } else {
      return
    }
  }
}

estimate_parasitics -placement
foreach port {rxclk core_clk sclk} {
  lassign [clock_spread $port] earliest latest
  foreach name [lsort -dictionary [dict keys $spare_clocks]] {
    if {[dict get $spare_clocks $name] eq $port} {
      trim_spare $name $port $earliest $latest
    }
  }
}
detailed_placement
check_placement -verbose

estimate_parasitics -placement
foreach port {rxclk core_clk sclk} {
  lassign [clock_spread $port] earliest latest
  set spare_earliest inf
  set spare_latest -inf
  set ends {}
  foreach name [dict keys $spare_clocks] {
    if {[dict get $spare_clocks $name] eq $port} {
      set arrival [sink_latency $port $name/CLK]
      set spare_earliest [expr {min($spare_earliest, $arrival)}]
      set spare_latest [expr {max($spare_latest, $arrival)}]
      if {$arrival <= $earliest || $arrival >= $latest} {
        lappend ends [format "%s %.3f ns" $name $arrival]
      }
    }
  }
  puts [format "cts: %s sinks %.3f to %.3f ns, spare flops %.3f to %.3f ns at the slow corner" \
    $port $earliest $latest $spare_earliest $spare_latest]
  if {[llength $ends]} {
    error "cts: a spare flop is an end of the $port tree: [join $ends {, }]"
  }
}

write_db $::env(STAGE_OUT)

# REPORT
estimate_parasitics -placement
report_cts
report_corners cts
