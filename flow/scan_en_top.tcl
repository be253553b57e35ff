# scan_en in the top's flow, after flow/scan_timing.tcl
# The top's repairs time scan_en as the shift SDC does: a 4 ns budget (40% of the 10 ns shift
# clock) from the register that the SDC takes as the mean clock arrival, setup at the tenth clk
# edge and hold at the launching edge. The functional SDC holds scan_en at 0 and the shift clock
# runs at a tenth of clk, so these multicycle paths stand for the shift mode's single-cycle paths
# and time nothing that the functional mode uses. Left false-pathed, its hold was never repaired
# (-40.8 ps in the shift mode at SS, r23) and repair_design strung up to 46 repeaters for slew alone
# towards the slices (4.33 ns to slice 6, r23).
# The pclk registers take scan_en across clocks: the shift SDC bounds that crossing by
# set_max_delay of a whole shift period with the clock latencies left out and has no hold check,
# so the flow leaves it out.
unset_path_exceptions -from [get_ports scan_en]
set_input_delay {*}$::core -max 4000 [get_ports scan_en]
set_input_delay {*}$::core -min 0 [get_ports scan_en]
set_multicycle_path 10 -setup -from [get_ports scan_en] -to [get_clocks clk]
set_multicycle_path 9 -hold -from [get_ports scan_en] -to [get_clocks clk]
set_false_path -from [get_ports scan_en] -to [get_clocks pclk]
