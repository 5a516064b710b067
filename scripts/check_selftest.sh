#!/bin/bash
# Each project check on a good input, on a design defect and on a missing file
set -uo pipefail
cd "$(dirname "$0")/.."

build=build/simeulue_cse
work=${SELFTEST_WORK:-$build/selftest}
floorplan_database=${FLOORPLAN_DATABASE:-$build/3_place_gp.odb}
placed_database=${CHECK_DATABASE:-$build/3_place.odb}
scan_netlist=${SCAN_NETLIST:-$build/3_scan.v}
libraries=${CHECK_LIBRARIES:-$build/lib}
threads=${FLOW_THREADS:-4}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export FLOW_DESIGN=${FLOW_DESIGN:-flow/simeulue_cse}

missing=$work/missing
logs=$work/logs
rm -rf "$logs" "$work/flow" "$missing"
mkdir -p "$logs" "$work/flow" || exit 1
ln -sfn "$(realpath -m "$libraries")" "$work/flow/lib" || exit 1

rows=()
right=0
wrong=0

# Starts one case in the background, keeping its log and its exit status.
launch() {
    local name=$1
    shift
    (
        start=$SECONDS
        timeout 3600 "$@" > "$logs/$name.log" 2>&1
        echo "$? $((SECONDS - start))" > "$logs/$name.status"
    ) &
}

# Holds a finished case to what is expected. A failure counts as the expected
# one only when the log names the defect, so that a crash or a missing tool
# cannot stand in for it.
judge() {
    local name=$1 input=$2 expected=$3 pattern=$4
    local log=$logs/$name.log
    local status=255 seconds=0
    [ -f "$logs/$name.status" ] && read -r status seconds < "$logs/$name.status"
    local outcome=pass
    [ "$status" -eq 0 ] || outcome="fail ($status)"
    local verdict=no
    if [ "${outcome%% *}" = "$expected" ] && grep -qE -- "$pattern" "$log"; then
        verdict=yes
        right=$((right + 1))
    else
        wrong=$((wrong + 1))
    fi
    rows+=("$(printf '%-32s %-44s %-8s %-10s %-6s %6d' "$name" "$input" "$expected" "$outcome" "$verdict" "$seconds")")
    echo "selftest: $name, expected $expected, got $outcome, held $verdict, $seconds s (log $log)"
    grep -E -- "$pattern" "$log" | head -3 | cut -c1-160 | sed 's/^/    /'
}

run_case() {
    launch "$1" "${@:5}"
    wait
    judge "$1" "$2" "$3" "$4"
}

# Makes a bad input. When it cannot be made, the case is counted wrong.
prepare() {
    local name=$1
    shift
    if "$@" > "$logs/prepare_$name.log" 2>&1; then
        tail -1 "$logs/prepare_$name.log"
        return 0
    fi
    echo "selftest: $name, cannot make the bad input (log $logs/prepare_$name.log)"
    rows+=("$(printf '%-32s %-44s %-8s %-10s %-6s %6s' "$name" "no bad input" fail "not run" no -)")
    wrong=$((wrong + 1))
    return 1
}

openroad_tcl=(openroad -exit -no_init -no_splash -threads "$threads")
openroad_python=(openroad -python -exit -no_splash -threads "$threads")
bank_paths=(env FLOW_BUILD="$work/flow" FLOW_THREADS="$threads" CHECK_SPEF= "${openroad_tcl[@]}" scripts/bank_paths.tcl)
scan_en_hold=(env FLOW_BUILD="$work/flow" FLOW_THREADS="$threads" CHECK_SPEF= "${openroad_tcl[@]}" scripts/scan_en_hold.tcl)

defect_database() {
    "${openroad_python[@]}" scripts/defect_database.py "$@"
}

# Writes a copy of the design description in which one RTL file is replaced.
design_with() {
    mkdir -p "$(dirname "$3")" &&
    python3 - "$1" "$2" "$3" <<'EOF'
import json
import sys

replaced, replacement, target = sys.argv[1:]
design = json.load(open("design.json"))
if replaced not in design["files"]:
    sys.exit(f"{replaced} is not in design.json")
design["files"] = [replacement if name == replaced else name for name in design["files"]]
json.dump(design, open(target, "w"), indent=2)
print(f"{target}: {replaced} replaced by {replacement}")
EOF
}

