Top ECO round at 943 ps with a setup margin (top_eco_3)
=======================================================

In the release build release_1, flat timing of the ECO revision at 943 ps
failed one endpoint::

    FLAT func SS setup registers worst -2.8 ps, TNS -2.8 ps, 1 of 37149 endpoints failing (0 inside a bank, 1 across a bank's edge, 0 top only)

The path runs from ``u_bank6/rsp_hit`` through the four merge columns to
``merged_data[13]``. The top's sign-off at 943 ps times the bank by its
Liberty view and read the same path at +5.6 ps, so the view is 8.4 ps
optimistic on it. The round of top_eco_2 repaired setup only to a 0 ps margin
and left it alone. The top's round now repairs setup to a margin of 15 ps
(``ECO_TOP_SETUP_MARGIN``), which covers that optimism; the bank's round keeps
0 ps.

The first try stopped in its first setup move::

    Signal 11 received
     2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
     4# odb::dbInst::swapMaster(odb::dbMaster*) in /usr/local/bin/openroad.bin
     6# rsz::VTSwapSpeedMove::doMove(sta::Path const*, float) in /usr/local/bin/openroad.bin

Every move that swaps a master crashed the same way (tried with pin swap,
cloning and buffer removal skipped, with only Vt swap and sizing, and with
only buffering), and a trial that first started the global router's
incremental mode met 15.3 ps. ``eco/repair_943.tcl`` now starts that mode
before a setup repair where setup is short of the margin, and ends it after
placement. The bank meets its 0 ps margin, so its round ran again unchanged:
its final DEF and netlist have the same digests as before (61df68697afc7562,
79cc0d5f7c891e20) and its sign-off was not rerun.

::

    base at 943 ps: setup slow 0.4 ps, hold fast 9.5 ps, hold slow 33.3 ps
    [INFO RSZ-0051] Resized 6 instances: 0 up, 0 up match, 0 down, 6 VT
    [INFO RSZ-0043] Swapped pins on 6 instances.
    [INFO RSZ-0032] Inserted 2 hold buffers.
    cells: 2 added, 6 resized, 0 moved, 0 removed, 8 of 30782 (0.03%)
    router violations 0, 16 nets on changed cells, every signal net routed again
    after the round: setup slow 15.5 ps, hold fast 9.5 ps, hold slow 33.2 ps

The round, its sign-off and the own checks ran in the release build of
release_1 (``make -k -j3 signoff handoff SIGNOFF_ARGS=--release
SIGNOFF_THREADS=8`` from commit 8ba5dde, which ended with exit 0)::

    SIGNOFF PASS almonte_emt_943: 31 passed; not applicable: antenna, rebuilt, faults
    ECOCOUNT almonte_emt 8 of 15787 standard cells changed (0.05%), limit 4%: PASS
    FLAT func SS setup registers worst 7.1 ps, TNS 0.0 ps, 0 of 37149 endpoints failing (0 inside a bank, 0 across a bank's edge, 0 top only)
    FLAT PASS

.. list-table::
   :header-rows: 1

   * - At 943 ps
     - top_eco_2 (release_1)
     - top_eco_3
   * - Setup, sign-off (SS)
     - +5.6 ps
     - +15.5 ps
   * - TNS
     - 0
     - 0
   * - Hold, sign-off (FF)
     - +9.2 ps
     - +9.0 ps
   * - Setup, flat timing (SS)
     - -2.8 ps, 1 endpoint
     - +7.1 ps
   * - Hold, flat timing (FF)
     - +3.0 ps (inputs)
     - +2.9 ps (inputs)
   * - Cells changed (own count)
     - 2 (0.01%)
     - 8 (0.05%): 2 added, 6 Vt-swapped
   * - DRC, router markers
     - 0, 0
     - 0, 0
   * - IR drop, worst rail
     - 0.97% (6.79 mV)
     - 0.97% (6.78 mV)
   * - SLVT share
     - 14.35%
     - 14.38%

The sign-off command's frozen check against the base (3 of 3 items) and its
equiv check passed. Its record
check passed against the figures of top_signoff_5 (setup within 18.9 ps of the
recorded +5.6 ps). The 6 Vt swaps also swapped pins on the same 6 cells.
