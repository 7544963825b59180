Top at 2:1, first whole sign-off runs
=====================================

The top of top_place_4 was taken through the tree, global route and detailed
route (``make top-finish top-stage-reports``, 8 threads) and run through the
whole sign-off command twice before its closure stage existed.

Run on the first route (tree-stage hold margin 20 ps)
-----------------------------------------------------

The global route stage took 87 s, against 2,953 s in the 1.59:1 top
(top_route_2), and detailed routing 1,075 s against 2,491 s: the wider strip
relieved the spine's mouth, where hold repair had rerouted by maze. The run
ended SIGNOFF FAIL on three checks:

::

    FAIL  slack        28 of 30 items passed
            fail hold/func/FF: -0.001047 ns (at least 0), scan_in[4] to u_bank1/scan_in[0]
    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 67.008 ps (at most 60), u_csr.operand_check[4]$_DFF_P_/CLK; 1 of 1744 pins over
    ERROR ir           0 of 2 items passed
            error drop/VSS: power.sources: ['M7', 479.184, 298.41] lies on no wire of VSS

- Hold: the path from the bank chain's scan input port to ``u_bank1`` read
  +18 ps on the global route and -1.0 ps extracted. The tree-stage hold margin
  went from 20 to 30 ps.
- Clock slew: the leaf of the operand clock gate (``clkbuf_4_15__f_u_csr.operand_clk``)
  drove 11 flops over 72 um. The tree stage's leaf split looked only for
  buffers named ``clkbuf_leaf_*``, and the leaves behind clock gates are named
  after the gate. The split now finds leaves by their net's name and split 13.
- IR: the committed feed points were those of the 1.59:1 grid. They were
  regenerated from the 2:1 grid's M7 straps (3,501 a net).
- DRC, LVS, grid and every other check passed.

Run on the second route (margin 30, leaves split)
-------------------------------------------------

The clocks check passed (16 of 16) and DRC passed, but hold got worse:

::

    FAIL  slack        28 of 30 items passed
            fail hold/func/FF: -0.012473 ns (at least 0), cmd_key[7]$_DFF_P_/QN to u_bank0/cmd_key[7]; 32 of 4667 endpoints miss

The flow's own final report read the same figure (-12.5 ps, 30 endpoints,
into ``u_bank0`` and ``u_bank1``), where the global route had read +28.5 ps.
The command bus's taps into the first column are short, and their delay is
what the routed wires give, not the estimate. 2,811 hold buffers had been
added at the tree and global-route stages.

The fix is a closure stage after detailed routing
(``flow/almonte_emt/closure.tcl``): hold repaired on an extraction of the
routed top with the sign-off command's rules, the new cells placed with every
routed cell locked, and every signal net routed again. At a closure margin of
5 ps it added 49 buffers and left -3.5 ps at 5 endpoints, since the second
route moved hold by up to 8.5 ps; the margin is now 15 ps (see top_closure_1).