spare_count_design() {
    mkdir -p "$1" &&
        # patch 2.8 will not write its output through a symbolic link (a
        # build folder linked elsewhere), so the patched file comes by stdout.
        patch -s -o - rtl/cse_completion.sv tests/cases/reset_x_spare_count.patch > "$1/cse_completion.sv" &&
        design_with rtl/cse_completion.sv "$1/cse_completion.sv" "$1/design.json"
}

# floorplan
run_case floorplan_good "$(basename "$floorplan_database")" pass '^check_floorplan: all targets met' \
    python3 scripts/check_floorplan.py "$floorplan_database"
prepare floorplan_pin_moved defect_database pin "$floorplan_database" "$work/pin_moved.odb" &&
    run_case floorplan_pin_moved "cpl_valid moved to the west edge" fail '^FAIL: east pins: .*misplaced cpl_valid' \
        python3 scripts/check_floorplan.py "$work/pin_moved.odb"
prepare floorplan_unplaced_pins defect_database unplaced-pins "$floorplan_database" "$work/unplaced_pins.odb" &&
    run_case floorplan_unplaced_pins "scan and test pins without shapes" fail '^FAIL: south pins: .*scan_en \(unplaced\)' \
        python3 scripts/check_floorplan.py "$work/unplaced_pins.odb"
sed 's/^set scan(chains) 8$/set scan(chains) 7/' flow/simeulue_cse/setup.tcl > "$work/setup_seven_chains.tcl"
run_case floorplan_seven_chains "setup with seven scan chains" fail '^FAIL: scan chains setting: scan\(chains\) 7' \
    env CHECK_SETUP="$work/setup_seven_chains.tcl" python3 scripts/check_floorplan.py "$floorplan_database"
sed 's/^set floorplan(core_width) 255.15$/set floorplan(core_width) 254.88/' flow/simeulue_cse/setup.tcl > "$work/setup_narrow_core.tcl"
run_case floorplan_narrow_core "setup with a core one row narrower" fail '^FAIL: core width setting: floorplan\(core_width\) 254.88' \
    env CHECK_SETUP="$work/setup_narrow_core.tcl" python3 scripts/check_floorplan.py "$floorplan_database"
run_case floorplan_missing "no database" fail '^FAIL: database: no file at' \
    python3 scripts/check_floorplan.py "$missing/3_place_gp.odb"

# SLVT share
run_case slvt_good "$(basename "$placed_database")" pass '^check_slvt: pass' \
    "${openroad_python[@]}" scripts/check_slvt.py "$placed_database"
prepare slvt_third_swapped defect_database slvt "$placed_database" "$work/slvt_third.odb" &&
    run_case slvt_third_swapped "a third of the cells swapped to SLVT" fail '^check_slvt: FAIL, SLVT is 3[0-9]\.[0-9]% ' \
        "${openroad_python[@]}" scripts/check_slvt.py "$work/slvt_third.odb"
run_case slvt_unmapped_cell "tests/cases/slvt_unmapped.v" fail '^check_slvt: FAIL, 1 instances .*\$_DFF_P_' \
    python3 scripts/check_slvt.py tests/cases/slvt_unmapped.v
run_case slvt_missing "no database" fail '^check_slvt: FAIL, no file at' \
    "${openroad_python[@]}" scripts/check_slvt.py "$missing/3_place.odb"

# bank paths
run_case bank_paths_good "$(basename "$placed_database")" pass '^bank_paths: pass' \
    env CHECK_DATABASE="$placed_database" CHECK_REPORT="$work/bank_paths_good.txt" "${bank_paths[@]}"
prepare bank_paths_slow_bank defect_database bank-path "$placed_database" "$work/slow_bank.odb" &&
    run_case bank_paths_slow_bank "64 buffers in front of a bank 5 input" fail '^bank_paths: FAIL, .*bank 5 distribution -' \
        env CHECK_DATABASE="$work/slow_bank.odb" CHECK_REPORT="$work/bank_paths_slow_bank.txt" "${bank_paths[@]}"
