Scan capture protocol
=====================

Lugworm-DEC has 16 scan chains, each within one clock domain (clk_mod or
hclk). Shift runs on ``scan_clk``, and capture runs at speed on the
functional clocks. A clock controller at the root of each domain gives the
capture pulses, first two clk_mod pulses and then two hclk pulses.

In release 2.0, scan insertion on the placed design of run ``route-6``
gives 15 clk_mod chains of 540 or 541 flops and one hclk chain of 633
flops, 8,736 in all. A load therefore takes 633 ``scan_clk`` periods
(25.3 us at 25 MHz). The results of the scan shift and the pulse test
(``scripts/scan_shift``, ``scripts/occ_pulse``) on its final netlist are in
the run record ``route-6``.

Every clock gate outside the two clock controllers is an ``sg13g2_slgcp_1``
cell with its ``SCE`` pin on ``scan_en``. While ``scan_en`` is high every
gate is open, so every gated register shifts. In capture ``scan_en`` is low
and the functional enables act, so a gated register takes a capture pulse
only when its gate's enable, formed from the loaded state, is high in that
cycle. At-speed capture therefore tests the gates and their enables.

No chain ends on the first stage of a crossing. The scan stitcher moves
groups from the end of a chain to its front until the chain ends on a flop
with more than one load, which is why several clk_mod chains start with
``u_stat_sync/held`` flops.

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


Sequence
--------

1. Set ``test_mode`` high.
2. Shift with ``scan_en`` high and ``scan_clk`` pulsing, one pulse for each
   flop of the longest chain, applying ``scan_in`` and observing
   ``scan_out``.
3. Stop ``scan_clk`` low after the last shift edge.
4. Lower ``scan_en``.
5. Wait for the clk_mod controller's two pulses, then for the hclk
   controller's two pulses, at least 105 ns (see below).
6. Raise ``scan_en``, at least 30 ns before the next ``scan_clk`` rising
   edge.
7. Shift out the captured values while the next pattern is shifted in.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - The tester holds
     - At
     - For
   * - ``test_mode``
     - 1
     - the whole test
   * - ``clk_mod``, ``hclk``
     - running
     - the whole test, because the controllers synchronise ``scan_en`` on
       them and take their capture pulses from them
   * - ``scan_clk``
     - 0
     - from the last shift edge until at least 30 ns after ``scan_en``
       rises, which a gap of four periods (160 ns) gives
   * - ``scan_en``
     - 0
     - at least 105 ns
   * - ``rst_mod_n``, ``hresetn``
     - unchanged
     - from the last shift edge until ``scan_en`` rises

In test mode each reset also reaches the other clock domain directly, so a
reset must never change while ``scan_en`` is low. The constraints bound these
paths by half the scan period.

Each controller sees ``scan_en`` through its two-flop synchroniser, so
pulses already armed go on after ``scan_en`` rises at the pin. A capture
with ``scan_en`` low for less than 105 ns can give each domain none, one or
two pulses. Each controller arms again once ``scan_en`` has been high for
105 ns, which every load covers many times over.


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
``scan_clk`` periods (160 ns) covers it with margin.
