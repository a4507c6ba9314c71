#!/bin/sh
# Kit cell models with a flop output delay

# Icarus loses bits behind a clock tree when the models' flops switch in zero
# time, so the copy gives every flop and latch output a delay.
[ $# -eq 2 ] || { echo "usage: scripts/q_delay_models.sh DELAY_NS OUTPUT" >&2; exit 1; }
delay="$1"
output="$2"
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
[ -f "$cells" ] || { echo "missing kit file $cells" >&2; exit 1; }

sed "s/buf (Q\(_N\)\{0,1\}, int_fwire_IQ\(N\)\{0,1\});/buf #($delay) (Q\1, int_fwire_IQ\2);/" \
    "$cells" > "$output" || { echo "cannot write $output" >&2; exit 1; }
changed=$(grep -c "buf #($delay) (Q" "$output")
[ "$changed" -gt 0 ] || { echo "no flop output found for the Q delay" >&2; exit 1; }
echo "Q delay of $delay ns on $changed flop and latch outputs"
