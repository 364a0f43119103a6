read_db $::env(STAGE_IN)
source flow/common.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failed 0

proc verdict {item pass message} {
  global failed
  if {$pass} {
    puts [format "PASS  %-22s %s" $item $message]
  } else {
    puts [format "FAIL  %-22s %s" $item $message]
    incr failed
  }
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc overlaps {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

# UTILIZATION
# Standard cells and macros over the core area. The target is 52%, held to within 3 points
# before repair, since the floorplan is sized from the synthesized netlist with scan flops.
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set areas [design_areas $block]
set utilization [expr {100.0 * ([dict get $areas cell_area] + [dict get $areas macro_area]) / ($core_width * $core_height)}]
verdict utilization [expr {abs($utilization - 52.0) <= 3.0}] \
  [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2; 52 +/- 3)" $utilization \
    [dict get $areas cell_area] [dict get $areas macro_area] [expr {$core_width * $core_height}]]

# CORE AND DIE
set aspect [expr {$core_height / $core_width}]
verdict core_aspect [expr {abs($aspect - 2.0) <= 0.01}] \
  [format "%.3f x %.3f um, height/width %.4f (2 +/- 0.01)" $core_width $core_height $aspect]

# Seal ring, bond pad, pad and core ring take 365 um a side. The core snaps to the track and
# row grid and the die to whole microns, which adds up to 5 um.
set die [$block getDieArea]
set margins [list [um [expr {[$core xMin] - [$die xMin]}]] [um [expr {[$die xMax] - [$core xMax]}]] \
  [um [expr {[$core yMin] - [$die yMin]}]] [um [expr {[$die yMax] - [$core yMax]}]]]
set margins_ok 1
foreach margin $margins {
  if {$margin < 365.0 || $margin > 370.0} {
    set margins_ok 0
  }
}
verdict die_margins $margins_ok [format "west %.2f east %.2f south %.2f north %.2f um (365 to 370)" {*}$margins]

# MACROS
# Name, orientation and the edge that holds the pins, south band first, then the north band.
set plan {
  u_flow_words    MX top
  u_flow_frames   R0 bottom
  u_flow_tags     MX top
  u_count_frames0 MX top
  u_count_words0  R0 bottom
  u_count_frames1 MX top
  u_count_words1  R0 bottom
}
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach {name orient side} $plan {
    if {[regexp "(^|\[./\])$name\[./\]" [$inst getName]]} {
      dict lappend macros $name $inst
    }
  }
}
foreach {name orient side} $plan {
  if {![dict exists $macros $name] || [llength [dict get $macros $name]] != 1} {
    verdict macro_$name 0 "expected one macro instance under $name"
    continue
  }
  set inst [dict get $macros $name]
  set box [$inst getBBox]
  set pin_y 0.0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      set pin_y [expr {$pin_y + [lindex [$iterm getAvgXY] 2]}]
      incr pins
    }
  }
  set found_side [expr {$pins && $pin_y / $pins > ([$box yMin] + [$box yMax]) / 2 ? "top" : "bottom"}]
  set offset [um [expr {([$box xMin] + [$box xMax]) - ([$core xMin] + [$core xMax])}]]
  verdict macro_$name [expr {[$inst getOrient] eq $orient && $found_side eq $side && abs($offset / 2) <= 1.0 && [$inst isFixed]}] \
    [format "%s, pins %s, centre %+.2f um east of the core centre (plan %s, pins %s, centred)" \
      [$inst getOrient] $found_side [expr {$offset / 2}] $orient $side]
  set boxes($name) $box
}

