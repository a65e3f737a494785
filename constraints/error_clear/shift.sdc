# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# the SoC delivers the two clock ports up to 20 ps apart, which adds to the uncertainty between them
set_clock_uncertainty -setup 50 -from clk -to reg_clk
set_clock_uncertainty -setup 50 -from reg_clk -to clk
set_clock_uncertainty -hold 28 -from clk -to reg_clk
set_clock_uncertainty -hold 28 -from reg_clk -to clk

# scan_en is left free, so that its switch between shift and capture is timed at this clock
# to every scan flop and clock gate test enable. The clock gates then follow their enables.

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the memories have a typical view only, so they carry twice the derate
set memories [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set registers [at_mean_arrival reg_clk]

# register interface
set_input_delay {*}$registers -max 4000 [get_ports -filter "direction == input" {axil_* reg_rst_n}]
set_input_delay {*}$registers -min 0 [get_ports -filter "direction == input" {axil_* reg_rst_n}]
set_output_delay {*}$registers -max 4000 [get_ports -filter "direction == output" axil_*]
set_output_delay {*}$registers -min 0 [get_ports -filter "direction == output" axil_*]

# streams, core reset and scan
set core_inputs [get_ports -filter "direction == input" {dbk_* src_* res_* rst_n scan_en scan_in[*]}]
set core_outputs [get_ports -filter "direction == output" {dbk_* src_* res_* scan_out[*]}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
