Capture pulse edges
===================

The clock controller test in ``scripts/occ_pulse`` counted the capture pulses
of ``u_occ_mod`` and ``u_occ_h`` and checked their spacing, but not where a
pulse starts. A clock gate of ``u_occ_mod`` with its clock inverted therefore
passed it, although each of its pulses starts at a falling edge of clk_mod.
The test now also compares every capture pulse with its functional clock
(clk_mod for ``u_occ_mod``, hclk for ``u_occ_h``). A pulse must rise with a
rising edge of that clock and stay high for exactly the clock's high phase
(3.75 ns for clk_mod, 5.0 ns for hclk). The count, spacing, shift and
functional-mode checks are unchanged.

The testbench keeps the last 128 edges of each functional clock and matches
the pulses after each capture window. Because the match is made after the
window, the order of events within one time step cannot hide the clock edge
that shares a time step with the pulse. The end of the run also fails when
fewer than four pulses per capture were compared.

Reference and tolerance
-----------------------

Each pulse is compared with the functional clock as it reaches the same
probe. In functional mode the testbench measures, for every probe edge in
300 ns, the time from the last rising edge of the functional clock, and it
fails when that latency varies or is not below half a period. A capture
pulse must then rise exactly one latency after a rising edge. In capture mode
the path adds the clock gate and the OR cell to the path that functional mode
uses. The kit's Verilog models give these and every other cell zero delay, and
the only delay in the netlist run is the 0.1 ns output delay that
``--q-delay`` gives to the 21 flop and latch models. The gate's latch output
is only a level that must settle before the next clock edge, so no clock edge
passes through a delayed output. The latency is therefore 0 on the RTL and on
the final netlist, and the default tolerance stays at 0 with one time step
(1 ps) of slack. ``--tolerance`` widens the start, width and spacing checks
together, for a timed netlist.

Bad inputs
----------

Each variant was made in a copy of the RTL outside the checkout and run with
``sh scripts/occ_pulse/run.sh --out DIR COPY/*.v``. The inverted gate of
``u_occ_mod`` was also made in a copy of the final netlist (``.CLK(~clk_mod)``
on ``u_occ_mod/u_gate/u_cell``) and run with the options of ``make
occ-final``.

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Variant
     - Result
     - First new message
   * - gate clock of ``u_occ_mod`` inverted (RTL)
     - FAIL, 40 errors
     - clk_mod controller: capture pulse 0 rises at 1175.050 ns, 3.750 ns
       after the clk_mod rising edge at 1171.300 ns (latency 0.000 ns)
   * - gate clock of ``u_occ_mod`` inverted (final netlist)
     - FAIL, 40 errors
     - the same message at the same times
   * - gate clock of ``u_occ_h`` inverted (RTL)
     - FAIL, 40 errors
     - hclk controller: capture pulse 0 rises at 1219.100 ns, 5.000 ns after
       the hclk rising edge at 1214.100 ns (latency 0.000 ns)
   * - gate output cut 2 ns after its rise (RTL)
     - FAIL, 160 errors
     - clk_mod controller: capture pulse 0 at 1178.800 ns is 2.000 ns wide
       against a clk_mod high phase of 3.750 ns
   * - gate output held 1 ns past its fall (RTL)
     - FAIL, 120 errors
     - clk_mod controller: capture pulse 0 at 1178.800 ns is 4.750 ns wide
       against a clk_mod high phase of 3.750 ns
   * - latch removed, enable 1 ns late (RTL)
     - FAIL, 121 errors
     - none, the count check fails first (three pulses per capture) and no
       pulse is compared

With the inverted gate the two pulses are still 7.5 ns apart and 3.75 ns wide,
so only the new start check fails. This is the sign-off mutant that survived
on route-4. In the shortened variant the old check for a pulse narrower than
half a period fails as well. In the stretched variant the old low-phase check
fails between the two pulses, but it cannot see the second pulse, which only
the width check compares. A run with a probe that does not toggle
(``--mod-probe dut.rst_mod_n``) also fails.

Passing runs
------------

Both runs used the repository RTL at ``1065668`` with this change to
``scripts/occ_pulse`` and the final netlist of route-4.

.. list-table::
   :header-rows: 1

   * - Run
     - Captures
     - Pulses compared
     - Latency (clk_mod, hclk)
     - Result
   * - ``make occ-test``
     - 20
     - 80
     - 0, 0 ns
     - PASS
   * - ``make occ-final``
     - 20
     - 80
     - 0, 0 ns
     - PASS

From the netlist run::

    Q delay of 0.1 ns on 21 flop and latch outputs
    functional mode: latency to the probe 0.000 ns for clk_mod and 0.000 ns for hclk
    capture 0: clk_mod pulses at 1178.800 and 1186.300 ns (0.000/0.000 ns after the edge, 3.750/3.750 ns wide), hclk pulses at 1224.100 and 1234.100 ns (0.000/0.000 ns after the edge, 5.000/5.000 ns wide), errors so far 0
    pulse edges: 80 capture pulses checked against their functional clocks, tolerance 0.000 ns
    PASS occ_pulse: 20 captures, two pulses each in both domains, each rising with its functional clock and one high phase wide, none in shift

The RTL also passed with seeds 2 and 3 and 40 captures each.

Observing the inverted gate at the ports
----------------------------------------

The argument for this survivor in *Lugworm-DEC*, section Status, holds for a
bus that keeps to the specification's input budget (*Lugworm-DEC
specification*, section Timing budget, 0.4 ns to 3.0 ns after the clk_mod
edge). Such a bus is stable from 3.0 ns after one rising
edge to 0.4 ns after the next, and the falling edge at 3.75 ns lies inside
that window. So is the release of ``rst_mod_n``, which has the same budget.

A testbench that leaves the budget on purpose can see the mutant at the
ports. In capture mode, drive ``mod_sel`` with the held vector A from 1 ns
after each falling edge of clk_mod and with its complement from 1 ns after
each rising edge. A pulse on a rising edge then captures A, as before, and a
pulse on a falling edge captures the complement. This was tried in a
throwaway Icarus testbench of 64 captures, with reset, scan_en timing and
strobe modelled on the bench's and ``m_axis_tready`` low. The repository RTL presented
the same words with the held bus and with the alternating bus. The mutant
presented the same words as the RTL with the held bus, and different words
with the alternating one, first at capture 17::

    RTL, either bus        capture 17 tvalid 1 tdata 800080338000800c
    mutant, alternating    capture 17 tvalid 1 tdata 800080478000800f

In ``test=capture`` this means two changes to the datapath captures. A
process drives the complement and the held vector as above while a flag is
set, and ``capture`` records the held vector, not the value on ``mod_sel``
at that moment. The comparison of the words with two cycles of each captured
vector then fails for the mutant. The extra changes happen 1 ns after a
clock edge, so they stay clear of the zero-delay edges in gate-level runs as
well.

Not checked
-----------

The new checks ran only in zero-delay simulation, so they show which edge
starts a pulse and not the delay through the clock gate. A timed netlist run
would need ``--tolerance`` set from the gate and OR cell delays, and no timed
run was made. The port-level test was not added to the testbench, so it has
not run under Verilator or through sign-off's mutant check.
