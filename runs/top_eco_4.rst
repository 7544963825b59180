Top ECO round that keeps the base's wires (top_eco_4)
=====================================================

The top's round of release 1.0 (top_eco_3) changed 8 cells and then routed
every signal net of the top again. Of its 16,143 nets, 9,366 came out with
other wires, among them 129 of its 252 clock nets (``scripts/eco_wires.py``
on the release_1 build). This round runs the same repair with the routing of
bank_eco_2: new guides for the nets whose pins changed, the detailed router
keeping every routed net, and the clock nets' wires and spacing rule put back
after the route.

We ran it by hand at the make rule's settings (setup margin 15 ps, hold margin
10 ps, 8 threads) on the routed base of release_1, which this build's base
reproduces byte for byte, with the bank's views of the bank_eco_2 round. The
first trial (folder ``eco_inc/top2`` of the build cache) used the script of
commit 0733a05. The bank's new round moved the
bank's timing slightly, so the base read -1.8 ps of setup at 943 ps on these
views, against +0.4 ps on the views of release 1.0.

::

    base at 943 ps: setup slow -1.8 ps, hold fast 9.2 ps, hold slow 33.3 ps
    cells: 3 added, 7 resized, 0 moved, 0 removed, 10 of 30782 (0.03%)
    wires dropped by the global router: 31 nets, 0 of them on no changed cell
    router violations 0, 34 nets touched by changed cells or pins, 252 clock wires put back (67 with their spacing rule)
    after the round: setup slow 14.0 ps, hold fast 10.6 ps, hold slow 33.3 ps
    DRC CHECK .../final.odb: 184 markers, the base 184, 0 not in the base

In the first trial the repair made 7 Vt swaps with 7 pin swaps and 3 hold buffers. The global
router's incremental mode routed the buffers' 6 nets while the repair ran
(80 um), and at its end found no other net to route again. The swapped cells
keep their pins in the same places, so their nets kept their guides and lost
only their wires. The detailed router's first iteration left 8 markers
(5 shorts on M2, 2 on M3, 1 recheck) among the new wires, and its second
iteration, still one that rips up no routed net, cleared them all.

The round that closes the record (folder ``eco_inc/top3``, script of commit
7138274) did the same with the two buffer swaps ahead of the repair::

    after 2 Vt swaps of ECO_VT_SWAPS: setup slow -1.8 ps, hold fast 9.2 ps, hold slow 33.3 ps
    cells: 3 added, 9 resized, 0 moved, 0 removed, 12 of 30782 (0.04%)
    wires dropped by the global router: 34 nets, 0 of them on no changed cell
    router violations 0, 37 nets touched by changed cells or pins, 252 clock wires put back (67 with their spacing rule, 3 before the route)
    after the round: setup slow 14.0 ps, hold fast 10.6 ps, hold slow 33.3 ps
    DRC CHECK .../final.odb: 184 markers, the base 184, 0 not in the base

.. list-table::
   :header-rows: 1

   * - At 943 ps, top
     - Round of release 1.0 (top_eco_3)
     - This round
   * - Cells changed
     - 2 added, 6 Vt-swapped (0.05% of 15,787 standard cells)
     - 3 added, 9 Vt-swapped (0.08%, ``make eco-count``)
   * - Nets with the base's wires
     - 6,777 of 16,143
     - 16,116 of 16,143
   * - Clock nets with the base's wires
     - 123 of 252
     - 252 of 252
   * - Nets routed again
     - 9,366
     - 27, every one on a changed cell or with a swapped pin
   * - Router check against the base
     -
     - 184 markers, all 184 the base's
   * - Setup SS / hold FF after the round (flow extraction)
     - +15.5 ps / +9.5 ps
     - +14.0 ps / +10.6 ps
   * - Wall time of the round
     - 1,659 s
     - 1,194 s, beside other runs

The setup repair stopped at +14.0 ps against its 15 ps margin, as in the
first trial.

Port skew at 943 ps
-------------------

The sign-off run of the first trial (``signoff run
signoff/almonte_emt_943.toml``, by hand) failed one item, and was stopped
after it::

    FAIL  clocks       15 of 16 items passed, 2612 s
            fail port_skew/func/SS/clk: 0.047274 ns (at most 0.04715), u_slot.request_tag[4]$_DFF_P_/CLK at 0.4696, mean 0.5169; 9 of 155 port registers over

47.27 ps is the base tree's own figure: the base's sign-off at 980 ps reads the
same 0.047273 ns against its limit of 49 ps (5% of the period). The twelve
lookup tag registers sit behind the gate of ``u_slot.request_clk``, whose two
BUFx12 leaf buffers bring them 47.3 ps ahead of the mean of the 155 port
registers. The round of release 1.0 read 47.06 ps and passed, only because its
new route of the clock nets moved their parasitics. With every clock wire
kept, the round must move the arrival itself, and a sink's pin load cannot do
it (the twelve SLVT clock pins would add 0.17 fF to two BUFx12 leaves).

The round now gives those two leaf buffers the RVT master ahead of the repair
(``ECO_TOP_VT_SWAPS`` in ``eco/eco.mk``): the same footprint and pins, so the
wires stay, and some 6 ps more delay at SS. They are listed under ``except`` of
the ``[frozen]`` table with that reason. A clock net whose wire the global
router drops when its buffer is swapped gets a copy of its base wire back
before the detailed route, so that the new wires go round it, and the copy
taken before the repair after the route.

Sign-off
--------

``signoff run signoff/almonte_emt_943.toml --record`` on this round (by hand,
6 jobs, 3,218 s, with the bank's run of bank_eco_2 for its levels check; not
under the release bars), which wrote the figures of ``almonte_emt_943`` in
``runs/signoff.csv``::

    PASS  frozen       3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    SIGNOFF PASS almonte_emt_943: 30 passed; not applicable: antenna, rebuilt, faults, record

The port skew at func/SS is now 43.4 ps against 47.15 ps (``bus_wdata[3]`` the
farthest from the mean of 516.9 ps), and ``[frozen]`` lists no except entry
that matches no change. Setup +14.0 ps (SS), hold +10.6 ps (FF), clock skew
92.7 ps, IR drop 0.98% (6.86 mV), power 457.1 mW, 15,790 cells.

The project's own checks on this round and bank_eco_2, run by their make
targets with the scratch folders as inputs (``make -f scripts/checks.mk`` and
``-f scripts/checks_eco.mk``), all passed::

    emt_bank floorplan check: PASS
    almonte_emt floorplan check: PASS
    VTMIX emt_bank SLVT 0.49% of 11814 standard cells in build/eco/emt_bank/final.odb, limit 35%: PASS
    VTMIX almonte_emt SLVT 14.39% of 15790 standard cells in build/eco/almonte_emt/final.odb, limit 35%: PASS
    SCAN PASS
    ECOCOUNT emt_bank 50 of 11764 standard cells changed (0.43%), limit 4%: PASS
    ECOCOUNT almonte_emt 12 of 15787 standard cells changed (0.08%), limit 4%: PASS
    ECOWIRES PASS            (both levels, every clock net kept)
    FLAT PASS                (setup +5.7 ps SS, hold +3.7 ps FF between registers, +10.7 ps at inputs)

Not covered: the script has since gained a check that every net with more
than one pin has wires after the route (``check_nets_routed``), which this
round did not run. The round and its sign-off were run by hand on the base of
release_1, not by make in the stage-by-stage build, and not under the release
bars. The hand-off views of this revision were not built.
