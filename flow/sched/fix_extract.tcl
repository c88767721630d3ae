# ------------------------------------------------------------------------------
# fix_extract.tcl    Extraction of the clock stage's layout for the fix stage
# ------------------------------------------------------------------------------

# Runs in a process of its own, as eco_extract.tcl does for the ECO stage:
# extraction rewrites the routed wires of the database it runs on, so the fix
# stage reads the SPEF written here.

source [file join [file dirname [info script]] setup.tcl]

sched_load 8_clock
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/8_clock.spef
puts "wrote $build_dir/8_clock.spef"
