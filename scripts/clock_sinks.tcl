set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set sinks_file [expr {[info exists ::env(SINKS_OUT)] ? $::env(SINKS_OUT) : ""}]

proc setup_error {message} {
  puts "FAIL  setup: $message"
  exit 1
}

# LIBERTY OF ONE CORNER
# The same views as the sign-off command's timing sessions: the platform's cell Liberty (0.1.3),
# not the kit's 0.1.4 that the flow stages load. CELL_LIB_DIR points elsewhere for a comparison.
set sram_macros {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
switch -- $corner {
  slow {
    set cell_corner slow_1p08V_125C
    set io_corner slow_1p08V_3p0V_125C
    set sram_corner slow_1p08V_125C
  }
  fast {
    set cell_corner fast_1p32V_m40C
    set io_corner fast_1p32V_3p6V_m40C
    set sram_corner fast_1p32V_m55C
  }
  default {
    setup_error "CORNER must be slow or fast, not '$corner'"
  }
}
set cell_lib_dir [expr {[info exists ::env(CELL_LIB_DIR)] ? $::env(CELL_LIB_DIR) : "$::env(FLOW_HOME)/platforms/ihp-sg13g2/lib"}]
set libraries [list \
  $cell_lib_dir/sg13g2_stdcell_$cell_corner.lib \
  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_$io_corner.lib]
foreach macro $sram_macros {
  lappend libraries $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$sram_corner.lib
}
if {![info exists ::env(STAGE_IN)]} {
  setup_error "STAGE_IN names no database"
}
foreach file [concat [list $::env(STAGE_IN) $spef] $libraries] {
  if {$file eq "" || ![file exists $file]} {
    setup_error "'$file' is missing (STAGE_IN, SPEF and the Liberty views are all needed)"
  }
}

foreach file $libraries {
  read_liberty $file
}
read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CONSTRAINTS AND PARASITICS
set ::clock_tree_built 1
read_sdc constraints/kultarr_fcm_func.sdc
set_propagated_clock [all_clocks]
read_spef $spef
sta::find_timing_cmd 1

# ARRIVALS
# Latency of a rise at a pin, early or late, in ns from the edge of the clock that starts it.
proc latency {pin side} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
  if {$path eq "NULL" || ![regexp {^\S+ \S+ \S+ (\S+) ([\^v]) } [$path tag] -> clock mark]} {
    return ""
  }
  set edge [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
  return [list $clock [expr {([$path arrival] - $edge) * 1e9}]]
}

# TREE NETS
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Routed length of a net in um, from its wire's path points.
proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set total 0
  set previous {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
        $odb::dbWireDecoder_VWIRE]} {
      set previous {}
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [expr {$opcode == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
      if {[llength $previous]} {
        incr total [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
      }
      set previous $point
    }
  }
  return [expr {double($total) / $::dbu}]
}

# The tap buffer that a leaf hangs under, and the number of cells from the pad to the leaf driver.
set tap_pattern {^(rxclk_(west|east|launch)|core_(bank1|bank0|middle_west|middle_east|gates|flow))$}
proc tap_of {inst} {
  set tap ""
  set depth 0
  while {$inst ne "NULL" && ![[$inst getMaster] isPad] && $depth < 64} {
    incr depth
    if {$tap eq "" && [regexp $::tap_pattern [$inst getName]]} {
      set tap [$inst getName]
    }
    set input NULL
    foreach name {A CLK} {
      set found [$inst findITerm $name]
      if {$found ne "NULL" && [$found getNet] ne "NULL"} {
        set input $found
        break
      }
    }
    if {$input eq "NULL" || [set driver [driver_of [$input getNet]]] eq "NULL"} {
      break
    }
    set inst [$driver getInst]
  }
  return [list [expr {$tap eq "" ? "pad" : $tap}] $depth]
}

set leaves [dict create]
proc leaf {net} {
  if {[dict exists $::leaves $net]} {
    return [dict get $::leaves $net]
  }
  set loads 0
  set spares 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      incr loads
      if {[string match spare_* [[$iterm getInst] getName]]} {
        incr spares
      }
    }
  }
  set driver [[driver_of $net] getInst]
  lassign [tap_of $driver] tap depth
  set record [list [$net getName] [$driver getName] [[$driver getMaster] getName] {*}[centre $driver] \
    $loads $spares [wire_length $net] $tap $depth]
  dict set ::leaves $net $record
  return $record
}

