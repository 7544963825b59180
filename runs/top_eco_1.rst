Top ECO revision at 943 ps
==========================

The routed top of top_route_2 was taken through one scripted round at 943 ps
(``make eco-top``, ``eco/repair_943.tcl``, 8 threads), on the base sign-off run's
extraction and the bank revision's views (bank_eco_1), and judged with its own
configuration (``signoff run signoff/almonte_emt_943.toml --record``, out folder
``build/signoff/almonte_emt_943``).

The top met 943 ps with margin: setup +43.6 ps at SS, hold +15.3 ps at FF, and
no endpoint under the round's 10 ps hold margin. The round changed 0 of 26,674
cells and kept the base wires, and the revision's GDS merges the bank's
revision. Two scripted fixes came before it. A round in an earlier form timed
the base on its own extraction, which would have dropped the router's patches
from the kept wires. And the first sign-off run of this configuration failed
its macros check, since the top's layout was made with the base abstract of the
bank and the configuration named the revision's, which differs in the lower
edge of 12 obstruction rectangles.

::

    PASS  frozen       3 of 3 items passed (0 changes to ports, logic, clock tree)
    PASS  slack        30 of 30 items passed
    PASS  levels       1 of 1 items passed (emt_bank_943 says PASS)
    PASS  drc          3 of 3 items passed, 2799 s
    FAIL  ir           1 of 2 items passed
            VDD 1.0823 % (at most 1), 7.58 mV at clkbuf_0_u_slot.slot_key_clk (9.774, 153.36)
            VSS 0.97457 %, 6.82 mV
    SIGNOFF FAIL almonte_emt_943 (not signed off): 29 passed; failed: ir

At 943 ps sign-off reads setup +43.6 ps at SS and hold +17.1 ps at FF, power
456.7 mW, clock skew 57.7 ps, 14,589 cells, 0 DRC markers judged, mutants 93.3%
and 90% with the bench at 0.943 ns. The IR miss is the base top's, a little
larger at the higher clock rate. The figures are recorded in ``signoff.csv``
under almonte_emt_943.
