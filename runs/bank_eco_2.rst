Bank ECO round that keeps the base's wires (bank_eco_2)
=======================================================

The bank's ECO round of release 1.0 (bank_eco_1) destroyed the wire of every
signal net and routed the bank again from a new global route once its 50 hold
buffers were placed. Comparing the NETS sections of the base and ECO DEF files
net by net, 7,208 of the bank's 12,337 nets came out with other wires, among
them 229 of its 317 clock nets (``scripts/eco_wires.py`` on the release_1
build). So the 943 ps revision's metal was a new route of the whole bank.

``eco/repair_943.tcl`` now routes only what the round changed. It starts the
global router's incremental mode before the repair and ends it after the new
cells are placed, which gives new guides to the nets whose pins changed and
drops only their wires. The detailed router then keeps every net that still
has wires: its first three iterations rip up no routed net and route only the
nets without wires. We ran the round by hand, at the make rule's settings and
8 threads, on the routed base of release_1, whose final DEF and netlist this
build's base reproduces byte for byte (folder ``eco_inc/bank2`` of the build
cache).

The first trial kept 12,202 nets, but 41 clock nets came out changed. After
its second iteration the router still held 115 markers, and 82 of them named
the clock trees' trunk nets (``clknet_0_*``), spacing against VDD and their
own branches where no cell had changed::

    violation type: Metal Spacing
        srcs: net:VDD net:clknet_0_stage5_clk
        bbox = (48.0820, 73.1340) - (48.1190, 73.1610) on Layer M2

Those nets carry the tree's non-default rule (CTS_NDR_*, default width and
double spacing). Read back from the database, the tapered pin connections of
the tree, which the router had made at the default spacing, are judged at the
rule's double spacing, and the fourth iteration routed those nets again. The
rule's widths equal the layers' defaults, so lifting the rule changes no shape.
The round now lifts it for the detailed route, copies every clock net's wire
before the repair, and puts the wire and the rule back after the route. With
the rule lifted, the router still rewrote the 37 clock nets that carry it,
with the same shapes but without their taper flags, which the copies undo. The router's
own check (``eco/drc_check.tcl``) reads 154 markers on the signed-off base as
well, which sign-off's checks pass, so the round's database is held to the
base's markers, each database checked in a session of its own.

.. list-table::
   :header-rows: 1

   * - At 943 ps, bank
     - Round of release 1.0
     - This round
   * - Cells changed
     - 50 hold buffers (0.39% of 12,914)
     - 50 hold buffers (0.39%)
   * - Nets with the base's wires
     - 5,129 of 12,337
     - 12,284 of 12,337
   * - Clock nets with the base's wires
     - 88 of 317
     - 317 of 317
   * - Nets routed again
     - 7,208
     - 53: 49 on the new buffers, 4 whose base wire crosses one
   * - Router markers by iteration
     - full route, 0 at the end
     - 31, 3, 3, 0
   * - Router check against the base
     -
     - 154 markers, all 154 the base's
   * - Setup SS / hold FF after the round (flow extraction)
     - +19.9 ps / +6.9 ps
     - +18.8 ps / +10.1 ps
   * - Wall time of the round
     - 1,051 s
     - 345 s

The four nets routed again without a changed cell (``index_s4[1]``,
``net1464``, ``net2281``, ``net475``) each had an M2 wire across a new buffer's
pins. The router's second and third iterations left three shorts there between
those wires and the new nets, which it may not move in its first three
iterations, and the fourth moved them. ``make eco-wires`` reports such a net
by the buffer that its base wire crosses, and fails on any other net that is
routed again without a changed cell, and on any clock net whose wires differ
(``tests/cases``, three bad cases).

Sign-off
--------

``signoff run signoff/emt_bank_943.toml`` on this round (by hand, 6 jobs,
with the files of commit 847f70a) gave SIGNOFF PASS with 30 checks, and a run
with ``--record`` and the files of commit 0733a05, which add the bank's own
testbench, gave SIGNOFF PASS with 29 (record not applicable) and wrote the
figures of ``emt_bank_943`` in ``runs/signoff.csv``. Setup +19.1 ps (SS),
hold +10.1 ps (FF), IR drop 0.37% (2.59 mV), power 56.2 mW, clock skew 51.6
ps, 11,814 cells, mutants 30 of 30 and 20 of 20 with the bank's own bench (29
and 19 by the top's testbench alone, which binds at a release). Neither run
was under the release bars.

The script has changed twice since this round ran: it now copies the clock
wires before the repair instead of before the route, puts a dropped clock
wire back before the route, and applies ``ECO_VT_SWAPS`` (none at the bank).
None of these acts on this round, in which no clock net was touched, but the
round was not run again with the current script.
