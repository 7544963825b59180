# Almonte-EMT

Almonte-EMT is an 8,192-entry exact-match hash table for the match pipeline of a
switch ASIC, built in ASAP7. It answers a lookup of a 104-bit IPv4 five-tuple with
a hit flag and a 16-bit action index exactly 10 cycles after the request, at up to
15 lookups in every 16 cycles. The table is 8 banks of 256 buckets with 4 ways.
Each bank is a hardened partition (`emt_bank`, placed 8 times) with one 256x64
digest SRAM and four 256x128 key SRAMs under a (128,120) SEC-DED code. The top
level (`almonte_emt`) holds the hash unit, the merge chain, the register port in
its own clock domain, the counters and the error log. The base revision targets
980 ps, and the second revision 943 ps by timing ECO.

![routed top at 2:1](runs/almonte_emt_route.png)

## Status

**Release 1.2 is signed off at both revisions under the release bars** (git
tag `release-1.2` on commit 4539180, release build release_3, record
`runs/release_3.rst`, RTL of efb1102): one make from an empty build folder
gave SIGNOFF PASS at `emt_bank`, `almonte_emt`, `emt_bank_943` and
`almonte_emt_943`, each run comparing its figures with the records, every own
check passing on both revisions, and both hand-off trees built with the model
comparison passing at every port. Its final DEF files and netlists of both
levels and both revisions are byte-identical to those of run logfix_1
(`runs/logfix_1.rst`, files of fb5cac0), which made the records. Release 1.1
(tag `release-1.1` on eec277b, run release_2) holds the earlier RTL, and
release 1.0 stays under `release-1.0`. The commits after 4539180 change
documents and records only.

Release 1.2's changes since 1.1:

- The error log counts two kinds of entry that it used to lose (interface
  note, Error log and Register port reset). A read of `LOG_DATA` whose
  transfer `rst_reg_n` cuts after the read took its entry counts the entry as
  lost, and a rebuild that finds several newly uncorrectable ways counts the
  ways after the first as lost. The testbench's `reset_log_read` and
  `rebuild_log` tests fail on the RTL of release 1.1 and pass on efb1102, and
  the bank's own bench checks beat 15 after such a rebuild.
- Both levels were laid out again from that RTL, and both ECO rounds ran again
  on the new bases by make, so no ECO script or patch of release 1.1 fell out
  of use. Two flow changes came with it: the top's merge
  columns take the orientation of their row (the taller bank put the spine's
  middle on an MX row, and the grid stage failed on VDD), and a stage before
  the top's finish gives the clock gate and the two clock buffers of the log
  entry register that ends scan chain 32 the SLVT master, so that the port
  registers' clock spread is 45.5 ps against the 49 ps bar (55.4 ps without
  it).
- The Vt swaps of the top's clock Vt stage and of the ECO round share one
  procedure (`swap_vt`, commit 4539180); both rounds' files came out as
  before.
- The interface note was corrected where it was false or left the behaviour
  open (main reset, repairs, commands, counters, register transfers and the
  bank's reset counts).

Release 1.1's changes since 1.0, each found by a reading of the 1.0 hand-off (design review
DR-17 to DR-21):

