Clock rule spacing after the ECO rounds (ndr_spacing_1)
=======================================================

The 943 ps rounds route their changed nets with the clock nets' non-default
rule lifted (double spacing, ``CTS_NDR_*``), because under the rule the
detailed router reads the tree's own tapered pin connections as spacing
faults (bank_eco_2). The clock wires are put back exactly, but the wires
routed around them were only held to the layers' own spacing. We measured
how often a re-routed or new net now runs beside a clock wire closer than the
rule's spacing, with ``scripts/ndr_spacing.py`` (``make eco-ndr-spacing``), on
the DEF files of the rounds of bank_eco_2 and top_eco_4 against the base of
release_1.

Method
------

Every wire, router patch and via pad of a measured net is a rectangle, with
the widths of the tech LEF or of the net's rule. A pair is one such shape and
one shape of a clock net that carries a rule, on the same layer, with a
positive parallel run and an edge-to-edge spacing below the rule's spacing.
Shapes at the clock nets' tapered ends, where the default rule holds, are
listed apart. In the round's DEF only nets whose wiring differs from the
base's, or that are new, are measured. The base is measured in full.

Results
-------

::

    NDR_SPACING base .../emt_bank/final.def: 12020 non-clock nets measured (all routed), 37 clock nets with a rule; 0 pairs under the rule spacing ...
    NDR_SPACING eco .../emt_bank/final.def: 103 non-clock nets measured (53 re-routed, 50 new), 37 clock nets with a rule; 8 pairs under the rule spacing on 2 nets beside 3 clock nets, min spacing 0.018 um, run 0.944 um, 0 under the default spacing
    NDR_SPACING base .../almonte_emt/final.def: 15886 non-clock nets measured (all routed), 67 clock nets with a rule; 0 pairs under the rule spacing ...
    NDR_SPACING eco .../almonte_emt/final.def: 32 non-clock nets measured (29 re-routed, 3 new), 67 clock nets with a rule; 4 pairs under the rule spacing on 1 nets beside 1 clock nets, min spacing 0.018 um, run 0.392 um, 0 under the default spacing

.. list-table::
   :header-rows: 1

   * - Level
     - Net
     - Clock net
     - Layer
     - Spacing, rule
     - Parallel run
   * - bank
     - ``_01728_``
     - ``clknet_0_stage5_clk``
     - M4
     - 0.024 um, 0.048 um
     - 0.636 um
   * - bank
     - ``_01728_``
     - ``u_repair.row_clk``
     - M3
     - 0.018 um, 0.036 um
     - 0.093 um
   * - bank
     - ``_01259_``
     - ``delaynet_6_clk``
     - M3
     - 0.018 um, 0.036 um
     - 0.039 um
   * - top
     - ``_01338_``
     - ``clknet_0_u_slot.key_clk``
     - M3
     - 0.018 um, 0.036 um
     - 0.285 um

Both bases have no pair, so the base route honoured the rule. Each round has
a few, all at exactly one track pitch (the layer's own spacing) and none
closer, at four places in all. The other pairs of the counts are via pads at
the same places. The bank is the partition master, so each of the eight
copies has its three places. The router's check of each round
(``eco/drc_check.tcl``) has no marker there, so it does not hold the rule's
spacing, and the ECO script's comment that said it showed the new wires
clearing the clock wires was corrected.

A trial fix
-----------

We ran the bank's round once more with the 99 signal nets that it routes
given the clock rule for the detailed route, and lifted from them after it
(a copy of the ECO script, 8 threads, folder ``eco_inc/bank_ndr`` of the build
cache). The router's first iteration ended with 233 markers (31 with the
rule lifted) and its third with 128. The later iterations, which may rip up
any net, moved leaf clock nets (which carry no rule) out of the way, so with
the clock wires put back the router's check read 5 shorts that the base does not have::

    violation type: Short | srcs: net:_01758_ net:clknet_3_1_0_stage4_clk | bbox = (48.8520, 72.2650) - (48.8700, 72.5270) on Layer M3
    violation type: Short | srcs: net:index_s4\[1\] net:clknet_3_3_0_stage5_clk | bbox = (40.7110, 67.1760) - (41.0630, 67.1940) on Layer M2
    DRC CHECK .../eco_inc/bank_ndr/final.odb: 159 markers, the base 154, 5 not in the base

The rule on every changed net is too strict (it also doubles their spacing to
each other and to cell pins). A second trial routed only the two nets that the
measurement names (``_01728_``, ``_01259_``) once more on the round's
database, under the rule and with the clock rules lifted as in the round
(4 threads, ``eco_inc/bank_ndr2``). The router left 4, 5 and 3 markers after
its first three iterations and none after the fourth. The result:

.. list-table::
   :header-rows: 1

   * - Measure
     - Round (bank_eco_2)
     - Second route of 2 nets
   * - Pairs under the clock rule spacing
     - 8 on 2 nets
     - 0
   * - Router check markers (base 154)
     - 154, 0 new
     - 154, 0 new
   * - Clock nets with the base's wires
     - 317 of 317
     - 317 of 317
   * - ``make eco-wires``
     - PASS
     - FAIL, ``_00316_`` moved with no changed cell

The fourth iteration, which may rip up any net, moved one untouched net
(``_00316_``) to make room, so this trial breaks the rule that the round keeps
every untouched net's wires, and the round stays as it is. The segments that
the second route made under the rule are written as ``TAPERRULE CTS_NDR_0``
once the rule is taken off the net again, and the measurement reads them with
that rule's widths. The trial's database was not signed off.

Not covered
-----------

- Only parallel edges are measured, not corner-to-corner, end-of-line or
  via-cut spacing, and neither cell pins nor obstructions.
- The 280 clock nets of the bank and 185 of the top that carry no rule (the
  tree's lower levels) are held to the default spacing and not measured.
- The top's DEF holds the top's nets only, so top wires over a bank are not
  measured against the bank's clock wires.
- The coupling that these runs add to the clock nets was not extracted or
  timed apart. Sign-off timed each round's parasitics as extracted, these
  wires included.

The probe fails on a DEF that it cannot read in full (``make check-cases``:
an unknown word in a net's wiring, a file that ends inside NETS) and, with
``--max-pairs 0``, on a hand-made pair at the default spacing.
