Bank testbench at the bank's own pins
=====================================

The bank is hardened once and placed eight times, and until now it was only
simulated inside the top. The top gates every bank output by its own valid and
beat flags, so two bank mutants survived in the sign-off runs of
bank_signoff_3 and release_1. Both set a bank output while the bank is held by reset and its
clearing sweep: ``beat_s2`` set while held (``rtl/emt_bank.sv`` line 134) and
``st_dropped`` set while held (``rtl/emt_bank_result.sv`` line 42). The rule of
the interface note (Almonte-EMT interface, Bank partition) that a bank returns
all zeros in a cycle without a lookup or a beat had no check where it applies.

We added ``tb/emt_bank_tb.sv``, a testbench with ``emt_bank`` itself as
``dut``, written from that section and the table encoding. It uses the code
functions and the table model of ``tb/emt_ref.sv`` for bank 0 and gives the
sign-off command an ``[[extra_bench]]`` in ``signoff/emt_bank.toml`` and
``signoff/emt_bank_943.toml``. The command counts an extra bench for mutants
and coverage, not in its bench check and not at a release.

Checks
------

A command presented in cycle *n* has its result at the pins in cycle *n* + 7
(registered at the pins, then 6 cycles). Every cycle is judged at that offset
from the first reset on:

- Every cycle without a lookup or a beat gives all outputs 0. This includes
  every cycle in reset and in the clearing sweep, whatever command is presented
  there.
- Counting the first cycle with ``rst_n`` high at the pin as cycle 0, every
  command in cycles 0 to 256 is ignored. A beat in cycle 257 (the 258th cycle)
  must answer. A write accepted in the sweep could show later as a wrong
  lookup or entry read.
- A lookup gives hit, action (0 on a miss) and the five status bits of the
  reference model. The words written include corrected, uncorrectable, empty
  and arbitrary ones, and the rows hold matching, empty, invalid, wildcard and
  foreign digests, all with good parity. A lookup that would queue a repair is
  not presented in random traffic.
- A beat gives ``rsp_hit`` 1, status 0 and the data of the beat table: beats 0
  to 9 from the last ``ENTRY_READ`` (0 before the first one after a reset), 14
  the command rebuild's busy bit and 15 the held log entry with its lost count,
  which the beat clears. Each reset is followed by all 16 beats in random order.
- Beat 14 must read 1 until two free slots have passed after a command rebuild.
  After that either value is accepted, and a 0 makes the model write the
  rebuilt row. Beat 14 reads 0 while only a repair is queued.
- Directed repairs (``+test=repair``): lookups back to back, with no free slot,
  of a row with a parity error, a row with an uncorrectable word under a
  matching digest, a row with a corrected word and a clean row. The first
  lookup queues the repair, and every later one that finds an error gives
  ``st_dropped``. The parity entry is held and every later entry is counted
  as lost, up to 15. After 128 idle cycles the row is taken as repaired. The uncorrectable word then queues
  its own repair, which writes FFFF and logs one uncorrectable entry. One round
  in six asserts ``rst_n`` while the repair is queued, and the next parity
  lookup must queue a new one.
- ``rst_n`` is asserted in mid-traffic for 16 cycles (half the resets), 16 to
  56 cycles or 200 cycles, and about a third of the sweeps are cut by another
  reset of 16 to 20 cycles. A result in flight when ``rst_n`` falls must be
  either the expected result or all zeros.

The bank states slot order for beats only, so the testbench keeps a lookup
and a write of the same bucket more than 8 cycles apart. It does not present a
command rebuild that would log an uncorrectable entry, because the entry
arrives in an unknown slot. Fields that an operation does not use are
random. ``scan_en`` and ``scan_in`` are held at 0, and ``scan_out`` is not
judged.

Runs
----

Each run takes at most 0.14 s of Verilator time. Three of the five runs start
from random register and memory contents (``+verilator+rand+reset+2``). The bank
is first driven with random commands and no reset for up to 20 cycles, and the
outputs are judged from the first reset on. The figures are from the mutant
check's runs without a mutant at 980 ps, and the run at 943 ps gave the same
counts.

