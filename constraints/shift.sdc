# Didim-PBR scan shift mode

# Scan clock, driven on both clock pins by the chip's clock controller
create_clock -name clk_scan -period 5000 [get_ports {clk_core clk_mgmt}]

# Margins
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Both SRAM views are typical only, so they take twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Every scan flop shifts and every clock gate is open in this mode.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports xb_*]

source /opt/signoff/sdc.tcl

# Tester budget on every port
set scan_clock [at_mean_arrival clk_scan]
set data_inputs [all_inputs -no_clocks]
set_input_delay {*}$scan_clock -max 2000 $data_inputs
set_input_delay {*}$scan_clock -min 0 $data_inputs
set_output_delay {*}$scan_clock -max 2000 [all_outputs]
set_output_delay {*}$scan_clock -min 0 [all_outputs]

# Each reset pin is sampled only by the first flop of its two-flop synchronizer, which has no asynchronous
# clear, so the pin is an asynchronous input there and one scan period bounds its wire.
set_max_delay 5000 -ignore_clock_latency -from [get_ports {rst_core_n rst_mgmt_n}]
# A hold miss at the first flop can only move the reset by one cycle, which the synchronizer absorbs.
set_false_path -hold -from [get_ports {rst_core_n rst_mgmt_n}]
