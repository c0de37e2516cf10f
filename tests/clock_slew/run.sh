#!/usr/bin/env bash
# The clock report's slew verdict must fail on the routed database with the
# tck inverter of the falling-edge TAP registers set back to INVx1, the tree
# that the tree stage built before it sized that inverter. The test passes
# only if the clock report fails on the clock slew line and on no other.
set -u
cd "$(dirname "$0")/../.."
build=${TPS_BUILD:-build/tps}
logs=$build/logs
mkdir -p "$logs"
if ! TPS_BUILD=$build openroad -no_init -no_splash -exit -threads 4 tests/clock_slew/bad_tree.tcl \
        > "$logs/clock_slew_bad_tree.log" 2>&1; then
    echo "FAIL: the bad tree was not made, see $logs/clock_slew_bad_tree.log"
    exit 1
fi
make --no-print-directory TPS_BUILD=$build clock-report CHECK_STAGE=10_eco_tck_x1 \
    > "$logs/clock_slew_report.log" 2>&1
report=$?
log=$build/logs/clock_report_10_eco_tck_x1.log
if [[ ! -f $log ]] || ! grep -q "^clock report: " "$log"; then
    echo "FAIL: the clock report did not finish, see $log"
    exit 1
fi
slew=$(grep -E "^(PASS|FAIL) clock slew tt: " "$log")
others=$(grep "^FAIL " "$log" | grep -v "^FAIL clock slew tt: ")
echo "$slew"
if [[ $report -ne 0 && $slew == FAIL* && -z $others ]]; then
    echo "PASS: the clock report failed on the clock slew alone"
    exit 0
fi
echo "FAIL: expected a clock slew failure alone (report exit $report)${others:+, other failures: $others}"
exit 1
