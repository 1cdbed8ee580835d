# Pin placement

source flow/common.tcl
open_stage 2_macros

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]

proc ports {pattern} {
    lsort -dictionary [lmap term [[ord::get_db_block] getBTerms] {
        set name [$term getName]
        if {![string match $pattern $name]} continue
        set name
    }]
}

# Signal pins of a DEF as name, layer, centre and size in um
proc def_pins {path} {
    set source [open $path]
    set text [read $source]
    close $source
    if {![regexp {UNITS DISTANCE MICRONS ([0-9]+) ;} $text -> dbu]} {
        error "$path gives no distance units"
    }
    if {![regexp {\nPINS [0-9]+ ;(.*?)\nEND PINS} $text -> section]} {
        error "$path has no PINS section"
    }
    set found {}
    foreach entry [regexp -all -inline {\n    - [^;]+;} $section] {
        if {![string match "*+ USE SIGNAL*" $entry]} continue
        set pattern {- (\S+) .*\+ LAYER (\S+) \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \)\s+\+ (?:PLACED|FIXED) \( (-?[0-9]+) (-?[0-9]+) \) N ;}
        if {![regexp -- $pattern $entry -> name layer x0 y0 x1 y1 x y]} {
            error "pin entry not read in $path: [string trim $entry]"
        }
        lappend found [string map {\\ {}} $name] $layer \
            [expr {($x + ($x0 + $x1) / 2.0) / $dbu}] [expr {($y + ($y0 + $y1) / 2.0) / $dbu}] \
            [expr {double($x1 - $x0) / $dbu}] [expr {double($y1 - $y0) / $dbu}]
    }
    return $found
}

# Die of a DEF in um
proc def_die {path} {
    set source [open $path]
    set text [read $source]
    close $source
    if {![regexp {UNITS DISTANCE MICRONS ([0-9]+) ;} $text -> dbu] ||
        ![regexp {\nDIEAREA \( 0 0 \) \( ([0-9]+) ([0-9]+) \) ;} $text -> width height]} {
        error "$path gives no die area from the origin"
    }
    list [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]
}

# Pins of another layout on this die: each keeps its edge, its distance from that
# edge and its order along it, and its position along the edge is scaled with the
# edge's length and set on the layer's track grid. A pin that would stand closer
# than two tracks to the one before it along its edge moves on to two tracks.
proc scale_pins {pins source_width source_height} {
    global die_width die_height pitch offset
    set along_edge {}
    foreach {name layer x y width height} $pins {
        set gaps [list west $x east [expr {$source_width - $x}] south $y north [expr {$source_height - $y}]]
        set edge [lindex [lsort -real -index 1 -stride 2 $gaps] 0]
        if {$edge in {west east}} {
            set source_along $y
            set across [expr {$edge eq "west" ? $x : $die_width - ($source_width - $x)}]
            set scale [expr {$die_height / $source_height}]
        } else {
            set source_along $x
            set across [expr {$edge eq "south" ? $y : $die_height - ($source_height - $y)}]
            set scale [expr {$die_width / $source_width}]
        }
        dict lappend along_edge $edge [list $name $layer $source_along $across $width $height $scale]
    }
    set placed {}
    dict for {edge entries} $along_edge {
        set previous ""
        set moved 0
        foreach entry [lsort -real -index 2 $entries] {
            lassign $entry name layer source_along across width height scale
            set along [expr {$offset + round(($source_along * $scale - $offset) / $pitch) * $pitch}]
            if {$previous ne "" && $along < $previous + 2 * $pitch - 1e-6} {
                set along [expr {$previous + 2 * $pitch}]
                incr moved
            }
            set previous $along
            if {$edge in {west east}} {
                lappend placed $name $layer $across $along $width $height
            } else {
                lappend placed $name $layer $along $across $width $height
            }
        }
        set length [expr {$edge in {west east} ? $die_height : $die_width}]
        if {$previous > $length - 1.0} {
            error [format "the pins of the %s edge reach %.3f um of its %.3f um" $edge $previous $length]
        }
        puts [format "%s edge: %d pins in the source's order, %d moved on to two tracks from the one before" \
            $edge [llength $entries] $moved]
    }
    return $placed
}

