# didim_pbr synthesis

set top $::env(DESIGN_NAME)
set out $::env(SYNTH_DIR)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# Read the SS corner, macros last since the first library sets the units
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}

# Bar the cells that the layout flow bars, and DFFHQx4, which has no scan twin
set_dont_use $::env(SYNTH_DONT_USE)
unset_dont_use $::env(SYNTH_CLOCK_GATE)

# Keep every register of the RTL so that the sign-off rtl check and the scan chains see them all
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Infer clock gates beside the ones that the RTL instantiates
set_clock_gating -cells $::env(SYNTH_CLOCK_GATE) -min_bits 4 -max_bits 32

# Keep the units apart, so that every cell name starts with its unit's path
set_keep_hierarchy -across {*}$::env(SYNTH_KEEP_MODULES)

read_rtl -top $top {*}$::env(RTL_FILES)
link_design

# List the synchronizer and clock-gate instances for the scan and floorplan scripts
puts "synth: listing synchronizers and clock gates"
set listing [open $out/instances.tsv w]
foreach module $::env(SYNTH_SYNC_MODULES) {
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $module"] {
        puts $listing "[string map {/ .} [get_full_name $cell]]\t$module"
    }
}
close $listing

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

puts "synth: building the netlist"
synthesize -effort high -stages $out/stages
report_results
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate > $out/estimate.txt
write_netlist -flat -paths $out/$top.v

# Guide the equivalence check through the inner stages and the clock gates
write_hints $out/hints
