Bank sign-off on the changed RTL
================================

Commit 1082aab changed the top's RTL (the bridge waits for ``rst_reg_n``). The
bank's layout is unchanged, but its sign-off reads the whole RTL through the
top's bench, and the top's check ``levels`` wants a PASS on the same RTL. The
whole command was run again on the routed bank of bank_signoff_1
(``signoff run signoff/emt_bank.toml --out build/signoff/emt_bank -j 4``).

::

    PASS  slack        36 of 36 items passed
    PASS  bench        16 of 16 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS emt_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The figures are those of bank_signoff_1: setup +35.7 ps at SS, hold +4.8 ps at
FF, IR drop 0.35%, 55.5 mW, clock skew 51.7 ps, lines 98.8%, branches 100%,
mutants 96.7% and 95%.
