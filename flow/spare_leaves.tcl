read_db $::env(STAGE_IN)

# ONE CORNER
# The clock-pin slew of every leaf that carries a spare flop, at the typical corner against the
# sign-off bound of 0.150 ns and at the slow corner against the Liberty bound of 2.507 ns, each
# with 10 ps kept in hand.
set corner $::env(CORNER)
set cell_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
set io_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
switch -- $corner {
  typ { set names {typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C 1.0 0.140} }
  slow { set names {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C 1.12 2.497} }
  default { error "spare_leaves: CORNER must be typ or slow" }
}
lassign $names cell_corner io_corner sram_corner scale bound
read_liberty $cell_lib_dir/sg13g2_stdcell_$cell_corner.lib
read_liberty $io_lib_dir/sg13g2_io_$io_corner.lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_liberty $sram_dir/lib/${macro}_$sram_corner.lib
}
set_wire_rc -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * $scale}]
set_wire_rc -clock -resistance 2.48603E-03 -capacitance [expr {1.44812E-04 * $scale}]
set ::clock_tree_built 1
read_sdc constraints/kultarr_fcm_func.sdc
estimate_parasitics -placement

# LEAVES WITH SPARES
set block [ord::get_db_block]
set leaves [dict create]
foreach inst [$block getInsts] {
  if {[string match spare_*_flop [$inst getName]]} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
      error "spare_leaves: [$inst getName] has no clock"
    }
    dict lappend leaves [$net getName] [$inst getName]
  }
}
set failed 0
set worst 0.0
dict for {net spares} $leaves {
  set net_slew 0.0
  foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
    set net_slew [expr {max($net_slew, [get_property $pin slew_max])}]
  }
  set worst [expr {max($worst, $net_slew)}]
  if {$net_slew > $bound} {
    puts [format "FAIL  %s: leaf net %s slews %.3f ns with %s" $corner $net $net_slew [join $spares " "]]
    incr failed
  }
}
puts [format "spare_leaves: %s corner, %d spare flops on %d leaves, worst clock-pin slew %.3f ns (bound %.3f)" \
  $corner [llength [concat {*}[dict values $leaves]]] [dict size $leaves] $worst $bound]
if {$failed} {
  exit 1
}
