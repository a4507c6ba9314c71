#!/bin/sh
# Endpoints under each timing exception, one mode at a time

root=$(cd "$(dirname "$0")/../.." && pwd)
here="$root/scripts/exception_table"
odb="$root/build/flow/results/ihp-sg13g2/lugworm_dec/base/6_final.odb"
spef="$root/build/signoff/full/parasitics/slow_1p08V_125C.spef"
out="$root/build/exception_table"
modes="func shift capture"
threads=4

usage() {
    cat <<USAGE
usage: scripts/exception_table/run.sh [options]
  --odb FILE     routed database (default base/6_final.odb in build/flow)
  --spef FILE    slow corner parasitics (default from the sign-off run in build/signoff/full)
  --modes LIST   modes to read (default "func shift capture")
  --threads N    threads of each session, at most 4 (default 4)
  --out DIR      work folder (default build/exception_table)
USAGE
}

fail() {
    echo "FAIL exception_table: $1"
    exit 1
}

while [ $# -gt 0 ]; do
    case "$1" in
        --odb) odb="$2"; shift 2 ;;
        --spef) spef="$2"; shift 2 ;;
        --modes) modes="$2"; shift 2 ;;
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
spef=$(absolute "$spef")
out=$(absolute "$out")

# Check the tools and the inputs
for tool in openroad timeout; do
    command -v $tool >/dev/null 2>&1 || fail "$tool not found"
done
[ -n "$PDK_ROOT" ] || fail "PDK_ROOT is not set"
[ -n "$FLOW_HOME" ] || fail "FLOW_HOME is not set"
[ -f "$odb" ] || fail "missing database $odb"
[ -f "$spef" ] || fail "missing parasitics $spef"
case "$threads" in
    1|2|3|4) ;;
    *) fail "threads must be 1 to 4, not $threads" ;;
esac
sdc_dir="${LUGWORM_SDC_DIR:-$root/flow/sdc}"
for mode in $modes; do
    [ -f "$sdc_dir/$mode.sdc" ] || fail "missing constraints $sdc_dir/$mode.sdc"
done
mkdir -p "$out" || fail "cannot create $out"

# Read each mode in its own session
cd "$root" || fail "cannot enter $root"
failed=0
for mode in $modes; do
    log="$out/$mode.log"
    rm -f "$log" "$out/$mode.table.tsv" "$out/$mode.paths.tsv"
    echo "exception_table: $mode started, log in $log"
    EXCEPTION_MODE=$mode EXCEPTION_ODB="$odb" EXCEPTION_SPEF="$spef" EXCEPTION_OUT="$out" \
        timeout 1800 openroad -exit -no_init -no_splash -threads "$threads" "$here/exception_table.tcl" > "$log" 2>&1
    status=$?
    grep "^exception_table $mode: " "$log"
    if [ $status -ne 0 ] || ! grep -q "^exception_table $mode: done" "$log"; then
        grep "^\(Error\|\[ERROR\)" "$log" | head -5
        echo "exception_table: $mode failed with status $status"
        failed=$((failed + 1))
    fi
done

# Print the table of every mode read
echo "exception_table: table"
for mode in $modes; do
    [ -f "$out/$mode.table.tsv" ] && tail -n +2 "$out/$mode.table.tsv"
done | awk -F '\t' '{ printf "%-8s %-16s %-20s %8s %-4s %8s  %s\n", $1, $2, $3, $4, $5, $6, $7 }'

if [ $failed -gt 0 ]; then
    fail "$failed of the modes failed, logs in $out"
fi
echo "PASS exception_table: $modes, tables in $out"
