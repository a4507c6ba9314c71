#!/bin/sh
# Scan shift test of the stitched netlist

root=$(cd "$(dirname "$0")/../.." && pwd)
here="$root/scripts/scan_shift"
results="$root/build/flow/results/ihp-sg13g2/lugworm_dec/base"
out="$root/build/scan_shift"
odb=""
netlist=""
q_delay=""
plusargs=""

usage() {
    cat <<EOF
usage: scripts/scan_shift/run.sh [options]
  --odb FILE       database to test (default the newer of 3_place.odb and
                   3_3_place_gp.odb in build/flow)
  --netlist FILE   Verilog netlist to test in place of a database
  --q-delay NS     flop output delay in a copy of the kit cell models (default none)
  --extra N        shift cycles beyond the longest chain (default 256)
  --seed N         seed of the shifted patterns (default 1)
  --out DIR        work folder (default build/scan_shift)
A netlist with a clock tree can lose bits in Icarus, because the cell models
have no delay; give it a Q delay such as 0.1 ns.
EOF
}

fail() {
    echo "FAIL scan_shift: $1"
    exit 1
}

while [ $# -gt 0 ]; do
    case "$1" in
        --odb) odb="$2"; shift 2 ;;
        --netlist) netlist="$2"; shift 2 ;;
        --q-delay) q_delay="$2"; shift 2 ;;
        --extra) plusargs="$plusargs +extra=$2"; shift 2 ;;
        --seed) plusargs="$plusargs +seed=$2"; shift 2 ;;
        --out) out="$2"; shift 2 ;;
        -h|--help) usage; exit 0 ;;
        *) usage; fail "unknown argument $1" ;;
    esac
done

# Check the tools and the kit
for tool in iverilog vvp python3 timeout; do
    command -v $tool >/dev/null 2>&1 || fail "$tool not found"
done
[ -n "$PDK_ROOT" ] || fail "PDK_ROOT is not set"
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
srams="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
cell_models="$cells/sg13g2_stdcell.v"
sram_models="$srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v $srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
             $srams/RM_IHPSG13_1P_64x64_c2_bm_bist.v $srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
for f in $cells/sg13g2_udp.v $cell_models $sram_models; do
    [ -f "$f" ] || fail "missing kit file $f"
done

mkdir -p "$out" || fail "cannot create $out"
rm -f "$out/netlist.log" "$out/trace.log" "$out/compile.log" "$out/sim.log" "$out/scan_shift.vvp" "$out/chain_lengths.txt"

# Write the netlist of the database
if [ -z "$netlist" ]; then
    # Take the newer of the placed and the globally placed database, since CI
    # runs the flow only to global placement
    if [ -z "$odb" ]; then
        odb=$(ls -t "$results/3_place.odb" "$results/3_3_place_gp.odb" 2>/dev/null | head -1)
    fi
    [ -f "$odb" ] || fail "missing database $odb"
    command -v openroad >/dev/null 2>&1 || fail "openroad not found"
    netlist="$out/$(basename "$odb" .odb).v"
    echo "scan_shift: writing the netlist of $odb"
    SCAN_SHIFT_ODB="$odb" SCAN_SHIFT_NETLIST="$netlist" timeout 600 \
        openroad -exit -no_init -threads 4 -no_splash "$here/write_netlist.tcl" > "$out/netlist.log" 2>&1 \
        || fail "openroad failed, see $out/netlist.log"
    grep "^write_netlist" "$out/netlist.log"
fi
[ -f "$netlist" ] || fail "missing netlist $netlist"

# Trace the chains from scan_in to scan_out
echo "scan_shift: tracing the chains of $netlist"
python3 "$here/trace_chains.py" "$netlist" "$out/chain_lengths.txt" > "$out/trace.log" 2>&1
trace_status=$?
cat "$out/trace.log"
[ -f "$out/chain_lengths.txt" ] || fail "the trace wrote no chain lengths"

# Give the flops a Q delay in a copy of the cell models
if [ -n "$q_delay" ]; then
    cell_models="$out/sg13g2_stdcell_q_delay.v"
    sh "$root/scripts/q_delay_models.sh" "$q_delay" "$cell_models" || fail "no Q-delay models"
fi

# Compile
echo "scan_shift: compiling the netlist with the kit models"
iverilog -g2005 -s scan_shift_tb -o "$out/scan_shift.vvp" \
    "$here/scan_shift_tb.v" "$netlist" "$cells/sg13g2_udp.v" $cell_models $sram_models > "$out/compile.log" 2>&1
status=$?
grep -v "warning: Some\|: Timescale\|timescale\|inherits\|sorry: ifnone" "$out/compile.log" | head -20
[ $status -eq 0 ] || fail "compilation failed, see $out/compile.log"

# Simulate
echo "scan_shift: simulating"
timeout 900 vvp -n "$out/scan_shift.vvp" +lengths="$out/chain_lengths.txt" $plusargs > "$out/sim.log" 2>&1 &
sim=$!
tail -n +1 -f "$out/sim.log" --pid=$sim 2>/dev/null
wait $sim
status=$?

[ $status -eq 124 ] && fail "simulation timed out after 900 s"
[ $status -eq 0 ] || fail "simulator exited with $status"
[ $trace_status -eq 0 ] || fail "chain trace failed, see $out/trace.log"
grep -q "^PASS scan_shift" "$out/sim.log" || fail "no PASS line in $out/sim.log"
grep -q "^FAIL\|ERROR" "$out/sim.log" && fail "errors in $out/sim.log"
echo "PASS scan_shift: see $out/sim.log"
exit 0
