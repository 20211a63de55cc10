#!/bin/bash
# Out-of-context place and route of one unit on several seeds side by side
set -uo pipefail

if [ $# -lt 6 ]; then
    echo "usage: flow/ooc_seeds.sh TOP OUTDIR FREQ_MHZ 'SEEDS' 'CLOCK=MHZ ...|-' file.v..." >&2
    exit 2
fi
top=$1
out=$2
freq=$3
seeds=$4
clocks=$5
shift 5
mkdir -p "$out"

# Start every seed, one nextpnr each
for seed in $seeds; do
    echo "ooc-seeds: $top seed $seed, log in $out/seed-$seed.log"
    "$(dirname "$0")/ooc.sh" "$top" "$out/seed-$seed" "$freq" "$seed" "$@" > "$out/seed-$seed.log" 2>&1 &
done
wait

# Judge each seed at the unit's target, or each clock at its own
failed=0
for seed in $seeds; do
    echo "ooc-seeds: $top seed $seed"
    if [ "$clocks" = "-" ]; then
        python3 "$(dirname "$0")/timing_report.py" "$out/seed-$seed/report.json" --target "$freq" --paths 1 || failed=1
    else
        # shellcheck disable=SC2086
        python3 "$(dirname "$0")/../tb/trace/clock_targets.py" "$out/seed-$seed/report.json" $clocks || failed=1
    fi
done
exit $failed
