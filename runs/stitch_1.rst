Trial: scan chain ends on the ungated clock tree (stitch_1)
===========================================================

Release 1.2 meets the top's port skew bar with a special case. The top's
scan stitcher (``flow/almonte_emt/chains.tcl``) picks chain ends by place,
and scan chain 32 ended on a log entry register behind its entry's clock
gate, whose clock sat 55.4 ps after the port registers' mean at SS against a
49 ps bar. A stage before the top's finish gives that gate and its two clock
buffers the SLVT master (``TOP_CLOCK_VT_SWAPS``, three cell names of that
placement). This trial puts the rule where the fault arises: the stitcher
takes the first and last flops of every chain from the ungated tree.

The change is not on main. It is commit f94f112 on the local branch
``stitch-trial`` (on 1df184c), two files:

- ``flow/almonte_emt/chains.tcl``: a procedure ``behind_clock_gate`` traces a
  flop's clock pin back through buffers and inverters and reports whether a
  clock gate drives it. ``chain_orders`` swaps the last flop for the nearest
  one, going back along the chain, that is neither fed from outside nor
  behind a gate, and the first flop for the nearest one, going forward, that
  is not behind a gate. A chain with no such flop stops the stage.
- ``flow/almonte_emt.mk``: the clock Vt stage (``5_4_clock_vt``) and
  ``TOP_CLOCK_VT_SWAPS`` are removed, and the finish reads the closure
  database. ``flow/almonte_emt/clock_vt.tcl`` is deleted.

How it was run
--------------

In a clone of that commit, with ``build/`` linked to a folder of its own.
It was not one make:

- The bank's stages, its views and its ECO round were copied from the
  release build release_3, whose bank inputs are the same; their
  signatures matched, so make did not run them again.
- The top's synthesis and floorplan databases were copied from logfix_1's
  build; make ran the floorplan and scan stages again, since the first make
  was started at 4 top threads and stopped, and everything from placement
  on ran at the pinned 8 threads.
- The sign-off runs ran without the release bars (bank runs plain, top runs
  with ``--record``, whose figures are not compared), at 4 and then 6 jobs.
- The top's ECO round was started three times. Twice the kernel ended its
  router check of the base (31 GB) for want of memory, while the release
  build's sign-off and checks ran beside it; the trial's processes carried
  the highest OOM score so that the release build would not lose one. The
  third start ran the round alone.

Chain ends
----------

The stitcher's log (``3_place.log``) names the new ends. Chain numbers
below are the chains' own; the log counts from 0 in each clock domain, a
slip of the trial's message.

.. list-table::
   :header-rows: 1

   * - Chain
     - Release 1.2 (first, last)
     - Trial (first, last)
   * - 32
     - ``u_csr.u_log.g_entry[8].value[11]`` (gated), ``u_csr.u_log.g_entry[12].value[11]`` (gated)
     - ``result_payload[10]``, ``u_csr.u_log.tail[1]``
   * - 33
     - ``u_csr.key[63]``, ``transfer_ack``
     - the same
   * - 34
     - ``bus_wdata[1]`` (gated), ``transfer_rdata[15]`` (gated)
     - ``u_bridge.req_seen``, ``u_csr.count[255]``
   * - 35 (``clk_reg``)
     - ``transfer_wdata[27]`` (gated), ``reg_rdata[27]``
     - ``reg_rdata[21]``, ``reg_rdata[27]``

