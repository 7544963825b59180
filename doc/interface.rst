Almonte-EMT interface
=====================

Almonte-EMT answers a lookup of a 104-bit IPv4 five-tuple key with a hit flag and a
16-bit action index, a fixed 10 cycles after the request. It holds 8,192 entries in
8 banks of 256 buckets with 4 ways each. A register port in its own clock domain
gives indirect access to the table, a hash command, counters and an error log.

This note gives what is seen at the ports and in the registers. The plan
(Almonte-EMT plan) gives the structure behind it.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Main clock, 980 ps (base revision) or 943 ps (ECO revision)
   * - ``rst_n``
     - in
     - 1
     - async
     - Main reset, active low
   * - ``clk_reg``
     - in
     - 1
     -
     - Register port clock, 8 ns, asynchronous to ``clk``
   * - ``rst_reg_n``
     - in
     - 1
     - async
     - Register port reset, active low
   * - ``lkp_req_valid``
     - in
     - 1
     - ``clk``
     - Lookup request
   * - ``lkp_req_key``
     - in
     - 104
     - ``clk``
     - Key
   * - ``lkp_req_tag``
     - in
     - 12
     - ``clk``
     - Tag, returned with the result
   * - ``lkp_rsp_valid``
     - out
     - 1
     - ``clk``
     - Result
   * - ``lkp_rsp_hit``
     - out
     - 1
     - ``clk``
     - Key found
   * - ``lkp_rsp_action``
     - out
     - 16
     - ``clk``
     - Action index of the entry found, 0 on a miss
   * - ``lkp_rsp_tag``
     - out
     - 12
     - ``clk``
     - Tag of the request
   * - ``lkp_rsp_error``
     - out
     - 1
     - ``clk``
     - An uncorrectable word may have changed the result
   * - ``reg_req``
     - in
     - 1
     - ``clk_reg``
     - Register request (four-phase)
   * - ``reg_we``
     - in
     - 1
     - ``clk_reg``
     - Write when 1, read when 0
   * - ``reg_addr``
     - in
     - 16
     - ``clk_reg``
     - Word address
   * - ``reg_wdata``
     - in
     - 32
     - ``clk_reg``
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - ``clk_reg``
     - Register acknowledge (four-phase)
   * - ``reg_rdata``
     - out
     - 32
     - ``clk_reg``
     - Read data
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan test, 0 in function
   * - ``scan_en``
     - in
     - 1
     - static
     - Scan shift enable, 0 in function
   * - ``scan_in``
     - in
     - 36
     - scan
     - Chain inputs
   * - ``scan_out``
     - out
     - 36
     - scan
     - Chain outputs

While ``lkp_rsp_valid`` is 0, ``lkp_rsp_hit``, ``lkp_rsp_action``, ``lkp_rsp_tag`` and
``lkp_rsp_error`` are 0.

Scan chains 0 to 31 run through the banks (chain ``4*b + c`` is chain ``c`` of bank
``b``), chains 32 to 34 through the top's ``clk`` registers and chain 35 through the
``clk_reg`` registers. In function ``test_mode`` and ``scan_en`` are 0.

In this revision ``test_mode`` has no load. It is kept as a port of the interface
for the chip's test controller, and holding it at 0 or 1 changes nothing.
``scan_en`` selects the scan path of every scan flop and opens every clock gate
through its test enable. It does not reach the SRAMs. During shift and capture
the SRAMs' enable, write, address and data inputs follow whatever the chains
hold, so any word of the digest and key SRAMs can be read or written with
arbitrary data. After a scan test the table content is therefore undefined, and
the chip's test sequence must assert ``rst_n`` for at least 16 ``clk`` cycles
before the block is used again. The clearing sweep that follows writes the zero
word into every key word and zero into every digest row (see Main reset), and
only requests from cycle 300 on are sure to get their result. The register
port's state is cleared the same way by ``rst_reg_n``.

Lookup
------

A request is presented by asserting ``lkp_req_valid`` with its key and tag for one
cycle. Its result is presented exactly 10 cycles later (the request in cycle *n*,
``lkp_rsp_valid`` in cycle *n* + 10). There is no ready. Results leave in request
order, one for each accepted request.

