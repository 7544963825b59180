Almonte-EMT integration notes
=============================

Almonte-EMT is one exact-match table of 8,192 entries for a match stage of the
switch. It takes one lookup a cycle at up to 15 in every 16 cycles and returns
each result exactly 10 cycles later, in request order and with its tag. It is
delivered in ASAP7 as the hard block ``almonte_emt`` with eight copies of the
hardened partition ``emt_bank`` inside, in two revisions.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Revision
     - ``clk``
     - How it is reached
   * - Base
     - 980 ps (1.02 GHz)
     - the full flow from RTL
   * - ECO
     - 943 ps (1.06 GHz)
     - timing ECO rounds on the routed base databases

Both revisions have the same outline, pins, macros, power grid and clock tree
structure, so one floorplan slot serves both. The sign-off state of each
revision is given in the README. The ports, registers, encodings and
timing at the ports are specified in the Almonte-EMT interface note. This note
gives what the chip team needs to place and connect the block.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 16 14 38 12 20

   * - Interface
     - Edge
     - Ports
     - Clock
     - Budget at the port
   * - Lookup request
     - west, at mid-height
     - ``lkp_req_valid``, ``lkp_req_key[103:0]``, ``lkp_req_tag[11:0]``
     - ``clk``
     - input delay 40% (392 ps base, 377 ps ECO)
   * - Lookup result
     - west, at mid-height
     - ``lkp_rsp_valid``, ``lkp_rsp_hit``, ``lkp_rsp_action[15:0]``,
       ``lkp_rsp_tag[11:0]``, ``lkp_rsp_error``
     - ``clk``
     - output delay 45% (441 ps base, 424 ps ECO)
   * - Register port
     - south
     - ``reg_req``, ``reg_we``, ``reg_addr[15:0]``, ``reg_wdata[31:0]``,
       ``reg_ack``, ``reg_rdata[31:0]``
     - ``clk_reg``
     - 3.2 ns in and out
   * - Clocks and resets
     - south
     - ``clk``, ``rst_n``, ``clk_reg``, ``rst_reg_n``
     -
     - resets asynchronous
   * - Test
     - south
     - ``test_mode``, ``scan_en``, ``scan_in[35:0]``, ``scan_out[35:0]``
     - shift
     - static in function

Both lookup buses connect to the match-action stage on the west side. The
register port and the clocks come from the south.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 14 30 40

   * - Clock
     - Mode
     - Period
     - Relation
   * - ``clk``
     - ``func``
     - 980 ps base, 943 ps ECO
     - main clock
   * - ``clk_reg``
     - ``func``
     - 8 ns (125 MHz)
     - asynchronous to ``clk``
   * - ``clk``, ``clk_reg``
     - ``shift``
     - 10 ns (100 MHz)
     - ``test_mode`` = 1, ``scan_en`` = 1

The only crossing between the clocks is inside the block, in the register
bridge. Setup uncertainty is 3% of the period and hold uncertainty 8 ps. Setup
is checked at the slow corner (SS, 0.63 V, 100 C) with OCV, and hold at the slow and
fast corners.

Clock insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~

The chip's clock reaches every sink of the block through the block's own
trees, so the chip balances its clock to the block's ports against the
insertion delays below. Each port budget counts from the mean arrival at the
top's registers of that clock (the reference in the table), which is the figure
to balance to. The trees are the same in both modes, because scan shift only
opens the clock gates, so the ``shift`` figures equal the ``func`` ones. The ECO
revision changed data-path cells only (hold buffers and Vt swaps), and its
trees are those of the base: flat timing at 943 ps read ``clk`` at 466.9 to
623.2 ps at SS and 279.1 to 398.3 ps at FF (top_eco_3).

.. list-table::
   :header-rows: 1
   :widths: 14 10 20 30 26

   * - Clock
     - Corner
     - Mean arrival at the top's registers
     - Insertion, every sink of both levels
     - Skew, every sink
   * - ``clk``
     - SS
     - 516.9 ps
     - 466.4 to 623.7 ps (18,560 sinks, 16,904 in the banks)
     - 157.3 ps
   * - ``clk``
     - FF
     - 307.5 ps
     - 278.7 to 398.7 ps
     - 120.0 ps
   * - ``clk_reg``
     - SS
     - 132.7 ps
     - 128.9 to 136.0 ps (88 sinks, top only)
     - 7.1 ps
   * - ``clk_reg``
     - FF
     - 77.7 ps
     - 77.0 to 78.6 ps
     - 1.6 ps

