# Scan replacement

source flow/common.tcl
open_stage 3_pins

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Keep the reset synchronizers plain, off the chains
set keep [reset_synchronizer_flops]
puts "reset synchronizer flip-flops kept plain: [llength $keep]"
foreach inst $keep {
    puts "  [$inst getName]"
}

# Swap every other DFFHQN for its SDFH twin under the same name, scan enable on SE.
# The masters differ in their pins, so each flip-flop is made anew.
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x\d)_(.*)$} $master -> size suffix] || $inst in $keep} continue
    set twin [$db findMaster SDFH${size}_$suffix]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}
puts "flip-flops swapped for scan flip-flops: $swapped"

# Drive the test enable of every clock gate, instantiated or inferred, from scan_en
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set enable [$inst findITerm SE]
    if {[$enable getNet] ne $scan_enable} {
        $enable disconnect
        $enable connect $scan_enable
    }
    incr gates
}
puts "clock gates tested by scan_en: $gates"

# Remove tie cells left without loads
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set out [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set net [$out getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
    }
}

save_stage 4_scan
