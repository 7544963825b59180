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
reproduces byte for byte, with the bank's views of the bank_eco_2 round
(folder ``eco_inc/top2`` of the build cache). The bank's new round moved the
bank's timing slightly, so the base read -1.8 ps of setup at 943 ps on these
views, against +0.4 ps on the views of release 1.0.

::

    base at 943 ps: setup slow -1.8 ps, hold fast 9.2 ps, hold slow 33.3 ps
    cells: 3 added, 7 resized, 0 moved, 0 removed, 10 of 30782 (0.03%)
    wires dropped by the global router: 31 nets, 0 of them on no changed cell
    router violations 0, 34 nets touched by changed cells or pins, 252 clock wires put back (67 with their spacing rule)
    after the round: setup slow 14.0 ps, hold fast 10.6 ps, hold slow 33.3 ps
    DRC CHECK .../final.odb: 184 markers, the base 184, 0 not in the base

The repair made 7 Vt swaps with 7 pin swaps and 3 hold buffers. The global
router's incremental mode routed the buffers' 6 nets while the repair ran
(80 um), and at its end found no other net to route again. The swapped cells
keep their pins in the same places, so their nets kept their guides and lost
only their wires. The detailed router's first iteration left 8 markers
(5 shorts on M2, 2 on M3, 1 recheck) among the new wires, and its second
iteration, still one that rips up no routed net, cleared them all.

.. list-table::
   :header-rows: 1

   * - At 943 ps, top
     - Round of release 1.0 (top_eco_3)
     - This round
   * - Cells changed
     - 2 added, 6 Vt-swapped (0.03% of 30,782)
     - 3 added, 7 Vt-swapped (0.03%)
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
     - 1,629 s, beside the base build and the bank's sign-off
