# Baseline floorplan DEF

read_db $::env(BASELINE_DB)
write_def $::env(BASELINE_DEF)

# Count what the frozen check compares
set block [ord::get_db_block]
set pins 0
foreach bterm [$block getBTerms] {
    incr pins [llength [$bterm getBPins]]
}
set die [$block getDieArea]
puts [format "baseline: %s, %d ports, %d pin shapes, die %.3f x %.3f um" $::env(BASELINE_DEF) \
    [llength [$block getBTerms]] $pins [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
