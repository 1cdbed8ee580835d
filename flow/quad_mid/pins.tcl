# Cluster pin placement, clk at the middle of the west edge

# Place every pin as release 4.0 does
source flow/quad/pins.tcl

# Move clk to the west edge, on the M4 track nearest the middle of the column
set tech_layer [[[ord::get_db] getTech] findLayer M4]
set grid [$block findTrackGrid $tech_layer]
set tracks [$grid getGridY]
set dbu [[ord::get_db] getDbuPerMicron]
set target [expr {round($clk_pin_height * $dbu)}]
set nearest [lindex $tracks 0]
foreach track $tracks {
    if {abs($track - $target) < abs($nearest - $target)} {
        set nearest $track
    }
}
set clk_y [um $nearest]
put_pin clk M4 0 $clk_y
puts [format "clk pin: west edge, M4 track at %.3f um (asked %.3f um)" $clk_y $clk_pin_height]

# Check that no other pin stands within a track of it
set pitch [um [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]
foreach term [$block getBTerms] {
    set name [$term getName]
    if {$name eq "clk" || [$term getSigType] in {POWER GROUND}} continue
    set box [[lindex [$term getBPins] 0] getBBox]
    if {[$box xMin] == 0 && abs([um [expr {([$box yMin] + [$box yMax]) / 2}]] - $clk_y) < 2 * $pitch} {
        error "pin $name stands within two tracks of clk"
    }
}

save_stage 3_pins