After the clock tree, with the global-route estimate at SS, a scratch
script (not kept) read the clock arrival at these flops and the mean over
the 1,666 top registers of ``clk``: chain 32's last flop arrived 77.0 ps after
the mean in logfix_1's build and 1.8 ps before it in the trial; the largest
of the trial's chain ends on ``clk`` was 20.8 ps after the mean (chain 32's
first), against 77.0 (chain 32's last), 52.6 (chain 32's first), 49.6 (chain
34's last) and 31.1 ps (chain 34's first) in logfix_1's build.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (release_3)
     - Trial
   * - ``almonte_emt`` (980 ps)
     - SIGNOFF PASS, 30 checks (release bars)
     - SIGNOFF PASS, 29 checks (no record comparison)
   * - Setup (SS), hold (FF)
     - +33.2 ps, +11.7 ps
     - +39.1 ps, +12.7 ps
   * - Port skew at 980 ps (limit 49 ps)
     - 45.5 ps
     - 45.4 ps
   * - Clock skew
     - 112.0 ps
     - 110.8 ps
   * - Cells, power, IR drop
     - 16,259, 450.9 mW, 0.95%
     - 16,248, 450.8 mW, 0.95%
   * - Flat timing, base (setup SS, hold FF between registers)
     - +24.7 ps, +2.8 ps
     - +41.7 ps, +2.8 ps
   * - Top ECO round at 943 ps (flow timing)
     - setup -3.8 to +8.5 ps: the two listed leaf buffers to RVT, and 2 Vt
       swaps by the repair
     - setup +13.1 to +12.6 ps: the two listed leaf buffers to RVT, nothing
       by the repair
   * - Router markers of the top's base (and of its round)
     - 140 (140, none new)
     - 181 (181, none new)
   * - ``almonte_emt_943``
     - SIGNOFF PASS, 31 checks (release bars)
     - SIGNOFF PASS, 30 checks (no record comparison)
   * - Setup (SS), hold (FF) at 943 ps
     - +8.5 ps, +12.2 ps
     - +12.6 ps, +13.5 ps
   * - Port skew at 943 ps (limit 47.15 ps)
     - 39.4 ps
     - 39.3 ps

The port skew figure barely moves, so another port register now sets it
(which one was not read). It is met without a clock cell named by hand, and
a new placement cannot end a chain behind a clock gate. The ECO revision's
setup is 4.1 ps wider, still short of the round's 15 ps margin. Own checks
of the base passed in the trial (floorplan checks, Vt mix 16.94% SLVT at the
top, four-state run, scan shift of 36 chains with 0 misses, flat timing).
Both hand-off trees of the trial were built after their sign-off runs, and
the model comparison passed at every arc, largest optimism 0.03 ps (base)
and 0.02 ps (ECO), late ``scan_out[28]`` at SS, as in release_3.

ECO revision's own checks
-------------------------

``make own-checks-eco`` failed in the trial, on ``eco-wires``::

    cells changed (added, removed, moved or resized): 2
    wires kept: 16597 nets, routed again: 6 nets
    clock nets with the base's wires: 252 of 252
    routed again on no changed cell, with a base wire across a changed cell: 1
      crossing: u_merge.g_column\[2\].u_column/_007_ (its base wire crosses clkbuf_1_0__f_u_slot.request_clk)
      FAULT net u_merge.g_column\[2\].u_column/_014_ has other wires than in the base and no changed cell
    ECOWIRES FAIL: 1 nets

The round swapped only the two listed leaf buffers, and the router moved a
merge-column net that neither touches nor crosses them. This is the
weakness that the README lists for the rounds (they rest on the router's
incremental behaviour), here as a miss; it was not traced further. The
other checks of the ECO revision passed: ``eco-count`` 2 of 16,248 cells
(0.01%), clock rule spacing none at the top, scan shift, floorplan, Vt mix,
and flat timing at 943 ps with setup +4.2 ps at SS and hold +10.0 ps at FF
between registers (release_3: +0.1 ps and +10.0 ps).

Not covered
-----------

- Because of the ``eco-wires`` miss the trial does not meet every own check
  of the ECO revision, and could not land as it stands.
- The trial is not a release build, and its bank was copied. The trial's
  ``--record`` figures went to its own clone's ``runs/signoff.csv``, not to
  main's, which keeps logfix_1's.
- The top's base has 41 more router markers than release 1.2's (181 against
  140); sign-off's DRC and routing checks pass them, as they pass the 140.
- The trial's chain end message numbers chains from 0 in each clock domain.
- The change would reach main with a new release build of the top, since it
  changes the top's placement and every later stage.
