# Every register becomes its scan twin with the test enable on scan_en. Scan
# data inputs stay open until the chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell [$master getName]
    if {[$master isBlock] || ![$master isSequential] || [$master findMTerm GCLK] ne "NULL"} {
        continue
    }
    if {![regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+)_([0-9]+)$} $cell -> prefix family drive]} {
        lappend kept $cell
        continue
    }
    set scan_master [$db findMaster "${prefix}s${family}_$drive"]
    if {$scan_master eq "NULL"} {
        set scan_master [$db findMaster "${prefix}s${family}_1"]
    }
    if {$scan_master eq "NULL"} {
        utl::error FLW 930 "no scan twin for $cell"
    }

    set name [$inst getName]
    set scan_inst [odb::dbInst_create $block $scan_master "${name}__scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr swapped
}

if {[llength $kept] > 0} {
    utl::error FLW 931 "registers without a scan twin: [lsort -unique $kept]"
}
utl::info FLW 932 "$swapped registers swapped to scan cells"