# Channels between macros that face pin to pin, and gaps between pinless edges. The floorplan
# snaps each macro up to the row grid, so a gap may come out up to two rows wider than planned.
set spacing {
  u_flow_words    u_flow_frames   120
  u_flow_frames   u_flow_tags     20
  u_count_frames0 u_count_words0  120
  u_count_words0  u_count_frames1 20
  u_count_frames1 u_count_words1  120
}
foreach {lower upper target} $spacing {
  if {![info exists boxes($lower)] || ![info exists boxes($upper)]} {
    verdict spacing 0 "$lower or $upper is missing"
    continue
  }
  set gap [um [expr {[$boxes($upper) yMin] - [$boxes($lower) yMax]}]]
  verdict spacing [expr {$gap >= $target - 4.0 && $gap <= $target + 8.0}] \
    [format "%s to %s %.2f um (%d to %d)" $lower $upper $gap [expr {$target - 4}] [expr {$target + 8}]]
}
if {[info exists boxes(u_flow_words)] && [info exists boxes(u_count_words1)]} {
  set south [um [expr {[$boxes(u_flow_words) yMin] - [$core yMin]}]]
  set north [um [expr {[$core yMax] - [$boxes(u_count_words1) yMax]}]]
  verdict macro_bands [expr {$south >= 0 && $south < 3.78 && $north >= 0 && $north < 3.78}] \
    [format "south band %.2f um above the core edge, north band %.2f um below it (within one row)" $south $north]
}

# KEEP-OUTS
# Each pin edge has a placement blockage across the macro's width, each pinless gap is
# blocked whole, and no standard cell lies in a blockage or on a macro.
set blockages {}
foreach blockage [$block getBlockages] {
  lappend blockages [$blockage getBBox]
}
foreach {name orient side} $plan {
  if {![info exists boxes($name)]} {
    continue
  }
  set box $boxes($name)
  set edge [expr {$side eq "top" ? [$box yMax] : [$box yMin]}]
  set covered 0
  foreach blocked $blockages {
    if {[$blocked xMin] <= [$box xMin] && [$blocked xMax] >= [$box xMax] && [$blocked yMax] > [$blocked yMin] &&
        (($side eq "top" && [$blocked yMin] == $edge) || ($side eq "bottom" && [$blocked yMax] == $edge))} {
      set covered [um [expr {[$blocked yMax] - [$blocked yMin]}]]
    }
  }
  verdict keepout_$name [expr {$covered > 0}] [format "%.2f um blockage along the %s pin edge" $covered $side]
}
foreach {lower upper target} $spacing {
  if {$target != 20 || ![info exists boxes($lower)] || ![info exists boxes($upper)]} {
    continue
  }
  set covered 0
  foreach blocked $blockages {
    if {[$blocked xMin] <= [$boxes($lower) xMin] && [$blocked xMax] >= [$boxes($lower) xMax] &&
        [$blocked yMin] <= [$boxes($lower) yMax] && [$blocked yMax] >= [$boxes($upper) yMin]} {
      set covered 1
    }
  }
  verdict keepout_gap $covered "gap between $lower and $upper blocked"
}
set occupied $blockages
foreach {name orient side} $plan {
  if {[info exists boxes($name)]} {
    lappend occupied $boxes($name)
  }
}
set intruders {}
foreach inst [$block getInsts] {
  if {![string match CORE* [[$inst getMaster] getType]] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach blocked $occupied {
    if {[overlaps $box $blocked]} {
      lappend intruders [$inst getName]
      break
    }
  }
}
verdict keepout_cells [expr {![llength $intruders]}] "[llength $intruders] standard cells in blockages or on macros [lrange $intruders 0 4]"

# PAD ORDER
# West and east run south to north, north and south west to east. Supply pads are named by
# their supply, signal pads by their port.
set pad_plan {
  west  {VSS IOVSS IOVDD rxk[0] rxd[0] rxd[1] rxd[2] rxd[3] rxd[4] rxd[5] rxd[6] rxd[7] rxclk
         rxd[8] rxd[9] rxd[10] rxd[11] rxd[12] rxd[13] rxd[14] rxd[15] rxk[1] IOVDD IOVSS VDD}
  east  {VSS IOVSS IOVDD txk[0] txd[0] txd[1] txd[2] txd[3] txd[4] txd[5] txd[6] txd[7] txclk
         txd[8] txd[9] txd[10] txd[11] txd[12] txd[13] txd[14] txd[15] txk[1] IOVDD IOVSS VDD}
  north {VSS VDD scan_in[1] scan_out[1] IOVSS core_clk IOVDD rst_n scan_in[2] scan_out[2] VDD VSS}
  south {VSS scan_in[0] scan_out[0] test_mode scan_en IOVSS sclk IOVDD cs_n mosi miso scan_in[3] scan_out[3] VDD}
}
set supplies {sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS sg13g2_IOPadIOVdd IOVDD sg13g2_IOPadIOVss IOVSS}
set rows [dict create west {} east {} north {} south {}]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_IOPad* $master]} {
    continue
  }
  if {[dict exists $supplies $master]} {
    set label [dict get $supplies $master]
  } else {
    set net [[$inst findITerm pad] getNet]
    set label [expr {$net ne "NULL" && [llength [$net getBTerms]] ? [[lindex [$net getBTerms] 0] getName] : "[$inst getName] (no port)"}]
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list [expr {$x - [$die xMin]}] west $y [expr {[$die xMax] - $x}] east $y \
    [expr {[$die yMax] - $y}] north $x [expr {$y - [$die yMin]}] south $x]
  set nearest [lindex [lsort -real -index 0 [lmap {distance side along} $distances {list $distance $side $along}]] 0]
  dict lappend rows [lindex $nearest 1] [list [lindex $nearest 2] $label]
}
dict for {side expected} $pad_plan {
  set expected [lrange $expected 0 end]
  set found {}
  foreach pad [lsort -integer -index 0 [dict get $rows $side]] {
    lappend found [lindex $pad 1]
  }
  verdict pads_$side [expr {$found eq $expected}] [expr {$found eq $expected ? "[llength $found] pads in plan order" : "found: $found"}]
}

