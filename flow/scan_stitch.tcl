read_db $::env(STAGE_IN)
source flow/common.tcl
set block [ord::get_db_block]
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

# The core-side net of a pad: p2c of an input pad, c2p of an output pad.
proc pad_net {port pin} {
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    set inner [[$iterm getInst] findITerm $pin]
    if {$inner ne "NULL"} {
      return [$inner getNet]
    }
  }
  error "scan_stitch: no pad joins port $port to the core"
}

# The clock port behind a register clock pin and whether it arrives inverted. Only pads,
# buffers, inverters and clock gates may sit on the way.
proc clock_root {iterm} {
  set net [$iterm getNet]
  set inverted 0
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    switch -glob $master {
      sg13g2_IOPadIn {
        return [list [[lindex [[[$inst findITerm pad] getNet] getBTerms] 0] getName] $inverted]
      }
      sg13g2_inv_* {
        set inverted [expr {!$inverted}]
        set net [[$inst findITerm A] getNet]
      }
      sg13g2_buf_* {
        set net [[$inst findITerm A] getNet]
      }
      sg13g2_slgcp_* -
      sg13g2_lgcp_* {
        set net [[$inst findITerm CLK] getNet]
      }
      default {
        error "scan_stitch: the clock of [[$iterm getInst] getName] passes through [$inst getName] ($master)"
      }
    }
  }
  error "scan_stitch: the clock of [[$iterm getInst] getName] has no driver"
}

# A register that samples another clock domain or a constant (a reset synchronizer) is the
# first stage of a synchronizer.
proc first_stage {inst} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return 0
  }
  set source [$driver getInst]
  set master [[$source getMaster] getName]
  if {[string match sg13g2_tie* $master]} {
    return 1
  }
  if {[string match sg13g2_sdf* $master]} {
    return [expr {[lindex $::roots($source) 0] ne [lindex $::roots($inst) 0]}]
  }
  return 0
}

# A register beside a pad: its D comes from an input pad through single-input stages (the lane
# delay chain), or its Q reaches a pad through buffers. Such a register must not end a chain,
# because the far scan_out gate would then load its pad net.
proc single_input_net {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  set nets [lsort -unique $nets]
  return [expr {[llength $nets] == 1 ? [lindex $nets 0] : "NULL"}]
}

proc is_pad {inst} {
  return [string match PAD* [[$inst getMaster] getType]]
}

proc port_facing {inst} {
  set nets [list [[$inst findITerm Q] getNet]]
  for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        set reader [$iterm getInst]
        if {$reader eq $inst || [[$iterm getMTerm] getIoType] ne "INPUT"} {
          continue
        }
        if {[is_pad $reader]} {
          return 1
        }
        if {[regexp {^sg13g2_(buf|inv)_} [[$reader getMaster] getName]]} {
          lappend next [[$reader findITerm [expr {[string match sg13g2_buf* [[$reader getMaster] getName]] ? "X" : "Y"}]] getNet]
        }
      }
    }
    set nets $next
  }

  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set source [$driver getInst]
    if {[is_pad $source]} {
      return 1
    }
    set net [single_input_net $source]
  }
  return 0
}

# The input pin that reads a net within the few gates that drive a scan output. Synthesis may
# build test_mode & scan_in as a NAND and an inverter, so the search goes back up to three gates.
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

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Vertical strips walked up and down in turn, starting at the strip nearest the chain's own pads.
# The strip width balances the walk along each strip against the steps across it.
proc serpentine {insts pad_x pad_y} {
  if {![llength $insts]} {
    return {}
  }
  set xs {}
  set ys {}
  foreach inst $insts {
    lassign [centre $inst] x y
    lappend xs $x
    lappend ys $y
  }
  set x_low [tcl::mathfunc::min {*}$xs]
  set width [expr {max([tcl::mathfunc::max {*}$xs] - $x_low, 1)}]
  set height [expr {max([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys], 1)}]
  set strip [expr {max(sqrt(3.0 * $width * $height / [llength $insts]), 20.0 * $::dbu)}]
  set strips [expr {int(ceil($width / $strip))}]
  set strip [expr {double($width) / $strips + 1}]

  set from_west [expr {abs($pad_x - $x_low) < abs($pad_x - ($x_low + $width))}]
  set downward [expr {$pad_y > ([tcl::mathfunc::min {*}$ys] + $height / 2)}]
  set keyed {}
  foreach inst $insts x $xs y $ys {
    set column [expr {int(($x - $x_low) / $strip)}]
    if {!$from_west} {
      set column [expr {$strips - 1 - $column}]
    }
    set along [expr {($column % 2 == 0) == $downward ? -$y : $y}]
    lappend keyed [list $column $along [$inst getName] $inst]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 [lsort -index 2 $keyed]]] {
    lappend order [lindex $item 3]
  }
  return $order
}

