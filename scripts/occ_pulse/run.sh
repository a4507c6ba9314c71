#!/bin/sh
# Clock controller pulse test

root=$(cd "$(dirname "$0")/../.." && pwd)
out="$root/build/occ_pulse"
mod_probe=""
h_probe=""
plusargs=""
files=""
q_delay=""

usage() {
    cat <<EOF
usage: scripts/occ_pulse/run.sh [options] [file.v ...]
  --mod-probe PATH   clk_mod controller output (default dut.u_occ_mod.clk_out)
  --h-probe PATH     hclk controller output (default dut.u_occ_h.clk_out)
  --tolerance NS     allowed error on pulse start, width and spacing (default 0)
  --captures N       number of shift and capture cycles (default 20)
  --seed N           seed for the capture phases (default 1)
  --q-delay NS       flop output delay in a copy of the kit cell models, for a
                     netlist with a clock tree (default none)
  --out DIR          work folder (default build/occ_pulse)
Without files the repository RTL is used. The kit cell and SRAM models are
always added from \$PDK_ROOT.
EOF
}

fail() {
    echo "FAIL occ_pulse: $1"
    exit 1
}

while [ $# -gt 0 ]; do
    case "$1" in
        --mod-probe) mod_probe="$2"; shift 2 ;;
        --h-probe) h_probe="$2"; shift 2 ;;
        --tolerance) plusargs="$plusargs +tolerance=$2"; shift 2 ;;
        --captures) plusargs="$plusargs +captures=$2"; shift 2 ;;
        --seed) plusargs="$plusargs +seed=$2"; shift 2 ;;
        --q-delay) q_delay="$2"; shift 2 ;;
        --out) out="$2"; shift 2 ;;
        -h|--help) usage; exit 0 ;;
        -*) usage; fail "unknown option $1" ;;
        *) files="$files $1"; shift ;;
    esac
done

# Check the tools and the kit
command -v iverilog >/dev/null 2>&1 || fail "iverilog not found"
command -v vvp >/dev/null 2>&1 || fail "vvp not found"
command -v timeout >/dev/null 2>&1 || fail "timeout not found"
[ -n "$PDK_ROOT" ] || fail "PDK_ROOT is not set"
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
srams="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
models="$cells/sg13g2_udp.v $cells/sg13g2_stdcell.v
        $srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v $srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
        $srams/RM_IHPSG13_1P_64x64_c2_bm_bist.v $srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

if [ -z "$files" ]; then
    files=$(ls "$root"/rtl/*.v)
fi
for f in $files $models; do
    [ -f "$f" ] || fail "missing file $f"
done

mkdir -p "$out" || fail "cannot create $out"

# Give the flops an output delay
if [ -n "$q_delay" ]; then
    models=$(echo "$models" | sed "s|$cells/sg13g2_stdcell.v|$out/sg13g2_stdcell_q_delay.v|")
    sh "$root/scripts/q_delay_models.sh" "$q_delay" "$out/sg13g2_stdcell_q_delay.v" || fail "no Q-delay models"
fi

# Write the probe paths; a netlist path may hold escaped names with spaces
probes="$out/occ_pulse_probes.vh"
: > "$probes" || fail "cannot write $probes"
[ -n "$mod_probe" ] && printf '`define MOD_CLK_PROBE %s\n' "$mod_probe" >> "$probes"
[ -n "$h_probe" ] && printf '`define H_CLK_PROBE %s\n' "$h_probe" >> "$probes"

# Compile
echo "occ_pulse: compiling $(echo $files | wc -w) design files with the kit models"
iverilog -g2005 -DFUNCTIONAL -I "$root/rtl" -s occ_pulse_tb -o "$out/occ_pulse.vvp" \
    "$probes" "$root/scripts/occ_pulse/occ_pulse_tb.v" $files $models > "$out/compile.log" 2>&1
status=$?
grep -v "warning: Some\|: Timescale\|timescale\|inherits\|sorry: ifnone" "$out/compile.log" | head -20
[ $status -eq 0 ] || fail "compilation failed, see $out/compile.log"

# Simulate
echo "occ_pulse: simulating"
timeout 1800 vvp -n "$out/occ_pulse.vvp" $plusargs > "$out/sim.log" 2>&1 &
sim=$!
tail -n +1 -f "$out/sim.log" --pid=$sim 2>/dev/null
wait $sim
status=$?

[ $status -eq 124 ] && fail "simulation timed out after 1800 s"
[ $status -eq 0 ] || fail "simulator exited with $status"
grep -q "^PASS occ_pulse" "$out/sim.log" || fail "no PASS line in $out/sim.log"
grep -q "^FAIL\|ERROR" "$out/sim.log" && fail "errors in $out/sim.log"
echo "PASS occ_pulse: see $out/sim.log"
exit 0
