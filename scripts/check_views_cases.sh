#!/bin/sh
# usage: scripts/check_views_cases.sh WORK_DIR --lef LEF --def DEF --load PF --corner NAME LIB FLAT ...
# Each case doctors a copy of one view or of one flat timing table, and the
# view check must then fail on the item that the case names.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
work=$1
shift
mkdir -p "$work"
rm -f "$work"/*

lef=""
def=""
load=""
corners=""
while [ $# -gt 0 ]; do
    case $1 in
        --lef) lef=$2; shift 2;;
        --def) def=$2; shift 2;;
        --load) load=$2; shift 2;;
        --corner) corners="$corners $2"; eval "lib_$2=\$3; flat_$2=\$4"; shift 4;;
        *) echo "FAIL check_views_cases: unknown argument $1"; exit 1;;
    esac
done
for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do
    case " $corners " in
        *" $corner "*) ;;
        *) echo "FAIL check_views_cases: no $corner views given"; exit 1;;
    esac
done
for file in "$lef" "$def" $lib_ss_100C_1v60 $lib_tt_025C_1v80 $lib_ff_n40C_1v95 \
        $flat_ss_100C_1v60 $flat_tt_025C_1v80 $flat_ff_n40C_1v95; do
    if [ ! -f "$file" ]; then
        echo "FAIL check_views_cases: $file not found"
        exit 1
    fi
done

passed=0
failed=0

# run the check with one input replaced: check NAME EXPECT [KEY=PATH ...]
check() {
    name=$1
    expect=$2
    shift 2
    case_lef=$lef
    case_ss=$lib_ss_100C_1v60
    case_tt=$lib_tt_025C_1v80
    case_ff=$lib_ff_n40C_1v95
    case_flat_ss=$flat_ss_100C_1v60
    for swap in "$@"; do
        eval "case_${swap%%=*}=\${swap#*=}"
    done
    python3 "$root/scripts/check_views.py" --lef "$case_lef" --def "$def" --load "$load" \
        --corner ss_100C_1v60 "$case_ss" "$case_flat_ss" \
        --corner tt_025C_1v80 "$case_tt" "$flat_tt_025C_1v80" \
        --corner ff_n40C_1v95 "$case_ff" "$flat_ff_n40C_1v95" > "$work/$name.log" 2>&1
    status=$?
    if [ $status -ne 0 ] && grep -q "^FAIL $expect" "$work/$name.log"; then
        echo "CAUGHT $name: $(grep -m1 "^FAIL $expect" "$work/$name.log")"
        passed=$((passed + 1))
    else
        echo "MISS $name: exit $status, no FAIL $expect"
        failed=$((failed + 1))
    fi
}

# doctor a copy and make sure it differs: doctor NAME SOURCE (filter on stdin)
doctor() {
    cat > "$work/$1.filter"
    sh "$work/$1.filter" < "$2" > "$work/$1.out"
    if cmp -s "$2" "$work/$1.out"; then
        echo "MISS $1: the case changed nothing"
        failed=$((failed + 1))
        return 1
    fi
}

# the slow corner's view handed off as the fast one
check slow_as_fast "ff_n40C_1v95 clock_to_output" ff="$lib_ss_100C_1v60"

# one input's setup at ss 3% larger
doctor setup_scaled "$lib_ss_100C_1v60" <<'EOF' &&
awk '/pin\("probe_valid"\)/ { port = 1 }
     port && /timing_type : setup_rising/ { setup = 1 }
     setup && /values\("/ { match($0, /[0-9.]+/); value = substr($0, RSTART, RLENGTH) * 1.03;
                           $0 = substr($0, 1, RSTART - 1) value substr($0, RSTART + RLENGTH); setup = 0; port = 0 }
     { print }'
EOF
check setup_scaled "ss_100C_1v60 setup:" ss="$work/setup_scaled.out"

# one output's clock-to-output at tt 3% larger
doctor output_scaled "$lib_tt_025C_1v80" <<'EOF' &&
awk '/pin\("est_valid"\)/ { port = 1 }
     port && /^ *pin\(|^ *bus\(/ && !/est_valid/ { port = 0 }
     port && /cell_(rise|fall)\(/ { table = 1 }
     table && /\}/ { table = 0 }
     table && /[0-9]/ && !/cell_/ { line = ""; rest = $0
                      while (match(rest, /[0-9]+\.[0-9]+/)) {
                          line = line substr(rest, 1, RSTART - 1) substr(rest, RSTART, RLENGTH) * 1.03
                          rest = substr(rest, RSTART + RLENGTH) }
                      $0 = line rest }
     { print }'
EOF
check output_scaled "tt_025C_1v80 clock_to_output_m" tt="$work/output_scaled.out"

# one pin one met4 track (0.46 um) east of its place
doctor pin_moved "$lef" <<'EOF' &&
awk '/^  PIN ahb_haddr\[0\]$/ { pin = 1 }
     pin && $1 == "RECT" { $2 += 0.46; $4 += 0.46; $0 = "        " $0; pin = 0 }
     { print }'
EOF
check pin_moved "abstract pin:" lef="$work/pin_moved.out"

# no obstruction on met3
doctor met3_open "$lef" <<'EOF' &&
awk '/^  OBS$/ { obs = 1 }
     obs && /LAYER met3 ;/ { skip = 2; next }
     skip > 1 { skip--; next }
     { print }'
EOF
check met3_open "abstract obstruction met3:" lef="$work/met3_open.out"

# a block 5 um lower than the die
doctor size_short "$lef" <<'EOF' &&
sed 's/^  SIZE \([0-9.]*\) BY \([0-9.]*\) ;/  SIZE \1 BY 1400 ;/'
EOF
check size_short "abstract size:" lef="$work/size_short.out"

# one met5 strap missing from VPWR
doctor strap_missing "$lef" <<'EOF' &&
awk '/^  PIN VPWR$/ { pin = 1 }
     pin && /PORT/ && !done { drop = 4; done = 1 }
     drop > 0 { drop--; next }
     { print }'
EOF
check strap_missing "abstract supply VPWR:" lef="$work/strap_missing.out"

# a view that was never written
check view_missing "tt_025C_1v80:" tt="$work/none.lib"

# a flat timing table with an unparsed line
doctor flat_garbled "$flat_ss_100C_1v60" <<'EOF' &&
sed '3s/\t/ /g'
EOF
check flat_garbled "ss_100C_1v60:" flat_ss="$work/flat_garbled.out"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -eq 9 ]
