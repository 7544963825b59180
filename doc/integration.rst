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
structure, so one floorplan slot serves both. The ECO revision also keeps the
base's metal. Each round routes only the nets of the cells that it added,
resized or whose pins it swapped, and the detailed router may move a kept net
only where its wire crosses a new cell's pins. Every clock net keeps the
base's wires exactly. In run logfix_1 the bank kept 12,129 of its 12,169
nets and the top 16,604 of its 16,614, and no clock net changed (``make
eco-wires``). The new wires are routed with the clock nets' double-spacing
rule lifted, and in each bank one re-routed net runs beside a clock wire at
the layer's own spacing, half the rule's, at three places; the top has none
(logfix_1, ``make eco-ndr-spacing``). The sign-off state of each revision is
given in the README. The ports, registers, encodings and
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
opens the clock gates, so the ``shift`` figures equal the ``func`` ones. The
base's trees include three SLVT clock cells, the gate and two buffers of the
log entry register that ends scan chain 32 (``TOP_CLOCK_VT_SWAPS`` in the top's
flow). The ECO revision keeps every clock wire and gives two leaf buffers,
``clkbuf_1_0__f_u_slot.request_clk`` and ``clkbuf_1_1__f_u_slot.request_clk``,
the RVT master: flat timing at 943 ps read ``clk`` at 432.4 to 604.7 ps at SS
and 255.2 to 387.0 ps at FF (logfix_1), the same extremes as the base.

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
     - 487.4 ps
     - 432.4 to 604.7 ps (18,562 sinks, 16,904 in the banks)
     - 172.2 ps
   * - ``clk``
     - FF
     - 293.5 ps
     - 255.2 to 387.0 ps
     - 131.8 ps
   * - ``clk_reg``
     - SS
     - 133.2 ps
     - 129.7 to 136.2 ps (88 sinks, top only)
     - 6.5 ps
   * - ``clk_reg``
     - FF
     - 77.9 ps
     - 77.4 to 78.6 ps
     - 1.2 ps

The figures come from flat timing of the base revision (``make flat-timing``,
every sink of the top and of the eight banks with their own parasitics) in run
logfix_1. The bank's sinks sit later than
the top's because the bank's tree starts at its clock pin, and the skew between
the levels is timed in flat timing and in the sign-off command's port budgets.
The sign-off command reads the skew of ``clk`` among the top's own sinks as
112.0 ps, and the spread of arrival over the registers on port paths as 45.5 ps,
within its bar of 5% of the period (``clock_skew_ns`` and ``port_skew_ns`` of
logfix_1). At 943 ps the bar is 47.15 ps, and the ECO revision reads 39.4 ps
with the RVT leaf buffers of the lookup tag registers' gated branch
(logfix_1).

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
  transfer across a ``clk`` reset is acknowledged as the interface note's Main
  reset section gives.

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
``reg_ack`` rises and keeps its value until the next acknowledge. A transfer's
length is given in the interface note (Register transfers), and it never waits
for the table. A table command is started by a write to ``CMD`` and its
completion is read from ``CMD_STATUS``.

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
     - ``clk`` registers of the top, 552, 553 and 553 flops
   * - 35
     - ``clk_reg`` registers of the register port, 88 flops

No chain crosses a clock domain. In shift both clocks run at 10 ns with
``scan_en`` and ``test_mode`` at 1, and in function both are held at 0. The
lengths are those of the chain listings that the placement stage of each level
writes (``scan_chains.txt``) in run logfix_1, and the longest chain takes 553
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
     - 0.53% (3.74 mV)
     - 0.56% (3.90 mV)
   * - ``almonte_emt``, top grid
     - 1.0%
     - 0.95% (6.62 mV)
     - 0.96% (6.70 mV)

The figures are the worst of VDD and VSS in the sign-off runs of logfix_1.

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
     - timing model of ``almonte_emt`` at SS and FF for each mode, a max and a
       min library each (see Timing models and OCV)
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

Timing models and OCV
~~~~~~~~~~~~~~~~~~~~~

