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

**Not signed off.** The base revision at 980 ps is signed off at both levels:
the bank passes the whole sign-off command (SIGNOFF PASS, bank_signoff_3), and
the top, re-floorplanned to the chip's 2:1 slot (633.96 x 316.98 um), passes it
too (SIGNOFF PASS, top_signoff_4). The bank's ECO
revision passes at 943 ps (SIGNOFF PASS, bank_signoff_3, 50 hold buffers). The
top's ECO round at 943 ps on the 2:1 top added 2 hold buffers (top_eco_2), but
the revision's whole sign-off run has not been made, so the second revision is
not signed off (signoff/pending). No `make signoff` has
yet run end to end from an empty build.

The RTL is frozen at commit 1082aab, the last RTL change (the bridge waits for
`rst_reg_n`, found by the four-state run, DR-16). Any later RTL change needs a
reason from a report, a review or a failing test, written in its commit.

Open items, each with its figure, are listed in `signoff/pending` and under
Known weaknesses.

## Targets and measured results

Figures come from the runs named in the last column (records in runs/), made
with the RTL of commit 1082aab. The top's figures come from the scripts of
commit f4655cd and the make settings of the commit that records them; the
bank's databases were made by earlier scripts that give byte-identical
results (bank_signoff_3).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lookups per 16 cycles | at least 15 | 15 | bench `+test=workload`, sign-off bench check |
| Latency, request to result | at most 13 cycles | 10 | bench `+test=workload` |
| Bank signed off at 980 ps | SIGNOFF PASS | PASS: setup +35.7 ps (SS), hold +4.8 ps (FF) | bank_signoff_3 |
| Bank signed off at 943 ps (ECO) | SIGNOFF PASS, at most 4% of cells touched | PASS: setup +20.2 ps, hold +6.9 ps, 50 cells added (0.43% by the own count) | bank_signoff_3 |
| Top signed off at 980 ps | SIGNOFF PASS | PASS: setup +35.2 ps (SS), hold +9.2 ps (FF), clock skew 92.7 ps, 0 router markers | top_signoff_4 |
| Top signed off at 943 ps (ECO) | SIGNOFF PASS, at most 4% of cells touched | round made (2 hold buffers, 0.01%; setup +5.6 ps, hold +9.5 ps on the round's own extraction); the revision's sign-off not yet run | top_eco_2 |
| Flat timing across the hierarchy | slack 0 or more at every endpoint, both modes | every endpoint of both levels judged, 0 failing: setup +26.9 ps (SS), hold +3.7 ps (FF) between registers, inputs +9.8 ps and outputs +51.2 ps hold at FF | top_signoff_4 (make flat-timing) |
| Scan shift through every chain | every chain flushes in order | bank 4 chains, 2,108 flops; top 36 chains, 18,608 flops; 0 misses | top_signoff_4 (make scan-shift) |
| Four-state run, no unknown control output after reset | 0 unknown samples | 0 unknown samples, 60 of 60 results | top_signoff_4 (make fourstate) |
| SLVT share | at most 35% per level | bank 0.49% routed, top 14.35% routed | bank_signoff_3, top_signoff_4 (make vt-mix) |
| Static IR drop | 3% per rail (2.0% bank, 1.0% top) | bank 0.35%, top 0.95% (6.65 mV) worst of VDD and VSS | bank_signoff_3, top_signoff_4 |
| Die area | bank at most 15,300 um2, top at most 203,000 um2 | bank 15,140 um2, top 200,953 um2 | bank_signoff_3, top_signoff_4 (goals) |
| Partition shape | 1.5:1 at 54% | 1.499:1, 54.49% placed | bank_place_1, make floorplan-check-bank |
| Top shape | 2:1 | 2.000:1 (633.96 x 316.98 um), judged at 2.0 +-0.05 | top_place_4, make floorplan-check-top |
| Channels between partitions | at most 12 um | 11.83 um columns, 11.88 um spine | top_place_4 |
| Keep-out at the north-east corner | 25 x 25 um, all layers | 25 x 25 um, M1 to M7 and placement | top_place_4 |
| Routing layers | M1-M6 bank, M1-M7 top | bank M6, top M7 (sign-off routing checks) | bank_signoff_3, top_signoff_4 |
| Size | about 207,000 cells, 40 SRAMs (corrected in the plan to about 110,000) | 40 SRAMs; 11,764 cells a bank routed, 15,787 at the top routed | bank_signoff_3, top_signoff_4 |
| Mutants caught | 26 of 30, 14 of 20 | bank 29/30 and 19/20, top 30/30 and 19/20 | bank_signoff_3, top_signoff_4 |
| Coverage | 90% lines and branches | bank 98.8% / 100%, top 98.8% / 99.3% | sign-off coverage check |
| Power (workload activity) | reported | bank 55.5 mW, top 451.2 mW with the eight banks | bank_signoff_3, top_signoff_4 |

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

The constraints set no slew limit on clock paths, so there is no own clock-slew
check; sign-off's clocks check holds clock-pin slew at typical to 60 ps.

## Known weaknesses

- The top's ECO round at 943 ps has run on the 2:1 top (top_eco_2), but the
  revision's sign-off and the own checks on it are still to run
  (`make signoff-top-943 own-checks-eco`). The record top_eco_1 belongs to
  the 1.59:1 top.
- No `make signoff` has run end to end from an empty build. The figures come
  from stage-by-stage runs in one build, and the bank's ECO database was made
  by an older copy of `eco/repair_943.tcl`; the current script gives
  byte-identical bank outputs (final.def, final.v and its report), but a clean
  run has not been seen.
- Each top stage's signature holds all of the top's settings, so a change of
  any top setting (a margin, say) makes the whole top run again from
  synthesis, with the same result for the stages it does not touch.
- Two bank mutants and one top mutant survive. Each changes a bank output only
  while the bank is held by reset and its clearing sweep (`beat_s2` and
  `st_dropped` at the bank, `st_uncorrectable` of `u_bank6` at the top). The
  top gates every bank output by its own valid and beat flags, which are 0
  until the first slot after the sweep, so no test at the top's ports can see
  them. The interface note's rule that a bank returns zeros in any cycle
  without a lookup or a beat has no check at the bank's own pins.
- The hand-off models (`make handoff`) carry no OCV derate and write late
  clock-to-output arcs only; against the block's own sign-off timing they are
  optimistic by up to 86 ps (early clock-to-output at SS). They have been built
  on the ECO revision and the 1.59:1 top, not yet on the 2:1 top.
- The top keeps its own scan stitcher: the common one cannot split chains by
  clock domain, numbers chains from 0 and ends them at the north edge.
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
| `scripts/` | the project's own checks (floorplan and scan rules, Vt mix, four-state run, scan shift, flat timing) |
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

Each level runs at a pinned thread count (`BANK_FLOW_THREADS` 4,
`TOP_FLOW_THREADS` 8, `ECO_FLOW_THREADS` 8, `SIGNOFF_THREADS` 4 jobs), so that a
rebuild repeats exactly. A stage is redone when the content of its inputs or
its settings change, not their dates (`scripts/signature.sh`), so a kept
`build/` serves a new checkout. Each sign-off run leaves its exit code in
`build/signoff/NAME.status`, and the stages that read its folder wait for it.
`build/` is scratch space and is rebuilt from the committed files.

## Test command

    bash .ci/run

It runs `make ci`: the model's and the design files' tests, the own checks' bad cases,
`signoff run --only lock,design,bench,mutants,coverage` at both levels, the
bank's flow through global placement, `signoff run --early` on the placed bank
and on the top's netlist (synthesized against a budget view of the placed
bank), and the floorplan and Vt checks of the placed bank. It passed on a clean
clone of commit af6c6c7 with an empty HOME, in 487 s on 6 cores. The later
commits change the sign-off runs' make signatures and documents.
