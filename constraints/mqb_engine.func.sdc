# ============================================================================
# mqb_engine.func.sdc : engine constraints, functional mode
# ============================================================================

# Times in ps and loads in fF, the units of the kit's Liberty.

# ============================================================================
# Core clock
# ============================================================================

create_clock -name core_clk -period 833.333 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ============================================================================
# Port drive and load
# ============================================================================

# Values that the top level locks for its own ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ============================================================================
# Port budgets
# ============================================================================

# Every engine port faces a register of the top across the spine. The top
# takes 500 ps of each path for its register, the spine wire and its
# buffers, which leaves the engine 308 ps between a pin and its first or
# last register (Pyay-MQB Specification, section 12.2). Every other minimum
# is 0.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set budget_max 500
set budget_min 0

# The operand and multiple buses reach every copy through the top's planned
# repeaters and change no earlier than 40 ps after the mean arrival at the
# fast corner (Pyay-MQB Specification, section 12.2). Their valid and load
# pins keep the minimum of 0.
set budget_min_broadcast 40

# Operand
set operand_inputs [get_ports {op_a[*]}]
set_input_delay  {*}$outside -max $budget_max $operand_inputs
set_input_delay  {*}$outside -min $budget_min_broadcast $operand_inputs
set_input_delay  {*}$outside -max $budget_max [get_ports op_valid]
set_input_delay  {*}$outside -min $budget_min [get_ports op_valid]
set_output_delay {*}$outside -max $budget_max [get_ports op_ready]
set_output_delay {*}$outside -min $budget_min [get_ports op_ready]

# Digit multiples
set multiple_inputs [get_ports {mult_b[*] mult_b3[*]}]
set_input_delay {*}$outside -max $budget_max $multiple_inputs
set_input_delay {*}$outside -min $budget_min_broadcast $multiple_inputs
set_input_delay {*}$outside -max $budget_max [get_ports mult_load]
set_input_delay {*}$outside -min $budget_min [get_ports mult_load]

# Result
set result_outputs [get_ports {res_valid res_data[*]}]
set_output_delay {*}$outside -max $budget_max $result_outputs
set_output_delay {*}$outside -min $budget_min $result_outputs
set_input_delay  {*}$outside -max $budget_max [get_ports res_ready]
set_input_delay  {*}$outside -min $budget_min [get_ports res_ready]

# Synchronous reset from the top's core reset synchronizer
set_input_delay {*}$outside -max $budget_max [get_ports rst_n]
set_input_delay {*}$outside -min $budget_min [get_ports rst_n]

# Scan, left free here so that shift paths get hold repair in the layout
set_input_delay  {*}$outside -max $budget_max [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$outside -min $budget_min [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $budget_max [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min $budget_min [get_ports {scan_out[*]}]
