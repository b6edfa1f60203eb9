# supply nets
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# Cell rails on met1 and upright met4 straps over the logic, with met5 straps
# running across the whole core, macros included. The met5 straps are taken
# to the west and east die edges, where the chip grid feeds them.
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_stripe -grid core_grid -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core_grid -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core_grid -layer met5 -width 1.6 -pitch 27.2 -offset 13.6 -extend_to_boundary

# A turned macro's met4 ring runs along its short edges, parallel to the
# met5 straps, so each such edge gets a met5 strap over each of its two
# ring sides, taken across the core like the others.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set core_height [expr {[[$block getCoreArea] dy] / double($dbu)}]
set turned_straps [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$inst getOrient] ni {R90 R270 MXR90 MYR90}} {
        continue
    }
    set width [$master getWidth]
    set bottom [[$inst getBBox] yMin]
    foreach mterm [$master getMTerms] {
        set net [[$inst getITerm $mterm] getNet]
        if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "met4" || [$box getDX] > [$box getDY]} {
                    continue
                }
                if {[$inst getOrient] in {R90 MXR90}} {
                    set y1 [expr {$bottom + [$box xMin]}]
                    set y2 [expr {$bottom + [$box xMax]}]
                } else {
                    set y1 [expr {$bottom + $width - [$box xMax]}]
                    set y2 [expr {$bottom + $width - [$box xMin]}]
                }
                dict set turned_straps "$y1 $y2" [$net getName]
            }
        }
    }
}
dict for {span net} $turned_straps {
    lassign $span y1 y2
    add_pdn_stripe -grid core_grid -layer met5 -width [expr {($y2 - $y1) / double($dbu)}] \
        -pitch $core_height -offset [expr {($y1 + $y2) / 2.0 / $dbu - $core_bottom}] \
        -number_of_straps 1 -nets $net -extend_to_boundary
}
utl::info FLW 971 "[dict size $turned_straps] met5 straps over the rings of turned macros"

add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# macros: their met4 rings meet the met5 straps
define_pdn_grid -name macro_grid -voltage_domains CORE -macro -cells {sky130_sram_.*} \
    -halo {5 5 5 5} -grid_over_boundary
add_pdn_connect -grid macro_grid -layers {met4 met5}
