# The configuration registers feed the datapath units in the centre as well
# as the host path, so the placer pulls them north of the middle once the
# channels are blocked. An inclusive region keeps them with the AHB slave
# at the east end of the pin row, as the floorplan plans; other cells may
# still use the region.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# span of the AHB pins
set ahb_x1 {}
set ahb_x2 {}
foreach bterm [$block getBTerms] {
    if {![string match ahb_* [$bterm getName]]} {
        continue
    }
    foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {$ahb_x1 eq {} || $x < $ahb_x1} {
            set ahb_x1 $x
        }
        if {$ahb_x2 eq {} || $x > $ahb_x2} {
            set ahb_x2 $x
        }
    }
}
if {$ahb_x1 eq {}} {
    utl::error FLW 960 "no AHB pins placed before the unit regions"
}

# region from the pin row up to 500 um into the core
set region_y1 [$core yMin]
set region_y2 [expr {[$core yMin] + 500 * $dbu}]
set region [odb::dbRegion_create $block region_cfg_regs]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $ahb_x1 $region_y1 $ahb_x2 $region_y2
set group [odb::dbGroup_create $region region_cfg_regs]
set count 0
foreach inst [$block getInsts] {
    if {[string match u_cfg_regs/* [$inst getName]]} {
        $group addInst $inst
        incr count
    }
}
if {$count == 0} {
    utl::error FLW 961 "no u_cfg_regs cells for the configuration region"
}
utl::info FLW 962 "region_cfg_regs: $count cells in [expr {($ahb_x1) / $dbu}] to [expr {($ahb_x2) / $dbu}] um, up to [expr {$region_y2 / $dbu}] um"