The match stage must present at most 15 requests in any 16 consecutive cycles. A
cycle without a request is a maintenance slot, used for register commands and
repairs. A request is never dropped when the rule is broken: every cycle that ends
a run of 16 consecutive cycles with a request increments ``RATE_VIOLATIONS``, and
maintenance waits for the next free cycle.

The result is the entry whose stored key equals the request key:

- Among banks the lowest-numbered bank with a hit wins (bank 0 first).
- Within a bank the lowest-numbered way with a hit wins, so a key stored twice in
  one bucket returns the action of the lower way.
- The all-zero key never hits.
- A way whose stored word is uncorrectable never hits.

``lkp_rsp_error`` is 1 when an uncorrectable word was read in the winning bank or
in any bank of higher priority, or in any bank on a miss. A recovered error
(digest parity error, corrected single-bit error) never sets it and is reported
only in the counters and the error log.

Hash functions
--------------

Each bank *b* indexes its bucket with an 8-bit CRC of the key, and all banks share
a 14-bit fingerprint. With the key as the polynomial
K(x) = key[103]·x^103 + ... + key[0], the bucket index is
K(x)·x^8 mod P_b(x) and the raw fingerprint is K(x)·x^14 mod F(x). This is an
MSB-first CRC with a zero initial value, no reflection and no final XOR.

.. list-table::
   :header-rows: 1

   * - Bank
     - P_b (hex, with x^8)
   * - 0
     - 11D
   * - 1
     - 12B
   * - 2
     - 12D
   * - 3
     - 14D
   * - 4
     - 15F
   * - 5
     - 163
   * - 6
     - 165
   * - 7
     - 169

F(x) is 4443 (hex), x^14 + x^10 + x^6 + x + 1. Every polynomial is primitive, so each
P_b is prime to F and the 22 bits of a bank's index and the fingerprint are
linearly independent functions of the key.

The fingerprint value 3FFF (hex) is reserved as the wildcard. A key whose raw
fingerprint is 3FFF uses 3FFE.

Table encoding
--------------

Key word
~~~~~~~~

Each way of each bucket is one 128-bit word of a (128,120) Hsiao SEC-DED code.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 127:120
     - check bits c[7:0]
   * - 119:16
     - key[103:0]
   * - 15:0
     - action[15:0]

Data bit *i* (word bits 119:0) has the column h_i: the 56 eight-bit values of
weight 3 in increasing order for *i* = 0 to 55, the 56 of weight 5 in increasing
order for *i* = 56 to 111, and the 8 of weight 7 in increasing order for
*i* = 112 to 119. Check bit c[j] is the XOR of every data bit whose column has bit
*j* set. On a read the syndrome s is the stored check bits XOR the check bits of
the stored data:

- s = 0: clean.
- s of odd weight: corrected. If s equals a data column that data bit is inverted,
  otherwise (weight 1) a check bit was wrong and the data stands.
- s of even weight, not 0: uncorrectable.

A deleted or empty way holds the all-zero word, which is a valid codeword.

Digest row
~~~~~~~~~~

Each bucket has one 64-bit digest row with a 16-bit digest per way (way *w* in bits
16w+15 to 16w).

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15
     - parity, so that the 16 bits have even parity
   * - 14
     - valid
   * - 13:0
     - fingerprint

A row is rebuilt from its key words as follows:

- Uncorrectable word: FFFF (valid, wildcard fingerprint).
- Corrected key equal to 0: 0000.
- Otherwise: valid with the fingerprint of the corrected key.

A lookup reads the way if the digest is valid and its fingerprint equals the
request's or is the wildcard. If any digest of the row fails parity, the lookup
reads every way of the bucket.

Registers
---------