.. list-table::
   :header-rows: 1

   * - Plusargs
     - Resets
     - Zero cycles (held)
     - Lookups (hits)
     - Beats
     - Repairs, dropped
   * - ``+test=zeros +seed=1``
     - 8
     - 6,251 (1,880)
     - 9,132 (1,550)
     - 2,644
     - 0, 0
   * - ``+test=zeros +seed=2``, random start
     - 7
     - 5,319 (1,793)
     - 7,159 (1,013)
     - 2,106
     - 0, 0
   * - ``+test=zeros +seed=3``, random start
     - 8
     - 6,656 (2,288)
     - 9,149 (1,406)
     - 2,666
     - 0, 0
   * - ``+test=repair +seed=4``
     - 2
     - 2,727 (546)
     - 1,172 (293)
     - 336
     - 11, 51
   * - ``+test=repair +seed=5``, random start
     - 2
     - 2,757 (546)
     - 1,072 (239)
     - 374
     - 11, 27

Mutants
-------

Both configurations were run as ``signoff run signoff/emt_bank.toml --only
design,bench,mutants -j 4`` and the same for ``emt_bank_943``. The runs before
the change used the same commit without the extra bench.

::

    PASS  mutants      2 of 2 items passed, 202 s
            note: all: 96.7% by the design's own bench alone, which is what binds at a release
            note: control: 95.0% by the design's own bench alone, which is what binds at a release

.. list-table::
   :header-rows: 1

   * - Configuration
     - All, before
     - Control, before
     - All, after
     - Control, after
   * - emt_bank (980 ps)
     - 29 of 30
     - 19 of 20
     - 30 of 30
     - 20 of 20
   * - emt_bank_943
     - 29 of 30
     - 19 of 20
     - 30 of 30
     - 20 of 20

The bank testbench caught mutant 25 (``beat_s2``) in both draws. It also
caught the ``st_dropped`` mutant, which is numbered 103 at 943 ps and 105 in
the 980 ps draw with the extra bench. No mutant survives. Mutant 21
(``lookup_s4`` set while held) was proved equivalent, and mutant 9 (a clock
gate's test enable) was set aside by the command's rule for scan mode. Both
were the same before the change.

The design and bench checks passed at both configurations. The bench check
still runs only the top's twelve runs. It took 77 s at 980 ps and 70 s at
943 ps, against 34 s and 39 s before, because its runs wait for a job while
the mutant check builds the second testbench. The runs themselves took about
11 s of simulation. A coverage run
at 980 ps with both testbenches gave 98.8% of lines and 100% of branches, the
same as the top's testbench alone.

Seen to fail
------------

We copied the RTL to a scratch folder and set ``beat_s2`` to 1 while held,
which is the change of mutant 25. The testbench was built against the copy by
hand with Verilator and run with every plusargs entry at both periods. Every
run failed. Each reset gives one cycle of ``rsp_hit`` at 1::

    ERROR cycle 337: outputs 200000, not zero, for op 4 in reset or sweep presented in cycle 330
    ERROR cycle 4270: outputs 200000, not zero, for op 3 in reset or sweep presented in cycle 4263
    BENCH FAIL 6 errors, first: outputs 200000, not zero, for op 4 in reset or sweep presented in cycle 330

Not checked
-----------

- The time that a repair or a command rebuild takes. The specification gives
  no bound, so the testbench waits 128 idle cycles for a repair and polls beat
  14 for a command rebuild.
- A lookup within 8 cycles of a write to its bucket, and entry reads of a
  bucket while its rebuild is pending.
- ``rsp_data`` of a lookup miss is taken as 0, as at the top's result. The
  bank partition table names only the action.
- Gate-level runs of the new testbench. Gatesim was not run, and the command
  does not say whether it runs an extra bench.
