read_db $::env(STAGE_IN)

# The first core spare flop moves onto the nearest leaf net behind a clock gate. scripts/clock_report.tcl
# must name it and fail.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

# The pad port behind a clock net and the first clock gate on the way, if any.
proc trace {net} {
  set gate ""
  while {$net ne "NULL" && [set driver [driver_of $net]] ne "NULL"} {
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      sg13g2_IOPadIn { return [list [[lindex [[[$inst findITerm pad] getNet] getBTerms] 0] getName] $gate] }
      sg13g2_buf_* - sg13g2_inv_* { set net [[$inst findITerm A] getNet] }
      sg13g2_slgcp_* - sg13g2_lgcp_* {
        if {$gate eq ""} {
          set gate [$inst getName]
        }
        set net [[$inst findITerm CLK] getNet]
      }
      default { return {none ""} }
    }
  }
  return {none ""}
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set spare ""
foreach name [lsort -dictionary [lmap inst [$block getInsts] {$inst getName}]] {
  if {[regexp {^spare_[0-9]+_flop$} $name]} {
    set inst [$block findInst $name]
    lassign [trace [[$inst findITerm CLK] getNet]] port gate
    if {$port eq "core_clk" && $gate eq ""} {
      set spare $inst
      break
    }
  }
}
if {$spare eq ""} {
  error "gated_leaf: no core spare flop on an ungated leaf"
}
lassign [centre $spare] spare_x spare_y

# Leaf nets of gated registers, nearest driver first.
set best ""
set best_distance inf
set seen [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  lassign [trace $net] port gate
  if {$port ne "core_clk" || $gate eq ""} {
    continue
  }
  lassign [centre [[driver_of $net] getInst]] x y
  set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
  if {$distance < $best_distance} {
    set best [list $net $gate]
    set best_distance $distance
  }
}
if {$best eq ""} {
  error "gated_leaf: no leaf behind a clock gate"
}

lassign $best net gate
set clock_pin [$spare findITerm CLK]
set old [[$clock_pin getNet] getName]
set held [$spare isDoNotTouch]
$spare setDoNotTouch 0
$clock_pin disconnect
$clock_pin connect $net
$spare setDoNotTouch $held
puts [format "gated_leaf: %s moved from %s to %s behind %s, %.1f um away" [$spare getName] $old [$net getName] \
  $gate [expr {$best_distance / double($dbu)}]]

write_db $::env(STAGE_OUT)
