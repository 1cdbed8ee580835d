# LLR port ECO on the spare cells

source flow/common.tcl
set ::clock_tree_built 1
read_libraries $corners
read_db $::env(ECO_START)
read_constraints
set_layers
set block [ord::get_db_block]
set dbu [[ord::get_db] getDbuPerMicron]
file mkdir $build_dir/spef
puts "opened $::env(ECO_START)"

# Time the routed wires at both corners, as the routed hold stage does. Release
# 1.0's flow scripts stay unchanged, so this is not moved into the common file.
proc time_routed_wires {name} {
    global platform_dir build_dir corners
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/spef/$name.spef
    foreach corner $corners {
        read_spef -corner $corner $build_dir/spef/$name.spef
    }
}

# Report the worst paths into each lane's ext_value registers
proc report_lanes {label} {
    global corners
    foreach corner $corners {
        foreach lane {0 1 2 3} {
            set pins [get_pins "g_lane\\\[$lane\\\].u_lane.u_llr.ext_value*/D"]
            puts "$label: lane $lane at $corner"
            report_checks -path_delay max -scene $corner -to $pins -format end -digits 1
            report_checks -path_delay min -scene $corner -to $pins -format end -digits 1
        }
    }
}

time_routed_wires eco_before
report_corner_slack "before the ECO"
report_lanes "before the ECO"

# Wire length in um of the named nets, or of every net
proc wire_um {{names ""}} {
    global block dbu
    set nets [expr {$names eq "" ? [$block getNets] : [lmap name $names {$block findNet $name}]}]
    set length 0
    foreach net $nets {
        if {$net ne "NULL" && [set wire [$net getWire]] ne "NULL"} {
            incr length [$wire getLength]
        }
    }
    return [expr {double($length) / $dbu}]
}
set design_wire_before [wire_um]

# Read the connection plan that was derived from this database's netlist
source $::env(ECO_PLAN)

# Load and slew of each named net's driver at the slow corner, to judge the
# spare cells' x1 drives on the wires they get
proc report_net_drives {label names} {
    global block
    foreach name [lsort -unique $names] {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                set cell [[[$iterm getInst] getMaster] getName]
            } elseif {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$driver eq ""} continue
        puts [format "%s: net %-28s driver %-22s %-22s loads %2d, %5.2f fF, slew %5.1f ps" $label $name $driver $cell \
            $loads [get_property [get_nets $name] capacitance] [get_property [get_pins $driver] slew_max]]
    }
}

# The plan's existing nets: the literals the clamp reads and the nets it moves
set planned {}
dict for {lane entry} $clamp {
    foreach gate [dict get $entry gates] {
        lappend planned {*}[dict values [lindex $gate 2]]
    }
    lappend planned {*}[dict get $entry finals]
    foreach rewire [dict get $entry rewires] {
        lappend planned [lindex $rewire 2]
    }
}
report_net_drives "before the ECO" $planned

# Find the spare groups by their tie cells
set groups {}
foreach inst [$block getInsts] {
    if {[regexp "^(${spare_prefix}\\d+)_tie_low\$" [$inst getName] -> group]} {
        lassign [$inst getLocation] x y
        dict set groups $group [list $x $y]
    }
}
puts "spare groups: [dict size $groups]"

# Spare cells that can stand for each gate of the plan, with the pins that
# take each input. A four-input gate with its pins in pairs serves as a
# two-input one.
set stand_ins {
    nor2  {nor2 {A A B B} aoi22 {A A1 A A2 B B1 B B2}}
    nand2 {nand2 {A A B B} oai22 {A A1 A A2 B B1 B B2}}
    aoi21 {aoi21 {A1 A1 A2 A2 B B} aoi22 {A1 A1 A2 A2 B B1 B B2}}
    oai21 {oai21 {A1 A1 A2 A2 B B} oai22 {A1 A1 A2 A2 B B1 B B2}}
    inv   {inv {A A} oai22 {A A1 A A2 A B1 A B2} aoi22 {A A1 A A2 A B1 A B2}}
}

