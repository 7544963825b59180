Almonte-EMT plan
================

Almonte-EMT is one exact-match table of the switch's match pipeline. It holds
8,192 entries in 8 banks of 256 buckets with 4 ways each, and it answers a lookup
of a 104-bit IPv4 five-tuple with a hit flag and a 16-bit action index exactly 10
cycles after the request. The match stage may present 15 lookups in every 16
cycles. The cycles it leaves free carry register commands and repairs, so a
repair never stalls a lookup.

The block is built in ASAP7 as a top level (``almonte_emt``) with 8 copies of one
hardened bank partition (``emt_bank``, instances ``u_bank0`` to ``u_bank7``). The
first revision targets ``clk`` at 980 ps. The second revision reaches
943 ps by timing ECO on the routed databases of the first, and the RTL is
pipelined for 943 ps from the start.

What is seen at the ports and in the registers is specified in the Almonte-EMT
interface note, which also gives every bit-level encoding. This plan gives the
structure behind it, the clocking and the floorplan.

Units
-----

Every unit is one SystemVerilog module in its own file. SRAMs, clock gates and
synchronizers are reached only through their wrappers.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Module
     - Level
     - Function
   * - ``emt_hash``
     - top
     - Eight 8-bit bucket indexes (one CRC per bank) and the 14-bit
       fingerprint of the request key, which all banks use
   * - ``emt_slot``
     - top
     - Finds the maintenance slots and puts the next maintenance operation into
       the command of that cycle. Counts rate violations
   * - ``emt_merge``
     - top
     - Chain of four column cells along the spine that takes the first hit by bank
       priority and the error flag
   * - ``emt_regport``
     - top
     - Four-phase handshake on ``clk_reg`` and the bridge into the ``clk`` domain
   * - ``emt_csr``
     - top
     - Registers, table commands, counters and the error log, all on ``clk``
   * - ``emt_bank``
     - bank
     - Partition top with the port registers
   * - ``emt_digest``
     - bank
     - Digest row read, fingerprint compare, parity check and the way enables
   * - ``emt_keyway``
     - bank
     - One way: key SRAM, correction (``emt_ecc_decode``) and the full key compare
   * - ``emt_repair``
     - bank
     - Key writes and row rebuilds, one at a time, and the bank's held repair
   * - ``emt_bank_result``, ``emt_bank_status``, ``emt_bank_log``, ``emt_bank_beat``
     - bank
     - Result and status bits, the held log entry, and the beats of an entry read
   * - ``emt_sram_256x64``, ``emt_sram_256x128``
     - bank
     - Wrappers of ``fakeram_256x64`` (digest) and ``fakeram_256x128`` (key)
   * - ``emt_clock_gate``, ``emt_sync``
     - both
     - Wrappers of ``ICGx1`` and of the two-flop synchronizer

The number of ways is the parameter ``WAYS``. We plan 4, and 3 is accepted if the
first synthesis is far above the cell estimate. Every figure in this plan is for
``WAYS`` = 4.

The first estimate was about 24,000 cells a bank and 207,000 in all. The first
synthesis at ``WAYS`` = 4 gave 9,515 cells a bank and 10,657 at the top, because
the bank's datapath (four Hsiao decoders, four key compares and the rebuild's
fingerprints) is about half the logic that the estimate assumed. The tree, scan
and repair bring a routed bank to about 11,800 cells. We therefore plan about
12,000 cells a bank and 15,000 at the top, or about 110,000 in all. The
specification's cell limits (24,000 a bank, twice the planned size, and 30,000 at
the top) are ceilings for the size check, not targets, and nothing is added to
reach them.

Lookup path
-----------

The top hashes the key once for all banks and sends every bank the same command,
with its own bucket index. Each bank reads the bucket's digest row, compares the
four stored fingerprints with the request's, and reads only the key words of the
ways that match. A parity error in any digest of the row enables every way
instead. Each key word read is corrected, and its key is compared with the request
key in full. Each bank returns its hit and action with five status bits, and the
merge chain takes the lowest-numbered bank with a hit.

