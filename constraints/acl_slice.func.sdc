# acl_slice, functional mode (ps, fF)

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their delays get 10% each way instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]

# Test controls
# Functional mode: no scan shift, so the scan flops and clock gates take their functional inputs.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the reset synchronizer bypass is off.
set_case_analysis 0 [get_ports test_mode]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the slice registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Slice budgets follow the path in the top. Where the slice takes a pin straight into a register
# (key input register, response register, the reset register) or drives it from one (request
# register, result valid), the top's dispatch, crossbar or arbiter logic and its long wires get
# 600 ps. Where both sides have logic in the same cycle (the arbiter's grant, the merge's ready,
# credit and count pulses, configuration writes into the root store), the cycle is split about evenly.

# Key interface
set_input_delay {*}$core -max 600 [get_ports {key_valid key_data[*] key_set key_root[*]}]
set_input_delay {*}$core -min 0 [get_ports {key_valid key_data[*] key_set key_root[*]}]
set_output_delay {*}$core -max 450 [get_ports {key_credit context_credit slot_credit}]
set_output_delay {*}$core -min 0 [get_ports {key_credit context_credit slot_credit}]

# Result interface
set_output_delay {*}$core -max 550 [get_ports {result_valid result_hit result_rule[*] result_action[*] result_error result_tag[*] result_set}]
set_output_delay {*}$core -min 0 [get_ports {result_valid result_hit result_rule[*] result_action[*] result_error result_tag[*] result_set}]
set_input_delay {*}$core -max 450 [get_ports result_ready]
set_input_delay {*}$core -min 0 [get_ports result_ready]

# Request interface
set_output_delay {*}$core -max 600 [get_ports {req_valid req_addr[*] req_slot[*]}]
set_output_delay {*}$core -min 0 [get_ports {req_valid req_addr[*] req_slot[*]}]
set_input_delay {*}$core -max 450 [get_ports req_ready]
set_input_delay {*}$core -min 0 [get_ports req_ready]

# Response interface
set_input_delay {*}$core -max 600 [get_ports {rsp_valid rsp_slot[*] rsp_data[*] rsp_last rsp_error}]
set_input_delay {*}$core -min 0 [get_ports {rsp_valid rsp_slot[*] rsp_data[*] rsp_last rsp_error}]
set_output_delay {*}$core -max 500 [get_ports {rsp_dropped rsp_fault}]
set_output_delay {*}$core -min 0 [get_ports {rsp_dropped rsp_fault}]

# Configuration interface
set_input_delay {*}$core -max 400 [get_ports {cfg_valid cfg_action cfg_addr[*] cfg_index[*] cfg_data[*] bank_limit[*]}]
set_input_delay {*}$core -min 0 [get_ports {cfg_valid cfg_action cfg_addr[*] cfg_index[*] cfg_data[*] bank_limit[*]}]
set_output_delay {*}$core -max 450 [get_ports cfg_ack]
set_output_delay {*}$core -min 0 [get_ports cfg_ack]

# Reset and test
set_input_delay {*}$core -max 600 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$core -max 400 [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$core -max 400 [get_ports scan_out[*]]
set_output_delay {*}$core -min 0 [get_ports scan_out[*]]
