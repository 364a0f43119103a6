set views $::env(VIEWS)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_macros {
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
}

# Cell, I/O and SRAM Liberty corners, capacitance scale, core and I/O supply (V).
# The SRAMs have no -40 C view, so their fast corner is taken at -55 C.
set corner_files {
  slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C 1.12 1.08 3.0}
  typ  {typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C 1.0 1.20 3.3}
  fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C 0.88 1.32 3.6}
}

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc write_text {path text} {
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}

switch $::env(VIEW) {
  abstract {
    read_db $::env(STAGE_IN)

    # LEF
    write_abstract_lef -bloat_occupied_layers $views/kultarr_fcm.lef

    # NETLIST
    # Bond pads, pad fillers and corners carry no logic and have no timing model, so the netlist
    # leaves them out and links against the corner Liberty files alone.
    set physical_only {}
    foreach library [[ord::get_db] getLibs] {
      foreach master [$library getMasters] {
        if {[$master getType] in {COVER PAD_SPACER}} {
          lappend physical_only [$master getName]
        }
      }
    }
    write_verilog -remove_cells $physical_only $views/kultarr_fcm.v

    # CONSTRAINTS
    # The views describe the routed chip, so the propagated-clock switch of each mode is resolved
    # here. An integrator's session then needs no flow variable to time the clock trees.
    set switch "if {\[info exists ::clock_tree_built\] && \$::clock_tree_built} {\n  set_propagated_clock \[all_clocks\]\n}"
    foreach mode {func shift} {
      set text [read_text constraints/kultarr_fcm_$mode.sdc]
      set at [string first $switch $text]
      if {$at < 0 || $at != [string last $switch $text]} {
        error "views: constraints/kultarr_fcm_$mode.sdc has no single propagated-clock switch"
      }
      write_text $views/kultarr_fcm_$mode.sdc [string map [list $switch "set_propagated_clock \[all_clocks\]"] $text]
    }

    # PARASITICS
    # The kit's extraction rules are nominal. The slow and fast corners scale every capacitance
    # by the spread of the kit's max and min rule sets, and the cut resistances are set first
    # because the rules carry none.
    set tech [ord::get_db_tech]
    foreach {via ohms} {Via1 2.0 Via2 2.0 Via3 2.0 Via4 2.0 TopVia1 0.4 TopVia2 0.22} {
      [$tech findLayer $via] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    write_spef $views/nominal.spef

    set text [read_text $views/nominal.spef]
    if {[string first "*C_UNIT 1 PF" $text] < 0} {
      error "views: the extracted SPEF has no capacitance unit of 1 PF to scale"
    }
    dict for {corner files} $corner_files {
      write_text $views/kultarr_fcm_$corner.spef [string map [list "*C_UNIT 1 PF" "*C_UNIT [lindex $files 3] PF"] $text]
    }
    file delete $views/nominal.spef
  }

  liberty {
    set corner $::env(CORNER)
    lassign [dict get $corner_files $corner] cell_corner io_corner sram_corner scale core_volts io_volts
    read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_corner.lib
    read_liberty $kit/sg13g2_io/lib/sg13g2_io_$io_corner.lib
    foreach macro $sram_macros {
      read_liberty $kit/sg13g2_sram/lib/${macro}_$sram_corner.lib
    }
    read_db $::env(STAGE_IN)
    read_spef $views/kultarr_fcm_$corner.spef

    # TIMING MODEL
    # The model is written from the functional constraints without their driving cells, since
    # write_timing_model counts the clock port's driver into every arc and the integrator's own
    # board drivers take its place.
    set constraints [read_text constraints/kultarr_fcm_func.sdc]
    set kept {}
    foreach line [split $constraints "\n"] {
      if {![string match "set_driving_cell *" $line]} {
        lappend kept $line
      }
    }
    if {[llength $kept] == [llength [split $constraints "\n"]]} {
      error "views: constraints/kultarr_fcm_func.sdc has no set_driving_cell line to leave out"
    }
    set model_sdc $views/kultarr_fcm_func_model.sdc
    write_text $model_sdc [join $kept "\n"]

    set ::clock_tree_built 1
    read_sdc $model_sdc
    set model $views/kultarr_fcm_$corner.lib
    write_timing_model -library_name kultarr_fcm_$corner -cell_name kultarr_fcm $model
    file delete $model_sdc

    # SUPPLY PINS
    # write_timing_model writes the supply ports as plain inputs. They are turned into pg_pin
    # groups under a voltage map, so that the model's signal pins are exactly the netlist's.
    set text [read_text $model]
    set voltage_map {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      switch [$bterm getSigType] {
        POWER {
          set pg_type primary_power
          set volts [expr {[string match IO* $name] ? $io_volts : $core_volts}]
        }
        GROUND {
          set pg_type primary_ground
          set volts 0.0
        }
        default {
          continue
        }
      }
      append voltage_map "\n  voltage_map ($name, $volts);"
      set group "pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $pg_type;\n    }"
      set pattern "pin\\(\"$name\"\\) "
      append pattern {\{[^{}]*\}}
      if {[regsub $pattern $text $group text] != 1} {
        error "views: $model has no single pin group for the supply $name"
      }
    }
    if {$voltage_map eq "" || [regsub {\n *nom_voltage *:[^;]*;} $text "&$voltage_map" text] != 1} {
      error "views: no supply ports, or no nom_voltage line in $model"
    }
    write_text $model $text
  }

  default {
    error "views: VIEW must be abstract or liberty"
  }
}
