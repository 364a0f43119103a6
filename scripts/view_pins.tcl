set views [lindex $argv 0]
set top kultarr_fcm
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

proc read_view {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    verdict 0 "view $path is missing or empty"
    return ""
  }
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# A port reads "input [15:0]" or "output" for a scalar.
proc describe {direction from to} {
  if {$from eq ""} {
    return $direction
  }
  return "$direction \[$from:$to\]"
}

# Bits of a view are gathered into ports, and every bus must have contiguous indices.
proc ports_from_bits {bits view} {
  set ports {}
  set buses {}
  dict for {bit direction} $bits {
    if {[regexp {^(.+)\[([0-9]+)\]$} $bit -> base index]} {
      dict lappend buses $base [list $index $direction]
    } else {
      dict set ports $bit [describe $direction "" ""]
    }
  }
  dict for {base members} $buses {
    set indices [lsort -integer [lmap member $members {lindex $member 0}]]
    set directions [lsort -unique [lmap member $members {lindex $member 1}]]
    set low [lindex $indices 0]
    set high [lindex $indices end]
    if {$high - $low + 1 != [llength $indices] || [llength $directions] != 1} {
      verdict 0 "$view: bus $base has gaps or mixed directions ($indices, $directions)"
    }
    dict set ports $base [describe [lindex $directions 0] $high $low]
  }
  return $ports
}

proc compare {view ports reference} {
  set differences {}
  dict for {name description} $reference {
    if {![dict exists $ports $name]} {
      lappend differences "$name ($description) is missing"
    } elseif {[dict get $ports $name] ne $description} {
      lappend differences "$name is [dict get $ports $name], the netlist has $description"
    }
  }
  dict for {name description} $ports {
    if {![dict exists $reference $name]} {
      lappend differences "$name ($description) is not in the netlist"
    }
  }
  if {[llength $differences]} {
    verdict 0 "$view: [join $differences {; }]"
  } else {
    set width 0
    dict for {name description} $ports {
      incr width [expr {[regexp {\[([0-9]+):([0-9]+)\]} $description -> from to] ? abs($from - $to) + 1 : 1}]
    }
    verdict 1 "$view: [dict size $ports] signal ports, $width bits, match the netlist"
  }
}

