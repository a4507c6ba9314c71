#!/bin/sh
# Four-state run of the RTL after reset

root=$(cd "$(dirname "$0")/../.." && pwd)
here="$root/scripts/four_state"
out="$root/build/four_state"
plusargs=""
overrides=""

usage() {
    cat <<EOF
usage: scripts/four_state/run.sh [options] [file.v ...]
  --cycles N         hclk cycles after the frame strobe (default 3000)
  --no-calibration   leave CAL_EN at 0
  --out DIR          work folder (default build/four_state)
Each file given takes the place of the design file of the same name. The
design files come from design.json, the kit cell and SRAM models from
\$PDK_ROOT.
EOF
}

fail() {
    echo "FAIL four_state: $1"
    exit 1
}

while [ $# -gt 0 ]; do
    case "$1" in
        --cycles) plusargs="$plusargs +cycles=$2"; shift 2 ;;
        --no-calibration) plusargs="$plusargs +calibration=0"; shift ;;
        --out) out="$2"; shift 2 ;;
        -h|--help) usage; exit 0 ;;
        -*) usage; fail "unknown option $1" ;;
        *) overrides="$overrides $1"; shift ;;
    esac
done

# Check the tools and the kit
for tool in iverilog vvp python3 timeout; do
    command -v $tool >/dev/null 2>&1 || fail "$tool not found"
done
[ -n "$PDK_ROOT" ] || fail "PDK_ROOT is not set"
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
srams="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
models="$cells/sg13g2_udp.v $cells/sg13g2_stdcell.v
        $srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v $srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
        $srams/RM_IHPSG13_1P_64x64_c2_bm_bist.v $srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

# Collect the design files, with the given files in place of their namesakes
design=$(cd "$root" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
    || fail "cannot read design.json"
files=""
for f in $design; do
    chosen="$root/$f"
    for o in $overrides; do
        if [ "$(basename "$o")" = "$(basename "$f")" ]; then
            chosen="$o"
            echo "four_state: $f replaced by $o"
        fi
    done
    files="$files $chosen"
done
for o in $overrides; do
    echo "$files" | grep -q -F "$o" || fail "$o matches no design file"
done
for f in $files $models; do
    [ -f "$f" ] || fail "missing file $f"
done

mkdir -p "$out" || fail "cannot create $out"
rm -f "$out/compile.log" "$out/sim.log" "$out/four_state.vvp"

# Compile
echo "four_state: compiling $(echo $files | wc -w) design files with the kit models"
iverilog -g2012 -I "$root/rtl" -s four_state_tb -o "$out/four_state.vvp" \
    "$here/four_state_tb.v" $files $models > "$out/compile.log" 2>&1
status=$?
grep -v "warning: Some\|: Timescale\|timescale\|inherits\|sorry: ifnone" "$out/compile.log" | head -20
[ $status -eq 0 ] || fail "compilation failed, see $out/compile.log"

# Simulate
echo "four_state: simulating"
timeout 900 vvp -n "$out/four_state.vvp" $plusargs > "$out/sim.log" 2>&1 &
sim=$!
tail -n +1 -f "$out/sim.log" --pid=$sim 2>/dev/null
wait $sim
status=$?

[ $status -eq 124 ] && fail "simulation timed out after 900 s"
[ $status -eq 0 ] || fail "simulator exited with $status"
grep -q "^PASS four_state" "$out/sim.log" || fail "no PASS line in $out/sim.log"
grep -q "^FAIL\|ERROR" "$out/sim.log" && fail "errors in $out/sim.log"
echo "PASS four_state: see $out/sim.log"
exit 0