Deleted ways hold the all-zero word and the zero key is reserved, so every
digest row is a function of its four key words. This is what lets the bank
rebuild a row after a parity error without any other record of which ways are in
use.

Pipeline
--------

Latency is counted at the ports, from the cycle in which ``lkp_req_valid`` is
presented to the cycle in which its ``lkp_rsp_valid`` is presented. A request
presented in the cycle before edge 0 has its result presented after edge 9, which
is 10 cycles. The match stage's bound is 13, so three stages remain for timing
fixes found later.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Edge
     - Where
     - Registered
   * - 0
     - top, west pins
     - request
   * - 1
     - top, west strip
     - bucket indexes, fingerprint, key and op
   * - 2
     - bank, at its pins
     - command
   * - 3
     - bank
     - digest SRAM address
   * - 4
     - bank
     - key SRAM addresses and enables, after the digest read, compare and parity
       check in one cycle
   * - 5
     - bank, beside the SRAM pins
     - raw key words
   * - 6
     - bank
     - corrected words and decode status
   * - 7
     - bank
     - hit and action of each way
   * - 8
     - bank, at its pins
     - bank result and status
   * - 9
     - top, west pins
     - merged result after the chain along the spine, and the banks' status

The tag and valid wait at the top in a delay line. The key travels with the
command inside the bank, because the full compare needs it beside the key SRAMs.

The digest cycle (edge 3 to edge 4) is the hardest bank path. The SRAM Liberty is
a typical-only view, so we derate it by 10%, which gives 240 ps clock to output
and 55 ps setup. With 28 ps of uncertainty, 620 ps of the 943 ps period remain
for the compare, the parity tree, the enable logic and the wire to the key SRAMs.
These are estimates that rest on the typical SRAM model. The SRAM orientations
are chosen so that every key SRAM's enables enter next to the digest's read data,
and the compare logic is placed between them.

The hardest top path is the merge chain from ``u_bank7`` (edge 8 to edge 9),
with about 490 um of spine and four merge steps. We estimate it near 750 ps with
setup and uncertainty, until the top's placed timing replaces the estimate.

Table encoding
--------------

Each way of a bucket is one 128-bit word of a (128,120) Hsiao SEC-DED code with
the key, the action and 8 check bits. Each bucket has one 64-bit digest row with
a 16-bit digest per way (fingerprint, valid and even parity). The bit-level
layouts, the column order of the code, the hash polynomials and the rebuild rules
are given in the Almonte-EMT interface note (Hash functions and Table encoding)
and are not repeated here.

The points that shape the design are these:

- The fingerprint value 3FFF is reserved as a wildcard. A rebuild never derives a
  digest from an uncorrectable word. It writes FFFF for that way instead, so
  every lookup of the row reads the damaged word and reports the error.
- A way hits only if its corrected key is not zero, so a deleted way that a
  parity error enables can never hit.
- For each bank the 8 index bits and the 14 raw fingerprint bits are linearly
  independent functions of the key (rank 22), because every polynomial is
  primitive and no index polynomial divides the fingerprint polynomial. Keys
  that share a bucket therefore get independent fingerprints. The reference
  model checks the rank and the primitivity, and it fails on a polynomial pair
  with a common factor.

Maintenance slots and the rate rule
-----------------------------------

A cycle without a request is a maintenance slot. The match stage presents at most
15 requests in any 16 consecutive cycles, so at least one slot comes in every 16
cycles. ``emt_slot`` puts the next maintenance operation into the command of that
cycle at the hash stage, and all banks see the same slot. Because the slot moves
down the pipeline with the command, every SRAM of every bank gets one free cycle
for a write or a maintenance read, and no SRAM is read and written in one cycle.

- Register commands become bank operations (``KEY_WRITE``, ``ROW_WRITE``,
  ``ENTRY_READ``, ``BEAT`` and ``REBUILD``) in the slots, one per slot.
- A bank runs its own rebuilds (commands and repairs) in slots in which it is not
  the target, and in the slots of its own beats. A rebuild reads the row and its
  key words in one slot and writes the row in a later one.
