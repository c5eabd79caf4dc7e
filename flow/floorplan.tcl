# Fillet-CTA floorplan

source flow/libraries.tcl

# Read the synthesized netlist
read_verilog $::env(BUILD)/1_synth.v
link_design fillet_cta

# Swap in scan flip-flops
source flow/scan_swap.tcl

# Size the die from the committed outline, with a 1.08 um margin for the pins
source $::env(OUTLINE)
set margin 1.08
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $platform/openRoad/make_tracks.tcl

# Place the SRAMs
source flow/macros.tcl

# Cut rows 2.16 um around the SRAMs, drop any row under 14 um, and insert taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2.16 -halo_width_y 1.08 -row_min_width 14

# Place the pins
source flow/pins.tcl

# Build the power grid
source flow/pdn.tcl

write_db $::env(BUILD)/2_floorplan.odb