Registers are 32 bits wide at word addresses. Unlisted addresses read 0 and ignore
writes, and writes to read-only registers are ignored. Every register is reset by
``rst_n``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 0000
     - ``ID``
     - RO
     - 454D5401
   * - 0001
     - ``CONFIG``
     - RO
     - [7:0] banks (8), [15:8] ways (4), [31:16] buckets (256)
   * - 0010
     - ``KEY0``
     - RW
     - key[31:0]
   * - 0011
     - ``KEY1``
     - RW
     - key[63:32]
   * - 0012
     - ``KEY2``
     - RW
     - key[95:64]
   * - 0013
     - ``KEY3``
     - RW
     - [7:0] key[103:96], other bits read 0
   * - 0014
     - ``DATA``
     - RW
     - [15:0] action, [23:16] check bits for ``KEY_RAW``, other bits read 0
   * - 0015
     - ``ROW0``
     - RW
     - digest row [31:0] for ``ROW_RAW``
   * - 0016
     - ``ROW1``
     - RW
     - digest row [63:32] for ``ROW_RAW``
   * - 0018
     - ``CMD``
     - RW
     - write starts a command: [3:0] opcode, [6:4] bank, [15:8] bucket, [17:16] way
   * - 0019
     - ``CMD_STATUS``
     - RO
     - [0] busy, [1] refused, [2] collision
   * - 0020 to 0023
     - ``RES0`` to ``RES3``
     - RO
     - command result, below
   * - 0024
     - ``RES4``
     - RO
     - command result, below
   * - 0030
     - ``LOOKUPS``
     - RO
     - requests accepted
   * - 0031
     - ``HITS``
     - RO
     - results with a hit
   * - 0032
     - ``PARITY_ERRORS``
     - RO
     - bank lookups that found a digest parity error
   * - 0033
     - ``REPAIRS``
     - RO
     - repairs queued
   * - 0034
     - ``DROPPED_REPAIRS``
     - RO
     - repair requests dropped because the bank had one queued
   * - 0035
     - ``CORRECTED``
     - RO
     - bank lookups that read a corrected word
   * - 0036
     - ``UNCORRECTABLE``
     - RO
     - bank lookups that read an uncorrectable word
   * - 0037
     - ``RATE_VIOLATIONS``
     - RO
     - cycles ending a run of 16 requests
   * - 0038
     - ``COUNTER_CLEAR``
     - WO
     - a write clears all counters
   * - 0040
     - ``LOG_STATUS``
     - RO
     - [4:0] entries held (0 to 16), [31:16] entries lost
   * - 0041
     - ``LOG_DATA``
     - RO
     - oldest entry, removed by the read, below

The counters are 32 bits and stop at FFFFFFFF. A bank lookup counts once per bank,
so a lookup that finds parity errors in two banks adds 2 to ``PARITY_ERRORS``.
``COUNTER_CLEAR`` clears the registers at 0030 to 0037 and leaves the log alone.
A lookup presented in cycle *n* is counted by cycle *n* + 11, and a register access
takes effect in the main clock domain between the rise of ``reg_req`` and the rise
of ``reg_ack``. Lookups whose counting spans the clear may be counted before or
after it. ``CONFIG`` gives the built number of ways, 4.
``CMD`` reads back the fields of the last accepted command. Every register reads 0
in its unused bits.

Commands
~~~~~~~~

A write to ``CMD`` starts a command when ``CMD_STATUS.busy`` is 0, sets ``busy``
and clears ``refused`` and ``collision``. A write to ``CMD`` while ``busy`` is 1 is
ignored and sets ``collision``. ``busy`` falls when the command is complete, and a
register transfer never waits for it. It falls within 32 maintenance slots of the
``CMD`` write for ``INSERT``, ``DELETE`` and ``REBUILD``, 21 for ``READ`` and 3 for
the other commands. An unused opcode completes at once and changes nothing. A
write to ``CMD`` while ``busy`` is 0 is accepted even for an unused opcode or a
refused ``INSERT``: ``CMD`` reads back its
fields and ``collision`` is cleared.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - Action
   * - 1
     - ``INSERT``
     - Writes key ``KEY0`` to ``KEY3`` with ``DATA.action`` and its check bits into
       the way, then rebuilds the bucket's digest row. The zero key is refused:
       nothing changes and ``refused`` is set.
   * - 2
     - ``DELETE``
     - Writes the zero word into the way, then rebuilds the row.
   * - 3
     - ``KEY_RAW``
     - Writes the word {``DATA.check``, key, ``DATA.action``} into the way as given,
       with no rebuild.
   * - 4
     - ``ROW_RAW``
     - Writes {``ROW1``, ``ROW0``} into the digest row as given, with no rebuild.
   * - 5
     - ``READ``
     - Reads the way: ``RES0`` to ``RES3`` get the stored word [127:0] (``RES0``
       bits 31:0), ``RES4`` gets [15:0] the way's stored digest and [17:16] the
       decode status (0 clean, 1 corrected, 2 uncorrectable).
   * - 6
     - ``HASH``
     - Hashes ``KEY0`` to ``KEY3``: ``RES0`` gets the indexes of banks 3 to 0 (bank
       0 in [7:0]), ``RES1`` those of banks 7 to 4, ``RES2`` [13:0] the
       fingerprint. Bank, bucket and way are not used.
   * - 7
     - ``REBUILD``
     - Rebuilds the bucket's digest row from its key words.

