# One corner's timing session on a routed database

# Read one corner's Liberty, the database, the flow's constraints and that corner's parasitics, and return the
# path delay that the corner judges: setup at the slow corner, hold at the fast corner. Loading one corner a
# session keeps the fast corner's delays out of the slow one's paths.
proc open_timing {database corner spef} {
    foreach file [list $database $spef] {
        if {![file exists $file]} {
            fail "no file $file"
        }
    }
    set check [dict get {slow max fast min} $corner]
    foreach file $::env([string toupper $corner]_LIB_FILES) {
        read_liberty $file
    }
    read_db $database
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    set ::clock_tree_built 1
    read_sdc constraints/dhz_flow.sdc
    read_spef $spef
    set_operating_conditions -analysis_type on_chip_variation
    return $check
}