# Take the free spare cell in the nearest group that can stand for a gate
set used {}
proc take_spare {kind x y} {
    global groups used block stand_ins
    set order {}
    dict for {group point} $groups {
        lassign $point group_x group_y
        lappend order [list $group [expr {abs($group_x - $x) + abs($group_y - $y)}]]
    }
    foreach entry [lsort -integer -index 1 $order] {
        set group [lindex $entry 0]
        foreach {spare pin_map} [dict get $stand_ins $kind] {
            set name ${group}_$spare
            if {![dict exists $used $name] && [$block findInst $name] ne "NULL"} {
                dict set used $name 1
                return [list $name $pin_map]
            }
        }
    }
    error "no free spare cell for $kind"
}

proc net_named {name} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

# Wire the clamp of each lane
set touched {}
set lanes [lsort -integer [dict keys $clamp]]
foreach lane $lanes {
    set rewires [dict get $clamp $lane rewires]
    set join [$block findInst [lindex $rewires 0 0]]
    set join_name [$join getName]
    lassign [$join getLocation] join_x join_y

    foreach gate [dict get $clamp $lane gates] {
        lassign $gate kind output pins
        lassign [take_spare $kind $join_x $join_y] name pin_map
        set inst [$block findInst $name]
        $inst setDoNotTouch 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
                set old [$iterm getNet]
                if {$old ne "NULL"} {
                    dict set touched [$old getName] 1
                    $old setDoNotTouch 0
                    $iterm disconnect
                }
            }
        }
        foreach {pin spare_pin} $pin_map {
            set net_name [dict get $pins $pin]
            [$inst findITerm $spare_pin] connect [net_named $net_name]
            dict set touched $net_name 1
        }
        [$inst findITerm Y] connect [net_named $output]
        dict set touched $output 1
        $inst setDoNotTouch 1
        lassign [$inst getLocation] x y
        puts [format "lane %d: %-6s %-16s at (%.1f, %.1f) um, %.1f um from %s, drives %s from %s" $lane $kind $name \
            [um $x] [um $y] [um [expr {abs($x - $join_x) + abs($y - $join_y)}]] $join_name $output $pins]
    }

    # Take the final pass from its buffered copy nearest to the output gate, so
    # that no long wire loads the buffer tree of the sequencer's register
    set nearest ""
    foreach name [dict get $clamp $lane finals] {
        foreach iterm [[$block findNet $name] getITerms] {
            if {![$iterm isOutputSignal]} continue
            lassign [[$iterm getInst] getLocation] x y
            set distance [expr {abs($x - $join_x) + abs($y - $join_y)}]
            if {$nearest eq "" || $distance < $nearest_distance} {
                set nearest $name
                set nearest_distance $distance
            }
        }
    }
    lset rewires 0 3 $nearest
    puts [format "lane %d: final pass from %s, driven %.1f um from %s" $lane $nearest [um $nearest_distance] $join_name]

    # Move the output gate's pins onto the new nets
    foreach rewire $rewires {
        lassign $rewire name pin old_name new_name
        set iterm [[$block findInst $name] findITerm $pin]
        $iterm disconnect
        $iterm connect [$block findNet $new_name]
        dict set touched $old_name 1
        dict set touched $new_name 1
        puts "lane $lane: $name/$pin moved from $old_name to $new_name"
    }
}

# Keep the tie nets protected again
foreach net [$block getNets] {
    if {[string match ${spare_prefix}*_low [$net getName]]} {
        $net setDoNotTouch 1
    }
}
puts "spare cells used: [dict size $used], nets touched: [dict size $touched]"

# Route the touched nets again, and leave every other wire as it is
set touched_wire_before [wire_um [dict keys $touched]]
global_route -start_incremental
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -output_drc $build_dir/eco.drc.rpt -verbose 1

# Check the routes afresh
drt::check_drc -output_file $build_dir/eco.check.rpt
check_antennas
check_placement -verbose

# Report
set touched_wire_after [wire_um [dict keys $touched]]
set design_wire_after [wire_um]
puts [format "wire of the touched nets: %.1f um before, %.1f um after" $touched_wire_before $touched_wire_after]
puts [format "wire of the design: %.1f um before, %.1f um after, %+.1f um" $design_wire_before $design_wire_after \
    [expr {$design_wire_after - $design_wire_before}]]
time_routed_wires eco_after
report_corner_slack "after the ECO"
report_lanes "after the ECO"
report_net_drives "after the ECO" [dict keys $touched]
report_check_types -max_slew -max_capacitance -max_fanout -violators

# The final stage script reads the database of the fill stage
save_stage 14_fill
