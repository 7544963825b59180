Top at 2:1, signed off at 980 ps
================================

``make signoff-top SIGNOFF_THREADS=8 SIGNOFF_ARGS_almonte_emt=--record`` on the
top of top_closure_1 (scripts of commit f4655cd, closure margin of commit
eb4b379, RTL of 1082aab) and the bank of bank_signoff_3, both modes, 3,090 s
wall time at 8 jobs.

::

    PASS  slack        30 of 30 items passed, 2142 s
    PASS  drc          3 of 3 items passed, 2500 s
    PASS  clocks       16 of 16 items passed, 2783 s
    PASS  ir           2 of 2 items passed, 3077 s
            note: static, with ideal supplies: VDD at the 3501 points of power.sources; VSS at the 3501 points of power.sources
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS almonte_emt: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.59:1 top (top_signoff_2)
     - 2:1 top
   * - Die
     - 504.6 x 317.0 um, 159,960 um2
     - 633.96 x 316.98 um, 200,953 um2
   * - Setup, func SS
     - +78.4 ps
     - +35.2 ps
   * - Hold, func FF
     - +17.1 ps
     - +9.2 ps
   * - IR drop, worst rail
     - 1.04% (VDD, fail)
     - 0.95% (6.65 mV)
   * - Clock skew, latency
     - 57.7 ps, 531 ps
     - 92.7 ps, 517 ps
   * - Cells, cell area
     - 14,589, 2,127.1 um2
     - 15,787, 2,213.1 um2
   * - Wire length
     - 210,540 um
     - 265,407 um
   * - Power (with the banks)
     - 450.8 mW
     - 451.2 mW
   * - Mutants caught
     - 100%, 90%
     - 100%, 95%

The top's share of the IR drop is met with the west strip's M5 and M6 straps
at 5.4 um (the plan, West strip grid): the worst point is no longer in the
strip. The figures were written to ``signoff.csv`` by this run (--record).

Own checks on this run's outputs
--------------------------------

- ``make flat-timing``: every endpoint of both levels in both modes at SS and
  FF, 0 failing. Func SS setup +26.9 ps at registers, +174.8 ps at SRAMs, +65.3 ps
  at inputs, +110.4 ps at outputs; func FF hold +3.7 ps at registers, +24.6 ps at
  SRAMs, +9.8 ps at inputs, +51.2 ps at outputs. Clock ``clk`` insertion 466.4
  to 623.7 ps at SS (skew 157.3 ps over 18,560 pins, SRAMs earliest).
- ``make scan-shift``: bank 4 chains, 2,108 flops; top 36 chains, 18,608 flops;
  0 scan-out and 0 flop misses.
- ``make fourstate``: 0 unknown samples, 60 of 60 results.
- ``make vt-mix``: top 14.35% SLVT of 15,787 cells.
- ``make floorplan-check-bank floorplan-check-top`` (top on its final
  database): PASS, the top at 2.000:1. The first run failed on the routing
  layer, because the check read M2 as the top layer of the closure's range
  ``M2-$::env(MAX_ROUTING_LAYER)``; the check now reads no layer from such a
  range.

Not run on this top: the ECO round at 943 ps and its sign-off, and the
hand-off views.
