# Detailed routing's memory without the decaps and fillers that the routing stage places first
# Run from the project's root and stop it once the first iteration has passed 20%:
#   BUILD=build/fillet_cta openroad -exit -threads 8 -log folder/route_memory.log runs/probes/route_memory.tcl

source flow/libraries.tcl
read_db $::env(BUILD)/5_1_grt.odb
source flow/parasitics.tcl

# Count the instances that the router reads
set block [ord::get_db_block]
puts "route_memory: [llength [$block getInsts]] instances, no decaps or fillers"

# Route as the routing stage does, to be stopped in the first iteration
detailed_route -droute_end_iter 1 -verbose 1
