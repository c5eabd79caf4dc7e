# Fillet-CTA scan shift mode

# Core clock from the tester
create_clock -name clk -period 10000 [get_ports clk]

# APB clock from the tester
create_clock -name pclk -period 10000 [get_ports pclk]

# Hold test mode active
# The scan enable is not held: it switches between shift and capture cycles, so its input delay against clk times the
# scan enable tree to every scan flip-flop and clock gate.
set_case_analysis 1 [get_ports test_mode]

# Hold both resets released, because the tester keeps them inactive while it shifts. The bypassed synchronizers would
# otherwise time each reset port as data into the synchronous resets, apb_pready and the ready and valid outputs
# that the core reset gates. The scan shift simulation holds both at 1.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports presetn]

# Drivers and loads of the tester
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source constraints/interfaces.sdc