# ROUTING LAYERS
set min_layer [$block getMinRoutingLayer]
set max_layer [$block getMaxRoutingLayer]
set lowest [[$tech findLayer Metal1] getRoutingLevel]
set highest [[$tech findLayer Metal5] getRoutingLevel]
verdict signal_layers [expr {$min_layer == $lowest && $max_layer == $highest}] \
  "routing levels $min_layer to $max_layer (Metal1 $lowest to Metal5 $highest)"

# The core grid uses TopMetal1 and TopMetal2, with Metal1 followpin rails and Metal5 straps centred
# over macros. Small DRCFILL patches inside via stacks are no straps and are skipped.
set grid_layers [dict create]
set stray {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [$shape getWireShapeType] eq "DRCFILL"} {
        continue
      }
      set layer [[$shape getTechLayer] getName]
      dict incr grid_layers $layer
      if {$layer in {Metal2 Metal3 Metal4}} {
        lappend stray "$name on $layer"
      } elseif {$layer eq "Metal5"} {
        set inside 0
        foreach {macro orient side} $plan {
          set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
          set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
          if {[info exists boxes($macro)] && $x > [$boxes($macro) xMin] && $x < [$boxes($macro) xMax] &&
              $y > [$boxes($macro) yMin] && $y < [$boxes($macro) yMax]} {
            set inside 1
          }
        }
        if {!$inside} {
          lappend stray "$name on Metal5 outside the macros"
        }
      }
    }
  }
}
verdict grid_layers [expr {[dict exists $grid_layers TopMetal1] && [dict exists $grid_layers TopMetal2] && ![llength $stray]}] \
  "shapes by layer: $grid_layers [lsort -unique $stray]"

# SCAN CHAINS
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

proc pad_net {port pin} {
  set bterm [[ord::get_db_block] findBTerm $port]
  foreach iterm [[$bterm getNet] getITerms] {
    set inner [[$iterm getInst] findITerm $pin]
    if {$inner ne "NULL"} {
      return [$inner getNet]
    }
  }
  return NULL
}

proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL" && [set driver [driver_of $net]] ne "NULL"} {
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      sg13g2_IOPadIn { return [[lindex [[[$inst findITerm pad] getNet] getBTerms] 0] getName] }
      sg13g2_inv_* - sg13g2_buf_* { set net [[$inst findITerm A] getNet] }
      sg13g2_slgcp_* - sg13g2_lgcp_* { set net [[$inst findITerm CLK] getNet] }
      default { return "[$inst getName] ([[$inst getMaster] getName])" }
    }
  }
  return none
}

proc reader_before {output net} {
  set nets [list $output]
  for {set depth 0} {$depth < 3} {incr depth} {
    set inputs {}
    foreach candidate $nets {
      set driver [driver_of $candidate]
      if {$driver eq "NULL"} {
        continue
      }
      foreach iterm [[$driver getInst] getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} {
          continue
        }
        if {[$iterm getNet] eq $net} {
          return $iterm
        }
        lappend inputs [$iterm getNet]
      }
    }
    set nets $inputs
  }
  return NULL
}

