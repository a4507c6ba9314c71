Release-4: release run of release 2.0
=====================================

``signoff run signoff/lugworm_dec.toml --release -j 14`` ran in a clean
clone of the release commit ``c9f43b7``, placed beside the locked files,
with ``build/`` pointing at ``route-5``'s work area (second build). It took
21 minutes (1,285 s) and ended::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  electrical   28 of 28 items passed, 272 s
    PASS  slack        63 of 63 items passed, 282 s
    PASS  power        4 of 4 items passed, 464 s
    PASS  lvs          11 of 11 items passed, 1149 s
    PASS  drc          3 of 3 items passed, 1272 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS lugworm_dec: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure equals ``runs/signoff.csv`` within 2%: power 70.9 mW, setup
+0.153 ns, hold +0.031 ns, 2.91 m of wire. The release bars count only
sign-off's checks. The project's clock report still misses the plan's
controller-to-register leg by 36 ps (``clock-leg`` in ``tb/pending``,
run record ``route-5``), so release 2.0 is not signed off as a whole. The
kit's extra DRC decks were left out, as in every whole run
(``drc-extra-decks``).
