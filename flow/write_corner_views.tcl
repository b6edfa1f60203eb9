foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_DB)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $::env(VIEW_RULES)
write_spef $::env(VIEW_OUT)/ekf_tracker_$::env(VIEW_CORNER).spef

write_timing_model -library_name ekf_tracker_$::env(VIEW_CORNER) -cell_name ekf_tracker \
    $::env(VIEW_OUT)/ekf_tracker_$::env(VIEW_CORNER).lib
