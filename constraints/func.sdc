# Didim-PBR functional mode

# Core clock
create_clock -name clk_core -period 888 [get_ports clk_core]

# Crossbar and port-controller clock, virtual
create_clock -name vclk_xbar -period 888

# Register-port clock, asynchronous to clk_core
create_clock -name clk_mgmt -period 4000 [get_ports clk_mgmt]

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

# Scan stays idle in functional mode.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports xb_*]

source /opt/signoff/sdc.tcl

# Crossbar and port-controller ports count from the mean clk_core arrival, which is 0 before the tree.
set core_arrival [mean_clock_arrival clk_core]
if {$core_arrival != 0} {
    set_clock_latency -source $core_arrival [get_clocks vclk_xbar]
}

# Port-controller links
set port_inputs [get_ports {pc*_valid pc*_vc pc*_hdr[*] pc*_link_up}]
set port_outputs [get_ports {pc*_crd_rtn[*] pc*_ready}]
set_input_delay -clock vclk_xbar -max 400 $port_inputs
set_input_delay -clock vclk_xbar -min 0 $port_inputs
set_output_delay -clock vclk_xbar -max 400 $port_outputs
set_output_delay -clock vclk_xbar -min 0 $port_outputs

# Crossbar
set xbar_inputs [get_ports {xb_gnt[*] xb_crd_valid[*] xb_crd_id[*] xb_cong[*]}]
set xbar_outputs [get_ports {xb_req_valid[*] xb_req_dest[*] xb_req_vc[*] xb_req_hdr[*] xb_ready}]
set_input_delay -clock vclk_xbar -max 580 $xbar_inputs
set_input_delay -clock vclk_xbar -min 0 $xbar_inputs
set_output_delay -clock vclk_xbar -max 580 $xbar_outputs
set_output_delay -clock vclk_xbar -min 0 $xbar_outputs

# Register port
set mgmt_clock [at_mean_arrival clk_mgmt]
set mgmt_inputs [get_ports {mgmt_req mgmt_we mgmt_addr[*] mgmt_wdata[*]}]
set mgmt_outputs [get_ports {mgmt_ack mgmt_rdata[*] mgmt_err}]
set_input_delay {*}$mgmt_clock -max 1600 $mgmt_inputs
set_input_delay {*}$mgmt_clock -min 0 $mgmt_inputs
set_output_delay {*}$mgmt_clock -max 1600 $mgmt_outputs
set_output_delay {*}$mgmt_clock -min 0 $mgmt_outputs

# Scan, idle in this mode (chains 0 to 7 in clk_core, chain 8 in clk_mgmt)
set core_clock [at_mean_arrival clk_core]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_clock -max 400 [concat $core_scan_inputs [get_ports scan_en]]
set_input_delay {*}$core_clock -min 0 [concat $core_scan_inputs [get_ports scan_en]]
set_input_delay {*}$mgmt_clock -max 400 [get_ports scan_in[8]]
set_input_delay {*}$mgmt_clock -min 0 [get_ports scan_in[8]]
set_input_delay {*}$mgmt_clock -max 400 -add_delay [get_ports scan_en]
set_input_delay {*}$mgmt_clock -min 0 -add_delay [get_ports scan_en]
set_output_delay {*}$core_clock -max 400 $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_output_delay {*}$mgmt_clock -max 400 [get_ports scan_out[8]]
set_output_delay {*}$mgmt_clock -min 0 [get_ports scan_out[8]]

# Resets
set_input_delay {*}$core_clock -max 0 [get_ports rst_core_n]
set_input_delay {*}$core_clock -min 0 [get_ports rst_core_n]
set_input_delay {*}$mgmt_clock -max 0 [get_ports rst_mgmt_n]
set_input_delay {*}$mgmt_clock -min 0 [get_ports rst_mgmt_n]

# Each reset pin is sampled only by the first flop of its two-flop synchronizer, which has no asynchronous
# clear, so the pin is an asynchronous input there and one core period bounds its wire.
set_max_delay 888 -ignore_clock_latency -from [get_ports {rst_core_n rst_mgmt_n}]
# A hold miss at the first flop can only move the reset by one cycle, which the synchronizer absorbs.
set_false_path -hold -from [get_ports {rst_core_n rst_mgmt_n}]

# Register-port crossings
# Crossing data is held stable by the four-phase handshake for at least two cycles of the capturing clock, so one core period bounds it.
set_max_delay 888 -ignore_clock_latency -from [get_clocks clk_mgmt] -to [get_clocks clk_core]
# Same reason, other direction.
set_max_delay 888 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_mgmt]
# The synchronizers and the handshake absorb any hold miss between the two clocks.
set_false_path -hold -from [get_clocks clk_mgmt] -to [get_clocks clk_core]
# Same reason, other direction.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_mgmt]
