# Hand-off views of the final layout

source flow/common.tcl
set view $::env(VIEW)
set views_dir $build_dir/views
set work_dir $build_dir/views_work
file mkdir $views_dir $work_dir
set spef $build_dir/spef/$design.spef
if {![file exists $spef]} {
    error "no extraction of the final layout at $spef"
}

# Read the parasitics before the constraints, because the port budgets take their
# reference register from the propagated tree, and again after them, because the
# loads that the constraints set are timed wrongly until the SPEF is read once more.
proc read_parasitics {corners} {
    global spef
    if {[llength $corners] == 1} {
        read_spef $spef
        return
    }
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
}

proc read_timing {sdc corners} {
    global platform_dir
    set ::clock_tree_built 1
    source $platform_dir/setRC.tcl
    read_parasitics $corners
    read_sdc $sdc
    read_parasitics $corners
}

# Write the Liberty of one corner
# Only this corner is loaded, so that the model keeps its own clock-to-output times.
# The driving cells are left out of the constraints, because the model would count
# the clock port's driver into every arc.
if {$view in {SS TT FF}} {
    read_libraries $view
    read_db $build_dir/15_final.odb

    set source [open $sdc_func]
    set lines [split [read $source] "\n"]
    close $source
    set model_sdc $work_dir/$design.model.sdc
    set target [open $model_sdc w]
    puts $target [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] "\n"]
    close $target
    read_timing $model_sdc [list $view]

    write_timing_model -library_name ${design}_$view $views_dir/${design}_$view.lib
    puts "wrote $views_dir/${design}_$view.lib"
    exit
}

# Write the constraints of one mode as read with the tree built, at the flow's corners
if {$view in {func shift}} {
    read_libraries $corners
    read_db $build_dir/15_final.odb
    read_timing [set sdc_$view] $corners
    write_sdc $views_dir/$design.$view.sdc
    puts "wrote $views_dir/$design.$view.sdc"
    exit
}

if {$view ne "layout"} {
    error "unknown view $view"
}
read_libraries TT
read_db $build_dir/15_final.odb
set block [ord::get_db_block]
set die [$block getDieArea]

# Write the netlists
# Taps and fillers (and decaps, where a layout has them) are physical-only and have
# no Liberty view. Tie cells drive constants into the logic, so both netlists keep them.
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}
            || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        dict set physical [$master getName] 1
    }
}
set physical [lsort [dict keys $physical]]
puts "physical-only masters: [join $physical {, }]"
write_verilog -remove_cells $physical $views_dir/$design.v
write_verilog -include_pwr_gnd $views_dir/$design.physical.v
puts "wrote $views_dir/$design.v and $design.physical.v"

# Write the abstract with every layer in use blocked over the die
set occupied_lef $work_dir/$design.occupied.lef
write_abstract_lef -bloat_occupied_layers $occupied_lef

# Keep the blockages of the signal layers M1 to M7 only
# The writer also blocks M8, M9 and the implant layers. A blockage over the whole of
# M9 would cover the supply pins, so M9 is left to them. M8 carries the mesh straps,
# which are blocked at their drawn size, so that the top keeps its wires off them.
set blocked {M1 M2 M3 M4 M5 M6 M7}
set source [open $occupied_lef]
set lines [split [string trimright [read $source] "\n"] "\n"]
close $source
set kept {}
set in_obs 0
set keep 1
foreach line $lines {
    if {[string trim $line] eq "OBS"} {
        set in_obs 1
    } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        set keep [expr {$layer in $blocked}]
        if {!$keep} continue
    } elseif {$in_obs && [string trim $line] eq "END"} {
        lappend kept "    LAYER M8 ;"
        foreach net [list [$block findNet VDD] [$block findNet VSS]] {
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
                    lappend kept "     RECT  [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] ;"
                }
            }
        }
        # A hardened block inside carries M8 straps of its own, which the writer
        # does not see: block the M8 over each such block's outline
        if {[info exists abstract_block_m8] && $abstract_block_m8} {
            foreach inst [$block getInsts] {
                if {[[$inst getMaster] getName] ni $macro_masters} continue
                set box [$inst getBBox]
                lappend kept "     RECT  [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] ;"
            }
        }
        set in_obs 0
        set keep 1
    } elseif {$in_obs && !$keep} {
        continue
    }
    lappend kept $line
}
set lef $views_dir/$design.lef
set target [open $lef w]
puts $target [join $kept "\n"]
close $target

# Check the abstract as a reader sees it
read_lef -library $lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    error "$lef holds no macro $design"
}
set width [um [$master getWidth]]
set height [um [$master getHeight]]
if {$width != [um [$die dx]] || $height != [um [$die dy]]} {
    error "abstract of $width x $height um for a die of [um [$die dx]] x [um [$die dy]] um"
}
set layers {}
foreach box [$master getObstructions] {
    dict set layers [[$box getTechLayer] getName] 1
}
if {[lsort [dict keys $layers]] ne {M1 M2 M3 M4 M5 M6 M7 M8}} {
    error "blockages on [lsort [dict keys $layers]], expected M1 to M8"
}
set pins 0
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set supply [expr {[$mterm getSigType] in {POWER GROUND}}]
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [[$box getTechLayer] getName]
            set edge [expr {[$box xMin] == 0 || [$box yMin] == 0
                || [$box xMax] == [$master getWidth] || [$box yMax] == [$master getHeight]}]
            if {$supply && $layer ne "M9"} {
                error "supply pin $name on $layer"
            } elseif {!$supply && !($edge && $layer in {M4 M5})} {
                error "pin $name on $layer is not on the block's edge"
            }
        }
    }
    incr pins
}
puts "wrote $lef: $width x $height um, $pins pins, blockages on M1 to M8"

# Copy the extraction for each sign-off corner
# The kit has one set of extraction rules, so the three files are the same extraction.
foreach corner {SS TT FF} {
    file copy -force $spef $views_dir/$design.$corner.spef
}
puts "wrote $design.SS.spef, $design.TT.spef and $design.FF.spef from $spef"
