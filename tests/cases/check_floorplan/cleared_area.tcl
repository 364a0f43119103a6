read_db $::env(STAGE_IN)

# Every spare group within 400 um of the core register nearest the core centre is removed, which
# leaves that register without a spare group in reach. scripts/check_floorplan.tcl must fail on the
# core spare coverage.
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

proc clock_port {net} {
  while {$net ne "NULL" && [set driver [driver_of $net]] ne "NULL"} {
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      sg13g2_IOPadIn { return [[lindex [[[$inst findITerm pad] getNet] getBTerms] 0] getName] }
      sg13g2_buf_* - sg13g2_inv_* { set net [[$inst findITerm A] getNet] }
      sg13g2_slgcp_* - sg13g2_lgcp_* { set net [[$inst findITerm CLK] getNet] }
      default { return none }
    }
  }
  return none
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# REGISTER NEAREST THE CORE CENTRE
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set register ""
set best inf
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  lassign [centre $inst] x y
  set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
  if {$distance < $best && [clock_port [[$inst findITerm CLK] getNet]] eq "core_clk"} {
    set register $inst
    set best $distance
  }
}
if {$register eq ""} {
  error "cleared_area: no core register"
}
lassign [centre $register] register_x register_y

# GROUPS IN REACH
set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_[0-9]+)_flop$} [$inst getName] -> group]} {
    lassign [centre $inst] x y
    if {abs($x - $register_x) + abs($y - $register_y) < 400 * $dbu} {
      lappend groups $group
    }
  }
}
set removed 0
foreach inst [$block getInsts] {
  if {[regexp {^(spare_[0-9]+)_} [$inst getName] -> group] && $group in $groups} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}
foreach group $groups {
  foreach suffix {high low} {
    set net [$block findNet ${group}_$suffix]
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}
puts "cleared_area: [llength $groups] groups ($removed cells) removed round [$register getName]"

write_db $::env(STAGE_OUT)