Each mode and corner has a pair of Liberty libraries for the cell
``almonte_emt``, with the same pins and the same setup and hold checks. They
differ only in the clock-to-output arcs and the input pin loads.

.. list-table::
   :header-rows: 1
   :widths: 36 16 24 24

   * - File
     - Read for
     - Clock-to-output arcs
     - Input pin load
   * - ``lib/almonte_emt_MODE_CORNER.lib``
     - max analysis
     - latest arrival, largest slew
     - the block's whole port net
   * - ``lib/almonte_emt_MODE_CORNER_early.lib``
     - min analysis
     - earliest arrival, smallest slew
     - the block's gates alone

The chip reads the pair of each corner with ``-max`` and ``-min``, in
OpenSTA for example::

    define_corners ss ff
    read_liberty -corner ss -max lib/almonte_emt_func_slow.lib
    read_liberty -corner ss -min lib/almonte_emt_func_slow_early.lib
    read_liberty -corner ff -max lib/almonte_emt_func_fast.lib
    read_liberty -corner ff -min lib/almonte_emt_func_fast_early.lib

In a session with one corner, ``read_liberty -max`` and ``read_liberty -min``
without ``-corner`` do the same. We deliver a pair because OpenSTA times a
cell's clock-to-output arc in both analyses, even where the cell holds a late
and an early arc between the same pins. In a trial on the base views of release_1,
a single library of that form read back with its late arc in min analysis as
well, and left the early outputs up to 272 ps optimistic at SS.

Every arc is the block's own timing at its corner, as sign-off times it:
the routed database, the hand-off extraction, the SDC's derates of 0.95 early
and 1.05 late, and at each input the slew that the SDC's driving cell
(``BUFx4_ASAP7_75t_L``) gives at the pin. The arcs start at the pins, so the
chip's own driver delay is left to the chip. Each output table is timed at the
seven loads of its axis (1.44 to 92.16 fF), with that load on the pin. An
output pin has no capacitance, since the block's wire and pin loads are inside
its arcs.

- OCV. The 5% derates are inside the arcs, so the chip must not derate the
  model's delays again. In OpenSTA an instance derate overrides the global
  one, for an instance ``u_emt``::

      set_timing_derate -early -cell_delay 1.0 [get_cells u_emt]
      set_timing_derate -late -cell_delay 1.0 [get_cells u_emt]

  The block's SDC puts no derate on timing checks, so the setup and hold
  values need no exception. The chip's own derates apply to its cells and
  wires up to the pins as usual.
- Input pin loads. A lumped pin load that holds the block's wire overstates
  the delay of the chip's driver into the block's resistive net, which makes
  data late, and so hold optimistic. With the whole net in both libraries, hold
  at ``scan_in[9]`` was 5.4 ps optimistic at SS, on one of the long scan nets
  to the banks. The min library therefore loads each input, the clocks too,
  with the block's gates alone, and the max library with the whole net, which
  keeps every driver delay early in min and late in max analysis.
- Slew. The checks are scalar, for the SDC's driver slew at the pins (12 to
  44 ps at SS). A slower slew from the chip changes the block's internal
  delays, as it would in the block's own sign-off.
- Resets. The setup arcs of ``rst_n`` and ``rst_reg_n`` hold no clock
  latency, because the block bounds both by ``set_max_delay
  -ignore_clock_latency`` of 900 ps into their synchronizers. The chip must
  time them the same way, from its reset source to the pins with the model's
  setup inside its bound, and with ``set_false_path -hold``.
- Ports without arcs. ``scan_en`` and ``test_mode`` are held by case analysis
  in both modes and have no arc. ``clk`` and ``clk_reg`` carry the clock tree
  path arcs of ``write_timing_model``, which are without derate and at ``clk``
  give a minimum above the maximum (452 and 359 ps rising at SS). No timing
  uses them, and the chip balances its clocks to the figures of Clock
  insertion and skew.
- Banks. The arcs of ``scan_in[31:0]`` and ``scan_out[31:0]`` pass through the
  banks, which the top's own sign-off times by the bank's views. A bank view
  holds the late clock-to-output delay alone, so the early arcs of
  ``scan_out[31:0]`` are as early as the top's sign-off sees them, not as
  early as flat timing across both levels finds them.