The figures come from flat timing of the base revision (``make flat-timing``,
every sink of the top and of the eight banks with their own parasitics) in run
release_1, and equal those of top_signoff_4. The bank's sinks sit later than
the top's because the bank's tree starts at its clock pin, and the skew between
the levels is timed in flat timing and in the sign-off command's port budgets.
The sign-off command reads the skew of ``clk`` among the top's own sinks as
92.7 ps, and the spread of arrival over the registers on port paths as 47.3 ps,
within its bar of 5% of the period (``clock_skew_ns`` and ``port_skew_ns`` of
release_1).

Reset sequencing
----------------

- ``rst_n`` must be low for at least 16 ``clk`` cycles with ``clk`` running. The
  block clears its whole table in the 256 cycles after the reset reaches the
  banks, so ``clk`` must keep running after the rise.
- Requests presented while ``rst_n`` is low and in the first 300 cycles after it
  rises are discarded without a result. Every request from cycle 300 after the
  rise gets its result. Table commands written earlier wait until then.
- A request presented in the 12 cycles before ``rst_n`` falls may get no result.
  A result that is presented is correct.
- ``rst_reg_n`` must be low for at least 4 ``clk_reg`` cycles with ``clk_reg``
  running. A transfer may start in the first cycle after it rises.
- The resets may be asserted alone, together and in any order. A register
  transfer is not acknowledged while the ``clk`` domain is in reset, and it
  completes after that reset against the reset registers.

At power-up we expect both clocks to run, both resets to be held for their
minimum lengths, and lookups to start from cycle 300 after ``rst_n`` rises.

Lookup rate
-----------

The lookup interface has no ready. The match stage must present at most 15
requests in any 16 consecutive cycles, because the free cycles carry every table
write, entry read and repair. A request is never dropped when the rule is
broken. Each cycle that ends a run of 16 consecutive requests increments the
``RATE_VIOLATIONS`` counter, and maintenance waits, so table commands and
repairs do not finish while the match stage keeps the block full.

``lkp_rsp_error`` is 1 when an uncorrectable word was read in the winning bank or
a bank of higher priority, or in any bank on a miss. The match stage should treat
such a result as unreliable. Corrected errors and digest parity errors are
repaired inside the block and appear only in its counters and error log.

Register port timing
--------------------

The register port is a four-phase handshake on ``clk_reg``. The master holds
``reg_we``, ``reg_addr`` and ``reg_wdata`` stable from raising ``reg_req`` until
it sees ``reg_ack``, then lowers ``reg_req``, and may raise it again in the cycle
after ``reg_ack`` falls. ``reg_rdata`` is valid from the cycle in which
``reg_ack`` rises and keeps its value until the next acknowledge. A transfer
takes about 10 ``clk_reg`` cycles and never waits for the table. A table command
is started by a write to ``CMD`` and its completion is read from
``CMD_STATUS``.

The port is constrained with 3.2 ns of input and output delay against
``clk_reg``, which leaves 4.8 ns of the 8 ns period inside the block.

Scan
----

The block has 36 scan chains, each with its own ``scan_in`` and ``scan_out``
port on the south edge.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Chains
     - Contents
   * - 0 to 31
     - chain ``4*b + c`` is chain ``c`` of bank ``b``, 527 flops each
   * - 32 to 34
     - ``clk`` registers of the top, 552 flops each
   * - 35
     - ``clk_reg`` registers of the register port, 88 flops

No chain crosses a clock domain. In shift both clocks run at 10 ns with
``scan_en`` and ``test_mode`` at 1, and in function both are held at 0. The
lengths are those of the chain listings that the placement stage of each level
writes (``scan_chains.txt``) in run release_1, and the longest chain takes 552
shift cycles. ``make scan-shift`` flushed every chain of the final netlists of
both revisions with no miss. Scan shift and capture write the
SRAMs, so the table must be cleared by ``rst_n`` after a scan test (see the
interface note, Ports).

