# Lugworm-DEC release 1.2 sign-off: the DROPS clear ECO on route-4

include = ["signoff/lugworm_dec.common.toml", "signoff/lugworm_dec_eco.frozen.toml"]
design = "build/eco_drops/design.json"

# The patched RTL's synthesis and the ECO variant's layout (make eco-drops)
[files]
synth = "build/flow/results/ihp-sg13g2/lugworm_dec/drops/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/lugworm_dec/drops/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/lugworm_dec/drops/6_final.gds"

# The clear of DROPS crosses as a toggle request with an acknowledge
[[crossing]]
scheme = "synchroniser"
from = ["u_stat_sync.clear_request", "u_stat_sync.clear_ack"]
stages = 3
reason = "toggle request and acknowledge of the DROPS clear, three stages against the two of the reset copies that flush them"
