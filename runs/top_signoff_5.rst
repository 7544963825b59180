Sign-off of the top's ECO revision at 943 ps on the 2:1 top
============================================================

``signoff run signoff/almonte_emt_943.toml`` on the round of top_eco_2, in the
stage-by-stage build, twice: once with 8 jobs and once with 4 jobs and
``--record``.

The first run passed every check but record::

    FAIL  record       15 of 20 items passed, 0 s
            fail cell_area_um2: 2213.2, recorded as 2127.1 (within 42.5)
            fail core_area_um2: 1.9788e+05, recorded as 1.5737e+05 (within 3.15e+03)
            fail die_area_um2: 2.0095e+05, recorded as 1.5996e+05 (within 3.2e+03)
            fail setup_slack_ns: 0.00557, recorded as 0.043578 (within 0.0189)
            fail wire_length_um: 2.6545e+05, recorded as 2.1054e+05 (within 4.21e+03)
    SIGNOFF FAIL almonte_emt_943 (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

The record held the figures of the 1.59:1 top (top_eco_1). The second run wrote
the 2:1 top's figures to ``runs/signoff.csv``::

    SIGNOFF PASS almonte_emt_943: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Round's own extraction (top_eco_2)
     - Sign-off
   * - Setup, SS
     - +5.6 ps
     - +5.57 ps
   * - Hold, FF
     - +9.5 ps
     - +9.18 ps
   * - Hold, SS
     - +33.2 ps
     - +28.4 ps
   * - IR drop, worst rail
     -
     - 0.97% (6.79 mV)
   * - DRC, router markers
     - 0 markers
     - 0, 0
   * - Cells
     - 2 added
     - 15,789 placed, 2,213.2 um2
   * - Power
     -
     - 457.1 mW

Both runs used the testbench from before commit b9fe80a, and left top mutant
20 alive at 943 ps (29 of 30, the bar is 26). The testbench change catches it,
and the release run release_1 judged the revision with the new testbench.