A command takes ``KEY0`` to ``KEY3``, ``DATA``, ``ROW0`` and ``ROW1`` as they stand
when it starts. ``HASH`` gives the fingerprint after the wildcard mapping and sets
``RES3`` and ``RES4`` to 0. Commands other than ``READ`` and ``HASH`` leave the result
registers as they are.

``INSERT`` and ``DELETE`` write the way that software names. The table does not
check for an existing copy of the key.

Error log
~~~~~~~~~

The log holds up to 16 entries. Reading ``LOG_DATA`` returns the oldest entry and
removes it. An entry that arrives while the log is full is lost and counted in
``LOG_STATUS`` [31:16], which stops at FFFF.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - 1 if an entry was read, 0 if the log was empty
   * - 14:12
     - bank
   * - 11:4
     - bucket
   * - 3:2
     - way (0 for a parity error)
   * - 1:0
     - kind: 1 corrected, 2 uncorrectable, 3 parity

Entries are made as follows:

- A lookup that finds a digest parity error logs a parity entry.
- A lookup that reads a corrected word, with no parity error in its row, logs a
  corrected entry for the lowest such way. A word with a lasting single-bit error
  is logged on every lookup that reads it, until it is rewritten.
- A rebuild that finds an uncorrectable word whose stored digest is not FFFF logs
  an uncorrectable entry. The rebuild then writes FFFF, so each uncorrectable word
  is logged once, and again only if its FFFF digest is itself damaged. When one
  rebuild finds several such words, the entry of the lowest way comes first and
  the others arrive while it is held.

Each bank holds one entry until the top collects it. The top reads the banks in
turn, one bank in each maintenance slot that no command step uses. A bank entry
that arrives
while one is held is lost and counted with the log's lost entries, so the log is
a sample when errors are frequent. When several banks hold an entry, the order in
which they enter the log is free.

Repairs
~~~~~~~

A lookup requests a repair of its bucket when it finds a digest parity error, or
an uncorrectable word in a way whose digest is not FFFF. Each bank holds one
repair, from its request until its row is written. A request while one is held is
dropped and counted in ``DROPPED_REPAIRS``, since the next lookup of that row finds
the error again. A lookup's request is taken 4 cycles after its slot, so a lookup
that read the row in the 3 slots before the held repair wrote it is queued as a
new repair. A repair can read its row from the slot after its request is taken.
A repair is a rebuild of the row, and it is done in maintenance slots after any
pending register command. A repair's row is written within 18
maintenance slots after its lookup.

Register transfers
------------------

The register port uses a four-phase handshake on ``clk_reg``:

1. The master asserts ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``,
   and holds them stable until ``reg_ack`` rises.
2. The table asserts ``reg_ack``. On a read ``reg_rdata`` is valid from the cycle
   in which ``reg_ack`` rises.
3. The master deasserts ``reg_req``.
4. The table deasserts ``reg_ack``. The master may assert ``reg_req`` again in the
   next cycle.

``reg_rdata`` keeps its value until the next acknowledge, and is 0 after a write.
``reg_ack`` rises at most 6 ``clk_reg`` cycles after ``reg_req`` while the main clock
domain is out of reset, and a whole transfer takes about 10. A transfer never
waits for the table.

Ordering
--------

- Lookup against ``INSERT`` of the same bucket: the new entry is seen by every
  lookup presented after a register read that returns ``CMD_STATUS.busy`` = 0.
  Earlier lookups of that key may miss. No lookup returns a wrong action.
- Lookup against ``DELETE``: every lookup presented after the read of
  ``busy`` = 0 misses. Earlier lookups may return the old action or miss.
- Lookup against a repair: a row with a parity error is read in all ways, so
  lookups return the right result before and after the repair.
