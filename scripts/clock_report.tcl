source [file join [file dirname [info script]] timing_setup.tcl]

# clock, pad port, insertion limit, skew limit (ns)
set targets {
  rxclk rxclk    3.5 0.5
  core  core_clk 3.5 0.6
  sclk  sclk     -   -
}
set failed 0

proc verdict {pass message} {
  global failed
  if {$pass} {
    puts "PASS  $message"
  } else {
    puts "FAIL  $message"
    incr failed
  }
}

# SINKS
# Register clock pins of the clock, and the clock pins of the SRAM macros that it reaches, each once.
proc sinks {clock} {
  set pins [dict create]
  foreach pin [all_registers -clock_pins -clock $clock] {
    dict set pins [get_full_name $pin] $pin
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {![regexp {^[AB]_CLK$} $name]} {
        continue
      }
      set pin [sta::find_pin "[$inst getName]/$name"]
      if {$pin ne "" && [sta::is_clock $pin]} {
        set found [arrival $pin rise max]
        if {$found ne "" && [lindex $found 1] eq $clock} {
          dict set pins [get_full_name $pin] $pin
        }
      }
    }
  }
  return [dict values $pins]
}

proc is_spare {name} {
  return [regexp {^spare_[0-9]+_flop/} $name]
}

# Earliest and latest of a list of {latency name}, and their spread.
proc ends {latencies} {
  set sorted [lsort -real -index 0 $latencies]
  set first [lindex $sorted 0]
  set last [lindex $sorted end]
  return [list $first $last [expr {[lindex $last 0] - [lindex $first 0]}]]
}

# LEAF OF A CLOCK PIN
# The cell driving the pin's net, and the pad port behind it. The path may hold buffers only. The
# first clock gate or inverter on it is returned as the blocker, as is any other cell.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

proc clock_path {iterm} {
  set net [$iterm getNet]
  set leaf ""
  set blocker ""
  while {$net ne "NULL" && [set driver [driver_of $net]] ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$leaf eq ""} {
      set leaf "[$inst getName] ($master)"
    }
    switch -glob $master {
      sg13g2_IOPadIn {
        return [list [[lindex [[[$inst findITerm pad] getNet] getBTerms] 0] getName] $leaf $blocker]
      }
      sg13g2_buf_* {
        set net [[$inst findITerm A] getNet]
      }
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
      default {
        return [list none $leaf "unexpected cell [$inst getName] ($master)"]
      }
    }
  }
  return [list none [expr {$leaf eq "" ? "none" : $leaf}] "no path to a clock pad"]
}

# TREE ENDS
# Each tree with and without the spare flops. The limits hold for the tree with them.
puts ""
puts "Clock trees at the $corner corner, late arrivals in ns from the clock pin"
puts [format "%-6s %-10s %6s %9s %9s %7s  %s" clock sinks count insertion earliest skew "earliest sink / latest sink"]
set results {}
set spare_ends {}
foreach {clock port insertion_limit skew_limit} $targets {
  if {[sta::find_clock $clock] eq "NULL"} {
    verdict 0 "$clock: no such clock in the SDC"
    continue
  }
  if {$port in $untreed} {
    verdict 0 "$clock: no clock tree yet, the $port pad drives [pad_loads $port] pins"
    continue
  }
  set all {}
  set kept {}
  foreach pin [sinks $clock] {
    set found [arrival $pin rise max]
    if {$found eq "" || [lindex $found 1] ne $clock} {
      continue
    }
    set name [get_full_name $pin]
    set latency [list [expr {[lindex $found 0] - [lindex $found 2]}] $name]
    lappend all $latency
    if {![is_spare $name]} {
      lappend kept $latency
    }
  }
  if {![llength $kept]} {
    verdict 0 "$clock: no sink found"
    continue
  }
  foreach label {"all" "no spares"} chosen [list $all $kept] {
    lassign [ends $chosen] first last skew
    puts [format "%-6s %-10s %6d %9.3f %9.3f %7.3f  %s" $clock $label [llength $chosen] [lindex $last 0] \
      [lindex $first 0] $skew "[lindex $first 1] / [lindex $last 1]"]
  }
  lassign [ends $all] first last skew
  lassign [ends $kept] kept_first kept_last
  lappend results [list $clock [lindex $last 0] $insertion_limit $skew $skew_limit]
  lappend spare_ends [list $clock $first $kept_first earliest $last $kept_last latest]
}

# LIMITS
puts ""
foreach result $results {
  lassign $result clock insertion insertion_limit skew skew_limit
  if {$insertion_limit eq "-"} {
    continue
  }
  verdict [expr {$insertion <= $insertion_limit}] \
    [format "%s insertion %.3f ns (limit %.1f)" $clock $insertion $insertion_limit]
  verdict [expr {$skew <= $skew_limit}] [format "%s skew %.3f ns (limit %.1f)" $clock $skew $skew_limit]
}

# SPARE FLOPS
# Each spare flop must hang on a leaf that reaches its pad through buffers alone. At the slow
# corner none may be the earliest or the latest sink of its clock.
puts ""
puts "Spare flops at the $corner corner"
puts [format "  %-16s %-8s %-6s %9s  %-60s %s" flop pad clock latency leaf "path to the pad"]
set spares 0
set blocked 0
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_[0-9]+_flop$} [$inst getName]]} {
    lappend flops [list [$inst getName] $inst]
  }
}
foreach item [lsort -dictionary -index 0 $flops] {
  lassign $item name inst
  incr spares
  lassign [clock_path [$inst findITerm CLK]] port leaf blocker
  set pin [sta::find_pin "$name/CLK"]
  set found [expr {$pin eq "" ? "" : [arrival $pin rise max]}]
  set clock [expr {$found eq "" ? "none" : [lindex $found 1]}]
  set latency -
  if {$found ne ""} {
    set latency [format %.3f [expr {[lindex $found 0] - [lindex $found 2]}]]
  }
  puts [format "  %-16s %-8s %-6s %9s  %-60s %s" $name $port $clock $latency $leaf \
    [expr {$blocker eq "" ? "ungated" : $blocker}]]
  if {$blocker ne "" || $port eq "none"} {
    verdict 0 "$name on leaf $leaf behind $blocker"
    incr blocked
  }
}
verdict [expr {$spares > 0}] "$spares spare flops, [expr {$spares - $blocked}] on ungated leaves"

foreach item $spare_ends {
  lassign $item clock first kept_first - last kept_last -
  foreach {side spare register compare} [list earliest $first $kept_first < latest $last $kept_last >] {
    if {![is_spare [lindex $spare 1]] || ![expr [list [lindex $spare 0] $compare [lindex $register 0]]]} {
      continue
    }
    set message [format "%s: spare flop %s is the %s sink at %.4f ns, the %s other sink at %.4f ns" $clock \
      [lindex $spare 1] $side [lindex $spare 0] $side [lindex $register 0]]
    if {$corner eq "slow"} {
      verdict 0 $message
    } else {
      puts "NOTE  $message"
    }
  }
}
exit [expr {$failed ? 1 : 0}]
