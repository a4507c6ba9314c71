#!/usr/bin/env python3
# Node ranges and word lengths

import sys

import design_filters
import lugworm_model as lm


def signed_bits(low, high):
    bits = 1
    while not (-(1 << (bits - 1)) <= low and high <= (1 << (bits - 1)) - 1):
        bits += 1
    return bits


def unsigned_bits(high):
    return max(1, high.bit_length())


def fir_range(taps, low, high):
    """Exact extremes of sum taps[k] * v[k] with every v in [low, high]."""
    positive = sum(t for t in taps if t > 0)
    negative = sum(t for t in taps if t < 0)
    return positive * low + negative * high, positive * high + negative * low


def row(name, low, high, fraction, width=None, unsigned=False):
    bits = unsigned_bits(high) if unsigned else signed_bits(low, high)
    if width is None:
        width = bits
    print("%-34s %24s %24s %4d %4d %4d%s" % (name, low, high, width - fraction, fraction, width,
                                             "" if width >= bits else "  TOO NARROW"))
    return width >= bits


def main():
    ok = True
    print("%-34s %24s %24s %4s %4s %4s" % ("node", "low", "high", "I", "F", "W"))

    # Datapath, in units of 2^-F elements
    x_low = min(n * 1024 - n * 2047 for n in range(17))
    x_high = max(n * 1024 + n * 2048 for n in range(17))
    ok &= row("x correction", x_low, x_high, 10, 17)
    v_low, v_high = fir_range(design_filters.CIC_TAPS, x_low, x_high)
    ok &= row("v CIC sum", v_low, v_high, 18)
    w_low, w_high = lm.round_up(v_low, 6), lm.round_up(v_high, 6)
    ok &= row("w CIC output", w_low, w_high, 12, 19)
    a_low, a_high = fir_range(design_filters.hb1_coefficients(), w_low, w_high)
    ok &= row("HB1 sum", a_low, a_high, 29)
    u_low, u_high = lm.round_up(a_low, 17), lm.round_up(a_high, 17)
    ok &= row("u HB1 output", u_low, u_high, 12, 20)
    worst = None
    for taps in design_filters.HB2_LENGTHS:
        b_low, b_high = fir_range(design_filters.hb2_coefficients(taps), u_low, u_high)
        s_low, s_high = lm.round_up(b_low, 17), lm.round_up(b_high, 17)
        if worst is None or s_high - s_low > worst[3] - worst[2]:
            worst = (taps, b_low, b_high, s_low, s_high)
    taps, b_low, b_high, s_low, s_high = worst
    ok &= row("HB2 sum (%d taps, widest)" % taps, b_low, b_high, 29)
    ok &= row("s HB2 output (%d taps)" % taps, s_low, s_high, 12, 20)
    ok &= row("o output", -32768, 32767, 12, 16)

    # Calibration, integers up to X_e, then Q16 element units
    window = 1 << 20
    ok &= row("u_e use count", -240, 240, 0, 9)
    ok &= row("u_e * o", -240 * 32768, 240 * 32768, 0)
    ok &= row("C_e (2^20 samples)", -240 * 32768 * window, 240 * 32768 * window, 0, 44)
    ok &= row("E_e (2^20 samples)", 0, 240 * 240 * window, 0, 36, unsigned=True)
    # |C_e| <= 32768 * sum|u_e| <= 32768 * E_e and E_e < 2^L_e, so |X_e| < 2^51
    x_bound = (1 << 51) - 1
    ok &= row("X_e = C_e * 2^(36 - L_e)", -x_bound, x_bound, 0)
    ok &= row("S = sum X_e", -16 * x_bound, 16 * x_bound, 0)
    ok &= row("D_e = 16 X_e - S", -30 * x_bound, 30 * x_bound, 0)
    for shift in (32, 28):
        unclamped = lm.round_shift(30 * x_bound, shift)
        print("%-34s %24s %24s" % ("RoundShift(D_e, %d)" % shift, -unclamped, unclamped))
    ok &= row("r_e raw estimate", -lm.RAW_LIMIT, lm.RAW_LIMIT, 16, 24)
    step = lm.round_shift(lm.RAW_LIMIT, lm.STEP_SHIFT)
    ok &= row("a_e step", -step, step, 16)
    ok &= row("state_e + a_e", lm.STATE_MIN - step, lm.STATE_MAX + step, 16)
    ok &= row("state_e", lm.STATE_MIN, lm.STATE_MAX, 16, 18)
    ok &= row("c_e coefficient", lm.COEF_MIN, lm.COEF_MAX, 10, 12)
    print("")
    print("PASS" if ok else "FAIL: a specified width is too narrow")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
