# Lugworm-DEC sign-off

include = "signoff/lugworm_dec.common.toml"
design = "design.json"

# The flow variant under build/flow; make signoff builds "base"
[vars]
variant = "base"

[files]
synth = "build/flow/results/ihp-sg13g2/lugworm_dec/$variant/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/lugworm_dec/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/lugworm_dec/$variant/6_final.gds"
