# Didim-PBR constraints for the layout flow

source constraints/func.sdc

# Leave scan_en free so that shift paths are timed and repaired with the functional ones.
unset_case_analysis [get_ports scan_en]

# Give scan_en 2.5 ns, as a shift-mode input, in place of one clock period. It is held low through
# functional operation (the testbench fails a run where it is not) and changes only between shift and
# capture, when both clock pins carry clk_scan at 5 ns and the tester launches it 2 ns into the cycle.
set_max_delay 2500 -from [get_ports scan_en]

# Hold the register-port inputs 15 ps early. The top may drive them more sharply than the specification's
# buffer, and with a step at the pin (make port-edges) they arrive about 10 ps earlier at FF.
set_input_delay {*}$mgmt_clock -min -15 $mgmt_inputs
