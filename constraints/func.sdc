# Fillet-CTA functional mode

# Core clock
create_clock -name clk -period 1250 [get_ports clk]

# APB clock
create_clock -name pclk -period 10000 [get_ports pclk]

# Hold the test controls inactive
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads at the boundary, the abutting L2 slice lighter
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 5 [get_ports -filter "direction == output" l2_*]

source constraints/interfaces.sdc
