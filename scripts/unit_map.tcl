# Unit of each register and gated clock cell

read_db $::env(UNIT_DB)
set block [ord::get_db_block]

# Return the clock gate above a pin, through buffers, or an empty string
proc gate_above {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
            return $inst
        }
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Write the unit of every register and of every buffer below a gate, named after the gate's unit
set table [open $::env(UNIT_TABLE) w]
set count 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set pin ""
    if {[string match sg13g2_*df* $master] || [string match sg13g2_dll* $master]} {
        set pin [$inst findITerm CLK]
        if {$pin eq "NULL"} {
            set pin [$inst findITerm GATE_N]
        }
    } elseif {[string match sg13g2_buf_* $master]} {
        set pin [$inst findITerm A]
    }
    if {$pin eq "" || $pin eq "NULL"} {
        continue
    }
    set gate [gate_above $pin]
    if {$gate eq ""} {
        continue
    }
    set unit [lindex [split [string trimleft [$gate getName] \\] .] 0]
    puts $table "[$inst getName]\t$unit"
    incr count
}
close $table
puts "Units of $count registers and gated buffers written to $::env(UNIT_TABLE)"