- Register command against a repair in the same bank: a pending command goes
  ahead of a queued repair, and a repair that has read its row finishes first.
  For ``INSERT``, ``DELETE`` and ``REBUILD`` the table is the same either way. For
  ``KEY_RAW`` or ``ROW_RAW`` into the bucket of a queued repair the order is free.
- A command while another is busy: ignored, ``collision`` is set.
- Log full: the entry is lost and counted.

Resets
------

Main reset
~~~~~~~~~~

``rst_n`` must be held low for at least 16 ``clk`` cycles with ``clk`` running. The
registers, counters, log and pending commands are cleared. In the 256 cycles after
the reset reaches the banks, every bank writes the zero word into every key word and
zero into every digest row, so the table is empty after every main reset, whatever
the SRAMs held before.

- Count the first ``clk`` cycle in which ``rst_n`` is sampled high by its
  synchronizer as cycle 0. An edge of ``rst_n`` within the setup and hold window of
  ``clk`` may move cycle 0 by one.
  Requests presented while ``rst_n`` is low are discarded whole, with no result.
  Requests in cycles 0 to 299 are discarded in the same way. Every request from
  cycle 300 on gets its result.
- A table command written in cycles 0 to 299 waits, with ``busy`` set, until the
  banks have finished the clearing sweep.
- Counting the first cycle in which ``rst_n`` is sampled low as cycle 0, a request
  presented in cycles -12 to -1 may get no result. A result that is presented is
  correct for the table before the reset.
- ``lkp_rsp_valid`` and the result outputs are 0 from the third ``clk`` cycle after
  ``rst_n`` is sampled low. Before that, at power-up, they are undefined.
- ``RATE_VIOLATIONS`` counts accepted requests only, and its run of requests starts
  again after a main reset.
- A register transfer is not acknowledged while the main clock domain is in reset.
  It completes after the reset, against the reset registers. A read whose
  acknowledge has been given keeps its data, since ``rst_n`` never changes read
  data that the register side may be capturing. A transfer that the main clock
  domain finished before ``rst_n`` fell may still be acknowledged in the first 5
  ``clk_reg`` cycles of the reset.

Register port reset
~~~~~~~~~~~~~~~~~~~

``rst_reg_n`` must be held low for at least 4 ``clk_reg`` cycles, and the master
must hold ``reg_req`` low while ``rst_reg_n`` is low. It passes through a
two-flop synchronizer, so from the third ``clk_reg`` cycle after it is sampled low,
``reg_ack`` and ``reg_rdata`` are 0. A request first presented after ``rst_reg_n``
falls is ignored. A transfer in flight when it falls, or presented in the cycle in
which it falls, is either done whole in the main clock domain or not at all. It is
acknowledged only if the acknowledge reaches the register side before the reset
acts, in the first 2 cycles. A transfer may start in the first cycle after
``rst_reg_n`` rises.

A read of ``LOG_DATA`` that took an entry and is not acknowledged counts the entry
in ``LOG_STATUS`` [31:16]. The main clock domain counts it when it sees
``rst_reg_n`` low while its side of the acknowledge is still up, so a read
acknowledged within 2 ``clk_reg`` cycles of the fall of ``rst_reg_n`` may return
its entry and count it as well.

- While ``rst_reg_n`` is low, as seen by a two-flop synchronizer in the main clock
  domain, the main clock domain starts no transfer. So at power-up, with both resets
  asserted together and ``rst_n`` released first, a request flop of the register
  side that has not yet been reset never reaches the registers.

Both resets may be asserted in any order and together.

Bank partition
--------------

