# Insertion delay of a block from its Liberty views

# Mean of the view's min and max clock-tree-path arcs of a pin, rising, at an input slew
proc block_insertion {corner pin slew} {
    global block_views block_master
    set source [open $block_views/${block_master}_$corner.lib]
    set text [read $source]
    close $source
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} {
        error "no pin $pin in the $corner view"
    }
    set end [string first "pin(" $text [expr {$start + 1}]]
    set group [string range $text $start $end]
    set values {}
    foreach kind {min max} {
        set pattern "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\((\\w+)\\) \\x7b\\s*values\\(\"(\[^\"\]+)\"\\)"
        if {![regexp $pattern $group -> template table]} {
            error "no ${kind}_clock_tree_path arc on $pin in the $corner view"
        }
        set pattern "lu_table_template\\($template\\) \\x7b\[^\\x7d\]*index_1\\(\"(\[^\"\]+)\"\\)"
        if {![regexp $pattern $text -> index]} {
            error "no template $template in the $corner view"
        }
        set index [split $index ,]
        set table [split $table ,]
        for {set point 1} {$point < [llength $index]} {incr point} {
            if {$slew <= [lindex $index $point] || $point == [llength $index] - 1} {
                set x0 [lindex $index [expr {$point - 1}]]
                set x1 [lindex $index $point]
                set y0 [lindex $table [expr {$point - 1}]]
                set y1 [lindex $table $point]
                lappend values [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
                break
            }
        }
    }
    expr {([lindex $values 0] + [lindex $values 1]) / 2.0}
}
