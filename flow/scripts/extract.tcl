# Extraction session (env EXTRACT_SOURCE, a stage to load, and EXTRACT_SPEF, the SPEF to write)

source [file join [file dirname [info script]] load.tcl]
load_database $::env(EXTRACT_SOURCE)

# Extract the routed wires
# extract_parasitics drops the router's patches from the database it runs on, so
# a stage that saves a database extracts in this session of its own.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef $::env(EXTRACT_SPEF)
puts "Wrote $::env(EXTRACT_SPEF)"