run_case bank_paths_missing "no database" fail '^bank_paths: FAIL, no file at' \
    env CHECK_DATABASE="$missing/3_place.odb" CHECK_REPORT="$work/bank_paths_missing.txt" "${bank_paths[@]}"

# scan enable hold
run_case scan_en_hold_good "$(basename "$placed_database")" pass '^scan_en_hold: pass' \
    env CHECK_DATABASE="$placed_database" CHECK_REPORT="$work/scan_en_hold_good.txt" "${scan_en_hold[@]}"
run_case scan_en_hold_early "scan_en changing 1.0 ns before the clk edge" fail '^scan_en_hold: FAIL, slow hold -' \
    env CHECK_SCAN_EN_WINDOW="-1000 4000" CHECK_DATABASE="$placed_database" CHECK_REPORT="$work/scan_en_hold_early.txt" \
    "${scan_en_hold[@]}"
run_case scan_en_hold_missing "no database" fail '^scan_en_hold: FAIL, no file at' \
    env CHECK_DATABASE="$missing/3_place.odb" CHECK_REPORT="$work/scan_en_hold_missing.txt" "${scan_en_hold[@]}"

# reset
run_case reset_x_good "RTL of design.json" pass '^reset_x: pass' \
    env RESET_X_WORK="$work/reset_x_good" bash scripts/reset_x.sh
prepare reset_x_spare_count spare_count_design "$work/reset_x_spare_count" &&
    run_case reset_x_spare_count "spare_count reset removed" fail '^reset_x: FAIL, .*cpl_valid is unknown' \
        env RESET_X_DESIGN="$work/reset_x_spare_count/design.json" RESET_X_WORK="$work/reset_x_spare_count" \
        bash scripts/reset_x.sh
prepare reset_x_missing design_with rtl/cse_completion.sv "$missing/cse_completion.sv" "$work/reset_x_missing/design.json" &&
    run_case reset_x_missing "no completion RTL file" fail '^reset_x: FAIL, no RTL file at' \
        env RESET_X_DESIGN="$work/reset_x_missing/design.json" RESET_X_WORK="$work/reset_x_missing" \
        bash scripts/reset_x.sh

# scan shift
# The two simulations take about twenty minutes each, so they run side by side.
# The chain list is read from the folder of the scan netlist.
scan_shift=(env SCAN_SHIFT_BUILD="$(dirname "$scan_netlist")" bash scripts/scan_shift.sh)
launch scan_shift_good env SCAN_SHIFT_WORK="$work/scan_shift_good" "${scan_shift[@]}" "$scan_netlist"
launch scan_shift_broken env SCAN_SHIFT_WORK="$work/scan_shift_broken" "${scan_shift[@]}" --break "$scan_netlist"
wait
judge scan_shift_good "$(basename "$scan_netlist")" pass '^scan_shift: pass'
judge scan_shift_broken "chain 3 opened (--break)" fail '^scan_shift: chain 3, .* bits wrong'
run_case scan_shift_missing "no netlist" fail '^scan_shift: FAIL, no netlist at' \
    env SCAN_SHIFT_WORK="$work/scan_shift_missing" "${scan_shift[@]}" "$missing/3_scan.v"

# latency table
run_case latency_bank_missing "latency log without bank 7" fail '^latency_table: FAIL, .*bank 7 missing' \
    python3 scripts/latency_table.py tests/cases/latency_bank_missing --sources bench
run_case latency_over_bound "latency log with bank 5 at 13 cycles" fail '^latency_table: FAIL, .*bank 5 worst latency 13 cycles, above 12' \
    python3 scripts/latency_table.py tests/cases/latency_over_bound --sources bench

# table
{
    printf '%-32s %-44s %-8s %-10s %-6s %6s\n' case input expected outcome held seconds
    printf '%s\n' "${rows[@]}"
} | tee "$work/results.txt"
echo "selftest: $right of $((right + wrong)) cases as expected, table in $work/results.txt"
echo "$right passed, $wrong failed"
[ "$wrong" -eq 0 ]
