# Final database without its hold cells

read_db $::env(HOLD_GOOD_DB)
set block [ord::get_db_block]

# Bypass and delete every hold<N> cell: its loads move to the cell's input net
set removed 0
foreach inst [$block getInsts] {
    if {![regexp {^hold[0-9]+$} [$inst getName]]} {
        continue
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    foreach bterm [$output getBTerms] {
        $bterm disconnect
        $bterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
}
puts "Hold cells removed: $removed"

write_db $::env(HOLD_DB)
