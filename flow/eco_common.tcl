# Procedures shared by the bypass ECO's stages

# Return each instance's master, place and orientation
proc masters {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set found [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $found
}