- The top collects each bank's held log entry with beat 15 in slots that carry no
  register command.
- A pending register command goes ahead of a queued repair, so its wait is
  bounded. Each bank holds one repair, and a second request is dropped and
  counted, since the next lookup of that row finds the error again.

When the rule is broken no request is dropped. Every cycle that ends a run of 16
consecutive cycles with a request increments ``RATE_VIOLATIONS``, and maintenance
waits for the next free cycle.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 12 26 48

   * - Clock
     - Mode
     - Period
     - Notes
   * - ``clk``
     - ``func``
     - 980 ps (base), 943 ps (ECO)
     - Everything but the register port front end
   * - ``clk_reg``
     - ``func``
     - 8 ns
     - Asynchronous to ``clk``, meets it only in the bridge
   * - both
     - ``shift``
     - 10 ns
     - ``scan_en`` and ``test_mode`` at 1

Setup uncertainty is 3% of the period (29.4 ps at 980 ps, 28.3 ps at 943 ps) and
hold uncertainty is 8 ps. Setup is checked at the slow corner (SS, 0.63 V, 100 C)
with OCV, hold at the slow and fast corners. The lookup inputs have 40% of the
period as input delay and the lookup outputs 45% as output delay. The register
port has 3.2 ns in both directions.

The top's tree is held to the banks' insertion delay, so that the top's
registers and the banks' registers are clocked together. The flat timing run
reports the insertion delay and skew of both clocks over every register and SRAM
clock pin of both levels, and judges setup and hold across the hierarchy.

The bridge carries a level request and a level acknowledge through two-flop
synchronizers. Address, write data and read data are held stable while they
cross, so they are qualified crossings. The crossing paths get ``set_max_delay``
with ``set_false_path -hold``.

Resets
------

Both resets are active low and asynchronous at the top. ASAP7 scan flops have no
asynchronous reset, so every register uses a synchronous reset. Each raw reset
goes only into its own synchronizer, and the synchronized main reset is then
pipelined to the banks. Only the op and valid bits of the command pipeline are
reset, and they sit on ungated flops.

Main reset
~~~~~~~~~~

When the reset that reaches a bank is released, the bank writes the zero word
into every key word and zero into every digest row, one row a cycle for 256
cycles, and ignores commands meanwhile. The table is therefore empty after every
main reset, and no power-up content of an SRAM can reach a result. The row
counter is reset to 0 while the reset is held, so the sweep also starts from a
known row in a four-state simulation from power-up. A counter that ran while
the reset was held would start from an unknown value there.

The minimum length of ``rst_n`` is 16 ``clk`` cycles, which covers the two-flop
synchronizer and the reset pipeline to the banks with margin. The released reset
reaches the banks some cycles after the top's hash stage leaves reset, and the
sweep then takes 256 cycles. The top therefore discards every request presented
in the first 300 cycles after ``rst_n`` rises, holds table commands until then,
and every request from cycle 300 gets its result. In the same way
a request in the 12 cycles before ``rst_n`` falls may lose its result, because
the reset overtakes it in the pipeline. Results that are presented are always
correct.

A ``clk`` reset never changes read data that the register side may be capturing.
The bridge's ``clk`` side keeps its request synchronizer and read-data register
out of ``rst_n``, and it clears its acknowledge only once the synchronized request
is low. The interface note (Main reset) gives when a transfer across a ``clk``
reset is acknowledged.

Register port reset
~~~~~~~~~~~~~~~~~~~

The minimum length of ``rst_reg_n`` is 4 ``clk_reg`` cycles, which covers its
two-flop synchronizer and clears the front end's request and acknowledge flops.
While it is low, ``reg_ack`` and ``reg_rdata`` are 0. A transfer in flight is done
whole in the ``clk`` domain or not at all, and the ``clk`` side gives no
acknowledge to a request that fell before it was answered, so the first transfer
after the reset never takes an old acknowledge. A register transfer never waits
for a bank (table commands are started by a write and polled), so this holds
however long the table is busy.