# CLOCK DOMAINS
set members [dict create rxclk {} core_clk {} sclk {}]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set roots($inst) [clock_root [$inst findITerm CLK]]
  set clock [lindex $roots($inst) 0]
  if {![dict exists $members $clock]} {
    error "scan_stitch: [$inst getName] is clocked from port $clock, which has no chain"
  }
  dict lappend members $clock $inst
}

# CHAIN MEMBERS
# Chains 1 and 2 share the core clock. Its registers are split at the median x, and the west
# half goes to the chain whose pads lie further west.
set chains [dict create 0 [dict get $members rxclk] 3 [dict get $members sclk]]
set by_x {}
foreach inst [dict get $members core_clk] {
  lappend by_x [list [lindex [centre $inst] 0] [$inst getName] $inst]
}
set by_x [lsort -real -index 0 [lsort -index 1 $by_x]]
set half [expr {[llength $by_x] / 2}]
set west {}
set east {}
foreach item [lrange $by_x 0 [expr {$half - 1}]] {
  lappend west [lindex $item 2]
}
foreach item [lrange $by_x $half end] {
  lappend east [lindex $item 2]
}

foreach chain {0 1 2 3} {
  set pad [[lindex [[[$block findBTerm "scan_in\[$chain\]"] getNet] getITerms] 0] getInst]
  lassign [centre $pad] pad_x($chain) pad_y($chain)
}
if {$pad_x(1) <= $pad_x(2)} {
  dict set chains 1 $west
  dict set chains 2 $east
} else {
  dict set chains 1 $east
  dict set chains 2 $west
}

# ORDER
# A chain with both edges shifts falling-edge registers first. With sclk idle low, each pulse
# rises before it falls, so a rising-edge register fed by a falling-edge one still takes the
# bit of the previous pulse, and every register holds its own bit.
set orders [dict create]
foreach chain {0 1 2 3} {
  set falling {}
  set rising {}
  foreach inst [dict get $chains $chain] {
    if {[lindex $roots($inst) 1]} {
      lappend falling $inst
    } else {
      lappend rising $inst
    }
  }
  set order [concat [serpentine $falling $pad_x($chain) $pad_y($chain)] [serpentine $rising $pad_x($chain) $pad_y($chain)]]
  if {![llength $order]} {
    error "scan_stitch: chain $chain has no registers"
  }

  # A register that drives a pad is followed by the register that drives its D pin, which is
  # placed beside it, so that every transmit pad net carries the same short scan branch.
  set partners [dict create]
  foreach inst $order {
    set drives_pad 0
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
      if {[is_pad [$iterm getInst]]} {
        set drives_pad 1
      }
    }
    set driver [driver_of [[$inst findITerm D] getNet]]
    if {$drives_pad && $driver ne "NULL" && [[$driver getInst] findITerm SCD] ne "NULL" \
        && [lsearch -exact $order [$driver getInst]] >= 0} {
      dict set partners [$driver getInst] $inst
    }
  }
  set paired {}
  foreach inst $order {
    if {[dict exists $partners $inst]} {
      continue
    }
    lappend paired $inst
    dict for {partner launch} $partners {
      if {$launch eq $inst} {
        lappend paired $partner
      }
    }
  }
  set order $paired

  # Never end on a synchronizer's first stage, since its output must feed only the next stage,
  # nor on a register beside a pad.
  for {set tail [expr {[llength $order] - 1}]} {$tail >= 0} {incr tail -1} {
    set inst [lindex $order $tail]
    if {![first_stage $inst] && ![port_facing $inst] && [lindex $roots($inst) 1] == [lindex $roots([lindex $order end]) 1]} {
      break
    }
  }
  if {$tail < 0} {
    error "scan_stitch: no register of chain $chain may end it"
  }
  set order [concat [lreplace $order $tail $tail] [list [lindex $order $tail]]]
  dict set orders $chain $order
}

# STITCH
set chain_file [open [file join [file dirname $::env(STAGE_OUT)] scan_chains.txt] w]
foreach chain {0 1 2 3} {
  set head [pad_net "scan_in\[$chain\]" p2c]
  set gate_pin [reader_before [pad_net "scan_out\[$chain\]" c2p] $head]
  if {$gate_pin eq "NULL"} {
    error "scan_stitch: no gate in front of scan_out\[$chain\] reads scan_in\[$chain\]"
  }

  set previous $head
  set position 0
  foreach inst [dict get $orders $chain] {
    set scd [$inst findITerm SCD]
    $scd disconnect
    $scd connect $previous
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
      $q connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
    }
    set previous [$q getNet]
    lassign $roots($inst) clock inverted
    puts $chain_file [format "%d %d %s %s %s" $chain $position [$inst getName] $clock [expr {$inverted ? "fall" : "rise"}]]
    incr position
  }
  $gate_pin disconnect
  $gate_pin connect $previous
  puts [format "scan_stitch: chain %d  %-8s %6d registers, tail %s" $chain \
    [lindex $roots([lindex [dict get $orders $chain] 0]) 0] $position [[lindex [dict get $orders $chain] end] getName]]
}
close $chain_file

write_db $::env(STAGE_OUT)
