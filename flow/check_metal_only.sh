#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
base_stage=${TPS_BASE_STAGE:-10_eco}
result_stage=${TPS_RESULT_STAGE:-10_eco}
top=${TPS_TOP:-tps}
python=${PYTHON_EXE:-python3}

if [[ -z ${TPS_BASE_DIR:-} || -z ${TPS_RESULT_DIR:-} ]]; then
    echo "FAIL metal-only check: TPS_BASE_DIR and TPS_RESULT_DIR must name the base and result folders"
    exit 1
fi
base=$TPS_BASE_DIR/$base_stage
result=$TPS_RESULT_DIR/$result_stage
logs=${TPS_CHECK_LOGS:-$TPS_RESULT_DIR/logs}
if ! mkdir -p "$logs"; then
    echo "FAIL metal-only check: no log folder $logs"
    exit 1
fi

# A part passes only on exit 0 with its own summary line of no failures, so
# a crash or an early exit cannot pass.
failed=0
part() {
    local name=$1 log=$logs/check_metal_only_$1.log
    shift
    "$@" > "$log" 2>&1
    local status=$?
    grep -E '^(PASS|FAIL|info) |^     ' "$log"
    local summary
    summary=$(grep -E "^check_metal_only $name: [0-9]+ failed" "$log")
    if [[ $status == 0 && $summary == "check_metal_only $name: 0 failed"* ]]; then
        echo "PASS $name part: ${summary#check_metal_only }, see $log"
    else
        echo "FAIL $name part: exit $status, ${summary:-no summary}, see $log"
        failed=$((failed + 1))
    fi
}

part odb env TPS_BASE="$base.odb" TPS_RESULT="$result.odb" \
    openroad -no_init -no_splash -exit -threads 4 flow/check_metal_only.tcl
part gds "$python" flow/check_metal_only.py "$base.gds" "$result.gds" "$top"
echo "check_metal_only: $failed of 2 parts failed"
exit $((failed > 0))