Floorplan
---------

The die is 633.96 x 316.98 um (2:1, 200,950 um2), the outline of the chip's slot,
with the eight banks in two rows of four and a 12 um spine between them. The west
169 um of the die hold the top's logic. The lookup pins are on the west edge at
the spine's height (y 151.5 to 165.6 um), and every other pin is on the south
edge, the register port, clocks, resets and test pins under the west strip and
the bank chains' scan pins under their banks. The block routes on M1 to M7. The
pin order of each level, with layer, edge and location read from the
databases, is among the hand-off views.

A keep-out of 25 x 25 um at the north-east corner is left free of cells and of
every routing layer from M1 to M7 for the chip's process and thermal monitor.

Power grid
~~~~~~~~~~

The block's grid ends in upright M7 straps, 0.544 um wide, with a VDD and VSS
pair every 2.7 um across the whole die. The chip's grid connects from M8 and
above. The block's IR analysis takes M8 straps every 21.6 um, so it feeds every
M7 strap at points 21.6 um apart (3,501 points a rail, listed in the top's power
configuration). A coarser M8 pitch raises the drop in the block.

Inside, the grid has M1 and M2 rails, M5 straps every 10.8 um and M6 straps
every 10.8 um, and both every 5.4 um over the west strip, where the top's
logic draws its current. The banks bring their supply up to M6 pins, and the
top's M7 straps cross them.

The static IR drop limit is 3% per rail, measured from the block's M7 straps,
of which 2.0% is allowed inside the banks and 1.0% in the top's grid. The drop
in the chip's grid up to the straps is outside it.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Level
     - Share
     - Base (980 ps)
     - ECO (943 ps)
   * - ``emt_bank``
     - 2.0%
     - 0.35%
     - 0.35%
   * - ``almonte_emt``, top grid
     - 1.0%
     - 0.95% (6.65 mV)
     - 0.97% (6.79 mV)

The figures are the worst of VDD and VSS in the sign-off runs of release_1.

Hand-off views
--------------

``make handoff`` builds each revision's views under ``build/handoff/base`` and
``build/handoff/eco943`` from the routed databases, with a manifest that names
the script and make rule of every file.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - View
     - Contents
   * - GDS
     - the routed ``almonte_emt`` with the eight banks merged in
   * - LEF
     - the abstract of ``almonte_emt``: outline, pins by layer, obstructions on
       M1 to M7 and the keep-out
   * - Liberty
     - timing model of ``almonte_emt`` at SS and FF for each mode, each written
       in a session with one corner loaded
   * - Netlist
     - Verilog of ``almonte_emt`` and ``emt_bank`` after the last round, with
       the scan chains
   * - SPEF
     - parasitics of the routed top and bank, extracted with the sign-off
       rules, which are one set for SS and FF
   * - SDC
     - constraints of the ``func`` and ``shift`` modes at SS and at FF. They
       stand alone, and the register that each clock's port budgets count from
       (the one nearest the mean clock arrival) is written out by name with its
       arrival, since it differs between the corners
   * - Budgets and pins
     - the bank's port budgets in both modes, and the pin orders of both levels
       with layer, edge and location

The models reproduce the block's timing without derate, with the late
clock-to-output delay only and no input driver. Against the block's own
sign-off timing at the same corner they are optimistic by up to 39.1 ps for
input hold, 32.3 ps for input setup, 54.8 ps for late outputs and 143.4 ps for
early outputs (``lkp_rsp_tag[0]`` at SS), in the base views of run release_1
(``reports/model_vs_sta.rpt``, which gives every compared port in both modes
at SS and FF). The chip's timing must add its own derate, and must time hold
at the receivers of the lookup result against the early figures of that
report, not against the model's single arc. No port's timing cone in the
models passes through an SRAM. The SRAMs have a typical-only Liberty, which
the flow derates by 10%, so every figure inside a bank that rests on an SRAM
path is an estimate.
