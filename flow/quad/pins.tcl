# Cluster pin placement

source flow/common.tcl
open_stage 2_macros
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]

# Pin of a block instance as its centre in um
proc block_pin {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "no pin $pin on [$inst getName]"
    }
    set box [lindex [[$iterm getMTerm] getMPins] 0]
    set box [lindex [$box getGeometry] 0]
    set origin [$inst getLocation]
    list [um [expr {[lindex $origin 0] + ([$box xMin] + [$box xMax]) / 2}]] \
         [um [expr {[lindex $origin 1] + ([$box yMin] + [$box yMax]) / 2}]]
}

proc put_pin {name layer x y} {
    if {$layer eq "M4"} {
        set size {0.096 0.024}
    } else {
        set size {0.024 0.096}
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
}

# Sample pins on the west and LLR pins on the east, each at the height of its
# block pin
set placed 0
for {set index 0} {$index < $block_count} {incr index} {
    set inst [$block findInst "u_det\[$index\]"]
    foreach term [$block getBTerms] {
        set name [$term getName]
        if {[regexp "^det${index}_(smp|llr)_(.*)\$" $name -> port rest]} {
            lassign [block_pin $inst ${port}_$rest] x y
            if {$port eq "smp"} {
                put_pin $name $pin_hor_layer 0 $y
            } else {
                put_pin $name $pin_hor_layer $die_width $y
            }
            incr placed
        }
    }
}
puts "stream pins: $placed"

# Register port on the north, above detector 3's own register pins, in the order
# of the block's with the detector select ahead of the address
set top [$block findInst "u_det\[[expr {$block_count - 1}]\]"]
set registers [list reg_clk reg_rst_n reg_req reg_we reg_addr\[5\] reg_addr\[4\]]
foreach bit {3 2 1 0} {
    lappend registers "reg_addr\[$bit\]"
}
for {set bit 0} {$bit < 16} {incr bit} {
    lappend registers "reg_wdata\[$bit\]"
}
lappend registers reg_ack
for {set bit 0} {$bit < 16} {incr bit} {
    lappend registers "reg_rdata\[$bit\]"
}
lassign [block_pin $top reg_clk] first_x
lassign [block_pin $top {reg_rdata[15]}] last_x
set step [expr {round(($last_x - $first_x) / ([llength $registers] - 1) / 0.048) * 0.048}]
set x [expr {$first_x - 2 * $step}]
foreach name $registers {
    put_pin $name $pin_ver_layer [expr {round(($x - 0.012) / 0.048) * 0.048 + 0.012}] $die_height
    set x [expr {$x + $step}]
}
puts "register pins: [llength $registers], [format %.3f $step] um apart"

# Core, reset, test and scan pins on the south, under detector 0's own
set bottom [$block findInst "u_det\[0\]"]
set south 0
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[regexp {^(clk|rst_n|scan_en|test_mode|scan_in\[[0-9]+\]|scan_out\[[0-9]+\])$} $name]} {
        lassign [block_pin $bottom $name] x y
        put_pin $name $pin_ver_layer $x 0
        incr south
    }
}
puts "south pins: $south"

# Every pin placed
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set pins [$term getBPins]
    if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
        error "pin [$term getName] not placed"
    }
}

save_stage 3_pins
