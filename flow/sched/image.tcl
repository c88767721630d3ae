# ------------------------------------------------------------------------------
# image.tcl    Picture of a sched database
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

# The GUI writes no image without a display, so KLayout draws the DEF with the
# platform's layer properties.
set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "5_place"}]
set image_name [expr {$stage eq "5_place" ? "place.png" : "$stage.png"}]
read_db $build_dir/$stage.odb
file mkdir $build_dir/kit
set def_file $build_dir/kit/$stage.def
write_def $def_file

# Supply wiring is left out of the picture so that the cells show.
set handle [open $def_file]
set text [read $handle]
close $handle
regsub {\nSPECIALNETS .*?\nEND SPECIALNETS} $text {} text
set handle [open $def_file w]
puts -nonewline $handle $text
close $handle

set lef_files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
dict for {vt tag} $vt_tags {
  lappend lef_files $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
lappend lef_files $platform_dir/lef/fakeram_256x64.lef

set script_file $build_dir/kit/image.py
set script [open $script_file w]
puts $script {
import pya
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE (235/0)"
view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.load_layer_props(layer_props)
view.max_hier()
view.add_missing_layers()
view.zoom_fit()
view.save_image(image_file, 1600, 1100)
}
close $script

exec klayout -zz -rd def_file=$def_file -rd lef_files=[join $lef_files] \
  -rd layer_props=$platform_dir/KLayout/asap7.lyp \
  -rd image_file=$report_dir/$image_name -r $script_file
puts "saved $report_dir/$image_name"
