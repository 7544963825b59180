Top, first whole sign-off run
=============================

``signoff run signoff/almonte_emt.toml`` with no ``--only``, both modes, on the
routed top of run top_route_1 (commit 20fb05c) and the bank of bank_signoff_1.
The RTL and the SDCs were changed while it ran (commit 1082aab), so the checks
that read them again late in the run judged the new text against the old
netlist. It ended SIGNOFF FAIL: 25 checks passed, and ir, sdc, exceptions,
levels and record failed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - ir
     - VDD 2.30% (16.1 mV at ``u_bank4``), VSS 16.06% (112 mV at 202.5, 163.89 um), limit 1.0%
     - Found in this run, mended in commit 1dbf22c (see below)
   * - sdc, exceptions
     - ``u_reset.u_port_up_sync`` not found, 12 of 30 exceptions match no path
     - The SDC of commit 1082aab names a synchronizer that the old netlist lacks
   * - levels
     - the bank's PASS report predates the RTL change
     - The bank's sign-off is run again on the new RTL
   * - record
     - no row for almonte_emt in ``runs/signoff.csv``
     - Written with ``--record`` once the top passes

Every other check passed, with drc taking 1,211 s (0 judged markers on 327 of
1,632 windows, 105,134 markers in rules that stock blocks break too). Figures:
setup +71.2 ps at SS, hold +6.7 ps at FF, clock skew 58.7 ps, port skew 34.3 ps,
clock slew 37.8 ps, power 451.3 mW, 14,434 cells, 2,144.3 um2 of cells, lines
98.8%, branches 99.3%, mutants 100% and 95%.

IR drop
-------

Both drops come from the top's grid. The VSS rail of the spine's last row (y =
163.89 um) had no via to an M5 strap. The bank grid's halo of 0.54 um cut the
straps of the spine and channels at the last rail but one, so that row was fed
along its M1 and M2 rails from the channels 50 um away. A halo of 0.27 um lets
the straps reach it.

The banks draw 55 mW each, and the analysis takes a bank's current at the middle
of each of its M6 supply pins. The nearest M7 strap then carried it between feed
points 21.6 um apart. The bank current alone on the floorplan, with the same
layer resistances and feed points, gave:

.. list-table::
   :header-rows: 1

   * - M7 pitch (one VDD and one VSS strap)
     - Worst drop
   * - 10.8 um (this run)
     - 2.30%
   * - 5.4 um
     - 1.44%
   * - 2.7 um
     - 0.94%

The estimate matches this run at 10.8 um. M7 carried 689 um of signal wire here,
so the grid now has pairs every 2.7 um. With 0.94% against 1.0% the margin is
small. It is measured again by the next whole run.
