# Lugworm-DEC sign-off

include = "signoff/lugworm_dec.common.toml"
design = "design.json"

# The flow variant under build/flow; make signoff builds "base" and repairs
# its routed database into "eco"
[vars]
variant = "eco"

[files]
synth = "build/flow/results/ihp-sg13g2/lugworm_dec/$variant/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/lugworm_dec/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/lugworm_dec/$variant/6_final.gds"

# The clear of DROPS crosses as a toggle request with an acknowledge
[[crossing]]
scheme = "synchroniser"
from = ["u_stat_sync.clear_request", "u_stat_sync.clear_ack"]
stages = 3
reason = "toggle request and acknowledge of the DROPS clear, three stages against the two of the reset copies that flush them"

# Release 2.0 recovers power by clock gating: 20% below release 1.2's
# 119.0 mW on the workload, at the typical corner (runs/power-1.rst)
[[goal]]
figure = "power_mw"
max = 95
