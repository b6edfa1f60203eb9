#!/bin/sh
# usage: scripts/check_rc_cases.sh ESTIMATED.tsv EXTRACTED.tsv PAIRED.tsv
# Each case doctors a copy of the arrivals, and the correlation check must
# then fail.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
estimated=$1
extracted=$2
paired=$3
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

if [ ! -f "$estimated" ] || [ ! -f "$extracted" ] || [ ! -f "$paired" ]; then
    echo "FAIL check_rc_cases: $estimated, $extracted or $paired not found"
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
# pass against itself, as estimate and as the estimate of its own paths.
# Then the launching clock parts 5% long with the data parts shortened to
# keep every arrival, the data parts 4% short with the clock parts
# lengthened to keep every arrival, every slack 0.2 ns high, a file without
# the launching clock column, a file without the start column, and a clock
# value that is no number. The same two shifts doctored into the estimate of
# the extracted paths alone, one of those paths left out, and one of them
# from another start.
awk -F'\t' -v OFS='\t' '{ $4 = $4 * 1.05; print }' "$extracted" > "$work/clock_long.tsv"
awk -F'\t' -v OFS='\t' '{ $4 = $4 + ($2 - $4) * 0.04; print }' "$extracted" > "$work/data_short.tsv"
awk -F'\t' -v OFS='\t' '{ $3 = $3 + 0.2; print }' "$extracted" > "$work/slack_high.tsv"
cut -f 1-3,5 "$extracted" > "$work/no_clock.tsv"
cut -f 1-4 "$estimated" > "$work/no_start.tsv"
awk -F'\t' -v OFS='\t' 'NR == 1 { $4 = "-" } { print }' "$extracted" > "$work/clock_text.tsv"
cp "$work/clock_long.tsv" "$work/paired_clock_long.tsv"
cp "$work/data_short.tsv" "$work/paired_data_short.tsv"
tail -n +2 "$extracted" > "$work/paired_missing.tsv"
awk -F'\t' -v OFS='\t' 'NR == 1 { $5 = $5 "_other" } { print }' "$extracted" > "$work/paired_start.tsv"

if python3 "$root/scripts/check_rc_correlation.py" "$extracted" "$extracted" "$extracted" > "$work/exact.log" 2>&1; then
    echo "PASSED exact: the extracted arrivals against themselves"
else
    echo "MISS exact: $(grep -m1 '^FAIL' "$work/exact.log")"
    failed=$((failed + 1))
fi

for name in late scattered missing unparsed half no_start clock_long data_short slack_high no_clock clock_text \
        paired_clock_long paired_data_short paired_missing paired_start; do
    case $name in
        half) files="$estimated $work/half_extracted.tsv $paired" ;;
        late|scattered|missing|unparsed|no_start) files="$work/$name.tsv $extracted $paired" ;;
        paired_*) files="$extracted $extracted $work/$name.tsv" ;;
        *) files="$work/$name.tsv $extracted $extracted" ;;
    esac
    if python3 "$root/scripts/check_rc_correlation.py" $files > "$work/$name.log" 2>&1; then
        echo "MISS $name: the correlation check passed"
        failed=$((failed + 1))
    else
        echo "CAUGHT $name: $(grep -m1 '^FAIL' "$work/$name.log")"
        passed=$((passed + 1))
    fi
done

echo "$passed caught, $failed missed"
[ "$failed" -eq 0 ]