No port's timing cone in the models passes through an SRAM. The SRAMs have a
typical-only Liberty, which the flow derates by 10%, so every figure inside a
bank that rests on an SRAM path is an estimate.

Model comparison
^^^^^^^^^^^^^^^^

``make handoff`` reads each pair back with OpenSTA (``sta``) as a chip flow
does, as one instance in a wrapper netlist, with the hand-off SDC's clocks,
derates, driving cells and loads on the wrapper's ports and a derate of 1.0
on the model. It times every data port of the model: setup and hold of each
input for each clock and data edge, and the late and early arrival of each
output after its clock edge. The block is timed with the same procedures on
the routed database with the hand-off extraction and SDC. Optimism is by how
much the model is kinder than the block. ``reports/model_vs_sta.rpt`` gives
every arc, and ``make handoff`` fails where any arc is optimistic by more
than the tolerance, or where either side has an arc that the other lacks.

The tolerance is 0.5 ps (``HANDOFF_MODEL_TOLERANCE``). It bounds what still
differs between the model read back and the block:

- The chip's timer interpolates the output tables linearly between the axis
  points 2.88 and 5.76 fF around the SDC's 4 fF load. The largest second
  derivative of any output table of the 16 libraries there is 0.20 ps/fF², so
  the error is at most (4 - 2.88)(5.76 - 4)/2 x 0.20 = 0.20 ps.
- Figures and table values are written to 0.01 ps, so a compared figure can
  differ by 0.02 ps.
- The driving cells see lumped pin loads in the wrapper and the extracted nets
  in the block. With the pin loads above, this only makes the model
  pessimistic.

The sum, 0.22 ps, is rounded up to the next half picosecond. A missing derate
alone is 5% of a path of 200 ps or more. At loads far from the SDC's, the
linear interpolation of the tables themselves can reach about 1.5 ps between
46 and 92 fF, as in any Liberty table.

The figures below are from the model steps of ``flow/handoff.mk`` in run
logfix_1, on the hand-off databases, extraction and SDC of both revisions. The
two modes
gave the same figures at every corner, since the mode changes no cone of a
port. Optimism and pessimism are the largest of each kind (setup, hold, late,
early), in ps.

.. list-table::
   :header-rows: 1
   :widths: 14 10 14 31 31

   * - Revision
     - Corner
     - Ports, arcs
     - Largest optimism
     - Largest pessimism
   * - Base
     - SS
     - 305, 1,218
     - -0.08, -0.30, 0.03, -0.46
     - 6.53, 9.82, 0.48, 2.42
   * - Base
     - FF
     - 305, 1,218
     - -0.06, -0.20, 0.01, -0.15
     - 4.97, 3.92, 0.46, 0.99
   * - ECO
     - SS
     - 305, 1,218
     - -0.08, -0.30, 0.02, -0.47
     - 6.53, 9.82, 0.48, 2.42
   * - ECO
     - FF
     - 305, 1,218
     - -0.06, -0.20, 0.00, -0.16
     - 4.98, 3.92, 0.46, 0.99

The largest pessimism is at the long scan nets (``scan_in[21]`` for setup,
``scan_in[5]`` for hold in the base), from the input pin loads above. The models of the
previous hand-off, with one late arc an output and no derate, were optimistic
by up to 32.3 ps for input setup, 39.1 ps for input hold, 54.8 ps for late and
143.4 ps for early outputs at the 16 ports that were then compared (base,
SS, release_1).

The comparison is seen to fail on a bad model in two places. ``make
model-test`` builds a small model pair, reads it back and moves one setup,
hold, late or early arc 10 ps towards optimism in the library that its
analysis reads, and each must fail. ``make handoff-model-bad`` does the same
on the built base views, with the early rising arc of ``lkp_rsp_tag[0]`` at
SS made 10 ps later. Its steps, run on the release_1 views, found that arc
9.45 ps optimistic, and the comparison failed on it alone.
