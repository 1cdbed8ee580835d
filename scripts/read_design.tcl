# Design input of the report scripts

# Read a database, a DEF or a netlist
proc read_design {input} {
    global tech_lef cell_lefs macro_lefs design
    if {![file exists $input]} {
        finish FAIL "no design at $input"
    }
    puts "reading $input"
    if {[file extension $input] eq ".odb"} {
        read_db $input
    } else {
        read_lef $tech_lef
        foreach lef [concat $cell_lefs $macro_lefs] {
            read_lef $lef
        }
        if {[file extension $input] eq ".def"} {
            read_def $input
        } else {
            # A netlist read without Liberty draws this message for every master
            suppress_message ORD 2011
            read_verilog $input
            link_design $design
        }
    }
    set block [ord::get_db_block]
    if {$block eq "NULL"} {
        finish FAIL "no block in $input"
    }
    return $block
}
