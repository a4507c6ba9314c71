Mutant-1: the settings crossing beside survivor 15
==================================================

Sign-off's mutant run on ``route-6`` (``make signoff`` at ``5d06c89``) left
survivor 15 uncaught: ``u_cfg_sync.ack`` stuck at 0 in ``take``, so that
``take`` is the synchronised request alone while the copy of ``hresetn``
is high. The acknowledge register itself still follows the request, so the
hclk side keeps its normal pace.

One Icarus simulation at commit ``b229c1d``, with a throwaway top that is
not kept in the repository, ran ``cfg_sync`` and a copy with the mutation
side by side on the same clocks and the same DELAY register. Both resets
were released once, then DELAY was changed 2,000 times, each change just
after an hclk edge and followed by 0 to 39 idle hclk cycles, and the time
from the change to each crossing's ``m_delay`` taking the new value was
measured. clk_mod ran at 7.5 ns::

    hclk 5.0 ns: later 0 sooner 1040 same 960 of 2000; longest design 71.15 ns mutant 71.15 ns, bound 200.0 ns; sooner by 22.50 to 22.50 ns
    hclk 10.0 ns: later 0 sooner 998 same 1002 of 2000; longest design 83.65 ns mutant 83.65 ns, bound 280.0 ns; sooner by 22.50 to 22.50 ns
    hclk 20.0 ns: later 0 sooner 993 same 1007 of 2000; longest design 128.65 ns mutant 128.65 ns, bound 440.0 ns; sooner by 22.50 to 22.50 ns
    hclk 40.0 ns: later 0 sooner 1018 same 982 of 2000; longest design 228.65 ns mutant 228.65 ns, bound 760.0 ns; sooner by 22.50 to 22.50 ns

A set sent with the request rising is taken in the same cycle by both. A
set sent with the request falling is taken by the mutant 3 clk_mod cycles
sooner, at the first clk_mod edges after the held word changes, while the
old request is still in the three-stage synchroniser. No set arrives later
than in the design, and the last set written is always taken. The Crossings
bound of 16 hclk plus 16 clk_mod cycles (Interface) is an upper bound, so
no check at the ports can tell the mutant from the design. Its fault is a
crossing fault, the held word sampled within a clk_mod cycle of its change,
which RTL simulation does not model. The README lists it with survivor 22
as a mutant that no testbench can catch. Not run: a write's own data phase
through the AHB port (the register was driven directly), and either reset.
