#!/bin/sh
# Modulator bus timing from the clk_mod pin

root=$(cd "$(dirname "$0")/../.." && pwd)
here="$root/scripts/bus_timing"
odb="$root/build/flow/results/ihp-sg13g2/lugworm_dec/base/6_final.odb"
spef_slow="$root/build/views/lugworm_dec_slow.spef"
spef_fast="$root/build/views/lugworm_dec_fast.spef"
out="$root/build/bus_timing"
modes="func capture"
corners="slow fast"
min_delay=0.4
max_delay=3.0
threads=2

usage() {
    cat <<EOF
usage: scripts/bus_timing/run.sh [options]
  --odb FILE         routed database (default base/6_final.odb in build/flow)
  --spef-slow FILE   slow corner parasitics (default build/views/lugworm_dec_slow.spef)
  --spef-fast FILE   fast corner parasitics (default build/views/lugworm_dec_fast.spef)
  --min NS           input delay after the clk_mod edge at the pin, hold and removal (default 0.4)
  --max NS           input delay after the clk_mod edge at the pin, setup and recovery (default 3.0)
  --modes LIST       modes to time (default "func capture")
  --corners LIST     corners to time (default "slow fast")
  --threads N        threads of each session, two run at once (default 2)
  --out DIR          work folder (default build/bus_timing)
Any budget other than 0.4 and 3.0 ns only serves to test the check.
EOF
}

fail() {
    echo "FAIL bus_timing: $1"
    exit 1
}

while [ $# -gt 0 ]; do
    case "$1" in
        --odb) odb="$2"; shift 2 ;;
        --spef-slow) spef_slow="$2"; shift 2 ;;
        --spef-fast) spef_fast="$2"; shift 2 ;;
        --min) min_delay="$2"; shift 2 ;;
        --max) max_delay="$2"; shift 2 ;;
        --modes) modes="$2"; shift 2 ;;
        --corners) corners="$2"; shift 2 ;;
        --threads) threads="$2"; shift 2 ;;
        --out) out="$2"; shift 2 ;;
        -h|--help) usage; exit 0 ;;
        *) usage; fail "unknown argument $1" ;;
    esac
done

# Take paths from where the script was started
absolute() {
    case "$1" in
        /*) echo "$1" ;;
        *) echo "$PWD/$1" ;;
    esac
}
odb=$(absolute "$odb")
spef_slow=$(absolute "$spef_slow")
spef_fast=$(absolute "$spef_fast")

# Check the tools and the inputs
for tool in openroad timeout; do
    command -v $tool >/dev/null 2>&1 || fail "$tool not found"
done
[ -n "$PDK_ROOT" ] || fail "PDK_ROOT is not set"
[ -f "$odb" ] || fail "missing database $odb"
for corner in $corners; do
    case $corner in
        slow) spef="$spef_slow" ;;
        fast) spef="$spef_fast" ;;
        *) fail "unknown corner $corner" ;;
    esac
    [ -f "$spef" ] || fail "missing $corner parasitics $spef, run make views first"
done
for mode in $modes; do
    case $mode in
        func|capture) ;;
        *) fail "mode $mode has no clk_mod bus to time" ;;
    esac
done

mkdir -p "$out" || fail "cannot create $out"
out=$(cd "$out" && pwd)
for corner in $corners; do
    for mode in $modes; do
        rm -f "$out/${mode}_$corner.log" "$out/${mode}_$corner.rpt" "$out/${mode}_$corner.sdc" \
            "$out/${mode}_${corner}_endpoints.txt" "$out/${mode}_$corner.status"
    done
done

# Time one corner's modes in turn
run_corner() {
    corner=$1
    spef=$2
    for mode in $modes; do
        log="$out/${mode}_$corner.log"
        echo "bus_timing: $mode at the $corner corner started"
        BUS_TIMING_MODE=$mode BUS_TIMING_CORNER=$corner BUS_TIMING_ODB="$odb" BUS_TIMING_SPEF="$spef" \
        BUS_TIMING_OUT="$out" BUS_TIMING_MIN=$min_delay BUS_TIMING_MAX=$max_delay \
            timeout 900 openroad -exit -no_init -no_splash -threads "$threads" "$here/bus_timing.tcl" > "$log" 2>&1
        echo $? > "$out/${mode}_$corner.status"
        echo "bus_timing: $mode at the $corner corner finished"
    done
}

# Run the corners side by side
cd "$root" || fail "cannot enter $root"
echo "bus_timing: $odb, input delays $min_delay to $max_delay ns from the clk_mod pin"
pids=""
for corner in $corners; do
    case $corner in
        slow) run_corner slow "$spef_slow" & ;;
        fast) run_corner fast "$spef_fast" & ;;
    esac
    pids="$pids $!"
done
for pid in $pids; do
    wait $pid
done

# Show each session's findings
for corner in $corners; do
    for mode in $modes; do
        grep "^Bus timing $mode $corner: " "$out/${mode}_$corner.log" | grep -v ": PASS\|: FAIL"
    done
done

# Summary and verdict
echo "bus_timing: summary"
failed=0
for corner in $corners; do
    for mode in $modes; do
        log="$out/${mode}_$corner.log"
        status=$(cat "$out/${mode}_$corner.status" 2>/dev/null)
        verdict=$(grep "^Bus timing $mode $corner: \(PASS\|FAIL\)" "$log" | tail -1)
        if [ "$status" = 0 ] && echo "$verdict" | grep -q ": PASS"; then
            echo "$verdict"
            continue
        fi
        failed=$((failed + 1))
        if echo "$verdict" | grep -q ": FAIL"; then
            echo "$verdict"
        elif [ "$status" = 124 ]; then
            echo "Bus timing $mode $corner: FAIL timed out after 900 s, see $log"
        else
            grep "^\(Error\|\[ERROR\)" "$log" | head -5
            echo "Bus timing $mode $corner: FAIL openroad exited with ${status:-no status} and no verdict, see $log"
        fi
    done
done

if [ $failed -gt 0 ]; then
    echo "FAIL bus_timing: $failed of the mode and corner runs failed, logs in $out"
    exit 1
fi
echo "PASS bus_timing: every mode and corner, logs in $out"
