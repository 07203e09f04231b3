# Classes of timing paths, shared by the hold repair classes and the worst path report

# Return the kind of a path's start or end: port, macro, register, scan_data, scan_enable, clock_gate or other
proc pin_kind {pin} {
    if {[$pin is_top_level_port]} {
        return port
    }
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    set port [get_name [$pin port]]
    if {[$master isBlock]} {
        return macro
    }
    if {$port eq "SCE"} {
        return scan_enable
    }
    if {$port eq "SCD"} {
        return scan_data
    }
    if {[string match sg13g2_*lgcp* [$master getName]]} {
        return clock_gate
    }
    if {[string match sg13g2_*df* [$master getName]]} {
        return register
    }
    return other
}

# Sort one path into a class and a kind of path. The first rule that fits wins: scan, then macro pins, then ports,
# then the crossing, so that scan_in to its first flop counts as scan and a macro fed from axil_clk at the macro.
proc classify {path_end} {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set start_kind [pin_kind $start]
    set end_kind [pin_kind $end]
    set launch [get_name [get_property $path_end startpoint_clock]]
    set capture [get_name [get_property $path_end endpoint_clock]]
    if {$launch ni {clk axil_clk} || $capture ni {clk axil_clk}} {
        return [list unassigned "$launch to $capture"]
    }
    if {$end_kind in {scan_data scan_enable}} {
        return [list scan "$start_kind to $end_kind"]
    }
    if {$start_kind eq "port" && [regexp {^(scan_in|scan_en|test_mode)} [get_full_name $start]]} {
        return [list scan "[regsub {[0-9]*$} [get_full_name $start] {}] to $end_kind"]
    }
    if {$end_kind eq "port" && [string match scan_out* [get_full_name $end]]} {
        return [list scan "$start_kind to scan_out"]
    }
    if {$end_kind eq "macro"} {
        return [list macro "to [regsub {\[[0-9]+\]$} [get_name [$end port]] {}]"]
    }
    if {$start_kind eq "macro"} {
        return [list macro "from [regsub {\[[0-9]+\]$} [get_name [$start port]] {}]"]
    }
    if {$start_kind eq "port" && $end_kind eq "port"} {
        return [list port "input to output"]
    }
    if {$start_kind eq "port"} {
        return [list port "input to $end_kind"]
    }
    if {$end_kind eq "port"} {
        return [list port "$start_kind to output"]
    }
    if {$start_kind ne "register" || $end_kind ni {register clock_gate}} {
        return [list unassigned "$start_kind to $end_kind"]
    }
    if {$launch ne $capture} {
        return [list crossing "$launch to $capture"]
    }
    if {$launch eq "clk"} {
        return [list skew "register to $end_kind"]
    }
    return [list other "inside $launch, register to $end_kind"]
}
