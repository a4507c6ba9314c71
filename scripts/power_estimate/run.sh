#!/bin/bash
# Workload power before routing

set -o pipefail
cd "$(dirname "$0")/../.."
odb=${1:-build/flow/results/ihp-sg13g2/lugworm_dec/base/4_cts.odb}
out=build/power_estimate
fail() { echo "power_estimate: FAIL: $*"; exit 1; }

[ -s "$odb" ] || fail "no database $odb"
command -v signoff >/dev/null || fail "no signoff command"
command -v openroad >/dev/null || fail "no openroad"
rm -rf "$out"
mkdir -p "$out"
cp "$odb" "$out/placed.odb"

# Simulate the workload on the database's netlist. Sign-off's power check
# stops at extraction on an unrouted database, after it has written the
# activity, so only the activity file is taken from its run.
cat > "$out/config.toml" <<TOML
include = "signoff/lugworm_dec.common.toml"
design = "design.json"
[files]
synth = "build/flow/results/ihp-sg13g2/lugworm_dec/base/1_2_yosys.v"
odb = "$out/placed.odb"
gds = "$out/none.gds"
TOML
echo "power_estimate: simulating the workload on $odb"
signoff run "$out/config.toml" --only power --out "$out/signoff" > "$out/signoff.log" 2>&1
activity=$out/signoff/activity/activity.tcl
[ -s "$activity" ] || fail "no activity from the workload, see $out/signoff.log"
grep -q 'Verilator: \$finish' "$out/signoff/activity/run.log" || fail "the workload did not finish, see $out/signoff/activity/run.log"

# Estimate power with placement wires at the typical corner
echo "power_estimate: estimating power"
PLATFORM_LIB=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
PLATFORM_RC=$FLOW_HOME/platforms/ihp-sg13g2/setRC.tcl \
POWER_ODB=$out/placed.odb POWER_ACTIVITY=$activity POWER_TABLE=$out/instances.tsv \
    openroad -exit -no_splash -no_init -threads 4 scripts/power_estimate/power_estimate.tcl > "$out/power.log" 2>&1 \
    || fail "openroad stopped, see $out/power.log"
grep -q "instances written" "$out/power.log" || fail "no instance table, see $out/power.log"
grep -A 12 '^Group' "$out/power.log"
python3 scripts/power_by_unit.py --min-percent 3 "$out/instances.tsv" > "$out/by_unit.rst" || fail "power_by_unit failed"
echo "power_estimate: tables in $out/by_unit.rst"
