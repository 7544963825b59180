Top, whole sign-off run on the rebuilt top
==========================================

``signoff run signoff/almonte_emt.toml --record`` (out folder
``build/signoff/almonte_emt``, scripts at commit 2900f39, RTL at 1082aab) on the
top of top_route_2 and the bank of bank_signoff_2, both modes. It ended SIGNOFF
FAIL with one failing check: 28 passed, ir failed.

::

    PASS  slack        30 of 30 items passed
    PASS  drc          3 of 3 items passed, 1955 s
    PASS  lvs          7 of 7 items passed
    PASS  levels       1 of 1 items passed
    FAIL  ir           1 of 2 items passed
            fail drop/VDD: 1.0407 % (at most 1), 7.28 mV at clkbuf_0_u_slot.slot_key_clk (9.774, 153.36)
    SIGNOFF FAIL almonte_emt (not signed off): 28 passed; failed: ir

The grid change of commit 1dbf22c took the VSS drop from 16.06% to under 1% and
the banks' worst supply pins from 2.30% to 0.94% (6.57 mV at ``u_bank4``). The
worst VDD point is now in the west strip, on the spine's lowest VDD rail at the
slot's key-register clock buffer and flops, about 4 um from the nearest M5
strap. It misses the 1.0% share by 0.04 points. The fix (a denser M5 pitch in the
west strip, or the cells spread there) changes the floorplan stage, and the top
was not rebuilt again in this session; ``signoff/pending`` lists it.

Figures: setup +78.4 ps at SS (980 ps), hold +17.1 ps at FF, shift setup
+666.3 ps, clock skew 57.7 ps, latency 531 ps, port skew 17.4 ps, clock slew
41.1 ps, power 450.8 mW, 14,589 cells, 2,127.1 um2 of cells, 0 DRC markers
judged (194,114 in rules that stock blocks break too), 0 router markers, lines
98.8%, branches 99.3%, mutants 100% and 90%, 83,591 cells over both levels.
The figures are recorded in ``signoff.csv`` under almonte_emt.

Own checks on this run's outputs
--------------------------------

``make flat-timing`` (both netlists, each copy's parasitics from the two
sign-off runs, 4 runs): between registers and SRAMs, setup +70.2 ps (func, SS)
and hold +4.8 ps (FF, inside a bank, as in the bank alone), 0 failing endpoints
in both modes. Port paths are shown and not judged, since their budgets count
from the mean arrival of the registers, which flat timing takes over the banks'
registers as well: there the worst output hold is -3.1 ps at 4 lookup outputs
(``lkp_rsp_tag``) at FF, against +17.1 ps in the top's own sign-off. Clock
``clk`` arrives from 468.1 to 623.3 ps at SS (skew 155.2 ps, SRAMs earliest) and
from 299.5 to 399.7 ps at FF (skew 100.1 ps) over 18,560 pins.

``make scan-shift``: bank 4 chains and 2,108 flops, top 36 chains and 18,608
flops, 0 scan-out and 0 flop misses. ``make fourstate``: 0 unknown samples, 60 of
60 results.
