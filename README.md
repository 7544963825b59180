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

![routed bank](runs/emt_bank_route.png)
![routed top](runs/almonte_emt_route.png)

## Status

**Not signed off.** The bank passes the whole sign-off command at 980 ps
(SIGNOFF PASS, run bank_signoff_2) and its ECO revision passes it at 943 ps
(SIGNOFF PASS, run bank_eco_1, 50 hold buffers added). The top is routed to GDS
on the frozen RTL (top_route_2) and its whole sign-off run passes every check but
the static IR drop, where VDD reads 1.04% against the top's 1.0% share
(top_signoff_2). The top's ECO revision at 943 ps needed no cell change (setup
+43.6 ps, hold +17.1 ps in sign-off at 943 ps); it carries the bank's revision and shares the
top's IR miss (top_eco_1). Flat timing across the hierarchy, the scan shift
simulation and the four-state run pass.

The RTL is frozen at commit 1082aab, the last RTL change (the bridge waits for
`rst_reg_n`, found by the four-state run, DR-16). Any later RTL change needs a
reason from a report, a review or a failing test, written in its commit.

Open items, each with its figure, are listed in `signoff/pending` and below.

## Targets and measured results

Figures come from the runs named in the last column (records in runs/), made
with the RTL of commit 1082aab and the scripts of commits up to ce5ad6e, as the
records say.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lookups per 16 cycles | at least 15 | 15 | bench `+test=workload`, sign-off bench check |
| Latency, request to result | at most 13 cycles | 10 | bench `+test=workload` |
| Bank signed off at 980 ps | SIGNOFF PASS | PASS: setup +35.7 ps (SS), hold +4.8 ps (FF) | bank_signoff_2 |
| Bank signed off at 943 ps (ECO) | SIGNOFF PASS, at most 4% of cells touched | PASS: setup +20.2 ps, hold +6.9 ps, 50 cells added (0.39%) | bank_eco_1 |
| Top signed off at 980 ps | SIGNOFF PASS | FAIL on ir alone (VDD 1.04% against 1.0%); setup +78.4 ps (SS), hold +17.1 ps (FF), 0 DRC and router markers | top_signoff_2 |
| Top signed off at 943 ps (ECO) | SIGNOFF PASS, at most 4% of cells touched | FAIL on ir alone (VDD 1.08%); setup +43.6 ps, hold +17.1 ps, 0 cells changed, frozen and levels checks passing | top_eco_1 |
| Flat timing across the hierarchy | slack 0 or more, both modes | setup +70.2 ps (SS), hold +4.8 ps (FF) between registers, both modes; port paths shown apart (output hold -3.1 ps at 4 ports at FF, not judged, see the record) | top_signoff_2 (make flat-timing) |
| Scan shift through every chain | every chain flushes in order | bank 4 chains, 2,108 flops; top 36 chains, 18,608 flops; 0 misses | top_signoff_2 (make scan-shift) |
| Four-state run, no unknown control output after reset | 0 unknown samples | 0 unknown samples, 60 of 60 results, from a time-zero reset of both domains | fourstate_1 |
| SLVT share | at most 35% per level | bank 0.49%, top 17.71% (routed) | make vt-mix on bank_signoff_1 and top_route_2 |
| Static IR drop | 3% per rail (2.0% bank, 1.0% top) | bank 0.35%, top 1.04% VDD (miss), VSS under 1.0% | bank_signoff_2, top_signoff_2 |
| Partition shape | 1.5:1 at 54% | 1.499:1, 54.49% placed, 55.70% routed | bank_place_1, bank_signoff_1 |
| Top shape | about 2:1 | 1.59:1 (504.6 x 317.0 um), see the integration notes | top_place_1 |
| Channels between partitions | at most 12 um | 11.83 um columns, 11.88 um spine | top_place_1 |
| Keep-out at the north-east corner | 25 x 25 um, all layers | 25 x 25 um, M1 to M7 and placement | top_place_1 |
| Routing layers | M1-M6 bank, M1-M7 top | bank M6, top M7 (sign-off routing checks) | bank_signoff_2, top_signoff_2 |
| Size | about 207,000 cells, 40 SRAMs | 40 SRAMs; 11,764 cells a bank routed, 14,589 at the top routed, about 109,000 (83,591 logic cells over both levels in sign-off) in all | bank_signoff_2, top_signoff_2 |
| Mutants caught | 26 of 30, 14 of 20 | bank 29/30 and 19/20, top 30/30 and 18/20 | sign-off mutants check |
| Coverage | 90% lines and branches | bank 98.8% / 100%, top 98.8% / 99.3% | sign-off coverage check |

