Almonte-EMT design review
=========================

The plan was reviewed against the owner's requirements before design work began,
by reading and arithmetic: concrete cases were worked through it in ordinary
operation, at its limits, under errors and mode changes, and through its
budgets. Every finding below has a failing case, and the plan was changed for
each one that has a fix. DR-1 to DR-11 come from that review. DR-12 to DR-16
were found later, DR-12 to DR-15 by reading the plan again and DR-16 by the
four-state run. DR-17 to DR-21 come from a reading of the release 1.0 hand-off
(the ECO script, the hand-off views, the testbench and the flow scripts),
and DR-22 from a measurement of the rounds of release 1.1.

The last column names the tests and runs that cover each case. Bench tests are
named by their ``+test`` argument; the sign-off command's bench check runs every
one of them on the RTL, and its gatesim check runs every one on the
synthesized and the final netlists from three random starts and from all ones,
so each passing sign-off run of the top in runs/ has passed them all. Model tests are the pytest tests of the reference model (``make
model-test``, run by CI). The project's own checks are make targets (README,
Own checks).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix, or why none
     - Test or run
   * - DR-1
     - Reset cleared only the registers. From random SRAM contents about half the
       digests fail parity, so the first lookups read every way, report errors and
       fill the repair queue. Gate-level runs start from random memories and fail.
     - high
     - After every main reset each bank writes the zero word and a zero row into
       all 256 rows, one a cycle, from a row counter that the reset sets to 0.
       Requests are served from cycle 300 after ``rst_n`` rises.
     - ``+test=reset_main`` and ``+test=reset_both``: ``rst_n`` at exactly 16
       cycles, lookups scheduled from cycle 0 to 305 after the rise, every one
       from cycle 300 a clean miss. ``make fourstate``: the netlists from a
       time-zero reset with the SRAM models starting unknown, no unknown result.
       The sign-off command's gatesim check: every bench test on the synthesized
       and the final netlists from three random starts and from all ones, which
       fill the SRAM models too
   * - DR-2
     - A ready output fell in the reserved slot too late for the match stage at a
       45% output budget, so requests in that slot were lost with their tags. The
       owner's interface has no ready.
     - high
     - No ready. Every cycle without a request is a maintenance slot, the match
       stage keeps to 15 requests in 16 cycles, and a window of 16 busy cycles
       is counted while maintenance waits.
     - ``+test=workload`` at 15 in 16 with inserts, deletes and repairs
       (``FIGURE lookups_per_16_cycles`` at least 15, the sign-off goal
       ``bench_lookups_per_16_cycles``). ``+test=rate`` at 16 in 16 loses no
       lookup and counts the violations
   * - DR-3
     - The command register was gated on a valid op, so an idle cycle kept
       ``op = lookup``. A row with a parity error then raised a repair and a log
       entry every cycle, and the gated reset never acted.
     - medium
     - Op and valid bits are on ungated flops with synchronous reset. Only the
       payload is gated, and it is qualified by its op.
     - ``+test=errors``, section DR-3: a lookup of a planted parity error
       followed by idle cycles (one count, one log entry). ``make fourstate``
   * - DR-4
     - A request sampled at edge 0 with its result launched at edge 11 is 12
       cycles at the ports, not 11, so one more stage would have reached the
       bound of 13.
     - medium
     - Latency is counted at the ports. The merge chain ends in the result
       register, which gives 10 cycles.
     - ``FIGURE latency_cycles`` of ``+test=workload`` (10), held to 13 or fewer
       by the sign-off goal. Model test ``test_latency_and_tags``
   * - DR-5
     - Way 1 holds a key with a double error. An insert into way 3 or a parity
       repair rebuilt the row from the damaged word and marked it valid, so
       lookups of that key then missed without error and nothing was logged.
     - high
     - A rebuild writes FFFF (valid, wildcard) for an uncorrectable word, so
       every lookup of the row reads it and reports the error. An uncorrectable
       way never hits, and the rebuild that first writes FFFF logs it.
     - ``+test=errors``, sections DR-5: a double error rebuilt by an insert into
       another way, by a parity repair and by the rebuild command, then repeated
       lookups (error each time, one log entry). Model tests
       ``test_uncorrectable_word_gets_the_wildcard``,
       ``test_rebuild_logs_only_words_not_yet_marked``
   * - DR-6
     - A parity error enables every way. A lookup of the zero key then decoded a
       deleted way's zero word cleanly and hit with action 0.
     - high
     - A way hits only if its corrected key is not zero. The zero key is
       refused by ``INSERT``.
     - ``+test=errors``, section DR-6: a zero-key lookup with a parity error in
       its bucket, in every bank at once and bank by bank. Model tests
       ``test_zero_key_is_refused``, ``test_zero_key_misses_under_a_parity_error``
   * - DR-7
     - The ``clk`` side raised ack with read data, then the synchronized
       ``rst_n`` cleared ack and read data before the register side captured
       them, so ``reg_rdata`` returned 0 or a mix.
     - high
     - The bridge's ``clk``-side request synchronizer and read-data register are
       outside ``rst_n``, and ``rst_n`` clears the ack only once the synchronized
       request is low.
     - ``+test=reset_read`` and ``+test=reset_write``: ``rst_n`` falls in each
       ``clk`` cycle from the request to after the register side has taken the
       acknowledge, for a read and for a write
   * - DR-8
     - ``rst_n`` came between an insert's key write and its row rebuild. The key
       stayed stored under an invalid digest, so lookups missed and an entry
       read showed it present.
     - medium
     - The clearing sweep of DR-1 empties the table on every main reset, and
       the interface note states that outcome.
     - ``+test=reset_main``, section DR-8: ``rst_n`` asserted in each cycle
       from the key write to the row write, then lookups and entry reads that
       find the table empty. Model test ``test_main_reset_empties_the_table``
   * - DR-9
     - An entry read waited about 200 cycles behind repairs. ``rst_reg_n`` dropped
       the request, the next transfer raised it again before the ``clk`` side had
       seen it fall, and the old read's ack completed a write that was never done.
     - medium
     - No transfer waits for a bank (commands are started by a write and
       polled). The ``clk`` side never acknowledges a request that fell before it
       was answered. A register command goes ahead of a queued repair.
     - ``+test=reset_reg``: ``rst_reg_n`` at 4 cycles in each ``clk_reg`` cycle
       of a transfer, then a transfer in the first cycle after it (right data,
       one write done)
   * - DR-10
     - The spine is a channel between partitions and is limited to 12 um. The
       command bus, one result bus per bank and the scan wires needed 417 of its
       437 tracks before power and repeaters, so the plan had widened it to 24 um.
     - high
     - The spine is 12 um. Results merge along it in four column cells with five
       status bits per bank, and scan wires cross it on M7. The command and result
       buses take 267 of the 437 tracks (61%).
     - The top's global route with no overflow in the spine (top_place_4 and
       the global-route stage of every later top run). ``make
       floorplan-check-top`` (channels at most 12 um; spine 11.88 um, columns
       11.83 um), with a bad case in ``make check-cases``
   * - DR-11
     - 40 + 4 x 109 + 3 x 12 + 27 = 539 um by 2 x 163 + 12 = 338 um is 1.6:1,
       not the owner's 2:1.
     - medium
     - Fix reversed at RTL freeze. The outline is the chip's slot, so the top
       is 2:1 at the same height, 633.96 x 316.98 um, and the extra width went
       into the west strip with the top logic. The plan and the integration notes
       give the outline
     - ``make floorplan-check-top`` holds the aspect to 2.0 +-0.05 (2.000:1
       measured), and ``make check-cases`` sees it fail on a 1.59:1 outline.
       The sign-off goal on ``die_area_um2`` (at most 203,000 um2; 200,953
       measured). The README's table of targets
   * - DR-12
     - The released ``rst_n`` reaches the banks some cycles after the hash stage,
       so a lookup just after the rise reached a bank still in reset and was lost
       or returned a false miss.
     - medium
     - Requests in the first 300 cycles after ``rst_n`` rises are discarded whole,
       as the Resets section of the interface note states, which covers the reset
       pipeline and the clearing sweep. Every request from cycle 300 gets its
       result.
     - ``+test=reset_main`` and ``+test=reset_both``, with requests at cycles
       298 to 305 after the rise. Model test ``test_reset_windows``
   * - DR-13
     - ``INSERT`` writes the way that software names and does not check for a
       copy, so two ways of one bucket can hold the same key. The result was
       not defined.
     - low
     - The lowest-numbered way with a hit wins, as the bank order does between
       banks.
     - ``+test=random`` (the same key twice in one bucket, the lower way
       wins). Model test ``test_duplicate_keys_in_one_bucket``
   * - DR-14
     - ``lkp_rsp_error`` had no stated meaning. An uncorrectable word in a
       lower-priority bank could flag a correct hit, and one in a higher-priority
       bank could go unreported.
     - medium
     - Defined in the Lookup section of the interface note. It is 1 when an
       uncorrectable word was read in the winning bank or a bank of higher
       priority, or in any bank on a miss. Recovered errors never set it.
     - ``+test=errors``. Model test ``test_error_flag_follows_bank_priority``
   * - DR-15
     - The banks' status bits carry no bucket or way, so the top had nothing to
       fill the error log's bucket and way from.
     - medium
     - Each bank holds one log entry (kind, bucket, way and a lost count), and the
       top collects it with a beat. An entry that arrives while one is held is
       lost and counted.
     - ``+test=errors``, log entries checked for bank, bucket and way. Model
       tests ``test_bank_holds_one_log_entry``, ``test_log_overflow``
   * - DR-16
     - At power-up the main clock domain leaves its reset after 16 ``clk`` cycles,
       while the register side's request flop may still hold any value until its
       own reset acts, up to three ``clk_reg`` cycles after ``rst_reg_n`` falls.
       The bridge could take that value as a request and write a register after the
       main reset had cleared it. Found by the four-state run of the netlists from
       a time-zero reset (unknown results from about cycle 310 after ``rst_n``).
     - high
     - The main clock domain synchronizes ``rst_reg_n`` itself and the bridge starts
       no transfer while it is low. By the time it is seen high, the port's reset
       has held the request low and the request's synchronizer shows it.
     - ``make fourstate``: the netlists from a time-zero reset of both domains,
       no unknown lookup or register output

   * - DR-17
     - The ECO rounds destroyed the wire of every signal net and routed the level
       again once any cell changed. Of the bank's 12,337 nets 7,208 came out
       with other wires, 229 of its 317 clock nets among them, so the 943 ps
       revision's metal was a new route and paths that the round never touched
       could move.
     - high
     - A round gives new guides only to the nets whose pins changed (the global
       router's incremental mode) and keeps every routed net through the
       detailed router's first iterations. The clock nets' wires are copied
       before the route and put back after it. A net whose base wire crosses a
       new cell's pins may be moved off them.
     - ``make eco-wires`` (own-checks-eco) on both rounds, with its bad cases in
       ``make check-cases``. Runs bank_eco_2 and top_eco_4, and the release
       build release_2
   * - DR-18
     - The hand-off models held one clock-to-output arc an output and no derate.
       Against the block's own timing they were optimistic by up to 143.4 ps for
       early outputs (``lkp_rsp_tag[0]`` at SS) and 39.1 ps for input hold.
     - high
     - A max and a min library for each mode and corner, with the block's 5%
       derates inside the arcs and each input's driven slew, read with
       ``read_liberty -max`` and ``-min`` (integration notes, Timing models and
       OCV).
     - ``make handoff`` compares every arc of the read-back pair with the block's
       timing within 0.5 ps, at both revisions in release_2. ``make
       handoff-model-bad`` and ``tests/test_handoff_model.py``
   * - DR-19
     - Sections of ``+test=errors`` expected a fixed error flag for a random key.
       Where the key's bucket held an uncorrectable word left by an earlier
       section, the run failed (``+seed=29`` at 0.98 ns and five other seeds of
       100).
     - medium
     - Those sections take keys whose buckets hold no uncorrectable word in the
       reference model, and DR-6 deletes such words from bucket 0 first.
     - ``make bench-seeds`` (CI, six seeds that failed before). Run
       bench_seeds_1, 100 seeds of both tests at both periods
   * - DR-20
     - The rule that a bank returns zeros in any cycle without a lookup or a beat
       had no check at a bank's own pins, and two bank mutants (``beat_s2``,
       ``st_dropped``) that break it while the bank is in reset survived.
       Mutant 21 (``lookup_s4`` while held) was listed nowhere.
     - medium
     - A bench of the bank alone checks the rule in every cycle, the reset and
       the clearing sweep included, as an extra bench of the bank's sign-off.
       Mutant 21 changes no output: while the bank is held every read flag is
       0, so the command's proof replaces it.
     - ``tb/emt_bank_tb.sv`` in the bank's sign-off runs. Run bank_bench_1
   * - DR-21
     - The flow scripts repeated code (closure's lock-place-unlock and marker
       count, two readers of the functional constraints, a leaf net fetched
       twice, routing layers set twice in the ECO round), and every top stage's
       signature held all of the top's settings, so a margin of one stage ran
       the top again from synthesis. The routes' layer limit was in no
       signature, and ``signoff/pending`` was not a sign-off input.
     - low
     - Shared procedures in ``flow/common/steps.tcl``, one signature of the
       settings that each stage reads, one pair of ECO margins a level, and the
       pending list among the sign-off inputs.
     - The base's final DEF and netlists of both levels byte-identical to
       release 1.0's after the change (run flow_refactor_1)
   * - DR-22
     - The ECO rounds route with the clock nets' double-spacing rule lifted,
       and the router's check after the round holds the new wires to the
       layers' own spacing only. In the rounds of release 1.1 two of the
       bank's re-routed nets and one of the top's ran beside a clock wire at
       one track pitch, half the rule's spacing, at four places (longest run
       0.636 um, beside ``clknet_0_stage5_clk`` on M4); in those of logfix_1
       one bank net does so at three places (longest run 0.325 um), and the
       top has none.
     - low
     - Open. The coupling is in the extracted parasitics that sign-off times,
       and every spacing is legal, but the rule's margin is lost there. Two
       trials failed: the rule on every changed net left shorts with leaf
       clock nets, and a second route of the two named nets under the rule
       cleared the spacing but moved an untouched net.
     - ``make eco-ndr-spacing`` (own-checks-eco, a measurement without a
       limit), its bad cases in ``make check-cases``. Runs ndr_spacing_1 and
       logfix_1

Three points of the plan were corrected without a finding:

- The SRAM's 218 ps and 50 ps are the raw Liberty values, which become 240 ps and
  55 ps with the 10% derate.
- The longest spine wire runs to the far pins of ``u_bank7``, about 490 um.
- Flops beside the SRAM pins need a row halo of about 1 um, since the channels
  between the SRAMs of a 109 um bank are about 5 um wide.
