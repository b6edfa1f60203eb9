# The configuration registers' and the probe FIFO's regions only steer
# global placement. They are taken out here, because legalization after the
# repairs of the clock tree stage failed with them (DPL-0036).
set block [ord::get_db_block]
foreach name {region_cfg_regs region_probe_fifo} {
    set region [$block findRegion $name]
    if {$region eq "NULL"} {
        continue
    }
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
