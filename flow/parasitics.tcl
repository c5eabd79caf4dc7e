# Fillet-CTA repair settings and parasitics

# Keep the cells that the platform bars, the plain flip-flop without a scan twin and the scan flip-flops out of repair
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDF* ICG*}]

# Set layer and wire parasitics, M8 and M9 at the extraction rules' values
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-01

# Route signals on M2 to M7, clocks from M4
set_routing_layers -signal M2-M7 -clock M4-M7
