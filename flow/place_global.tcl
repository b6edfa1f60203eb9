# The configuration registers' region only steers global placement. It is
# taken out here, because legalization after the repairs of the clock tree
# stage failed with it (DPL-0036).
set block [ord::get_db_block]
set region [$block findRegion region_cfg_regs]
if {$region ne "NULL"} {
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
            $group removeInst $inst
        }
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}

source [file join [file dirname [info script]] macro_fences.tcl]
update_fences
snap_to_pins 5.0
source [file join [file dirname [info script]] scan_stitch.tcl]
