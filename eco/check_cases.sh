#!/usr/bin/env bash
# usage: eco/check_cases.sh WORK
# Each of the ECO's own checks on small inputs: a clean one must pass and
# every doctored one must fail.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
work=${1:?work folder}
rm -rf "$work"
mkdir -p "$work" || exit 1
status=0

expect() {
    local want=$1 name=$2
    shift 2
    "$@" > "$work/$name.log" 2>&1
    local got=$?
    if { [ "$want" = pass ] && [ $got -eq 0 ]; } || { [ "$want" = fail ] && [ $got -ne 0 ]; }; then
        echo "case $name: $want as expected"
    else
        echo "FAIL case $name: expected $want, exit $got (see $work/$name.log)"
        status=1
    fi
}

# layout delta
write_def() {
    local file=$1 clock_route=$2 cell_x=$3 extra_cell=$4
    cat > "$file" <<EOF
VERSION 5.8 ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 3 ;
    - u_a sky130_fd_sc_hd__inv_1 + PLACED ( $cell_x 2720 ) N ;
    - u_b sky130_fd_sc_hd__dfxtp_1 + PLACED ( 20000 2720 ) N ;
    - FILLER_0_1 sky130_fd_sc_hd__fill_1 + PLACED ( 30000 2720 ) N ;
$extra_cell
END COMPONENTS
NETS 2 ;
    - clk ( u_b CLK ) + USE CLOCK
      + ROUTED met2 ( 1000 1000 ) ( $clock_route 1000 ) ;
    - n1 ( u_a Y ) ( u_b D ) + USE SIGNAL
      + ROUTED met1 ( 10000 3000 ) ( 20000 3000 ) ;
END NETS
END DESIGN
EOF
}
write_def "$work/start.def" 5000 10000 ""
write_def "$work/final.def" 5000 10000 "    - eco_new sky130_fd_sc_hd__or2_1 + PLACED ( 40000 2720 ) N ;"
write_def "$work/clock_moved.def" 6000 10000 ""
write_def "$work/cell_moved.def" 5000 10460 ""
expect pass layout_clean python3 "$root/eco/layout_delta.py" "$work/start.def" "$work/final.def"
expect fail layout_clock_rerouted python3 "$root/eco/layout_delta.py" "$work/start.def" "$work/clock_moved.def"
expect fail layout_cell_moved python3 "$root/eco/layout_delta.py" "$work/start.def" "$work/cell_moved.def"
expect fail layout_missing python3 "$root/eco/layout_delta.py" "$work/start.def" "$work/none.def"

# corner tables of the layout check
table() {
    printf 'corner\tcheck\tobject\tvalue\tslack\n'
    printf 'ss\tsetup\t-\t-\t0.0700\n'
    printf 'ss\thold\t-\t-\t0.2400\n'
    printf '%b' "${1:-}"
}
table 'ss\tslew\tu_mat2/u_macro/addr0[1]\t0.24\t-0.20\n' > "$work/clean.tsv"
table 'ss\tslew\tu_cfg_regs/eco1_version_bit_0/A_N\t0.85\t-0.10\n' > "$work/slew.tsv"
table 'ss\tslew\tu_mat2/u_macro/addr0[1]\t0.80\t-0.76\n' > "$work/macro_slew.tsv"
table | sed 's/0\.2400/-0.0100/' > "$work/hold.tsv"
table | grep -v hold > "$work/no_hold.tsv"
table 'ss\tslew\tu_a/Y\n' > "$work/unparsed.tsv"
expect pass check_clean python3 "$root/eco/check_layout.py" "$work/clean.tsv"
expect fail check_slew python3 "$root/eco/check_layout.py" "$work/slew.tsv"
expect fail check_macro_slew python3 "$root/eco/check_layout.py" "$work/macro_slew.tsv"
expect fail check_hold python3 "$root/eco/check_layout.py" "$work/hold.tsv"
expect fail check_no_hold python3 "$root/eco/check_layout.py" "$work/no_hold.tsv"
expect fail check_unparsed python3 "$root/eco/check_layout.py" "$work/unparsed.tsv"

# logic delta
cat > "$work/netlist.v" <<'EOF'
module cfg_regs(a, y);
  sky130_fd_sc_hd__inv_1 _1_ (.A(a), .Y(y));
endmodule
EOF
points() {
    for counter in framing_errors estimates_dropped; do
        for bit in $(seq 0 15); do
            echo "u_cfg_regs.$counter[$bit]\$_DFFE_PN0P_:data"
        done
    done
    echo 'u_mem_host.rsp_rdata_q[0]$_DFFE_PN0P_:data'
    echo 'u_mem_host.rsp_rdata_q[1]$_DFFE_PN0P_:data'
}
points > "$work/points.txt"
{ points; echo 'u_engine.state[0]$_DFF_P_:data'; } > "$work/points_extra.txt"
points | grep -v 'framing_errors\[7\]' > "$work/points_short.txt"
expect pass delta_clean python3 "$root/eco/netlist_delta.py" "$work/netlist.v" "$work/netlist.v" --points "$work/points.txt"
expect fail delta_extra python3 "$root/eco/netlist_delta.py" "$work/netlist.v" "$work/netlist.v" --points "$work/points_extra.txt"
expect fail delta_short python3 "$root/eco/netlist_delta.py" "$work/netlist.v" "$work/netlist.v" --points "$work/points_short.txt"

# views against the base's
write_lib() {
    cat > "$1" <<EOF
library(top) {
  cell(top) {
    pin("a") {
      direction : input;
      capacitance : $2;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
          values("1.000,2.000", "3.000,$3");
        }
      }
    }
  }
}
EOF
}
printf 'MACRO top\n  SIZE 10 BY 10 ;\nEND top\n' > "$work/base.lef"
printf 'MACRO top\n  SIZE 10 BY 12 ;\nEND top\n' > "$work/moved.lef"
write_lib "$work/base.lib" 0.0100 4.000
write_lib "$work/near.lib" 0.0101 4.050
write_lib "$work/far.lib" 0.0100 4.200
write_lib "$work/load.lib" 0.0110 4.000
expect pass views_clean python3 "$root/eco/compare_views.py" --lef "$work/base.lef" "$work/base.lef" \
    --lib ss "$work/base.lib" "$work/near.lib"
expect fail views_arc python3 "$root/eco/compare_views.py" --lef "$work/base.lef" "$work/base.lef" \
    --lib ss "$work/base.lib" "$work/far.lib"
expect fail views_capacitance python3 "$root/eco/compare_views.py" --lef "$work/base.lef" "$work/base.lef" \
    --lib ss "$work/base.lib" "$work/load.lib"
expect fail views_lef python3 "$root/eco/compare_views.py" --lef "$work/base.lef" "$work/moved.lef" \
    --lib ss "$work/base.lib" "$work/base.lib"

exit $status
