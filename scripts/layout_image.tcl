# Layout picture of the placed design

source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Show the macros and the density of the placed cells, without the supply straps
save_image -width 800 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(IMAGE_PNG)
puts "wrote $::env(IMAGE_PNG)"