# Scan data pins fed by a net, also through the buffers and inverter pairs that repair inserts.
proc scan_loads {net} {
  set found {}
  set queue [list $net 0]
  for {set depth 0} {$depth < 6 && [llength $queue]} {incr depth} {
    set next {}
    foreach {candidate inverted} $queue {
      foreach iterm [$candidate getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {$pin eq "SCD" && !$inverted} {
          lappend found $inst
        } elseif {$pin eq "A" && [regexp {^sg13g2_(buf|inv)_} $master match kind]} {
          set output [[$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] getNet]
          if {$output ne "NULL"} {
            lappend next $output [expr {$kind eq "inv" ? !$inverted : $inverted}]
          }
        }
      }
    }
    set queue $next
  }
  return $found
}

set chain_clocks {0 rxclk 1 core_clk 2 core_clk 3 sclk}
set scan_enable [pad_net scan_en p2c]
set on_chain [dict create]
set lengths {}
foreach {chain expected} $chain_clocks {
  set net [pad_net "scan_in\[$chain\]" p2c]
  set scan_out [pad_net "scan_out\[$chain\]" c2p]
  set length 0
  set clocks {}
  set problem ""
  while {$problem eq ""} {
    set next [scan_loads $net]
    if {![llength $next]} {
      break
    }
    if {[llength $next] > 1} {
      set problem "branches at [$net getName]"
      break
    }
    set inst [lindex $next 0]
    if {[dict exists $on_chain [$inst getName]]} {
      set problem "meets [$inst getName] twice"
      break
    }
    dict set on_chain [$inst getName] $chain
    dict set clocks [clock_port [$inst findITerm CLK]] 1
    if {[[$inst findITerm SCE] getNet] ne $scan_enable} {
      set problem "[$inst getName] has SCE off scan_en"
    }
    set last $inst
    set net [[$inst findITerm Q] getNet]
    incr length
  }
  if {$problem eq "" && ($scan_out eq "NULL" || [reader_before $scan_out $net] eq "NULL")} {
    set problem "does not reach the gate in front of scan_out\[$chain\]"
  }
  if {$problem eq "" && $length} {
    set source [driver_of [[$last findITerm D] getNet]]
    if {$source ne "NULL" && [string match sg13g2_tie* [[[$source getInst] getMaster] getName]]} {
      set problem "ends on a reset synchronizer's first stage"
    } elseif {$source ne "NULL" && [string match sg13g2_sdf* [[[$source getInst] getMaster] getName]] &&
              [clock_port [[$source getInst] findITerm CLK]] ne [clock_port [$last findITerm CLK]]} {
      set problem "ends on a synchronizer's first stage"
    }
  }
  set clocks [dict keys $clocks]
  verdict chain_$chain [expr {$problem eq "" && $length > 0 && $clocks eq [list $expected]}] \
    "$length registers, clocks $clocks (plan $expected) $problem"
  lappend lengths $length
}

# Spare flops stay off the chains.
set flops 0
set plain {}
set spare_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]]} {
    if {[string match sg13g2_sdf* $master]} {
      incr spare_flops
      if {[dict exists $on_chain [$inst getName]]} {
        lappend plain [$inst getName]
      }
    }
  } elseif {[string match sg13g2_sdf* $master]} {
    incr flops
  } elseif {[regexp {^sg13g2_(df|dl[hl])} $master]} {
    lappend plain [$inst getName]
  }
}
verdict chain_cover [expr {$flops == [dict size $on_chain] && ![llength $plain]}] \
  "[dict size $on_chain] of $flops scan registers on a chain, [llength $plain] registers without scan or spares on a chain, $spare_flops spare flops"
lassign $lengths length0 length1 length2 length3
verdict chain_split [expr {abs($length1 - $length2) <= 0.05 * ($length1 + $length2)}] \
  "core chains of $length1 and $length2 registers (within 5% of each other)"

