#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
build=${TPS_BUILD:-build/tps}
stage=${TPS_STAGE:-10_eco}
run=${TPS_RUN:-}
signoff=${TPS_SIGNOFF:-build/signoff/tps}
spef=${TPS_SPEF:-$build/$stage.spef}
package=$build/handoff
logs=$build/logs
modes=(func shift capture mbist tap)
corners=(ss ff)
openroad="openroad -no_init -no_splash -threads 4 -exit"

if [[ -z $run ]]; then
    echo "TPS_RUN must name the run the package comes from"
    exit 1
fi
trial=0
if [[ $spef == none ]]; then
    trial=1
    echo "handoff: trial on $stage with placement parasitics, not for hand-off"
fi
commit=$(git rev-parse HEAD)
if [[ -n $(git status --porcelain) ]]; then
    commit="$commit dirty"
fi
export TPS_BUILD=$build TPS_STAGE=$stage TPS_SPEF=$spef TPS_PACKAGE=$package TPS_RUN=$run TPS_COMMIT=$commit

failed=()
verdict() {
    if [[ $1 == 0 ]]; then
        echo "PASS $2"
    else
        echo "FAIL $2"
        failed+=("$2")
    fi
}

# inputs, each written after the database
database=$build/$stage.odb
needed=($build/views/tps.lef $build/views/tps_ss.lib $build/views/tps_ff.lib)
if (( ! trial )); then
    needed+=($build/$stage.gds $spef)
fi
missing=0
if [[ ! -f $database ]]; then
    echo "no database $database"
    missing=1
fi
for file in "${needed[@]}"; do
    if [[ ! -f $file ]]; then
        echo "missing $file"
        missing=1
    elif [[ -f $database && $file -ot $database ]]; then
        echo "$file is older than $database"
        missing=1
    fi
done
if (( missing )); then
    echo "FAIL inputs, which make views and make gds bring up to date"
    exit 1
fi

rm -rf "$package"
mkdir -p "$package/lib" "$logs"
cp $build/views/tps.lef "$package/tps.lef"
cp $build/views/tps_ss.lib $build/views/tps_ff.lib "$package/lib/"
if (( ! trial )); then
    cp $build/$stage.gds "$package/tps.gds"
    cp $spef "$package/tps.spef"
fi

# views against the database, netlists, scan chains and the trial's
# parasitics, which every later step reads
if ! $openroad flow/handoff_db.tcl > $logs/handoff_db.log 2>&1; then
    echo "FAIL views, netlists and scan chain order, see $logs/handoff_db.log"
    exit 1
fi
echo "PASS views, netlists and scan chain order"

# timing reports and stand-alone constraints, one mode and corner a session
# The func sessions also write the figures of the views' clock arcs. Figures
# left from an earlier run are removed first, so that a failed session can't
# leave the check below a stale pass.
rm -f $build/reports/handoff_views_*.txt
for mode in "${modes[@]}"; do
    for corner in "${corners[@]}"; do
        TPS_MODE=$mode TPS_CORNER=$corner $openroad flow/handoff_timing.tcl > $logs/handoff_${mode}_$corner.log 2>&1
        verdict $? "timing and constraints of $mode at $corner, see $logs/handoff_${mode}_$corner.log"
    done
done

# clock arcs of the views against sign-off
for corner in "${corners[@]}"; do
    python3 flow/check_views.py "$package/lib/tps_$corner.lib" $build/reports/handoff_views_$corner.txt > $logs/handoff_views_$corner.log 2>&1
    verdict $? "clock arcs of tps_$corner.lib against func at $corner, see $logs/handoff_views_$corner.log"
done

python3 flow/tap_map.py doc/tap.rst rtl/tps_tap.v --commit "$commit" > "$package/tap_registers.txt"
verdict $? "TAP register map"

ir=(python3 flow/handoff_ir.py $signoff/report.json signoff/tps.toml --database $database)
if (( trial )); then
    ir+=(--trial)
else
    ir+=(--gds $build/$stage.gds)
fi
"${ir[@]}" > "$package/ir_drop.txt"
verdict $? "IR drop from $signoff/report.json"

# the SRAM has no layout in the platform, so the stream holds it as an empty
# cell; the top level puts the macro's own layout in its place
if (( ! trial )); then
    "${PYTHON_EXE:-python3}" - "$package/tps.gds" <<'EOF'
import sys
import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
tops = [cell.name for cell in layout.top_cells()]
sram = layout.cell("fakeram_256x64")
if tops != ["tps"] or sram is None or not sram.is_empty():
    sys.exit(f"top cells {tops}, fakeram_256x64 {'missing' if sram is None else 'not empty'}")
count = sum(1 for inst in layout.cell("tps").each_inst() if inst.cell.name == "fakeram_256x64")
print(f"GDS: top cell tps, {count} instances of fakeram_256x64, an empty cell")
EOF
    verdict $? "GDS top cell and empty SRAM cell"
fi

# every stand-alone SDC in a fresh OpenSTA with the package's own files
flow/check_handoff_sdc.sh "$package" $build/reports $logs
verdict $? "stand-alone SDC, each read alone"

if (( ${#failed[@]} )); then
    echo "handoff: ${#failed[@]} failed, no MANIFEST written"
    exit 1
fi

# manifest
{
    echo "tps hand-off package, run $run, commit $commit"
    echo "from $database, sha256 $(sha256sum $database | cut -d' ' -f1)"
    if (( trial )); then
        echo "TRIAL with placement parasitics, not for hand-off. It has no GDS, and its SPEF holds"
        echo "placement estimates."
    else
        echo "The GDS is the layout as sign-off reads it, with each fakeram_256x64 an empty cell."
    fi
    echo "Every file below comes from this run and commit. Each SDC file holds one mode at one corner,"
    echo "with the mean clock arrival at the port registers in that corner as the source latency of"
    echo "virtual clocks."
    echo ""
    printf "%12s  %-64s  %s\n" bytes sha256 file
    (cd "$package" && find . -type f ! -name MANIFEST | sed 's|^\./||' | sort | while read -r file; do
        printf "%12d  %-64s  %s\n" "$(stat -c %s "$file")" "$(sha256sum "$file" | cut -d' ' -f1)" "$file"
    done)
} > "$package/MANIFEST"
echo "handoff: $package, $(find "$package" -type f ! -name MANIFEST | wc -l) files, run $run"
