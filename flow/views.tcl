# Hand-off views at one corner

source flow/settings.tcl
set_thread_count $threads
set corner $::env(CORNER)
set views_dir $build_dir/views
file mkdir $views_dir

# Read this corner alone, so that its view keeps its own clock-to-output times
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [concat $libs($corner) $macro_libs] {
    read_liberty $lib
}
read_db $build_dir/15_final.odb

# Drop the input drivers from the functional constraints, because the timing model
# would count the driving cell into every arc from an input
set source [open $sdc_func]
set lines [split [read $source] "\n"]
close $source
set view_sdc $views_dir/$design.views.sdc
set target [open $view_sdc w]
puts $target [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] "\n"]
close $target
set ::clock_tree_built 1
read_sdc $view_sdc
source $platform_dir/setRC.tcl
read_spef $build_dir/spef/$design.spef

# Liberty view of the block at this corner
write_timing_model -library_name ${design}_$corner $views_dir/${design}_$corner.lib
puts "wrote $views_dir/${design}_$corner.lib"

# The abstract, the constraints as applied and the parasitics, once
if {$corner eq "TT"} {
    write_abstract_lef $views_dir/$design.lef
    write_sdc $views_dir/$design.sdc
    foreach name {SS TT FF} {
        file copy -force $build_dir/spef/$design.spef $views_dir/$design.$name.spef
    }
    puts "wrote $views_dir/$design.lef, $design.sdc and the SPEF of each corner"
}