The cell count is well under the owner's estimate of about 207,000. The first
synthesis at the largest allowed size (`WAYS` = 4) gave 9,515 cells a bank and
10,657 at the top, because the bank's datapath (four Hsiao decoders, four key
compares and the rebuild's fingerprints) is about half the logic that the
estimate assumed. The design was not padded to reach the estimate.

## Own checks

`make own-checks` runs the project's checks of what the sign-off command does
not measure, on the routed databases and the sign-off runs' outputs.

| Target | Checks | Seen to fail |
|---|---|---|
| `floorplan-check-bank`, `floorplan-check-top` | outline, utilization, pins, SRAM order, halos, keep-out, scan chains | `make check-cases` (CI) |
| `vt-mix` | SLVT share at most 35% at each level | `make check-cases` (CI) |
| `fourstate` | Icarus run of the netlists from a time-zero reset of both domains, no unknown lookup or register output | `make check-cases` (CI) |
| `scan-shift` | random stream through every chain of the final netlists, each scan output and every flop checked | `make scan-shift-bad` (a swapped pair and a short listing both fail) |
| `flat-timing` | both netlists with each copy's parasitics in sta, setup and hold at SS and FF in both modes; insertion delay and skew over every register and SRAM clock pin | `make flat-timing-bad` (the same run at 700 ps must fail) |

The constraints set no slew limit on clock paths, so there is no own clock-slew
check; sign-off's clocks check holds clock-pin slew at typical to 60 ps.

## Known weaknesses

- The top misses its IR share by 0.04 points (VDD 1.04%), in the west strip; the
  fix needs the top rebuilt from its floorplan.
- In flat timing the output hold at 4 lookup outputs reads -3.1 ps at FF,
  because the port budgets' reference moves to the mean over both levels'
  registers. The top's own sign-off, which defines the budgets, reads +17.1 ps.
  Flat timing shows these paths and does not judge them.
- The bank's ECO database was made by `eco/repair_943.tcl` as of commit
  f2d2116, which timed the base on its own extraction. The script now reads the base sign-off run's extraction instead
  (the same extractor and rules), and the bank's outputs were kept, not made
  again, so a clean `make eco` has not yet been seen to give the same bank.
- The top's revision at 943 ps is judged with the base abstract of the bank,
  with which its layout was made. The revision's abstract differs only in the
  lower edge of 12 obstruction rectangles.
- Hold repair at the top's global-route stage takes 49 minutes, and the trial
  route there needs 11 extra passes at the spine's edge rows.
- The route, finish and stage-report scripts of the two levels are near copies,
  and the supply-pin check is written three times. The top's scan stitching is
  its own script, not the common one.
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
and xvfb for the layout pictures.

## Building

    make bank-handoff      # bank routed, GDS, views for the top
    make top-finish        # top routed and GDS on the bank's views
    make eco               # ECO rounds at 943 ps, bank then top
    make -k signoff        # everything from a clean checkout, the sign-off
                           # command at each level and revision, own checks

`build/` is scratch space and is rebuilt from the committed files.

## Test command

    bash .ci/run

It runs `make ci`: the model's and the design files' tests, the own checks' bad cases,
`signoff run --only lock,design,bench,mutants,coverage` at both levels, the
bank's flow through global placement, `signoff run --early` on the placed bank
and on the top's netlist (synthesized against a budget view of the placed
bank), and the floorplan and Vt checks of the placed bank. It passed on a clean clone
of commit a8be882 with an empty HOME, in about 9 minutes.
