# Clock tree stages of the routed cluster

source flow/common.tcl
if {$design ne "galingale_quad"} {
    error "run with GRADE=quad or a grade of the cluster"
}
set report_corners {SS FF TT}
set clocks {clk reg_clk}
set checks_dir [file dirname $build_dir]/checks
set csv_file $checks_dir/clock_stages.csv

# Read the routed cluster at every corner with its extraction
# The SPEF is read again after the constraints, whose loads are timed wrongly until then.
set spef $build_dir/spef/$design.spef
foreach file [list $build_dir/15_final.odb $spef $sdc_func] {
    if {![file readable $file]} {
        error "cannot read $file"
    }
}
file mkdir $checks_dir
file delete -force $csv_file
read_libraries $report_corners
read_db $build_dir/15_final.odb
set block [ord::get_db_block]
proc read_parasitics {} {
    global report_corners spef
    foreach corner $report_corners {
        read_spef -corner $corner $spef
    }
}
read_parasitics
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
read_parasitics
puts "reading 15_final with $spef at [join $report_corners {, }]"

# Mean of early and late rising arrival at a pin, at one corner
proc arrival {pin corner} {
    global arrival_cache
    set key "$corner [get_full_name $pin]"
    if {[info exists arrival_cache($key)]} {
        return $arrival_cache($key)
    }
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising arrival at [get_full_name $pin] at $corner"
    }
    set arrival_cache($key) [expr {($early + $late) / 2.0}]
}