The top drives every bank with one command each cycle and takes one result from
each bank. Both are registered at the bank's pins. A result leaves the bank 6
cycles after its command is registered there.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Main clock
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low, from the top's reset pipeline
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, also the clock gates' test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - Chains
   * - ``cmd_op``
     - in
     - 3
     - Operation, the same for all banks
   * - ``cmd_sel``
     - in
     - 1
     - This bank is the target of a maintenance operation
   * - ``cmd_index``
     - in
     - 8
     - Bucket, this bank's own
   * - ``cmd_fp``
     - in
     - 14
     - Fingerprint, or fields of a maintenance operation
   * - ``cmd_key``
     - in
     - 104
     - Key, or write data
   * - ``cmd_aux``
     - in
     - 16
     - Action for a key write
   * - ``rsp_hit``
     - out
     - 1
     - Hit, or a beat of returned data
   * - ``rsp_data``
     - out
     - 16
     - Action, 0 on a miss, or beat data
   * - ``st_parity``
     - out
     - 1
     - The lookup found a digest parity error
   * - ``st_corrected``
     - out
     - 1
     - The lookup read a corrected word
   * - ``st_uncorrectable``
     - out
     - 1
     - The lookup read an uncorrectable word
   * - ``st_repair``
     - out
     - 1
     - The lookup queued a repair
   * - ``st_dropped``
     - out
     - 1
     - The lookup dropped a repair request

.. list-table::
   :header-rows: 1

   * - ``cmd_op``
     - Name
     - Target
     - Fields
   * - 0
     - ``IDLE``
     - none
     - free slot
   * - 1
     - ``LOOKUP``
     - all banks
     - ``cmd_index``, ``cmd_fp``, ``cmd_key``
   * - 2
     - ``KEY_WRITE``
     - ``cmd_sel``
     - word {``cmd_fp[7:0]``, ``cmd_key``, ``cmd_aux``}, way ``cmd_fp[9:8]``,
       rebuild afterwards if ``cmd_fp[10]``
   * - 3
     - ``ROW_WRITE``
     - ``cmd_sel``
     - digest row ``cmd_key[63:0]``
   * - 4
     - ``ENTRY_READ``
     - ``cmd_sel``
     - way ``cmd_fp[9:8]``: the bank keeps the word, its decode status and the
       way's digest for the beats
   * - 5
     - ``BEAT``
     - ``cmd_sel``
     - beat ``cmd_fp[3:0]``, returned with ``rsp_hit`` = 1
   * - 6
     - ``REBUILD``
     - ``cmd_sel``
     - rebuild the bucket
   * - 7
     - none
     - none
     - as ``IDLE``

The bucket of a maintenance operation is ``cmd_index``. A bank that is not the
target treats the cycle as a free slot. The bank uses free slots, and the slots of
its own beats, for its rebuilds. A waiting rebuild reads its row in the first free
slot in which no other rebuild is under way, a command rebuild first, and writes
it in the first free slot at least 5 cycles after the read.

.. list-table::
   :header-rows: 1

   * - Beat
     - ``rsp_data``
   * - 0 to 7
     - bits 16i+15 to 16i of the word kept by ``ENTRY_READ``
   * - 8
     - the way's digest kept by ``ENTRY_READ``
   * - 9
     - [1:0] its decode status
   * - 14
     - [0] busy: a rebuild started by ``KEY_WRITE`` or ``REBUILD`` is not yet written
   * - 15
     - the held log entry {lost[3:0], kind[1:0], bucket[7:0], way[1:0]}, kind 0 if
       none. The beat clears the entry and the lost count (which stops at 15).
   * - others
     - 0

Beats 0 to 7 return the word as stored, before correction, and beats 0 to 9 read 0
until the first ``ENTRY_READ`` after a main reset. A beat returns the state after
every operation of earlier slots and before any operation of its own or a later
slot. A rebuild's row write belongs to the slot that carried it, and its log entry
to the slot of its read. When no entry is held, beat 15 returns 0. In a cycle
without a lookup or a beat a bank returns all zeros, and the status bits are 0
except in a lookup's result.

The free slots of a bank are ``IDLE``, op 7, any op other than ``LOOKUP`` with
``cmd_sel`` = 0, and its own ``BEAT``. The top starts a command rebuild
(``KEY_WRITE`` with rebuild, or ``REBUILD``) only when beat 14 reads 0. A
``ROW_WRITE`` to a row whose rebuild is in progress may be overwritten by that
rebuild.

The bank registers its ``rst_n`` at its pin. When that register releases, the bank
clears one row a cycle for 256 cycles. Counting the edge at which the pin register
first takes ``rst_n`` high as edge 0, commands registered at edges 1 to 256 are
ignored, and every command from edge 257 is accepted. From the edge after the pin
register takes ``rst_n`` low the bank returns all zeros, and the results of
commands still in its pipeline are lost.
