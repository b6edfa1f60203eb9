#!/bin/sh
# usage: scripts/check_rc_cases.sh ESTIMATED.tsv EXTRACTED.tsv
# Each case doctors a copy of the arrivals, and the correlation check must
# then fail.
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

# Errors that cancel are doctored into the extracted arrivals themselves, so
# that the estimate's own errors cannot mask them. The extracted file must
# pass against itself. Then the launching clock parts 5% long with the data
# parts shortened to keep every arrival, the data parts 4% short with the
# clock parts lengthened to keep every arrival, every slack 0.2 ns high, a
# file without the launching clock column, and a clock value that is no
# number.
awk -F'\t' -v OFS='\t' '{ $4 = $4 * 1.05; print }' "$extracted" > "$work/clock_long.tsv"
awk -F'\t' -v OFS='\t' '{ $4 = $4 + ($2 - $4) * 0.04; print }' "$extracted" > "$work/data_short.tsv"
awk -F'\t' -v OFS='\t' '{ $3 = $3 + 0.2; print }' "$extracted" > "$work/slack_high.tsv"
cut -f 1-3 "$extracted" > "$work/no_clock.tsv"
awk -F'\t' -v OFS='\t' 'NR == 1 { $4 = "-" } { print }' "$extracted" > "$work/clock_text.tsv"

if python3 "$root/scripts/check_rc_correlation.py" "$extracted" "$extracted" > "$work/exact.log" 2>&1; then
    echo "PASSED exact: the extracted arrivals against themselves"
else
    echo "MISS exact: $(grep -m1 '^FAIL' "$work/exact.log")"
    failed=$((failed + 1))
fi

for name in late scattered missing unparsed half clock_long data_short slack_high no_clock clock_text; do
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