Both resets may be asserted alone, together and in any order.

Scan and clock gating
---------------------

The design has full scan. Flops are swapped to ``SDFHx1`` after synthesis and the
chains are stitched after placement, in the order of placement. No chain crosses
a clock domain, so no lockup latch is needed.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Chains
     - Level
     - Contents
   * - 0 to 31
     - bank
     - chain ``4*b + c`` is chain ``c`` of bank ``b``, 4 per bank
   * - 32 to 34
     - top
     - ``clk`` registers of the top
   * - 35
     - top
     - ``clk_reg`` registers of the register port

Clock gates are ``ICGx1`` behind ``emt_clock_gate``, with their test enable from
``scan_en``. They gate only the payload registers of the command and key pipeline
(key, index and write data), which load only on an op that uses them and are
qualified by that op. The op and valid bits stay on ungated flops, so an idle
cycle never repeats the previous op.

Bank floorplan
--------------

The bank is a portrait rectangle of 1.5:1 at 54% utilization, where utilization
is cells, taps and macros over the core. All signal pins are on the north edge
(the spine side) on M5, in the order of the spine bus. The SRAMs stand in one row
along the south edge, ordered key 0, key 1, digest, key 2, key 3, and the logic
fills the part of the bank between them and the pins.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Size
     - Area (um2)
   * - ``fakeram_256x64``, 1
     - 16.72 x 42 um
     - 702
   * - ``fakeram_256x128``, 4
     - 16.72 x 84 um
     - 5,618
   * - Macros
     -
     - 6,320
   * - Standard cells and taps (first estimate of 24,000 cells, see Units)
     -
     - 3,200
   * - Core at 54%
     -
     - 17,630
   * - Bank at 1.5:1
     - about 109 x 163 um
     - 17,770

The width w follows from w x 1.5 w = 17,630 um2, so w = 108.4 um, rounded up
to 109 um, and the height is 1.5 x 109 = 163 um. The utilization is then 53.6%. The
five SRAMs take 83.6 um of the 109 um, which leaves about 25 um for the four
channels between them and the ends of the row. Flops beside the SRAM pins get a
row halo of about 1 um, since those channels are only about 5 um wide. The SRAM
band is 84 um high, so the logic has about 79 um of the height next to the pins.

Layers are M1 to M6. The grid has M1 and M2 rails, M5 and M6 straps, M5 straps
over the SRAMs down to their M4 pins, and the supply pins on M6. The SRAMs carry
obstructions on M1 to M4, and their pins are on M4 on their left edge.

Top floorplan
-------------

The banks stand in two rows of four with a spine between the rows. The south row
is placed R0 and the north row MX, so every bank's pins face the spine. Column
*c* holds bank 2\ *c* in the south row and bank 2\ *c* + 1 in the north row, so
the merge chain follows the bank priority from east to west. The columns are
12 um apart and the spine is 12 um high, which meets the owner's channel limit.

The outline is the chip's slot, a rectangle of 2:1. Its height follows from the
two bank rows and the spine, and the width is twice the height. The four columns
and the east strip take a fixed width, so the west strip takes the rest, about
170 um. It holds the top's logic in zones along the data flow:

- The lookup pins are on the west edge at the spine's height, with the lookup
  input and output registers beside them.
- The hash, the slot scheduler and the tag delay line are placed east of them,
  and the command registers sit at the spine's mouth.
- The register port, the bridge, the registers, the counters and the error log
  sit at the south end of the strip, by the register pins on the south edge.

An east strip of 27 um holds the 25 x 25 um keep-out at the north-east corner,
which blocks placement and every routing layer from M1 to M7. Layers are M1 to
M7, with M7 straps crossing the banks' M6 supply pins. Scan wires cross the spine
upright and run over the banks on M7 to the south edge.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Size
   * - Height: margin, 2 x 150.66 um banks on rows, 11.88 um spine, margin
     - 317.0 um
   * - Width: 2 x 317.0 um
     - 634.0 um
   * - Four columns: 4 x 100.5 + 3 x 11.8 um
     - 437.3 um
   * - East strip
     - 27 um
   * - West strip: the rest
     - about 169 um
   * - Die
     - 634.0 x 317.0 um, 200,950 um2

