# Fillet-CTA detailed routing

source flow/libraries.tcl
read_db $::env(BUILD)/5_1_grt.odb
source flow/parasitics.tcl

# Start only from a global route without overflow, unless ROUTE_WITH_OVERFLOW names the reason for going on
set in [open $::env(BUILD)/5_1_overflow.txt]
lassign [read $in] congested overflow
close $in
if {$overflow > 0} {
  if {![info exists ::env(ROUTE_WITH_OVERFLOW)] || $::env(ROUTE_WITH_OVERFLOW) eq ""} {
    error "detail_route: global routing left $overflow overflow in $congested gcells; set ROUTE_WITH_OVERFLOW to a reason to route anyway"
  }
  puts "detail_route: routing with $overflow global-route overflow in $congested gcells: $::env(ROUTE_WITH_OVERFLOW)"
}

# Fill the gaps with decaps before routing, since decaps placed after routing can break spacing to the wires
# The fillers close the gaps that the decaps cannot, whose widths are even numbers of sites from four up: with decaps
# alone the placer stopped on a gap of 185 sites (DPL-0002). Each flavor's rows take that flavor's cells (DPL-0050).
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_* \
  FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect

# Route signals and clocks along the global guides, on the layers that set_routing_layers gives (M2 to M7)
# Stop after ROUTE_ITERATIONS search-and-repair iterations (24 unless make is given another count) rather than the
# stock 64, because the gcells that global routing leaves over capacity (grt-a-7: 121 overflow in 116 gcells, over the
# data banks on M6) keep violations that the late iterations cannot clear. The DRC report and sign-off count them.
detailed_route -output_drc $::env(BUILD)/5_2_route_drc.rpt \
  -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1

write_db $::env(BUILD)/5_2_route.odb