# Greatest rising slew at a pin, at one corner
proc rising_slew {pin corner} {
    with_output_to_variable text [list report_slews -scenes $corner -digits 3 $pin]
    if {![regexp {\^ ([-0-9.]+):([-0-9.]+)} $text -> least greatest]} {
        error "no rising slew at [get_full_name $pin] at $corner"
    }
    return $greatest
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc max_of {values} {
    tcl::mathfunc::max {*}$values
}

proc min_of {values} {
    tcl::mathfunc::min {*}$values
}

# Timing pin of a database terminal
proc sta_pin {term} {
    if {[string match *dbBTerm* $term]} {
        set found [get_ports [$term getName]]
    } else {
        set found [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
    }
    if {[llength $found] != 1} {
        error "no single timing pin for [term_name $term]"
    }
    return $found
}

proc term_name {term} {
    if {[string match *dbBTerm* $term]} {
        return [$term getName]
    }
    return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

# Drop the database's escapes from a name for the tables
proc plain {name} {
    string map {\\ ""} $name
}

proc loads_of {net} {
    lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    error "[$inst getName] drives no net"
}

# Segments and vias of a net's routed wire
# Every path is restarted at its first point. The routed database holds no
# junctions, and a junction path would also start at its first point.
proc net_wires {net} {
    global wires_cache
    set name [$net getName]
    if {[info exists wires_cache($name)]} {
        return $wires_cache($name)
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        error "net $name has no routed wire"
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set segments {}
    set vias {}
    set last {}
    set virtual 0
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        set layer [[$decoder getLayer] getName]
        if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
            set last {}
            set virtual 0
        } elseif {$op == $::odb::dbWireDecoder_VWIRE} {
            set last {}
            set virtual 1
        } elseif {$op in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
            lassign [$decoder getPoint] x y
            if {$last ne "" && !$virtual} {
                lappend segments [list $layer {*}[lrange $last 1 2] $x $y]
            } elseif {$last eq ""} {
                lappend segments [list $layer $x $y $x $y]
            }
            set last [list $layer $x $y]
        } elseif {$op in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA] && $last ne ""} {
            lassign $last below x y
            lappend vias [list $below $layer $x $y]
            set last [list $layer $x $y]
        }
    }
    odb::delete_dbWireDecoder $decoder
    set wires_cache($name) [list $segments $vias]
}

# Routed length of a net by layer, in um
proc layer_lengths {net} {
    lassign [net_wires $net] segments
    set lengths [dict create]
    foreach segment $segments {
        lassign $segment layer x1 y1 x2 y2
        dict incr lengths $layer [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    }
    set result {}
    foreach layer [lsort -dictionary [dict keys $lengths]] {
        set length [um [dict get $lengths $layer]]
        if {$length > 0} {
            lappend result $layer $length
        }
    }
    return $result
}

proc total_length {lengths} {
    set total 0.0
    foreach {layer length} $lengths {
        set total [expr {$total + $length}]
    }
    return $total
}

# Layers with at least 0.05 um, which leaves out the landings of via stacks
proc layer_text {lengths} {
    join [lmap {layer length} $lengths {expr {$length < 0.05 ? [continue] : [format "%s %.1f" $layer $length]}}] " "
}

proc merge_lengths {lengths_list} {
    set merged [dict create]
    foreach lengths $lengths_list {
        foreach {layer length} $lengths {
            dict set merged $layer [expr {[dict exists $merged $layer] ? [dict get $merged $layer] + $length : $length}]
        }
    }
    set result {}
    foreach layer [lsort -dictionary [dict keys $merged]] {
        lappend result $layer [dict get $merged $layer]
    }
    return $result
}

# Pin shapes of a terminal as layer and box
proc term_boxes {term} {
    set boxes {}
    if {[string match *dbBTerm* $term]} {
        foreach bpin [$term getBPins] {
            foreach box [$bpin getBoxes] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        return $boxes
    }
    set bbox [$term getBBox]
    foreach mpin [[$term getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL"} {
                lappend boxes [list [$layer getName] [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
            }
        }
    }
    return [lsort -unique $boxes]
}

# Nodes of a net's route that touch a terminal
# A node on the pin's own layer inside the pin counts first. Failing that, a node
# on any layer within 0.1 um of the pin's outline counts, for routes that end on a patch.
proc term_nodes {nodes term} {
    set boxes [term_boxes $term]
    set found {}
    foreach node $nodes {
        lassign $node layer x y
        foreach box $boxes {
            lassign $box box_layer x1 y1 x2 y2
            if {$layer eq $box_layer && $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
                lappend found $node
                break
            }
        }
    }
    if {[llength $found]} {
        return $found
    }
    set margin [expr {round(0.1 * [[ord::get_db] getDbuPerMicron])}]
    foreach node $nodes {
        lassign $node layer x y
        foreach box $boxes {
            lassign $box box_layer x1 y1 x2 y2
            if {$x >= $x1 - $margin && $x <= $x2 + $margin && $y >= $y1 - $margin && $y <= $y2 + $margin} {
                lappend found $node
                break
            }
        }
    }
    return $found
}

# Distance along a net's route from its driver to each node, in dbu
proc route_distances {net driver} {
    global distance_cache
    set name [$net getName]
    if {[info exists distance_cache($name)]} {
        return $distance_cache($name)
    }
    lassign [net_wires $net] segments vias

    # Collect the nodes, with vias joining layers
    set nodes {}
    foreach segment $segments {
        lassign $segment layer x1 y1 x2 y2
        lappend nodes [list $layer $x1 $y1] [list $layer $x2 $y2]
    }
    foreach via $vias {
        lassign $via below above x y
        lappend nodes [list $below $x $y] [list $above $x $y]
    }
    set nodes [lsort -unique $nodes]
    set edges [dict create]
    foreach node $nodes {
        dict set edges $node {}
    }
    foreach via $vias {
        lassign $via below above x y
        dict lappend edges [list $below $x $y] [list [list $above $x $y] 0]
        dict lappend edges [list $above $x $y] [list [list $below $x $y] 0]
    }

    # Split each segment at every node that lies on it
    foreach segment $segments {
        lassign $segment layer x1 y1 x2 y2
        set on {}
        foreach node $nodes {
            lassign $node node_layer x y
            if {$node_layer eq $layer && $x >= min($x1, $x2) && $x <= max($x1, $x2)
                && $y >= min($y1, $y2) && $y <= max($y1, $y2)
                && ($x == $x1 || $y == $y1)} {
                lappend on [list [expr {abs($x - $x1) + abs($y - $y1)}] $node]
            }
        }
        set on [lsort -real -index 0 $on]
        for {set index 1} {$index < [llength $on]} {incr index} {
            lassign [lindex $on [expr {$index - 1}]] from_offset from
            lassign [lindex $on $index] to_offset to
            set length [expr {$to_offset - $from_offset}]
            dict lappend edges $from [list $to $length]
            dict lappend edges $to [list $from $length]
        }
    }

    # Shortest distance from the driver's pin
    set sources [term_nodes $nodes $driver]
    if {![llength $sources]} {
        error "route of net $name does not reach its driver [term_name $driver]"
    }
    set distance [dict create]
    set open [dict create]
    foreach node $sources {
        dict set open $node 0
    }
    while {[dict size $open]} {
        set best ""
        dict for {node length} $open {
            if {$best eq "" || $length < $best_length} {
                set best $node
                set best_length $length
            }
        }
        dict unset open $best
        dict set distance $best $best_length
        foreach edge [dict get $edges $best] {
            lassign $edge next length
            if {[dict exists $distance $next]} continue
            set reach [expr {$best_length + $length}]
            if {![dict exists $open $next] || $reach < [dict get $open $next]} {
                dict set open $next $reach
            }
        }
    }
    set distance_cache($name) [list $nodes $distance]
}

# Routed length from a net's driver to one of its loads, in um
proc route_length {net driver load} {
    lassign [route_distances $net $driver] nodes distance
    set reached {}
    foreach node [term_nodes $nodes $load] {
        if {[dict exists $distance $node]} {
            lappend reached [dict get $distance $node]
        }
    }
    if {![llength $reached]} {
        error "route of net [$net getName] does not reach [term_name $load]"
    }
    um [min_of $reached]
}

# Trace each clock from its port
# Every cell that leads to a block pin, and every aim buffer, is a trunk stage. The
# rest of the tree, which the tree builder made, is counted by level from its first
# cell below the trunk.
proc stage_kind {clock name} {
    foreach {pattern kind} [list ${clock}_aim_* aim ${clock}_block_root* root ${clock}_root* root \
        ${clock}_block_branch_* branch ${clock}_block_corner_* corner ${clock}_block_leaf_* leaf \
        ${clock}_block_* repeater] {
        if {[string match $pattern $name]} {
            return $kind
        }
    }
    return other
}

proc trace_net {clock net driver parent} {
    global block_master cells
    foreach iterm [loads_of $net] {
        set inst [$iterm getInst]
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$master eq $block_master} {
            lappend cells($clock,blocks) [list $iterm $parent $net $driver]
        } elseif {[is_flop $inst] && $pin eq "CLK"} {
            lappend cells($clock,registers) $iterm
        } elseif {([is_repeater $inst] && $pin eq "A") || ([string match ICG* $master] && $pin eq "CLK")} {
            set output [output_of $inst]
            set cells($clock,$name) [dict create inst $inst input $iterm output $output net [$output getNet] \
                parent $parent input_net $net input_driver $driver children {}]
            lappend cells($clock,order) $name
            if {$parent ne ""} {
                dict lappend cells($clock,$parent) children $name
            }
            trace_net $clock [$output getNet] $output $name
        } else {
            lappend cells($clock,others) $iterm
        }
    }
}

proc reaches_block {clock name} {
    global cells reach
    if {[info exists reach($clock,$name)]} {
        return $reach($clock,$name)
    }
    set found 0
    foreach entry $cells($clock,blocks) {
        if {[lindex $entry 1] eq $name} {
            set found 1
        }
    }
    foreach child [dict get $cells($clock,$name) children] {
        if {[reaches_block $clock $child]} {
            set found 1
        }
    }
    set reach($clock,$name) $found
}

foreach clock $clocks {
    set port [$block findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "no net on the clock port $clock"
    }
    set port_term($clock) $port
    set port_net($clock) [$port getNet]
    set cells($clock,blocks) {}
    set cells($clock,registers) {}
    set cells($clock,others) {}
    set cells($clock,order) {}
    trace_net $clock $port_net($clock) $port ""

    # Sort the cells into trunk stages and tree levels
    set trunk($clock) {}
    set tree($clock) {}
    foreach name $cells($clock,order) {
        set kind [stage_kind $clock $name]
        if {$kind eq "aim" || [reaches_block $clock $name]} {
            dict set cells($clock,$name) kind $kind
            lappend trunk($clock) $name
        } else {
            set parent [dict get $cells($clock,$name) parent]
            set level [expr {$parent eq "" || [dict exists $cells($clock,$parent) kind] ? 0 : [dict get $cells($clock,$parent) level] + 1}]
            dict set cells($clock,$name) level $level
            lappend tree($clock) $name
        }
    }
    foreach kind {root branch corner leaf} {
        if {![llength [lmap name $trunk($clock) {expr {[dict get $cells($clock,$name) kind] eq $kind ? $name : [continue]}}]]} {
            error "no $kind buffer on the $clock tree of the block pins"
        }
    }

    # Order the trunk from the port, depth first
    set ordered {}
    set pending [lsort -dictionary [lmap name $trunk($clock) {expr {[dict get $cells($clock,$name) parent] eq "" ? $name : [continue]}}]]
    while {[llength $pending]} {
        set name [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend ordered $name
        set children [lsort -dictionary [lmap child [dict get $cells($clock,$name) children] {expr {$child in $trunk($clock) ? $child : [continue]}}]]
        set pending [concat $children $pending]
    }
    set trunk($clock) $ordered

    # Check the block pins and the registers against the netlist
    set blocks($clock) [lsort -dictionary -index 0 [lmap entry $cells($clock,blocks) {
        list [[[lindex $entry 0] getInst] getName] {*}$entry
    }]]
    if {[llength $blocks($clock)] != $block_count} {
        error "$clock reaches [llength $blocks($clock)] block pins, expected $block_count"
    }
    foreach entry $blocks($clock) {
        set iterm [lindex $entry 1]
        if {[[$iterm getMTerm] getName] ne $clock} {
            error "$clock reaches [term_name $iterm]"
        }
        if {[lindex $entry 2] eq ""} {
            error "[term_name $iterm] hangs on the port net of $clock without a buffer"
        }
    }
    set expected {}
    foreach inst [$block getInsts] {
        if {[is_flop $inst] && ![string match ${spare_prefix}* [$inst getName]] && [clock_port $inst] eq $clock} {
            lappend expected [$inst getName]
        }
    }
    set traced [lmap iterm $cells($clock,registers) {[$iterm getInst] getName}]
    if {[lsort $expected] ne [lsort $traced] || ![llength $traced]} {
        error "$clock reaches [llength $traced] registers, the netlist has [llength $expected] on it"
    }
    set levels($clock) [lsort -integer -unique [lmap name $tree($clock) {dict get $cells($clock,$name) level}]]
    puts [format "tracing %s: %d trunk buffers, %d tree cells in %d levels, %d registers, %d block pins, %d other loads" \
        $clock [llength $trunk($clock)] [llength $tree($clock)] [llength $levels($clock)] [llength $traced] \
        [llength $blocks($clock)] [llength $cells($clock,others)]]
    foreach iterm $cells($clock,others) {
        puts "other load of $clock: [term_name $iterm]"
    }
}

# Route from the port to each block pin
# The route length is the distance along the routed wires from each driver's pin to
# the next stage's input, summed over the nets of the path. The whole length of
# those nets, branches to other loads included, is given beside it.
foreach clock $clocks {
    foreach entry $blocks($clock) {
        lassign $entry block_name iterm parent net driver
        set hops [list [list $net $driver $iterm]]
        set name $parent
        while {$name ne ""} {
            set stage $cells($clock,$name)
            lappend hops [list [dict get $stage input_net] [dict get $stage input_driver] [dict get $stage input]]
            set name [dict get $stage parent]
        }
        set parts {}
        set whole 0.0
        foreach hop [lreverse $hops] {
            lassign $hop hop_net hop_driver hop_load
            lappend parts [route_length $hop_net $hop_driver $hop_load]
            set whole [expr {$whole + [total_length [layer_lengths $hop_net]]}]
        }
        set pin_route($clock,$block_name) [list [tcl::mathop::+ {*}$parts] $whole $parts]
    }
}

# Table rows for the screen and the CSV
set csv_rows {}
set csv_columns {clock corner kind depth instance master cells fanout arrival_ps arrival_min_ps arrival_max_ps
    delay_min_ps delay_max_ps slew_in_ps slew_out_ps wire_delay_ps slew_end_ps wire_um route_um layers}
proc csv_row {values} {
    global csv_rows csv_columns
    set row {}
    foreach column $csv_columns {
        lappend row [expr {[dict exists $values $column] ? [dict get $values $column] : ""}]
    }
    lappend csv_rows [join $row ,]
}

proc figure {value} {
    expr {$value eq "" ? "-" : [format %.1f $value]}
}

# Timing of a net from its driver pin: worst wire delay and slew at its loads
proc net_timing {net driver corner} {
    set start [arrival [sta_pin $driver] $corner]
    set delays {}
    set slews {}
    foreach load [loads_of $net] {
        set pin [sta_pin $load]
        lappend delays [expr {[arrival $pin $corner] - $start}]
        lappend slews [rising_slew $pin $corner]
    }
    if {![llength $delays]} {
        error "net [$net getName] has no loads"
    }
    list [max_of $delays] [max_of $slews] [llength $delays]
}

set row_format "stage %-7s %-2s %-8s %5s %-20s %-20s %8s %11s %7s %7s %6s %8s %8s %8s  %s"
foreach clock $clocks {
    foreach corner $report_corners {
        puts ""
        puts [format $row_format clock corner kind depth instance master arrival delay slew_in slew_out fanout wire_dly slew_end wire_um layers]

        # Port net
        # Its delay includes the driving cell that the constraints put on every input.
        set port $port_term($clock)
        set net $port_net($clock)
        lassign [net_timing $net $port $corner] wire_delay end_slew fanout
        set lengths [layer_lengths $net]
        set port_slew [rising_slew [sta_pin $port] $corner]
        set start [arrival [sta_pin $port] $corner]
        puts [format $row_format $clock $corner port 0 $clock port [figure $start] - - [figure $port_slew] $fanout \
            [figure $wire_delay] [figure $end_slew] [figure [total_length $lengths]] [layer_text $lengths]]
        csv_row [dict create clock $clock corner $corner kind port depth 0 instance $clock master port cells 0 \
            fanout $fanout arrival_ps [figure $start] slew_out_ps [figure $port_slew] wire_delay_ps [figure $wire_delay] \
            slew_end_ps [figure $end_slew] wire_um [figure [total_length $lengths]] layers [layer_text $lengths]]

        # Trunk buffers
        foreach name $trunk($clock) {
            set stage $cells($clock,$name)
            set input [sta_pin [dict get $stage input]]
            set output [sta_pin [dict get $stage output]]
            set depth 1
            for {set parent [dict get $stage parent]} {$parent ne ""} {set parent [dict get $cells($clock,$parent) parent]} {
                incr depth
            }
            set start [arrival $input $corner]
            set delay [expr {[arrival $output $corner] - $start}]
            set slew_in [rising_slew $input $corner]
            set slew_out [rising_slew $output $corner]
            lassign [net_timing [dict get $stage net] [dict get $stage output] $corner] wire_delay end_slew fanout
            set lengths [layer_lengths [dict get $stage net]]
            set master [[[dict get $stage inst] getMaster] getName]
            puts [format $row_format $clock $corner [dict get $stage kind] $depth $name $master [figure $start] \
                [figure $delay] [figure $slew_in] [figure $slew_out] $fanout [figure $wire_delay] [figure $end_slew] \
                [figure [total_length $lengths]] [layer_text $lengths]]
            csv_row [dict create clock $clock corner $corner kind [dict get $stage kind] depth $depth instance $name \
                master $master cells 1 fanout $fanout arrival_ps [figure $start] delay_min_ps [figure $delay] \
                delay_max_ps [figure $delay] slew_in_ps [figure $slew_in] slew_out_ps [figure $slew_out] \
                wire_delay_ps [figure $wire_delay] slew_end_ps [figure $end_slew] \
                wire_um [figure [total_length $lengths]] layers [layer_text $lengths]]
        }

        # Tree levels below the trunk
        foreach level $levels($clock) {
            set names [lmap name $tree($clock) {expr {[dict get $cells($clock,$name) level] == $level ? $name : [continue]}}]
            set starts {}
            set delays {}
            set slews_in {}
            set slews_out {}
            set slews_end {}
            set fanout 0
            set wire_delays {}
            set all_lengths {}
            set masters [dict create]
            foreach name $names {
                set stage $cells($clock,$name)
                set input [sta_pin [dict get $stage input]]
                set output [sta_pin [dict get $stage output]]
                set start [arrival $input $corner]
                lappend starts $start
                lappend delays [expr {[arrival $output $corner] - $start}]
                lappend slews_in [rising_slew $input $corner]
                lappend slews_out [rising_slew $output $corner]
                lassign [net_timing [dict get $stage net] [dict get $stage output] $corner] wire_delay end_slew loads
                lappend slews_end $end_slew
                lappend wire_delays $wire_delay
                incr fanout $loads
                lappend all_lengths [layer_lengths [dict get $stage net]]
                dict incr masters [[[dict get $stage inst] getMaster] getName]
            }
            set lengths [merge_lengths $all_lengths]
            set gates [llength [lmap name $names {expr {[string match ICG* [[[dict get $cells($clock,$name) inst] getMaster] getName]] ? $name : [continue]}}]]
            set mix [join [lmap master [lsort -dictionary [dict keys $masters]] {string cat $master * [dict get $masters $master]}] " "]
            puts [format $row_format $clock $corner level $level "cells [llength $names], gates $gates" "" \
                [figure [mean $starts]] [format "%.1f-%.1f" [min_of $delays] [max_of $delays]] [figure [max_of $slews_in]] \
                [figure [max_of $slews_out]] $fanout [figure [max_of $wire_delays]] [figure [max_of $slews_end]] \
                [figure [total_length $lengths]] [layer_text $lengths]]
            puts "stage $clock $corner level $level masters $mix"
            csv_row [dict create clock $clock corner $corner kind level depth $level instance "level $level" master $mix \
                cells [llength $names] fanout $fanout arrival_ps [figure [mean $starts]] arrival_min_ps [figure [min_of $starts]] \
                arrival_max_ps [figure [max_of $starts]] delay_min_ps [figure [min_of $delays]] delay_max_ps [figure [max_of $delays]] \
                slew_in_ps [figure [max_of $slews_in]] slew_out_ps [figure [max_of $slews_out]] \
                wire_delay_ps [figure [max_of $wire_delays]] slew_end_ps [figure [max_of $slews_end]] \
                wire_um [figure [total_length $lengths]] layers [layer_text $lengths]]
        }

        # Registers of the cluster
        set pins [lmap iterm $cells($clock,registers) {sta_pin $iterm}]
        set times [lmap pin $pins {arrival $pin $corner}]
        set worst_slew [max_of [lmap pin $pins {rising_slew $pin $corner}]]
        puts [format "stage %s %s registers %d pins, arrival min %.1f mean %.1f max %.1f ps, skew %.1f ps, worst slew %.1f ps" \
            $clock $corner [llength $pins] [min_of $times] [mean $times] [max_of $times] \
            [expr {[max_of $times] - [min_of $times]}] $worst_slew]
        csv_row [dict create clock $clock corner $corner kind registers instance registers cells [llength $pins] \
            arrival_ps [figure [mean $times]] arrival_min_ps [figure [min_of $times]] arrival_max_ps [figure [max_of $times]] \
            slew_end_ps [figure $worst_slew]]

        # Block pins and the farthest of them along the route
        set pin_times {}
        set farthest ""
        foreach entry $blocks($clock) {
            lassign $entry block_name iterm
            set pin [sta_pin $iterm]
            set time [arrival $pin $corner]
            set slew [rising_slew $pin $corner]
            lappend pin_times $time
            lassign $pin_route($clock,$block_name) route whole parts
            set pin_name [plain [term_name $iterm]]
            if {$farthest eq "" || $route > [lindex $farthest 1]} {
                set farthest [list $pin_name $route $whole $time]
            }
            puts [format "stage %s %s pin %s arrival %.1f ps, slew %.1f ps, route %.1f um (%s), whole nets %.1f um" \
                $clock $corner $pin_name $time $slew $route [join [lmap part $parts {format %.1f $part}] " + "] $whole]
            csv_row [dict create clock $clock corner $corner kind pin instance $pin_name arrival_ps [figure $time] \
                slew_end_ps [figure $slew] wire_um [figure $whole] route_um [figure $route]]
        }
        puts [format "stage %s %s pins mean %.1f ps, spread %.1f ps" $clock $corner [mean $pin_times] \
            [expr {[max_of $pin_times] - [min_of $pin_times]}]]
        lassign $farthest far_pin far_route far_whole far_time
        puts [format "stage %s %s farthest %s: %.1f um along the route from the port (whole nets %.1f um), arrival %.1f ps" \
            $clock $corner $far_pin $far_route $far_whole $far_time]
        csv_row [dict create clock $clock corner $corner kind farthest instance $far_pin arrival_ps [figure $far_time] \
            wire_um [figure $far_whole] route_um [figure $far_route]]
    }
}

# Write the CSV
set channel [open $csv_file w]
puts $channel [join $csv_columns ,]
foreach row $csv_rows {
    puts $channel $row
}
close $channel
puts "\nwrote $csv_file ([llength $csv_rows] rows)"
