# Hand-off abstract and parasitics

set_thread_count $::env(HANDOFF_THREADS)
set out $::env(HANDOFF_DIR)
set design $::env(DESIGN_NAME)
read_db $::env(HANDOFF_DB)

# Write the abstract with each used layer blocked over the whole die, so that the top level routes no wire through the block
write_abstract_lef -bloat_occupied_layers $out/$design.lef
puts "handoff: wrote $out/$design.lef"

# Extract the wires once, because the rules hold a single process corner
set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
extract_parasitics -ext_model_file $rules
write_spef $out/$design.spef
puts "handoff: wrote $out/$design.spef"