The top's logic takes about 2,100 um2, so most of the west strip is filler. We
accept that area because the outline is given by the slot. The zones keep the
registers of each function together and the command registers close to the
spine, so that the wider strip does not lengthen the command and result paths.

Spine
~~~~~

The spine is horizontal, so its signals use the horizontal layers M4 and M6.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Layer
     - Pitch
     - Tracks in 12 um
   * - M4
     - 48 nm
     - 250
   * - M6
     - 64 nm
     - 187
   * - Total
     -
     - 437

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Bus
     - Direction
     - Signals
   * - ``cmd_op``
     - east
     - 3
   * - ``cmd_sel``, one per bank
     - east
     - 8
   * - ``cmd_index``, 8 per bank
     - east
     - 64
   * - ``cmd_fp``
     - east
     - 14
   * - ``cmd_key``
     - east
     - 104
   * - ``cmd_aux``
     - east
     - 16
   * - Merged result (hit, 16 data bits, error)
     - west
     - 18
   * - Bank status, 5 per bank
     - west
     - 40
   * - Total at the west end
     -
     - 267 (61%)

The command bus uses 209 tracks and the results 58, so 267 of the 437 tracks are
taken at the spine's west end, where it is fullest. The rest is left for the
repeaters' local wiring and the merge cells.

Port budgets
------------

The bank's inputs are registered at its pins and its outputs leave from flops, so
every bank port path is split between the top and the bank. The budgets are
worked out for ``u_bank7``, the north bank of the east column beside the
keep-out. Its far pins are at about x = 512 um, and the command starts in the
west strip at about x = 20 um, so about 490 um of spine lie between them. One
master must close in all eight places, and this is the longest.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 18 18

   * - Path
     - Top
     - Bank
     - At 980 ps (top / bank)
     - At 943 ps (top / bank)
   * - Command, edge 1 in the west strip to the bank's pin register (edge 2)
     - 55%
     - 45%
     - 539 / 441 ps
     - 519 / 424 ps
   * - Result, the bank's output flop (edge 8) through the merge chain to the
       result register (edge 9)
     - 70%
     - 30%
     - 686 / 294 ps
     - 660 / 283 ps

The bank needs little time on its inputs, so the top gets most of it for the
490 um of repeated spine. The result path also crosses four merge cells, so the
top gets 70% there.

Power and IR drop
-----------------

The static IR drop limit is 3% per rail in all. Because the drops of the two
levels add, we split it into 2.0% in the bank and 1.0% at the top. The analysis
assumes every SRAM is read every cycle, at 5 mW per ``fakeram_256x64`` and 8 mW
per ``fakeram_256x128``.

The top's grid ends in M7 straps, a VDD and VSS pair every 2.7 um. The chip's grid
above it is taken as M8 straps every 21.6 um, so the analysis feeds every M7 strap
at points 21.6 um apart. The bank's grid is fed at its M6 supply pins, as the top
connects it.

.. list-table::
   :header-rows: 1
   :widths: 20 16 20 44

   * - Level
     - Share
     - At 0.63 V
     - SRAM power
   * - ``emt_bank``
     - 2.0%
     - 12.6 mV
     - 37 mW (5 + 4 x 8)
   * - ``almonte_emt``
     - 1.0%
     - 6.3 mV
     - 296 mW through the top grid to the eight banks
   * - Total
     - 3.0%
     - 18.9 mV
     -

The standard-cell power comes from the activity of the sustained workload run
(``+test=workload``). The sign-off power analysis of the release build
(release_1) read 55.5 mW a bank, of which 51.4 mW in its SRAMs, and 451.2 mW
for the whole block, of which 443.8 mW in the eight banks, so the top's own
cells draw about 7 mW.

West strip grid
~~~~~~~~~~~~~~~

