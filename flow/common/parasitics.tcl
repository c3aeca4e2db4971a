# EXTRACTED PARASITICS
# The routed wires are extracted once and read for both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $build/$::env(STAGE).spef
read_spef -corner slow $build/$::env(STAGE).spef
read_spef -corner fast $build/$::env(STAGE).spef
set parasitics_ready 1
