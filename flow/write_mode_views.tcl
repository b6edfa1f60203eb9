foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_DB)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
write_sdc $::env(VIEW_OUT)/ekf_tracker_$::env(VIEW_MODE).sdc

if {$::env(VIEW_MODE) eq "func"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)/ekf_tracker.lef
}
