# ------------------------------------------------------------------------------
# final.tcl    Fill, final database and GDS of sched
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

sched_load 8_reclock
set block [ord::get_db_block]

# ==============================================================================
# Fill
# ==============================================================================

# Fillers carry only the M1 rails, so they go in after routing. Decap cells are
# left out because their M1 can come too close to the router's wires.
# The filler's implant must match its neighbours, so each flavour in use has
# its own.
set fill_masters {}
dict for {vt tag} $vt_tags {
  lappend fill_masters FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fill_masters
check_placement -verbose
global_connect

# The kit's technology LEF has no antenna rules, so there is nothing to
# repair. signoff's antenna check reads the same rules.

# ==============================================================================
# Outputs
# ==============================================================================

sched_save 9_final
write_def     $build_dir/9_final.def
write_verilog $build_dir/9_final.v

# ==============================================================================
# GDS
# ==============================================================================

set lef_files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
set gds_files {}
dict for {vt tag} $vt_tags {
  lappend lef_files $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  lappend gds_files $platform_dir/gds/asap7sc7p5t_28_${tag}_220121a.gds
}
lappend lef_files $platform_dir/lef/fakeram_256x64.lef

# The platform's layer table lists one LEF by a relative path. The run-time
# copy lists every LEF by its absolute path, so the DEF's folder does not
# matter.
set handle [open $platform_dir/KLayout/asap7.lyt]
set tech_text [read $handle]
close $handle
set lef_entries [join [lmap file $lef_files {format "<lef-files>%s</lef-files>" $file}] ""]
if {[regsub {<lef-files>.*?</lef-files>} $tech_text $lef_entries tech_text] != 1} {
  error "no LEF entry in the platform's layer table"
}
set tech_file $build_dir/kit/sched.lyt
set handle [open $tech_file w]
puts -nonewline $handle $tech_text
close $handle

# The SRAM has no layout in the kit and stays an empty cell, a black box.
set ::env(GDS_ALLOW_EMPTY) {fakeram_256x64}
exec klayout -zz \
  -rd design_name=$top_module \
  -rd in_def=$build_dir/9_final.def \
  -rd in_files=[join $gds_files] \
  -rd seal_file= \
  -rd out_file=$build_dir/9_final.gds \
  -rd tech_file=$tech_file \
  -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
if {![file exists $build_dir/9_final.gds]} { error "no GDS written" }
puts "saved $build_dir/9_final.gds"

# ==============================================================================
# Parasitics
# ==============================================================================

# Extraction drops the router's patches from the database, so it runs after
# the database and DEF are written and its result is kept as SPEF only.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/9_final.spef
