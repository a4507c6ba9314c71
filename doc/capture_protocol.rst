Scan capture protocol
=====================

Lugworm-DEC has 16 scan chains, each within one clock domain (clk_mod or
hclk). Shift runs on ``scan_clk``, and capture runs at speed on the
functional clocks. A clock controller at the root of each domain gives the
capture pulses, first two clk_mod pulses and then two hclk pulses. The chain
lengths come from the scan insertion report. In the first placement
(``HB2_TAPS`` = 63) the chains held 9,088 flops, 562 to 566 in each of the
15 clk_mod chains and 627 in the hclk chain. A load therefore takes about
630 ``scan_clk`` periods (25 us at 25 MHz). The hclk chain does not depend
on ``HB2_TAPS``.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Pin
     - Shift
     - Capture
   * - ``test_mode``
     - 1
     - 1
   * - ``scan_en``
     - 1
     - 0
   * - ``scan_clk``
     - 25 MHz (40 ns)
     - held low
   * - ``scan_in[15:0]``
     - chain inputs, changed 0 to 10 ns after a ``scan_clk`` rising edge
     - don't care
   * - ``scan_out[15:0]``
     - chain outputs, strobed in the last 10 ns before a rising edge
     - don't care
   * - ``clk_mod``, ``hclk``
     - running at 133.33 MHz and 100 MHz
     - running at 133.33 MHz and 100 MHz
   * - ``rst_mod_n``, ``hresetn``
     - high, or as the pattern gives, changed with ``scan_in``
     - static

In test mode each reset also reaches the other clock domain directly, so a
reset must never change while ``scan_en`` is low. The constraints bound these
paths by half the scan period.

Note that ``clk_mod`` and ``hclk`` must run free throughout the test. The
controllers synchronise ``scan_en`` on them and take their capture pulses
from them, so a stopped functional clock gives no capture.


Sequence
--------

1. Set ``test_mode`` high and keep it static for the whole test.
2. Shift with ``scan_en`` high and ``scan_clk`` pulsing, one pulse for each
   flop of the longest chain, applying ``scan_in`` and observing
   ``scan_out``.
3. Hold ``scan_clk`` low from the last shift edge.
4. Lower ``scan_en``.
5. Wait for the clk_mod controller's two pulses, then for the hclk
   controller's two pulses (see below).
6. Raise ``scan_en``, still with ``scan_clk`` low and at least 30 ns before
   the next ``scan_clk`` rising edge.
7. Shift out the captured values while the next pattern is shifted in.

If ``scan_en`` rises before the hclk pulses are over, the hclk domain
captures only one pulse or none. Keep ``scan_en`` high for at least three
cycles of each functional clock (70 ns) between captures, so that both
controllers arm again.


Minimum wait
------------

The wait follows from the synchroniser depths. Each synchroniser has two
flops, and the asynchronous edge it samples can arrive up to one cycle
before the first of them.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Step
     - ``u_occ_mod``
     - ``u_occ_h``
   * - starts on
     - ``scan_en`` falling
     - done of ``u_occ_mod``
   * - synchroniser, with the unknown phase
     - 3 cycles
     - 3 cycles
   * - gate opens
     - 1 cycle
     - 1 cycle
   * - two pulses
     - 2 cycles
     - 2 cycles
   * - total
     - 6 clk_mod cycles (45 ns)
     - 6 hclk cycles (60 ns)

The minimum wait from ``scan_en`` falling to ``scan_en`` rising is therefore
6 clk_mod cycles plus 6 hclk cycles, which is 105 ns. A wait of four
``scan_clk`` periods (160 ns) covers it with margin. ``scripts/occ_pulse``
checks that each capture gives exactly two pulses in each domain and that
shift gives none.
