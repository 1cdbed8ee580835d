# Layout picture of an ECO's nets

source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]

# Keep the wires of every net on a wired spare cell, and take the rest off
set kept {}
foreach inst [$block getInsts] {
    if {![string match ${spare_prefix}* [$inst getName]]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set kept [$net getName] 1
        }
    }
}
foreach net [$block getNets] {
    if {[dict exists $kept [$net getName]] || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "nets drawn: [dict size $kept]"

save_image -width 800 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(IMAGE_PNG)
puts "wrote $::env(IMAGE_PNG)"