# SINKS
# Every register clock pin and the SRAM clock pins, as the project's clock report counts them. The
# sign-off command counts registers only, each at the midpoint of its early and late latency, and
# leaves out clock gates, whose output is a clock.
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]]} {
        lappend macro_pins [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
}
set sink_pins [dict create]
foreach pin [concat [all_registers -clock_pins] $macro_pins] {
  dict set sink_pins [get_full_name $pin] $pin
}
set rows {}
foreach pin [dict values $sink_pins] {
  set late [latency $pin max]
  set early [latency $pin min]
  if {$late eq "" || $early eq ""} {
    continue
  }
  set name [get_full_name $pin]
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  set macro [[$inst getMaster] isBlock]
  set gate [regexp {lgcp} [[$inst getMaster] getName]]
  set spare [string match spare_* [$inst getName]]
  lappend rows [list [lindex $late 0] $name [lindex $late 1] [lindex $early 1] $macro $gate $spare \
    {*}[centre $inst] {*}[leaf [$iterm getNet]]]
}
if {![llength $rows]} {
  setup_error "no clock reaches a register"
}

if {$sinks_file ne ""} {
  set out [open $sinks_file w]
  puts $out [join {clock pin late early macro gate spare x y leaf driver master driver_x driver_y fanout leaf_spares \
    wire_um tap depth} \t]
  foreach row $rows {
    puts $out [join $row \t]
  }
  close $out
}

# SUMMARY
# Column late is the project's clock report (late rise, SRAM pins counted), mid the sign-off
# command's figure (midpoint of early and late, registers only, no clock gates).
proc extremes {rows column} {
  set sorted [lsort -real -index $column $rows]
  return [list [lindex $sorted 0] [lindex $sorted end]]
}

proc describe {row value} {
  lassign $row clock name - - - - - x y leaf driver master - - fanout spares wire tap
  return [format "%-58s %6.3f  %-36s %-15s fanout %2d (%d spare) %6.1f um  %s  at %.1f %.1f" \
    $name $value $leaf $master $fanout $spares $wire $tap $x $y]
}

puts [format "corner %s, %s, parasitics %s" $corner [file tail $::env(STAGE_IN)] [file tail $spef]]
foreach clock {rxclk core sclk} {
  set own [lsearch -all -inline -index 0 -exact $rows $clock]
  set mids {}
  foreach row $own {
    lassign $row - - late early macro gate
    if {!$macro && !$gate} {
      lappend mids [concat $row [expr {($late + $early) / 2}]]
    }
  }
  set kept_own [lsearch -all -inline -index 6 -exact $own 0]
  set kept_mids [lsearch -all -inline -index 6 -exact $mids 0]
  foreach {label chosen column} [list "late, all sinks" $own 2 "late, no spares" $kept_own 2 \
      "mid, all registers" $mids 19 "mid, no spares" $kept_mids 19] {
    lassign [extremes $chosen $column] first last
    set skew [expr {[lindex $last $column] - [lindex $first $column]}]
    puts ""
    puts [format "%-6s %-19s sinks %5d  skew %.3f ns" $clock $label [llength $chosen] $skew]
    puts "  earliest [describe $first [lindex $first $column]]"
    puts "  latest   [describe $last [lindex $last $column]]"
  }
}

# SPARE FLOPS
puts ""
puts "Spare flops, late latency"
foreach row [lsort -index 1 -dictionary [lsearch -all -inline -index 6 -exact $rows 1]] {
  puts [format "  %-6s [describe $row [lindex $row 2]]" [lindex $row 0]]
}
