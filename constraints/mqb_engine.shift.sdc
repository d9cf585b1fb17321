# ============================================================================
# mqb_engine.shift.sdc : engine constraints, scan shift mode
# ============================================================================

# Times in ps and loads in fF, the units of the kit's Liberty.

# ============================================================================
# Core clock
# ============================================================================

create_clock -name core_clk -period 5000 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Shift holds the scan enable high, so every register takes its scan input
# and every clock gate stays open.
set_case_analysis 1 [get_ports scan_en]

# ============================================================================
# Port drive and load
# ============================================================================

# Values that the top level locks for its own ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ============================================================================
# Port budgets
# ============================================================================

# Every port has 2 ns of the 5 ns shift cycle outside the engine
# (Pyay-MQB Specification, section 12.2). Every other minimum is 0.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set budget_max 2000
set budget_min 0

# The operand and multiple buses reach every copy through the top's planned
# repeaters and change no earlier than 40 ps after the mean arrival at the
# fast corner (Pyay-MQB Specification, section 12.2). Their valid and load
# pins keep the minimum of 0.
set budget_min_broadcast 40

# Scan chains
set_input_delay  {*}$outside -max $budget_max [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min $budget_min [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $budget_max [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min $budget_min [get_ports {scan_out[*]}]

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

# Synchronous reset
set_input_delay {*}$outside -max $budget_max [get_ports rst_n]
set_input_delay {*}$outside -min $budget_min [get_ports rst_n]
