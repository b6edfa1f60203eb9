foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_db $::env(CHECK_DB)
read_sdc $::env(CHECK_SDC)

# constraint gaps: every port timed, every register clocked, every endpoint constrained
check_setup -verbose

# macros and cells on legal sites, supplies joined
check_placement -verbose
foreach net {VPWR VGND} {
    check_power_grid -net $net
}
