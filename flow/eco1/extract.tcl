# ------------------------------------------------------------------------------
# extract.tcl    Extraction of the ECO 1 routed layout
# ------------------------------------------------------------------------------

# A process of its own, since extraction rewrites the routed wires of the
# database it runs on (see flow/sched/eco_extract.tcl).

source [file join [file dirname [file dirname [info script]]] sched setup.tcl]

sched_load 8_eco_routed
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/8_eco_routed.spef
puts "wrote $build_dir/8_eco_routed.spef"