- The ECO rounds keep the base's metal. A round used to route every signal
  net again once any cell changed (7,208 of the bank's 12,337 nets and 9,366
  of the top's 16,143 came out with other wires, clock nets among them). Now
  only the nets of changed cells are routed, and every clock net keeps the
  base's wires exactly: the bank kept 12,284 nets and the top 16,116
  (bank_eco_2, top_eco_4). `make eco-wires` checks it net by net.
- With the clock wires kept, the base tree's port skew (47.27 ps at SS) is
  over the limit at 943 ps (47.15 ps); the round of 1.0 met it only because it
  routed the clock nets again. The top's round now gives the two leaf buffers
  of the lookup tag registers' gated branch the RVT master, with the same pins
  and wires, listed under the ECO configuration's `[frozen]` except, and the
  port skew is 43.4 ps (top_eco_4).
- The hand-off timing models have early and late arcs. Each view is a max and
  a min library with the block's 5% derates inside the arcs, and `make
  handoff` compares every arc, read back in a wrapper, with the block's own
  timing within 0.5 ps. The old models were optimistic by up to 143.4 ps.
- The testbench passes for any seed. Sections of the errors test that expect
  a fixed error flag take keys clear of uncorrectable words (100 seeds of both
  tests at both periods pass, bench_seeds_1), and CI runs six seeds that
  failed before (`make bench-seeds`).
- A bench of the bank alone (`tb/emt_bank_tb.sv`, an extra bench of the
  bank's sign-off) checks the zero rule at the bank's pins in every cycle,
  reset and clearing sweep included. It catches the two bank mutants that the
  top's testbench cannot see (bank_bench_1).
- The flow scripts share their procedures, each stage's signature holds only
  the settings that it reads, the ECO margins are one pair a level, and
  `signoff/pending` is a sign-off input. Both levels' final DEF and netlists
  came out byte-identical to release 1.0's (flow_refactor_1).

The RTL is frozen at commit efb1102, the last RTL change (the error log's lost
count, with the failing tests `reset_log_read` and `rebuild_log`). Any later
RTL change needs a reason from a report, a review or a failing test, written in
its commit.

## Targets and measured results

Every figure below is from run logfix_1 (files of commit fb5cac0) unless the
row names another run; the release build release_3 (commit 4539180) made the
same final files and read the same sign-off figures, and passed the same own
checks. The sign-off figures are those of the command's own
report. Other runs' files: bank_bench_1 and bench_seeds_1 of bb56b67 with their
testbenches.

| Target | Specification | Base, 980 ps | ECO revision, 943 ps | Run |
|---|---|---|---|---|
| Sign-off, bank | SIGNOFF PASS | PASS, 29 checks under the release bars: setup +56.0 ps (SS), hold +2.8 ps (FF) | PASS, 30 checks under the release bars: setup +39.4 ps (SS), hold +4.6 ps (FF) | release_3 (logfix_1 the same, 28 and 29 checks without the record comparison) |
| Sign-off, top | SIGNOFF PASS | PASS, 30 checks under the release bars: setup +33.2 ps (SS), hold +11.7 ps (FF), clock skew 112.0 ps, port skew 45.5 ps | PASS, 31 checks under the release bars: setup +8.5 ps (SS), hold +12.2 ps (FF), clock skew 112.0 ps, port skew 39.4 ps (limit 47.15 ps) | release_3 (logfix_1 the same, 29 and 30 checks) |
| Cells changed by the ECO | at most 4% at each level | | bank 38 added (0.33%), top 4 Vt-swapped (0.02%) | logfix_1 (`make eco-count`) |
| Wires kept by the ECO | (1.1) the base's wires of every untouched net and every clock net | | bank 12,129 of 12,169 nets and 313 of 313 clock nets, top 16,604 of 16,614 and 252 of 252 | logfix_1 (`make eco-wires`) |
| Lookups per 16 cycles | at least 15 | 15 | 15 | logfix_1 (bench `+test=workload`) |
| Latency, request to result | at most 13 cycles | 10 | 10 | logfix_1 (bench `+test=workload`) |
| Flat timing across the hierarchy | slack 0 or more at every endpoint, both modes | 0 failing: setup +24.7 ps (SS), hold +2.8 ps (FF) between registers; inputs +26.0 ps, outputs +54.6 ps hold at FF | 0 failing: setup +0.1 ps (SS), hold +10.0 ps (FF) between registers; inputs +22.4 ps setup at SS, +26.1 ps hold at FF | logfix_1 (`make flat-timing`) |
| Scan shift through every chain | every chain flushes in order | bank 4 chains, 2,108 flops; top 36 chains, 18,610 flops; 0 misses | the same chains, 0 misses on the ECO netlists | logfix_1 (`make scan-shift`) |
| Four-state run after reset | 0 unknown samples | 0 unknown samples, 60 of 60 results | same netlists up to synthesis | logfix_1 (`make fourstate`) |
| SLVT share | at most 35% per level | bank 0.53%, top 16.95% (routed) | bank 0.53%, top 16.96% | logfix_1 (`make vt-mix`) |
| Static IR drop | 3% per rail (2.0% bank, 1.0% top) | bank 0.53% (3.74 mV), top 0.95% (6.62 mV) | bank 0.56% (3.90 mV), top 0.96% (6.70 mV) | logfix_1 |
| Die area | bank at most 15,300 um2, top at most 203,000 um2 | bank 15,184 um2, top 201,638 um2 | same outline | logfix_1 (goals) |
| Partition shape | 1.5:1 at 54% | 1.500:1, 54.44% placed | same | logfix_1 (`make floorplan-check-bank`) |
| Top shape | 2:1 | 2.000:1 (635.04 x 317.52 um), judged at 2.0 +-0.05 | same | logfix_1 (`make floorplan-check-top`) |
| Channels between partitions | at most 12 um | 11.72 um columns, 11.88 um spine | same | logfix_1 (`make floorplan-check-top`) |
| Keep-out at the north-east corner | 25 x 25 um, all layers | 25 x 25 um, M1 to M7 and placement | same | logfix_1 (floorplan check, hand-off LEF check) |
| Routing layers | M1-M6 bank, M1-M7 top | bank M6, top M7 | same | logfix_1 (sign-off routing, floorplan check) |
| Size | about 207,000 cells, 40 SRAMs (corrected in the plan to about 110,000) | 40 SRAMs; 11,600 cells a bank, 16,259 at the top, routed | 11,638 a bank, 16,259 at the top | logfix_1 |
| Mutants caught | 26 of 30, 14 of 20 | bank 30/30 and 20/20 with its own bench (29/30 and 19/20 by the top's testbench alone, which is what counts at a release), top 30/30 and 19/20 | bank the same, top 30/30 and 19/20 | logfix_1 |
| Coverage | 90% lines and branches | bank 98.8% / 100%, top 98.8% / 99.3% | the same | logfix_1 |
| Power (workload activity) | reported | bank 55.4 mW, top 450.9 mW with the eight banks | bank 56.1 mW, top 456.7 mW | logfix_1 |
| Hand-off models against the block | (1.1) no arc optimistic by more than 0.5 ps | every arc of 305 ports a view within tolerance: largest optimism 0.03 ps (late, `scan_out[28]` at SS), largest pessimism 9.8 ps (hold, `scan_in[5]`) | every arc within tolerance: largest optimism 0.02 ps (late, `scan_out[28]` at SS), largest pessimism 9.8 ps (hold, `scan_in[5]`) | logfix_1 (`make handoff`) |

The specification's cell ceiling of 24,000 a bank is twice the corrected planned
size of about 12,000. The first synthesis at the largest allowed size (`WAYS` =
4) gave 9,515 cells a bank and 10,657 at the top, because the bank's datapath
(four Hsiao decoders, four key compares and the rebuild's fingerprints) is
about half the logic that the owner's estimate of 24,000 a bank (207,000 in
all) assumed. The plan now gives about 12,000 a bank and about 110,000 in all,
and nothing was padded to reach the estimate.

## Own checks

`make own-checks` runs the project's checks of what the sign-off command does
not measure, on the base revision's databases and sign-off runs, and
`make own-checks-eco` runs them on the ECO revision at 943 ps with the count of
changed cells. Both are part of `make signoff`.

| Target | Checks | Seen to fail |
|---|---|---|
| `floorplan-check-bank`, `floorplan-check-top` | outline and aspect (the top at 2.0 +-0.05), utilization (placed base only), pins, SRAM order, halos, keep-out, scan chains | `make check-cases` (CI), a 1.59:1 top among them |
| `vt-mix` | SLVT share at most 35% at each level | `make check-cases` (CI) |
| `fourstate` | Icarus run of the netlists from a time-zero reset of both domains, no unknown lookup or register output | `make check-cases` (CI) |
| `scan-shift` | random stream through every chain of the final netlists, each scan output and every flop checked | `make scan-shift-bad` (a swapped pair and a short listing both fail) |
| `flat-timing` | both netlists with each copy's parasitics in sta, every endpoint (registers, SRAM pins, inputs, outputs) for setup and hold at SS and FF in both modes, port budgets from the top's own reference; insertion delay and skew shown | `make flat-timing-bad` (the same run at 700 ps must fail on negative slack) |
| `eco-count` | standard cells that the ECO round sized, swapped, added, removed or moved against the frozen database, at most 4% at each level | `make check-cases` (CI) |
| `eco-wires` | every clock net of the ECO revision with the base's wires exactly, and every other net too unless it is on a changed cell, its pins changed or its base wire crosses a changed cell | `make check-cases` (CI) |
| `eco-ndr-spacing` | a measurement without a limit: wires of the nets that an ECO round re-routed or added, closer to a clock wire than its rule's double spacing, with the base in full for comparison | `make check-cases` (CI), a pair at the default spacing with `--max-pairs 0`, an unparsed wiring word and a cut file |
| `bench-seeds` (CI) | the errors and workload tests with six more seeds at both periods | run bench_seeds_1, with the testbench of release 1.0 |
| model comparison (`make handoff`) | every arc of the hand-off models, read back in a wrapper, within 0.5 ps of the block's own timing | `make handoff-model-bad`, `tests/test_handoff_model.py` (CI) |

The constraints set no slew limit on clock paths, so there is no own clock-slew
check; sign-off's clocks check holds clock-pin slew at typical to 60 ps.

## Known weaknesses

- The base's fast-corner hold inside the bank is +2.8 ps in the bank's
  sign-off and in flat timing (logfix_1), against +4.8 ps in release 1.1.
  Flat timing reads it inside a bank no worse than alone this time, but the
  bank's flow keeps no margin for the 4 to 6 ps that a bank has lost there
  before.
- The ECO revision's setup is thin. The top's round met setup by 8.5 ps in
  its own timing, short of its 15 ps margin, the sign-off run reads +8.5 ps,
  and flat timing at 943 ps, with each bank's own parasitics, reads +0.1 ps
  between registers (logfix_1). It passes, but the banks' views are that
  much kinder than the banks on the worst paths.
- A read of `LOG_DATA` acknowledged within 2 `clk_reg` cycles of the fall of
  `rst_reg_n` may return its entry and also count it as lost, since the main
  clock domain counts every read whose acknowledge it still holds when it
  sees the reset (the testbench's `reset_log_read` sees this at 0.5 and 1.5
  cycles after the fall). The count can therefore be one high, never low.
- The ECO rounds rest on the detailed router's own behaviour: its first three
  iterations rip up no net that has wires. Where a new cell sits under a kept
  wire, the fourth iteration may move that wire, and 2 of the bank's nets
  were moved so (logfix_1). `make eco-wires` names each such net by the cell
  that its base wire crosses.
- The ECO route lifts the clock nets' double-spacing rule, because the router
  reads the tree's tapered pin connections as spacing faults under it, and
  its check after the round holds new wires to the layers' own spacing only.
  One of the bank's re-routed nets runs beside a clock wire at the layer's own
  spacing, half the rule's, at three places (longest run 0.325 um), and the
  top has none (logfix_1, DR-22). The clock wires themselves are put back
  exactly, sign-off times the extracted coupling and holds rule nets to the
  LEF's spacing only. Two trials of a fix on the rounds of release 1.1 failed
  (ndr_spacing_1).
- The router's own check reads 106 markers on the signed-off base of the bank
  and 140 on the top's (logfix_1), end-of-line keep-outs and spacing at its patches,
  which sign-off's DRC and routing checks pass. A round is held to the
  base's markers, not to none.
- The top's closure stage still routes every signal net again after its hold
  repair. It is a stage of the base flow, before sign-off, and its margin
  allows for the move.
- At a release the sign-off command counts the top's testbench alone, and
  the bank's mutants 24 (`beat_s2`, numbered 25 before the RTL of efb1102)
  and 103 (`st_dropped`) survive it (release_3), as do the
  top's mutant `st_uncorrectable` of `u_bank6`. Each changes a bank output only
  while the bank is held by reset or its sweep, which the top gates off. The
  bank's own bench catches both bank mutants in the runs that count it
  (bank_bench_1, and logfix_1's bank runs at both periods). An assertion of the zero rule on every bank instance's pins
  in the top's testbench held in the 24 RTL runs of `make bench-seeds`
  (2,792 to 8,120 bank cycles judged a run), but the sign-off command's design
  check refuses a bench that reaches inside the design (`bench/inside`, 72
  places), so it was not kept and the rule is checked at the bank's own
  bench only.
- Mutant 21 of the bank (`lookup_s4` while the bank is held) changes no
  output, and the command proves it so in 7 to 8 s of CPU against its 10 s
  limit. A rebuild of release 1.0 from a clean checkout of bb56b67 read 28 of
  30 at the bank at 980 ps with 21 among the survivors, so on a loaded
  machine the proof can run out of time. Our runs since then all read 29 of
  30 by the top's testbench, release_2 and logfix_1 at both bank
  configurations included.
- The hand-off models' checks are scalar at the SDC's driver slew, the output
  tables are compared at the SDC's 4 fF load only, and the clock tree path
  arcs of `write_timing_model` are left as written (without derate, and at
  `clk` with a minimum above the maximum). The early arcs of `scan_out[31:0]`
  pass through the bank's views, which hold a late arc only. The models were
  compared with the block in OpenSTA only.
- The top keeps its own scan stitcher: the common one cannot split chains by
  clock domain, numbers chains from 0 and ends them at the north edge. The
  stitcher picks chain ends by place and not by clock branch, so a chain can
  end on a register behind a clock gate, whose late clock counts in the port
  registers' spread. The top's flow names the three clock cells of the one
  such end of logfix_1 (`TOP_CLOCK_VT_SWAPS`, SLVT), so a new placement must be
  read again for it: the clock Vt stage stops on a name that is gone, but not
  on a new late chain end. Trial stitch_1 (`runs/stitch_1.rst`, local branch
  `stitch-trial`, not on main) takes every chain's first and last flop from
  the ungated tree and drops the clock Vt stage: the top signed off at both
  periods without the release bars (port skew 45.4 and 39.3 ps, setup
  +39.1 and +12.6 ps), with 181 router markers on its base against 140, but
  its ECO round failed `eco-wires`: the router moved one merge-column net
  that is on no changed cell and crosses none. It needs that mended and a
  release build of the top to reach main.
- A bank holds one log entry, and its lost-event count stops at 15 between
  collections.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench and the model's vectors |
| `model/` | Python reference model and vector generator |
| `constraints/` | SDC by level and mode (ps, fF) |
| `flow/` | Yosys and OpenROAD stage scripts, driven by make |
| `signoff/` | sign-off configuration by level and revision, locked limits, pending items |
| `eco/` | the ECO revision at 943 ps: repair round, constraints at 943 ps, make rules |
| `designs/` | the bank's design file, and both levels' design files at 943 ps |
| `scripts/` | the project's own checks (floorplan and scan rules, Vt mix, four-state run, scan shift, flat timing, the ECO's changed cells, kept wires and clock rule spacing) |
| `tests/` | model and design-file tests, the own checks' bad cases, the four-state and scan shift benches |
| `doc/` | plan, interface, integration notes, design review |
| `runs/` | table of runs and records of the runs that decided something |

## Tools

The project needs the installed `signoff` command, which is the project's
sign-off (only SIGNOFF PASS is signed off), Yosys with read_slang, OpenROAD and
OpenSTA (`sta`, for flat timing), Verilator, Icarus Verilog, KLayout, the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`, Python 3.11 with pytest,
and xvfb and ImageMagick (`convert`) for the layout pictures.

## Building

    make bank-handoff      # bank routed, GDS, views for the top
    make top-finish        # top routed, closed on its extraction, GDS
    make eco               # ECO rounds at 943 ps, bank then top
    make handoff           # hand-off views of both revisions under build/handoff
    make -k -j3 signoff    # everything from a clean checkout: both levels,
                           # both revisions, the sign-off command at each,
                           # and the own checks of both revisions
    make stage-times       # wall time and memory of every stage and run
    make handoff-model-bad # the model comparison on a model with one arc 10 ps optimistic, which must fail

The release build is

    make -k -j3 signoff handoff SIGNOFF_ARGS=--release SIGNOFF_THREADS=6

which runs the sign-off command under the release bars at all four
configurations and compares its figures with `runs/signoff.csv`. The command
refuses `--record` in a release run, so a record is written by a run of its
own (`SIGNOFF_ARGS_NAME=--record`, say `SIGNOFF_ARGS_almonte_emt_943=--record`).

Each ECO round checks the router's markers of its base and of its own
database in sessions of their own (`eco/drc_check.tcl`) and leaves no
database when the round adds a marker.

The sign-off runs' arguments are part of their signatures, so every make in
one build must be given the same `SIGNOFF_ARGS`; a make without them takes
the runs for out of date and starts them again.

`make handoff` writes the views of each revision to `build/handoff/base` and
`build/handoff/eco943`, each with a `MANIFEST.rst` that lists every file with
the script and make target that wrote it (the views are listed in the
integration notes, Hand-off views). It reads the routed databases and waits
for the revision's sign-off runs.

Each level runs at a pinned thread count (`BANK_FLOW_THREADS` 4,
`TOP_FLOW_THREADS` 8, `ECO_FLOW_THREADS` 8, `SIGNOFF_THREADS` 4 jobs), so that a
rebuild repeats exactly. A stage is redone when the content of its inputs or
its settings change, not their dates (`scripts/signature.sh`), so a kept
`build/` serves a new checkout. Each sign-off run leaves its exit code in
`build/signoff/NAME.status`, and the stages that read its folder wait for it.
`build/` is scratch space and is rebuilt from the committed files.

## Test command

    bash .ci/run

It runs `make ci`: the model's and the design files' tests (the hand-off
model comparison's failure cases among them), the own checks' bad cases, six
more seeds of the errors and workload tests at both periods (`make
bench-seeds`), `signoff run --only lock,design,bench,mutants,coverage` at both
levels (the bank's with its own testbench), the bank's flow through global
placement, `signoff run --early` on the placed bank and on the top's netlist
(synthesized against a budget view of the placed bank), and the floorplan and
Vt checks of the placed bank. It passed on a clean clone of commit 12b94ca
(the records of release_3 and stitch_1; the commit after it changes this
README only) in 479 s, on 4539180 (the release build's commit) in 543 s
beside layout runs, on 0a72a49
(the record of logfix_1; the commits after it change the run record and this
README only) with an empty HOME and no other environment in 566 s, on
666f3f2 in 780 s and 26f11c8 in 766 s beside layout runs, on acfeabc (the
release record) in 581 s, and earlier on
clean clones of 536e542 (468 s), 2f74753 (465 s), 289bd53 (511 s) and
529e884 (497 s).
