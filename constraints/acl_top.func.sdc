# acl_top, functional mode (ps, fF)

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Crossings between clk and pclk
# Only the APB request/acknowledge handshake and the STATUS copies cross, each through a two-flop
# synchronizer, with address and data held stable while the request or acknowledge is up. Each crossing
# is bounded by one period of its capturing clock (the held APB access by two, below) and has no hold
# check, since the capturing clock's phase is unrelated to the launch.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# APB to core: as above, bounded by one clk period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# The held access (address, write, write data) is loaded at the pclk edge that raises the request, and
# the core reads it only while the request synchronizer's output is high. The first stage takes the
# request at a clk edge after that pclk edge, so the earliest capture is two clk edges later, and the
# access stays until the next handshake. That gives two clk periods, less 100 ps each for the pclk skew
# between the request and the held registers and for the clk skew between the synchronizer and the
# registers that capture.
set_max_delay 1800 -ignore_clock_latency -from [get_cells {apb_address[*]_reg apb_write_reg apb_write_data[*]_reg}] -to [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# Functional mode: no scan shift, so the scan flops and clock gates take their functional inputs.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the reset synchronizer bypass is off.
set_case_analysis 0 [get_ports test_mode]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Key interface
set_input_delay {*}$core -max 400 [get_ports {key_valid key_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {key_valid key_data[*]}]
set_output_delay {*}$core -max 400 [get_ports key_ready]
set_output_delay {*}$core -min 0 [get_ports key_ready]

# Result interface
set_output_delay {*}$core -max 400 [get_ports {result_valid result_hit result_rule[*] result_action[*] result_error result_tag[*]}]
set_output_delay {*}$core -min 0 [get_ports {result_valid result_hit result_rule[*] result_action[*] result_error result_tag[*]}]
set_input_delay {*}$core -max 400 [get_ports result_ready]
set_input_delay {*}$core -min 0 [get_ports result_ready]

# Node fetch ports
set_output_delay {*}$core -max 550 [get_ports {nf*_req_valid nf*_req_addr[*] nf*_req_id[*] nf*_rsp_ready}]
set_output_delay {*}$core -min 0 [get_ports {nf*_req_valid nf*_req_addr[*] nf*_req_id[*] nf*_rsp_ready}]
set_input_delay {*}$core -max 550 [get_ports {nf*_req_ready nf*_rsp_valid nf*_rsp_data[*] nf*_rsp_id[*] nf*_rsp_last nf*_rsp_error}]
set_input_delay {*}$core -min 0 [get_ports {nf*_req_ready nf*_rsp_valid nf*_rsp_data[*] nf*_rsp_id[*] nf*_rsp_last nf*_rsp_error}]

# APB
set_input_delay {*}$apb -max 4500 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$apb -max 4500 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb -min 0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# Resets
set_input_delay {*}$core -max 400 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$apb -max 4000 [get_ports presetn]
set_input_delay {*}$apb -min 0 [get_ports presetn]

# Test
# Chains 0 to 34 shift on clk. Chain 35 holds the APB clock's registers and shifts on pclk, so its
# scan_in and scan_out count from pclk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 35} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 400 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max 400 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 400 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$apb -max 4000 [get_ports {scan_in[35]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[35]}]
set_output_delay {*}$apb -max 4000 [get_ports {scan_out[35]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[35]}]

# Scan inputs in functional mode
# With scan_en held at 0 no scan flop takes its SI input, so no register captures a scan input in
# this mode. The slices' views keep their scan-input arcs in every mode, so those paths are taken
# out of setup here; the shift SDC times them, and their hold checks stay. The flat timing check
# shows that no setup path from scan_in[*] is left once the slices' netlists are read.
set_false_path -setup -from [get_ports scan_in[*]]
