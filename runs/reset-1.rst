Reset-1: testbench runs on the old and the mended crossings
===========================================================

The new cases of ``test=reset_h`` (``clear_then_hresetn``) and
``test=reset_mod`` (``settings_across_reset_mod``) were run on the RTL of
commit ``899af49`` (old ``stat_sync.v`` and ``cfg_sync.v``), on each old
file alone, and on the mended RTL of commit ``0eeb4e5``, in a scratch
folder with the simulator command that sign-off uses.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``test=reset_h`` (8 cases)
     - ``test=reset_mod`` (5 cases)
   * - old, both files
     - BENCH FAIL, 5 of 8 caught
     - BENCH FAIL, 3 of 5 caught (offsets 4, 8, 12)
   * - old ``stat_sync.v`` alone
     - BENCH FAIL
     - BENCH PASS
   * - old ``cfg_sync.v`` alone
     - BENCH PASS
     - BENCH FAIL
   * - mended
     - BENCH PASS
     - BENCH PASS

Two of the old RTL's lines::

    FAIL hresetn 40.5 ns after a clear, lead 12: STATUS 0x00010901 at 335531.7 ns, DROPS 9, expected 0 to 1 from a clear cycle after the write (5 before it); reads after the release: 0 x7, DROPS 9 x3, DROPS 1 x18
    FAIL rst_mod_n 4 cycles after a held word: the first window does not follow the reset values, then CAL_EN 1, DELAY 25 and WINDOW 4 from sample 192

The case spacing came from sweeps on the old RTL. For ``reset_h``, 19
delays of ``hresetn`` after the write against 15 leads were mapped. The
failing leads form runs of 4 or more, so leads 4 apart meet one. For
``reset_mod``, the stale set was taken at 8 consecutive offsets out of about
17, so offsets 4 apart meet one. The mended RTL failed nowhere in either
map. The results held for seeds 2 to 5 and at clk_mod 7.0 and 8.0 ns. The
whole bench on the mended tree (``signoff run --only lock,design,bench``)
passed with 15 of 15 items, and the other runs' logs were unchanged apart
from wall times. The cases add about 0.3 s of simulation. Known limits of
these cases are listed in the README (Weaknesses). Not run: the mutants
and the gate-level runs in this scratch setting (both ran later in the
whole sign-off run of ``route-6``).