The banks draw their current through the M7 straps straight into their M6 pins.
The top's own cells draw theirs through rails of 18 nm on M1 and M2, which is
where the top's drop builds up. At the spine's mouth the first top placed about
150 uW in 5 x 10 um of the strip (3 uW/um2, 4.3 uA/um2 at 0.7 V), and the sign-off
analysis read 7.3 mV (1.04%) there on the 10.8 um grid. We size the strip's grid
from that current density q, with the sheet resistances of the sign-off
extraction (M1 1.27, M2 0.83, M5 0.46, M6 0.38 and M7 0.40 ohm a square).

Each layer carries the current of its own pitch over half the distance to the
next layer's strap, so a uniform load gives a drop of j r L^2 / 8 on each, where j
is the current per um of the wire, r its resistance per um and L the distance
between its feeds.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Layer
     - Feeds
     - 10.8 um M5 and M6
     - 5.4 um M5 and M6
   * - Rails, M1 and M2 in parallel (27.9 ohm/um)
     - M5 straps
     - 0.94 mV
     - 0.23 mV
   * - M5, 0.12 um (3.86 ohm/um)
     - M6 straps
     - 2.61 mV
     - 0.33 mV
   * - M6, 0.288 um (1.32 ohm/um)
     - M7 straps, 2.7 um
     - 0.06 mV
     - 0.03 mV
   * - M7, 0.544 um (0.74 ohm/um)
     - feed points, 21.6 um
     - 0.50 mV
     - 0.50 mV
   * - Sum, without the vias
     -
     - 4.1 mV
     - 1.1 mV

The M5 straps between the M6 straps carry most of it, and halving both pitches
cuts the sum by a factor of four. The west strip therefore gets M5 and M6 straps
every 5.4 um (a copy of each stripe of the core grid half a pitch away, with its
vias), while the spine and the channels keep 10.8 um, since they carry the
spine's buses and few cells. The zones of the wider strip also spread the cells,
which lowers q at the mouth.

Vt mix
------

SLVT cells may be at most 35% of the cells in each partition and at the top, and
LVT is unrestricted. The base revision stays under 20% SLVT at each level, so the
ECO has room for Vt swaps.

Timing ECO
----------

The base revision is built and frozen first: RTL, netlist function, outline,
pins, macros, power grid and clock tree structure. The ECO works on the routed
databases of the bank and the top with sizing, Vt swaps and buffers to reach
943 ps.

- At most 4% of the standard-cell instances at each level may be sized, swapped,
  added or moved (about 960 in the bank and 600 at the top at the estimated cell
  counts, to be fixed from the frozen netlists).
- Every round is proved equivalent to the frozen netlist.
- The final round is signed off at every level.

Placed timing at the slow corner is judged against 943 ps as well as 980 ps from
the first placement on, so that the ECO starts from a design that is close.

Verification
------------

The Python reference model (``model/``) is written from the interface note before
the RTL. It gives the hash functions, the code and the table behaviour, checks
the rank and primitivity of the hash polynomials, and generates the hash and ECC
vectors that the testbench reads. The self-checking top-level testbench is
written from the interface note by someone other than the RTL's author. Its runs
are the sustained workload (``+test=workload``), random traffic with inserts and
deletes (``+test=random``), planted errors with repair (``+test=errors``), the
register port (``+test=regport``), the rate rule (``+test=rate``) and the reset
runs.

Figures from runs
-----------------

The figures above are derived from the estimates. The measured ones are filled in
from the runs named here and are not given until those runs exist.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Run
   * - Cells per bank and at the top, and the final ``WAYS``
     - first synthesis of each level
   * - Bank utilization and outline
     - bank floorplan run
   * - Spine overflow and track use
     - top global route
   * - Setup and hold slack at 980 ps and 943 ps
     - placed and routed runs of each level
   * - IR drop per rail
     - sign-off IR analysis with the workload activity
   * - SLVT share
     - routed base revision and each ECO round
   * - Cells changed by the ECO
     - each ECO round
   * - Lookups per 16 cycles and latency
     - ``+test=workload``
