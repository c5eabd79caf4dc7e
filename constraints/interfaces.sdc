# Fillet-CTA clocks and interfaces

# Uncertainty on both clocks
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Variation on cells and wires
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs by 10% because their Liberty is a typical view only
set sram_cells [get_lib_cells {fakeram7_256x34/* fakeram_256x128/* fakeram7_256x32/* fakeram_256x64/*}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# L2 slice on the north edge
set l2_inputs [get_ports -filter "direction == input" l2_*]
set l2_outputs [get_ports -filter "direction == output" l2_*]
set_input_delay {*}$core -max 500 $l2_inputs
set_input_delay {*}$core -min 0 $l2_inputs
set_output_delay {*}$core -max 500 $l2_outputs
set_output_delay {*}$core -min 0 $l2_outputs

# Frame-buffer read and write channels on the south edge
set fb_inputs [get_ports -filter "direction == input" fb_*]
set fb_outputs [get_ports -filter "direction == output" fb_*]
set_input_delay {*}$core -max 560 $fb_inputs
set_input_delay {*}$core -min 0 $fb_inputs
set_output_delay {*}$core -max 560 $fb_outputs
set_output_delay {*}$core -min 0 $fb_outputs

# MMU port across the partition crossbar
set mmu_inputs [get_ports -filter "direction == input" mmu_*]
set mmu_outputs [get_ports -filter "direction == output" mmu_*]
set_input_delay {*}$core -max 680 $mmu_inputs
set_input_delay {*}$core -min 0 $mmu_inputs
set_output_delay {*}$core -max 680 $mmu_outputs
set_output_delay {*}$core -min 0 $mmu_outputs

# APB on pclk
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$apb -max 5000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 5000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# Test controls from the tester
set_input_delay {*}$core -max 250 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]

# Scan chain 0 shifts the pclk flip-flops, chains 1 to 15 the clk flip-flops
set_input_delay {*}$apb -max 250 [get_ports {scan_in[0]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$apb -max 250 [get_ports {scan_out[0]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[0]}]
set core_scan_in [get_ports {scan_in[*]} -filter "name != scan_in\[0\]"]
set core_scan_out [get_ports {scan_out[*]} -filter "name != scan_out\[0\]"]
set_input_delay {*}$core -max 250 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 250 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# Resets
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$apb 0 [get_ports presetn]

# Bound each reset within one core period and drop its hold check, because both assert asynchronously and release through a two-stage synchronizer.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# Bound the APB to core crossing within one core period and drop its hold check, because its request passes a two-stage synchronizer and its data is held until acknowledged.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Bound the core to APB crossing the same way, because its acknowledge passes a two-stage synchronizer and the read data is held until the request falls.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
