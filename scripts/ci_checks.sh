#!/usr/bin/env bash
# Checks of every landing: sign-off of the sources with coverage and mutants, the bank flow through global placement,
# early constraint checks at every level, the floorplan targets of the placed bank and of the top's settings, the
# pending rule of the project's checks, revision B's pin check and the bank bench on a bank with a bad reset.
set -uo pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
build=build
mkdir -p "$build/ci"
log=$build/ci

passed=0
failed=0
failures=()

# Run one named check in the background; its log goes to build/ci/NAME.log
start() {
    local name=$1
    shift
    ( "$@" ) > "$log/$name.log" 2>&1 &
    pids[$name]=$!
}

declare -A pids

finish() {
    local name=$1
    if wait "${pids[$name]}"; then
        passed=$((passed + 1))
        echo "pass  $name"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name (last lines of $log/$name.log below)"
        tail -25 "$log/$name.log" | sed 's/^/      /'
    fi
}

verdict() {
    # signoff's last line must be PASS, OPEN or PARTIAL; anything else fails
    local report=$1
    tail -1 "$report" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

quick() {
    local level=$1
    signoff run "signoff/$level.toml" --only lock,design,bench,coverage,mutants -j 3 --out "$build/signoff/$level.ci" | tee "$log/$level.quick.txt"
    verdict "$log/$level.quick.txt"
}

bank_flow() {
    make --no-print-directory global-place-rob_bank
}

synth_level() {
    make --no-print-directory "synth-$1"
}

early() {
    local level=$1 database=$2
    signoff run "signoff/$level.toml" --early "$database" -j 2 --out "$build/signoff/$level.early" | tee "$log/$level.early.txt"
    verdict "$log/$level.early.txt"
}

floorplan_targets() {
    python3 scripts/check_floorplan.py "$build/rob_bank/gpl.odb" || return 1
    # The same check must fail on floorplans that break their targets
    local case
    for case in tests/cases/floorplan_bank_bad.json tests/cases/floorplan_top_keepout.def; do
        if python3 scripts/check_floorplan.py "$case"; then
            echo "check_floorplan.py passed the bad floorplan $case"
            return 1
        fi
    done
    make --no-print-directory layout-check-bad
}

# The global route log check passes a clean log and fails one with the router's capacity
# underflow and one whose first route overflows
groute_log_check() {
    python3 scripts/check_groute.py tests/cases/groute_clean.log || return 1
    if python3 scripts/check_groute.py tests/cases/groute_underflow.log; then
        echo "check_groute.py passed the log with underflow"
        return 1
    fi
    if python3 scripts/check_groute.py tests/cases/groute_overflow.log; then
        echo "check_groute.py passed the log with overflow"
        return 1
    fi
}

# Sources, and the flow of the main partition, side by side
start rob.quick quick rob
start rob_bank.quick quick rob_bank
start rob_release.quick quick rob_release
start rob_bank.flow bank_flow
start rob_release.synth synth_level rob_release
start rob.synth synth_level rob

for name in rob.quick rob_bank.quick rob_release.quick rob_bank.flow rob_release.synth rob.synth; do
    finish "$name"
done

# Early constraint checks: the placed bank, the synthesized netlists of the others
start rob_bank.early early rob_bank "$build/rob_bank/gpl.odb"
start rob_release.early early rob_release "$build/rob_release/1_synth.v"
start rob.early early rob "$build/rob/1_synth.v"
start floorplan.targets floorplan_targets
start xcheck make --no-print-directory xcheck xcheck-bad
start ir.cells make --no-print-directory ir-cells-bad ir-partitions-bad
start pending.cases make --no-print-directory pending-cases
start top.settings make --no-print-directory top-settings top-settings-bad
start groute.log groute_log_check
start congestion.image make --no-print-directory congestion-image-bad
start pins.check make --no-print-directory check-pins-cases check-abstract-cases
start bank.bench make --no-print-directory bank-bench bank-bench-bad

for name in rob_bank.early rob_release.early rob.early floorplan.targets xcheck ir.cells pending.cases top.settings \
    groute.log congestion.image pins.check bank.bench; do
    finish "$name"
done

echo
if ((failed)); then
    echo "failed: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
((failed == 0))
