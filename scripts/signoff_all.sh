#!/bin/bash
# Sign-off run and the project's own checks on the routed block; --own skips
# the sign-off run. The own checks and the hand-off views run beside the
# sign-off run, each with its own log. SIGNOFF_ARGS adds options to the sign-off run (for example
# --record for the run that writes runs/signoff.csv, or -j CORES).
set -uo pipefail
cd "$(dirname "$0")/.."

build=build/simeulue_cse
logs=$build/logs
mkdir -p "$logs"
outcomes=$logs/own_outcomes.txt
: > "$outcomes"

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    if "$@" > "$logs/own_$name.log" 2>&1; then
        echo "pass  $name" >> "$outcomes"
    else
        echo "FAIL  $name (log $logs/own_$name.log)" >> "$outcomes"
    fi
    tail -3 "$logs/own_$name.log"
}

own_checks() {
    step floorplan python3 scripts/check_floorplan.py $build/3_place_gp.odb
    step slvt openroad -python -exit -no_splash scripts/check_slvt.py $build/6_final.odb
    step bank_paths make --no-print-directory check-bank-paths CHECK_DATABASE=$build/6_final.odb CHECK_SPEF=$build/6_final.spef
    step scan_en_hold make --no-print-directory check-scan-en-hold CHECK_DATABASE=$build/6_final.odb CHECK_SPEF=$build/6_final.spef
    step scan_shift bash scripts/scan_shift.sh $build/6_final.v
    step reset_x bash scripts/reset_x.sh
    step reset_x_netlist env RESET_X_WORK=$build/reset_x_netlist bash scripts/reset_x.sh $build/6_final.v
}

# The hand-off views and their read-back, beside the sign-off run, which
# does not read them.
hand_off() {
    step views make --no-print-directory views views-check THREADS=4
}

own_checks > "$logs/own_checks.log" 2>&1 &
own=$!
hand_off > "$logs/own_views_outer.log" 2>&1 &
views=$!

# sign-off run
verdict="not run"
if [ "${1:-}" != "--own" ]; then
    # shellcheck disable=SC2086
    signoff run signoff/simeulue_cse.toml ${SIGNOFF_ARGS:-} 2>&1 | tee "$logs/signoff.log"
    verdict=$(grep -E '^SIGNOFF ' "$logs/signoff.log" | tail -1)
    verdict=${verdict:-"no verdict (see $logs/signoff.log)"}
fi

wait "$own"
wait "$views"
cat "$logs/own_checks.log" "$logs/own_views_outer.log"
echo "sign-off: $verdict"
cat "$outcomes"
failed=$(grep -c -v '^pass' "$outcomes")
[ "$(wc -l < "$outcomes")" -eq 8 ] || { echo "own checks: $(wc -l < "$outcomes") of 8 outcomes recorded"; failed=$((failed + 1)); }
case $verdict in
    "SIGNOFF PASS"*|"SIGNOFF OPEN"*|"not run") ;;
    *) failed=$((failed + 1)) ;;
esac
[ "$failed" -eq 0 ]
