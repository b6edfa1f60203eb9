#!/bin/sh
# usage: scripts/check_rc_cases.sh ESTIMATED.tsv EXTRACTED.tsv
# Each case doctors a copy of the estimated arrivals, and the correlation
# check must then fail.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
estimated=$1
extracted=$2
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

if [ ! -f "$estimated" ] || [ ! -f "$extracted" ]; then
    echo "FAIL check_rc_cases: $estimated or $extracted not found"
    exit 1
fi

# every estimate 10% late, a tenth of them 20% early, one endpoint without an
# estimate, an unparsed line, and half the endpoints
awk -F'\t' -v OFS='\t' '{ $2 = $2 * 1.10; print }' "$estimated" > "$work/late.tsv"
awk -F'\t' -v OFS='\t' 'NR % 10 == 0 { $2 = $2 * 0.80 } { print }' "$estimated" > "$work/scattered.tsv"
tail -n +2 "$estimated" > "$work/missing.tsv"
{ cat "$estimated"; echo "u_bad/pin 1.0"; } > "$work/unparsed.tsv"
head -n 500 "$extracted" > "$work/half_extracted.tsv"

for name in late scattered missing unparsed half; do
    case $name in
        half) pair="$estimated $work/half_extracted.tsv" ;;
        *) pair="$work/$name.tsv $extracted" ;;
    esac
    if python3 "$root/scripts/check_rc_correlation.py" $pair > "$work/$name.log" 2>&1; then
        echo "MISS $name: the correlation check passed"
        failed=$((failed + 1))
    else
        echo "CAUGHT $name: $(grep -m1 '^FAIL' "$work/$name.log")"
        passed=$((passed + 1))
    fi
done

echo "$passed caught, $failed missed"
[ "$failed" -eq 0 ]