# SPARE GRID
# Every core register needs two spare groups within 300 um, and every rxclk and sclk register one
# spare flop of its own clock. A spare flop counts only while its clock comes from its pad through
# buffers alone, because behind a clock gate or an inverter it cannot take over an ordinary register.
proc spare_clock {iterm} {
  set net [$iterm getNet]
  set blocker ""
  while {$net ne "NULL" && [set driver [driver_of $net]] ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    switch -glob $master {
      sg13g2_IOPadIn { return [list [[lindex [[[$inst findITerm pad] getNet] getBTerms] 0] getName] $blocker] }
      sg13g2_buf_* { set net [[$inst findITerm A] getNet] }
      sg13g2_inv_* {
        if {$blocker eq ""} {
          set blocker "inverter [$inst getName]"
        }
        set net [[$inst findITerm A] getNet]
      }
      sg13g2_slgcp_* - sg13g2_lgcp_* {
        if {$blocker eq ""} {
          set blocker "clock gate [$inst getName]"
        }
        set net [[$inst findITerm CLK] getNet]
      }
      default { return [list none "[$inst getName] ($master)"] }
    }
  }
  return [list none "no driver"]
}

proc centre_um {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

set spare_cells 0
set spare_groups [dict create]
set spare_area 0.0
set spare_flops [dict create rxclk {} core_clk {} sclk {}]
set excluded {}
set registers [dict create rxclk {} core_clk {} sclk {}]
set unclocked {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(spare_[0-9]+)_} [$inst getName] -> group]} {
    incr spare_cells
    dict set spare_groups $group 1
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match spare_*_flop [$inst getName]]} {
      lassign [spare_clock [$inst findITerm CLK]] port blocker
      if {$blocker eq "" && [dict exists $spare_flops $port]} {
        dict lappend spare_flops $port [centre_um $inst]
      } else {
        lappend excluded "[$inst getName] $port $blocker"
      }
    }
  } elseif {[string match sg13g2_sdf* [$master getName]]} {
    set port [clock_port [$inst findITerm CLK]]
    if {[dict exists $registers $port]} {
      dict lappend registers $port [list [$inst getName] {*}[centre_um $inst]]
    } else {
      lappend unclocked [$inst getName]
    }
  }
}

puts "      spare_distance         Manhattan, from a register's centre to a spare flop's centre"
foreach {port needed label} {core_clk 2 "2nd nearest core spare group" rxclk 1 "nearest rxclk spare flop" \
    sclk 1 "nearest sclk spare flop"} {
  set flops [dict get $spare_flops $port]
  set worst {none 0}
  set uncovered 0
  foreach register [dict get $registers $port] {
    lassign $register name x y
    set distances {}
    foreach flop $flops {
      lappend distances [expr {abs([lindex $flop 0] - $x) + abs([lindex $flop 1] - $y)}]
    }
    set distance [lindex [lsort -real $distances] [expr {$needed - 1}]]
    if {$distance eq ""} {
      set distance inf
    }
    if {$distance > 300.0} {
      incr uncovered
    }
    if {$distance > [lindex $worst 1]} {
      set worst [list $name $distance]
    }
  }
  set count [llength [dict get $registers $port]]
  verdict spare_cover_$port [expr {$count > 0 && $uncovered == 0}] \
    [format "%d of %d registers over 300 um from the %s, %d ungated spare flops, worst %s at %.1f um" \
      $uncovered $count $label [llength $flops] [lindex $worst 0] [lindex $worst 1]]
}
verdict spare_register_clocks [expr {![llength $unclocked]}] \
  "[llength $unclocked] scan registers without a clock pad [lrange $unclocked 0 4]"
puts [format "      spare_excluded         %d spare flops not counted %s" [llength $excluded] [lrange $excluded 0 3]]

set core_area [expr {$core_width * $core_height}]
set used [expr {[dict get $areas cell_area] + [dict get $areas macro_area]}]
puts [format "      spare_figures          %d groups, %d cells, %.1f um2, utilization %.2f%% with spares, %.2f%% without" \
  [dict size $spare_groups] $spare_cells $spare_area [expr {100.0 * $used / $core_area}] [expr {100.0 * ($used - $spare_area) / $core_area}]]

if {$failed} {
  puts "check_floorplan: $failed items failed"
  exit 1
}
puts "check_floorplan: every item passed"