# NETLIST
# Statements of the top module are read up to the first that is not a port declaration.
set text [read_view $views/$top.v]
set netlist {}
set at [string first "module $top " $text]
if {$at < 0} {
  verdict 0 "netlist: no module $top in $views/$top.v"
} else {
  set statements [split [string range $text $at [expr {$at + 20000}]] ";"]
  regexp {\((.*)\)} [lindex $statements 0] -> header
  foreach statement [lrange $statements 1 end] {
    set statement [string trim $statement]
    if {![regexp {^(input|output|inout)\M} $statement]} {
      break
    }
    if {![regexp {^(input|output|inout)\s+(?:\[([0-9]+):([0-9]+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)$} $statement -> direction from to name]} {
      verdict 0 "netlist: unparsed declaration '$statement'"
      continue
    }
    dict set netlist $name [describe $direction $from $to]
  }
  set listed [lsort [lmap name [split $header ","] {string trim $name}]]
  if {$listed ne [lsort [dict keys $netlist]]} {
    verdict 0 "netlist: the port list of $top differs from its declarations"
  }
}
if {[dict size $netlist] == 0} {
  verdict 0 "netlist: $top declares no ports"
}

# LEF
set text [read_view $views/$top.lef]
set bits {}
set supplies {}
set pin ""
set in_macro 0
set pin_count 0
foreach line [split $text "\n"] {
  set words [regexp -all -inline {\S+} $line]
  lassign $words keyword value
  if {$keyword eq "MACRO"} {
    set in_macro [expr {$value eq $top}]
  } elseif {!$in_macro} {
    continue
  } elseif {$keyword eq "END" && $value eq $top} {
    set in_macro 0
  } elseif {$keyword eq "PIN" && $pin eq ""} {
    set pin $value
    set direction ""
    set use SIGNAL
    incr pin_count
  } elseif {$pin eq ""} {
    continue
  } elseif {$keyword eq "DIRECTION"} {
    set direction [string tolower $value]
  } elseif {$keyword eq "USE"} {
    set use $value
  } elseif {$keyword eq "END" && $value eq $pin} {
    if {$direction eq ""} {
      verdict 0 "lef: pin $pin has no direction"
    } elseif {$use in {POWER GROUND}} {
      dict set supplies $pin [string tolower $use]
    } else {
      dict set bits $pin $direction
    }
    set pin ""
  }
}
if {$pin_count == 0 || $pin_count != [dict size $bits] + [dict size $supplies]} {
  verdict 0 "lef: $pin_count pins declared in macro $top, [expr {[dict size $bits] + [dict size $supplies]}] read"
}
compare lef [ports_from_bits $bits lef] $netlist

# LIBERTY
# Groups are tracked by brace depth. Pins directly under the cell are scalar ports, and the pins
# of a bus group are its bits.
foreach corner {slow typ fast} {
  set view "liberty $corner"
  set text [read_view $views/${top}_$corner.lib]
  set types {}
  set ports {}
  set pg_pins {}
  set stack {}
  set current ""
  set bus_members {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*([a-z_]+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{} $line -> group name]} {
      lappend stack [list $group $name]
      set current [list $group $name]
      if {[lmap level $stack {lindex $level 0}] eq {library cell bus pin}} {
        dict lappend bus_members [lindex $stack end-1 1] $name
      }
    } elseif {[regexp {^\s*\}} $line]} {
      set stack [lrange $stack 0 end-1]
      set current [lindex $stack end]
    } elseif {[regexp {^\s*([a-z_]+)\s*:\s*"?([^";]*)"?\s*;} $line -> attribute value]} {
      lassign $current group name
      set path [lmap level $stack {lindex $level 0}]
      if {$group eq "type"} {
        dict set types $name $attribute $value
      } elseif {$path eq {library cell pin} || $path eq {library cell bus}} {
        dict set ports $name $attribute $value
        dict set ports $name group $group
      } elseif {$path eq {library cell pg_pin}} {
        dict set pg_pins $name $attribute $value
      }
    }
  }
  if {[llength $stack] != 0} {
    verdict 0 "$view: unbalanced braces in $views/${top}_$corner.lib"
  }

  set described {}
  dict for {name fields} $ports {
    if {![dict exists $fields direction]} {
      verdict 0 "$view: pin $name has no direction"
      continue
    }
    set direction [dict get $fields direction]
    if {[dict get $fields group] eq "pin"} {
      dict set described $name [describe $direction "" ""]
      continue
    }
    set type [expr {[dict exists $fields bus_type] ? [dict get $fields bus_type] : ""}]
    if {![dict exists $types $type bit_from] || ![dict exists $types $type bit_to]} {
      verdict 0 "$view: bus $name has no bus type with bit_from and bit_to"
      continue
    }
    set from [dict get $types $type bit_from]
    set to [dict get $types $type bit_to]
    dict set described $name [describe $direction $from $to]
    set expected {}
    for {set index [expr {min($from, $to)}]} {$index <= max($from, $to)} {incr index} {
      lappend expected "$name\[$index\]"
    }
    set members [expr {[dict exists $bus_members $name] ? [dict get $bus_members $name] : {}}]
    if {[lsort $members] ne [lsort $expected] || [dict get $types $type bit_width] != [llength $expected]} {
      verdict 0 "$view: the bits of bus $name do not match its type $type"
    }
  }
  compare $view $described $netlist

  # Supplies are compared with the LEF, since the netlist has no supply ports.
  set pg_described {}
  dict for {name fields} $pg_pins {
    set kind [expr {[dict exists $fields pg_type] ? [dict get $fields pg_type] : "none"}]
    dict set pg_described $name [string map {primary_power power primary_ground ground} $kind]
  }
  set lef_supplies [lsort -stride 2 $supplies]
  if {[lsort -stride 2 $pg_described] ne $lef_supplies || [llength $lef_supplies] == 0} {
    verdict 0 "$view: supply pins {[lsort -stride 2 $pg_described]} differ from the LEF {$lef_supplies}"
  } else {
    verdict 1 "$view: [dict size $pg_described] supply pins match the LEF"
  }
}

exit [expr {$failed > 0}]
