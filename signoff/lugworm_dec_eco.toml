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

# Size of the ECO, derived from the patch (runs/eco-2.rst). The patch copies
# 224 gates and 10 registers, buffers each of the 22 ports that it reads,
# and may add one hold delay cell and one buffer for each of its 23
# registers. It sweeps 89 cells of the old cones. Each added or removed cell
# touches about 2.5 nets, and the 68 clock nets with a non-default rule are
# routed again with them.
[[goal]]
figure = "cells_added"
max = 302

[[goal]]
figure = "cells_removed"
max = 89

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 920
