# Fillet-CTA detailed routing, one pass (flow/route_passes.sh runs the passes)
#
# ROUTE_START is the database to route: the global route for the first pass, the last pass's database after that.
# ROUTE_COUNT is the pass's number of search-and-repair iterations, ROUTE_OUT the database that the pass writes.

source flow/libraries.tcl
read_db $::env(ROUTE_START)
source flow/parasitics.tcl

if {$::env(ROUTE_FIRST)} {
  # Start only from a global route that the entry condition admits (flow/route_gate.tcl)
  source flow/route_gate.tcl
  puts [route_gate $::env(BUILD)/5_1_overflow.txt $::env(ROUTE_SINGLE_TRACK_GCELLS) \
    [expr {[info exists ::env(ROUTE_WITH_OVERFLOW)] ? $::env(ROUTE_WITH_OVERFLOW) : ""}]]

  # Fill the gaps with decaps before routing, since decaps placed after routing can break spacing to the wires
  # The fillers close the gaps that the decaps cannot, whose widths are even numbers of sites from four up: with decaps
  # alone the placer stopped on a gap of 185 sites (DPL-0002). Each flavor's rows take that flavor's cells (DPL-0050).
  filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_* \
    FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
  global_connect
} else {
  puts "detail_route: going on from the routed database $::env(ROUTE_START)"
}

# Route signals and clocks along the global guides, on the layers that set_routing_layers gives (M2 to M7), for this
# pass's iterations. A later pass reads the wires of the one before and routes on from them.
detailed_route -output_drc $::env(BUILD)/5_2_route_drc.rpt \
  -droute_end_iter [expr {$::env(ROUTE_COUNT) - 1}] -verbose 1

write_db $::env(ROUTE_OUT)