# A layout that keeps another layout's slot, or its edges and pin order, takes
# every signal pin from its DEF
if {$pin_source ne ""} {
    set pins [def_pins $pin_source]
    if {$pin_scaled} {
        set pitch 0.048
        set offset 0.012
        set pins [scale_pins $pins {*}[def_die $pin_source]]
    }
    set count 0
    foreach {name layer x y width height} $pins {
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
        incr count
    }
    set ports [llength [lsearch -all -inline -not -regexp [lmap term [$block getBTerms] {$term getName}] {^(VDD|VSS)$}]]
    if {$count != $ports} {
        error "$pin_source places $count pins of the $ports signal ports"
    }
    puts "placed $count pins as $pin_source has them"
    save_stage 3_pins
    exit
}

# Edge segment as a share of its length, centred
proc segment {edge share} {
    global die_width die_height
    set length [expr {$edge in {left right} ? $die_height : $die_width}]
    set low [expr {$length * (1 - $share) / 2}]
    format "%s:%.3f-%.3f" $edge $low [expr {$length - $low}]
}

# Samples west, in bit order
set samples [concat smp_valid smp_first [ports smp_data*] smp_ready]
set_io_pin_constraint -region [segment left 0.8] -pin_names $samples
set_io_pin_constraint -group -order -pin_names $samples

# LLRs east, in bit order
set llrs [concat llr_valid llr_first llr_last [ports llr_data*] llr_ready]
set_io_pin_constraint -region [segment right 0.8] -pin_names $llrs
set_io_pin_constraint -group -order -pin_names $llrs

# Register port north centre, above the sequencer
set registers [concat reg_clk reg_rst_n reg_req reg_we [ports reg_addr*] [ports reg_wdata*] reg_ack [ports reg_rdata*]]
set_io_pin_constraint -region [segment top 0.1] -pin_names $registers
set_io_pin_constraint -group -order -pin_names $registers

# Clock, reset and test south, the clock in the middle
set core_control {scan_en rst_n clk test_mode}
set_io_pin_constraint -region [segment bottom 0.1] -pin_names $core_control
set_io_pin_constraint -group -order -pin_names $core_control

# Scan ports south: the register-domain chain beside the clock, the core chains spread
# from west to east in index order, each pair under the stripe that its chain covers
set chains [llength [ports scan_in*]]
set pitch 0.048
set offset 0.012
proc put_pin {name x} {
    global pitch offset pin_ver_layer
    set x [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
    place_pin -pin_name $name -layer $pin_ver_layer -location [list $x 0] -pin_size {0.024 0.096} -force_to_die_boundary
}
set centre [expr {$die_width / 2}]
put_pin {scan_in[0]} [expr {$centre + 0.06 * $die_width}]
put_pin {scan_out[0]} [expr {$centre + 0.06 * $die_width + 1.0}]
set block_core [$block getCoreArea]
set west [um [$block_core xMin]]
set stripe [expr {([um [$block_core xMax]] - $west) / ($chains - 1)}]
for {set chain 1} {$chain < $chains} {incr chain} {
    set x [expr {$west + ($chain - 0.5) * $stripe}]
    if {abs($x - $centre) < 0.06 * $die_width + 2.0} {
        set x [expr {$x < $centre ? $centre - 0.06 * $die_width - 2.0 : $centre + 0.06 * $die_width + 3.0}]
    }
    put_pin "scan_in\[$chain\]" [expr {$x - 0.5}]
    put_pin "scan_out\[$chain\]" [expr {$x + 0.5}]
}

place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -corner_avoidance 5 -min_distance 0.192

save_stage 3_pins
