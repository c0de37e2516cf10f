#!/usr/bin/env bash
# The metal-only check must fail on a result that moves a cell and on one
# that adds a cell. Each bad result is made from the routed database in
# TPS_BUILD, streamed by the metal-only stage's own GDS rule, and checked.
# The test passes only if the check fails, and fails on the part that should
# see the change: instance placement or names in the database, and the
# instances in the GDS.
set -u
cd "$(dirname "$0")/../.."
build=${TPS_BUILD:-build/tps}
work=${TPS_BAD_WORK:-build/metal_only_bad}
status=0
for case in moved added; do
    out=$work/$case
    rm -rf "$out"
    mkdir -p "$out/logs"
    if ! TPS_BUILD=$build TPS_BAD_BUILD=$out TPS_BAD_CASE=$case \
        openroad -no_init -no_splash -exit -threads 4 tests/metal_only/bad_result.tcl > "$out/logs/bad_result.log" 2>&1; then
        echo "FAIL $case: the bad result was not made, see $out/logs/bad_result.log"
        status=1
        continue
    fi
    if ! make --no-print-directory -o "$out/11_metal.odb" TPS_BUILD=$build TPS_ECO_BUILD=$out "$out/11_metal.gds" > "$out/logs/gds.log" 2>&1; then
        echo "FAIL $case: no GDS, see $out/logs/gds.log"
        status=1
        continue
    fi
    TPS_BASE_DIR=$build TPS_RESULT_DIR=$out TPS_RESULT_STAGE=11_metal flow/check_metal_only.sh > "$out/logs/check.log" 2>&1
    check=$?
    if [[ $case == moved ]]; then
        expected=("^FAIL instance placement: " "^FAIL instances: ")
    else
        expected=("^FAIL instance names: " "^FAIL instances: ")
    fi
    missing=()
    for line in "${expected[@]}"; do
        grep -q -E "$line" "$out/logs/check.log" || missing+=("$line")
    done
    if [[ $check -ne 0 && ${#missing[@]} -eq 0 ]]; then
        echo "PASS $case: the metal-only check failed (exit $check) on $(grep -c '^FAIL' "$out/logs/check.log") items"
    else
        echo "FAIL $case: check exit $check, lines not seen: ${missing[*]:-none}, see $out/logs/check.log"
        status=1
    fi
    grep -E '^FAIL ' "$out/logs/check.log" | sed 's/^/    /'
done
exit $status
