# Fillet-CTA hand-off views

# Take the step, mode and corner from the environment
# Run with HANDOFF_STEP=views and HANDOFF_MODE=func or shift for the abstract, the netlists and that mode's SDC, and
# with HANDOFF_STEP=timing and HANDOFF_CORNER=slow, typical or fast for that corner's SPEF and functional timing model.
set step $::env(HANDOFF_STEP)
set mode [expr {[info exists ::env(HANDOFF_MODE)] ? $::env(HANDOFF_MODE) : "func"}]
set corner [expr {[info exists ::env(HANDOFF_CORNER)] ? $::env(HANDOFF_CORNER) : "slow"}]
if {$step ni {views timing} || $mode ni {func shift} || $corner ni {slow typical fast}} {
  error "handoff: unknown step '$step', mode '$mode' or corner '$corner'"
}
if {$step eq "timing" && $mode ne "func"} {
  error "handoff: the timing model is written in the functional mode only"
}

# Read the kit at the slow and fast corners for the views, or at the one corner of the timing views
# Write each corner's timing views in a session of its own, because with several corners loaded the fast corner's
# model takes the slow corner's clock-to-output delays. flow/libraries.tcl knows only the slow and fast corners, so the
# typical corner's LEF and Liberty are read here.
if {$step eq "timing" && $corner eq "typical"} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  set srams {fakeram7_256x34 fakeram_256x128 fakeram7_256x32 fakeram_256x64}
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavor {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach sram $srams {
    read_lef $platform/lef/$sram.lef
  }
  suppress_message STA 1212
  define_corners typical
  foreach flavor {LVT RVT SLVT} {
    foreach file [list AO_${flavor}_TT_nldm_211120.lib.gz INVBUF_${flavor}_TT_nldm_220122.lib.gz \
        OA_${flavor}_TT_nldm_211120.lib.gz SIMPLE_${flavor}_TT_nldm_211120.lib.gz SEQ_${flavor}_TT_nldm_220123.lib] {
      read_liberty -corner typical $platform/lib/NLDM/asap7sc7p5t_$file
    }
  }
  foreach sram $srams {
    read_liberty -corner typical $platform/lib/NLDM/$sram.lib
  }
} else {
  set ::env(CORNERS) [expr {$step eq "timing" ? $corner : "slow fast"}]
  source flow/libraries.tcl
}

# Read the final database
read_db $::env(BUILD)/6_final.odb
set design [[ord::get_db_block] getName]
set handoff $::env(BUILD)/handoff
file mkdir $handoff
puts "handoff: $design, step $step, mode $mode, corner [expr {$step eq "timing" ? $corner : "slow and fast"}]"

if {$step eq "views"} {
  # Write the abstract
  # Cover each occupied layer whole, so that the abstract shows outline, pins and blocked layers only, and both
  # revisions, whose cells and wires differ, give the same abstract apart from the macro name.
  write_abstract_lef -bloat_occupied_layers $handoff/$design.lef
  puts "handoff: wrote $handoff/$design.lef"

  # Write the netlist without and with supply connections, without the physical-only cells
  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $handoff/$design.v
  write_verilog -include_pwr_gnd -remove_cells $physical_only $handoff/${design}_supply.v
  puts "handoff: wrote $handoff/$design.v and $handoff/${design}_supply.v"

  # Write the mode's constraints with the built clock tree
  # The port budgets refer to the register nearest the mean clock arrival at both corners, as in the clock tree and
  # routing stages, so this session holds both.
  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $handoff/${design}_$mode.sdc
  puts "handoff: wrote $handoff/${design}_$mode.sdc"
}

if {$step eq "timing"} {
  # Read the functional constraints without their driving cells
  # write_timing_model counts an input's driving cell into every arc from that input, the clock's too (about 25 ps),
  # which shows the top a better hold than flat timing. OpenSTA cannot remove a driving cell once it is set, so the
  # command is set aside while the SDC is read.
  set ::clock_tree_built 1
  set skipped_drivers 0
  rename set_driving_cell sdc_set_driving_cell
  proc set_driving_cell {args} {
    incr ::skipped_drivers
  }
  read_sdc constraints/func.sdc
  rename set_driving_cell {}
  rename sdc_set_driving_cell set_driving_cell
  set_propagated_clock [all_clocks]
  puts "handoff: left out $skipped_drivers set_driving_cell commands"

  # Extract and write the parasitics
  # The kit's extraction rules hold one process corner, so the SPEF is the same at every corner. The extraction is read
  # back from the SPEF, since the timer does not take the extracted values otherwise.
  source flow/parasitics.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  file delete $handoff/${design}_$corner.spef
  write_spef $handoff/${design}_$corner.spef
  if {![file exists $handoff/${design}_$corner.spef]} {
    error "handoff: the extraction found no wires in $::env(BUILD)/6_final.odb, which needs detailed routing"
  }
  read_spef $handoff/${design}_$corner.spef
  puts "handoff: wrote $handoff/${design}_$corner.spef"

  # Write the timing model
  report_worst_slack -max
  report_worst_slack -min
  write_timing_model -library_name ${design}_$corner -cell_name $design $handoff/${design}_$corner.lib
  puts "handoff: wrote $handoff/${design}_$corner.lib"
}
