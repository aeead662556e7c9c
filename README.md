# Illinois-DPE

Illinois-DPE is the receive-side direct data placement engine of an 800G RDMA NIC.
It takes write descriptors from four receive pipelines, translates each packet's
remote key and offset to host physical pages, checks bounds and permissions, counts
the bytes placed for each message and issues host write commands on two host
ports. It is built in ASAP7 for 1.1 GHz as eight hardened placement slices
(`dpe_slice`, five SRAM macros each, 40 in all) under a top level (`dpe_top`), with
full scan, clock gating, memory BIST and an IEEE 1149.1 TAP.

![routed slice](runs/dpe_slice_routed.png)

![routed top](runs/dpe_top_routed.png)

The design is not signed off at the top. The slice's parking buffer was
changed for two faults seen at its ports (design review, R8 and R9): a packet
parked across two reopens was counted in a later message, and walks of failed
packets held every parking entry. The slice built from that RTL (3637ec0) is
laid out again and signs off again: SIGNOFF PASS, 28 passed, setup +9.8 ps at
SS and hold +6.7 ps at FF (runs/022). The top rebuilt with the new slice views
is routed clean and repaired: after its repair it extracts at -51.90 ps with
hold -11.46 ps, and its Vt round estimates +3.73 ps for setup, but it has had
no sign-off run (runs/022). Its last whole sign-off run (b8ded38, runs/016)
ended SIGNOFF FAIL, with every miss in `signoff/pending`. The seventh pass
(runs/019 to 021) routed clean and extracts at -63.75 ps, but its post-route
repair never finished, because the router stopped on scan-enable pins without
an access point (DRT-1231). The repair now routes every scan-enable net again,
and the slice's repair routed clean that way (runs/022).

## Targets and results

| target | specification | measured | commit, run |
|---|---|---|---|
| slice cells at synthesis | 27,000 planned, bar 81,000 | 41,863 at `PARK_DEPTH` 8 with the parking-buffer fixes (40,026 before them, 40,805 at first) | 3637ec0, runs/022 (1288096, runs/020; 75f46e7, runs/001 and 003) |
| top cells at synthesis | 15,000 planned, bar 45,000 | 41,421 with the spine stages (38,476 before) | de24574, runs/016 (7d4adba, runs/012) |
| slice utilization, placed | 54% | 53.5% | cc11a37, runs/003 |
| slice outline | 1.5:1 | 126.3 x 189.4 um | cc11a37, runs/003 |
| slice WNS at SS, placed | within about -45 ps | -0.2 ps | 61892ea, runs/007 |
| slice WNS at SS, routed (extracted) | 0 | -22.8 ps before the post-route repair | 61892ea, runs/007 |
| slice WNS at SS, routed and repaired (sign-off, extracted) | 0 | +3.1 ps, every mode (156 cells to SLVT after the post-route repair) | 1dd12b0, runs/013 |
| slice hold at FF, every mode (sign-off) | 0 or more | +6.9 ps | 1dd12b0, runs/013 |
| slice whole sign-off, with the parking-buffer fixes | SIGNOFF PASS | SIGNOFF PASS, 28 passed: setup +9.8 ps at SS, hold +6.7 ps at FF, IR 0.30%, clock slew 48.7 ps, DRC on 50 of 247 windows, mutants 29 of 30 and 19 of 20, 39.03 mW; the Vt round took 248 gates and 4 flops to SLVT | 3637ec0 with c8d1faf, runs/022 (R7 fix: a0d28d9, runs/021) |
| slice whole sign-off | SIGNOFF PASS | SIGNOFF PASS, again on the slice rebuilt from this checkout with die-outline abstracts (the first pass: SIGNOFF OPEN with routing, ir and clocks open) | 6bac575, runs/016; 1dd12b0, runs/013 (first pass b6e762b, runs/009 and 012) |
| slice IR drop (sign-off, static) | at most 0.4% | 0.29% on VDD, 0.20% on VSS (0.61% in the first pass) | 1dd12b0, runs/013 |
| slice clock slew at TT (sign-off) | at most 60 ps | 46.8 ps (67.1 ps in the first pass) | 1dd12b0, runs/013 |
| slice routing faults (sign-off routing) | 0 | 0 (2 M4 spacing faults in the first pass) | 1dd12b0, runs/013 |
| slice DRC, LVS, equivalence, slew and capacitance, gate simulation (sign-off) | clean | pass (DRC on 50 of 247 windows) | 1dd12b0, runs/013 |
| top WNS at SS, placed with scan | near the slice's | -55.72 ps, TNS -548 ps, on the push from the east slices' `in_ready` (fourth pass: -12.15 ps, TNS -34.4 ps) | de24574 with 6610418, runs/016 (430d45a, runs/015) |
| top WNS at SS after the clock tree | 0 | -33.40 ps, TNS -672 ps; hold +9.26 ps at FF (fourth pass: -35.11 ps, +9.29 ps) | fa4afe3, runs/016 (430d45a, runs/015) |
| top global route | no overflow | seventh pass, with the layer capacitance fitted to the sixth pass's extraction: 0 on the first route, 3 gcells one wire over left by the incremental routes; -35.46 ps, TNS -723 ps, hold -0.72 ps (sixth pass on the platform's table: -17.53 ps estimated, -49.06 ps re-timed with the fit, -118.06 ps extracted) | e68d5ab, runs/019 (32fd28a, runs/017) |
| top detailed route (sign-off routing) | 0 | 0 faults after seven router passes, extracted -131.97 ps and hold -5.35 ps (third pass: -180.79 ps, -10.18 ps) | ca39c26, runs/015 |
| top detailed route, fifth pass (sign-off routing) | 0 | 0 faults after eight router passes, extracted -268.13 ps and hold -8.53 ps | b8ded38, runs/016 |
| top detailed route and repair, parking-buffer pass | 0 | 0 faults after 8 router passes (2 h 06 min), extracted -62.06 ps, hold -31.06 ps; after the repair (0 faults at its second attempt) -51.90 ps, hold -11.46 ps, 214 slew or capacitance pins; Vt round estimate +3.73 ps; no sign-off run | c8d1faf, runs/022 |
| top detailed route, seventh pass | 0 | 0 faults after eight router passes (2 h 54 min at 12 threads), extracted -63.75 ps, TNS -2,991 ps, hold -26.30 ps, 631 pins over slew or capacitance, before the post-route repair | 0bc8546, runs/020 |
| top detailed route, sixth pass | 0 | 0 faults after eight router passes (3 h 14 min at 12 threads), extracted -118.06 ps, TNS -6,964 ps, hold -14.85 ps, 624 pins over slew or capacitance, before the post-route repair | 3ff0815, runs/017 |
| top whole sign-off, fifth pass | SIGNOFF PASS | SIGNOFF FAIL (23 passed) on the routed top without post-route repair: IR, the slice LEF, capacitance, routing, DRC, LVS, equivalence, gatesim and mutants pass; setup -268.1 ps, output setup -97.6 ps, hold -19.7 ps (func), -76.4 ps (shift), slew 1.103 ns, port skew 49.0 ps (73 registers over) | b8ded38, runs/016 |
| top whole sign-off, fourth pass | SIGNOFF PASS | SIGNOFF FAIL on the routed top without post-route repair: 24 checks pass; setup -82.9 ps, output setup -143.3 ps, hold -6.0 ps (func), -81.1 ps (shift) | ca39c26, runs/015 |
| top whole sign-off, third pass | SIGNOFF PASS | SIGNOFF FAIL on the routed top before its post-route repair: 22 checks pass; setup -181.3 ps, hold -9.8 ps at SS in func | 8c355b6, runs/014 |
| top port registers' clock spread at the tree stage | within 30 ps of the mean (sign-off 45.45 ps) | -19.6 to +22.7 ps with the register trunk and the 25 um stitch (fifth and sixth pass: -29.9 to +46.1 ps); the seventh pass repeats this tree and is routed, but has no sign-off run | 0c79d8d, runs/018 and 019 (fa4afe3, runs/016) |
| top IR drop (sign-off, static) | at most 2.0% | 1.34% VDD, 1.44% VSS with the bumps as sources, M7 aligned with the slices and M8 at 6.25 um (3.87% and 3.82% at the fourth pass) | b8ded38, runs/016 (ca39c26, runs/015) |
| top power (sign-off) | -- | 321.20 mW, 305.0 mW of it in the macros (fourth pass: 321.76 mW) | b8ded38, runs/016 |
| top channels | at most 12 um | 10.836 um | 2e80de0, runs/006 |
| hit accepts per 1000 cycles (slice) | at least 1000 | 1000 | slice testbench `test=hits`, 0264688 |
| hit latency (top) | at most 11 cycles | 10 with the spine stages (9 before) | top testbench `test=workload`, de24574 |
| host writes per 1000 cycles (top) | at least 1960 | 1963 (1964 before) | top testbench `test=workload`, de24574 |
| mutants caught (slice) | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 with `test=stale_groups` in CI on a clean clone (the same draw as the sign-off run of the parking-buffer fixes, which read 29 of 30 before that test) | cdd9039 (CI at 88a172d); 3637ec0, runs/022 |
| mutants caught (top) | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 (96.7%, 95%) with `read_drain_shared` (28 of 30 before) | 7a73853, CI on a clean clone at 076eb8b (de24574 with the benches of 3f59ef4) |
| line and branch coverage (slice) | 90% each | 100%, 100% | 4150b1a (whole run) |
| line and branch coverage (top) | 90% each | 100%, 99.85% | de24574 |
| SLVT share, placed | at most 32% | 12.2% slice, 13.3% top | 0c19025, runs/002; 430d45a |
| SLVT share, final database | at most 32% | 16.4% slice (45,451 cells); top not measured on this pass | 3637ec0 with c8d1faf, runs/022 |
| scan chains (slice) | within 2% | 3,324 and 3,323 flops | cc11a37, runs/003 |
| scan chains (top, 16) | within 2%, at most 16 | 4,286 to 4,287 flops, 514 top lockup latches; the chain check fails on one 30.0 um hop without a latch (fourth pass: 4,184 to 4,185, longest other hop 28.0 um, shift through all 16 on the placed netlists); with the stitch latching hops over 25 um the check passes on the seventh pass's placed top (4,286 to 4,287 flops, 534 lockups, longest unlatched hop 25.0 um), which is routed | 0bc8546, runs/020; b8ded38, runs/016 (430d45a, runs/015) |
| idle standard-cell power | at most 15% of full load | 9.5% (14.6 against 153.4 mW, the routed top's sign-off run) | 8c355b6, runs/014 |

## RTL freeze

The RTL was frozen at 7d4adba and changed once since, at de24574, with its
reason named in the commit: the fourth pass's whole sign-off run (runs/015)
failed setup on four groups of paths that cross most of the die in one
cycle, which four flow passes had not closed. The top now has a register
stage on each of them (the plan's section on spine register stages): a
relay with a hold register at each east slice, a carry on host port 0, the
walker answers copied per half, and a head register behind the walker
request outputs. The plan was reviewed before the RTL was written, and the
three faults found (S1 to S3 in the design review) are fixed and covered by
bench runs. A hit takes 10 cycles. The slice's RTL changed twice, each time
for a failing bench case: the replay candidate's rotation (1288096, design
review R7) and the parking buffer's doom on open and close and its walk
groups apart from the entries (3637ec0, R8 and R9). Any further RTL change
needs a reason from a report, a review or a failing test, named in its
commit. CI runs line and branch coverage of both levels.

The slice outline at the plan's 54% is 126.252 x 189.378 um (1.5:1), a die of
23,909 um2 with a core of 23,219 um2, which the placed slice fills to 53.5%
(12,422 um2 of cells with taps, after scan and placement repair, the measure
the plan defines; cc11a37, runs/003).

## Status

Done and checked:

- The interface specification, the plan, the review table of the plan's
  faults, the TAP instruction map and the protocol models are in `doc/`. The
  Murphi models pass (`make model`), and each fix they check fails with the
  fix switched off.
- Both testbenches pass every run, mutants pass the bars and coverage is over
  90% at both levels (figures above).
- The slice is placed within its floorplan targets, routed, repaired after
  routing and has its GDS and final views. Built from the parking-buffer RTL
  (3637ec0), its whole sign-off run ended SIGNOFF PASS, and its figures are in
  `runs/signoff.csv` (runs/022). On its final netlist scan shift through both
  chains (3,460 and 3,459 flops, no mismatch) and the four-state reset check
  pass, run alone with `scripts/scan_shift_check.sh` and
  `scripts/reset_x_check.sh --slice-netlist`.
- The top's RTL has a register stage on each path across more than half the
  spine (de24574). The plan's change was reviewed before the RTL, and its
  three faults are fixed and covered by bench runs. Both benches, mutants and
  coverage pass on it, and CI passed on a clean clone with an empty HOME
  (13 steps with the formal proof, 076eb8b).
- On the fifth pass's routed top (b8ded38, runs/016) sign-off's IR drop
  (1.34% and 1.44% against 2.0%), the slice LEF check, capacitance, DRC, LVS,
  routing, equivalence and gate simulation pass.
- The top has 16 scan chains through the slices with lockup latches, a chain
  list for hand-off (`make chains`) and a chain check that fails on damaged
  lists.
- The top's third pass (8c355b6, runs/014) is routed with no fault and went
  through a whole sign-off run: SIGNOFF FAIL with 22 checks passed (lvs,
  routing, drc on 539 of 2,695 windows, gatesim, power among them). On its
  final netlists the four-state reset check, scan shift through all 16 chains
  and BIST through the TAP (clean, with a fault in the last march element, and
  failing without it) pass, and idle power passes at 9.5% of full load.
- The top's sign-off configuration lists its crossings, the slices' scan_in
  pins as inserted, and the bumps as IR sources (f840c1d). On the third pass's
  layout crossings, equiv and rtl then pass.

Open, with the reason (each sign-off miss is a row of `signoff/pending`):

- The top is being rebuilt with the slice of 3637ec0: its placement read the
  placed slice's views, and its back end reads the final views. The tree
  stage reads -57.75 ps, TNS -1,389 ps, with hold +8.99 ps at FF, and the
  global route -11.00 ps with hold -1.22 ps and no overflow. The detailed
  route ended clean after eight passes (2 h 06 min), and the extracted layout
  reads -62.06 ps, TNS -2,624 ps, hold -31.06 ps, with 700 pins over a slew
  or capacitance limit (73 of them scan flops' SE pins on scan-enable nets).
  The post-route repair routed clean at its second attempt and reads
  -51.90 ps, TNS -644 ps, hold -11.46 ps, 214 pins over a limit; the Vt
  round's estimate is +3.73 ps with the hold miss unchanged. The final
  database and GDS exist, SLVT is 12.8% of its cells, and it has had no
  sign-off run, flat timing or hand-off. Of the restored own checks, the
  SLVT share of the final database passes at both levels, and flat timing
  (setup and hold at SS and FF in every mode) waits for the top's sign-off
  run, as its row in `signoff/pending` says.

- The top's fifth pass (runs/016) carries the RTL change and the flow fixes
  that the fourth pass's sign-off run (ca39c26, runs/015: setup -82.9 ps,
  output setup -143.3 ps, port skew 76.6 ps, IR 3.87%) called for. Its tree
  stage reads -33.40 ps with +9.26 ps of hold, and the transport, column and
  walker paths are gone from its worst paths. Its global route ended at
  -301.76 ps, because FastRoute put the spine's long nets on M2 and M3 and
  the full route after the repair detoured them.
- The sixth pass (runs/017) routes the same placement and tree with the
  critical nets resistance-aware on the upper layers: -17.53 ps at the
  global route. Its detailed route is clean, but the extracted layout reads
  -118.06 ps, 100 ps worse than the global route's estimate, on the
  walker's select nets (44 fF on a BUFx2), with 624 slew or capacitance
  faults on the relay's inputs. That step is not yet traced. The post-route
  repair took its estimate to -47.97 ps (resizing only, since rebuffering
  the long select nets failed) and repaired hold in func and shift, but its
  router stopped on a scan-enable pin without an access point (DRT-1231),
  and the pass has had no sign-off run.
- Port skew: the tree builder's latency balancer left the receive slots'
  clock gates 31 ps before to 45 ps after the mean (sign-off allows 45.45 ps,
  and routing has added about 20 ps on earlier passes). The register trunk
  (0c79d8d, runs/018) hangs the registers on placed trees matched to the
  mean and reads -19.6 to +22.7 ps at the tree stage, with the global route
  at -22.37 ps and no overflow. It has not been routed or signed off; the
  sixth pass keeps the fifth pass's tree.
- The fifth pass's whole sign-off run (b8ded38, runs/016) on its routed top
  without the post-route repair ended SIGNOFF FAIL with 23 checks passed: IR drop (1.34% and 1.44% against 2.0%),
  the slice LEF and capacitance now pass, and port skew fell from 76.6 to
  49.0 ps. Setup (-268.1 ps), slew (1.103 ns) and hold (-19.7 ps in func,
  -76.4 ps in shift on the register port's read data) fail, mostly on the
  global route's long wires. The post-route repair changed 827 nets, and the
  first pass of its detailed route had not ended after 30 minutes when it
  was stopped at the end of the session; it is not judged. Flat timing, idle power, the BIST drop and
  the checks on the final netlists were not run on this pass.
- The slice abstracts now cover the die outline, and the placed and final
  LEFs are identical; sign-off's `macros` check on the fifth pass's top
  passes (7 of 8 items, the eighth being the stale pending row).
- The chain check passes on the seventh pass's placed top: the stitch
  latches hops over 25 um (ede3373), and the longest unlatched hop is 25.0 um
  with 534 lockup latches (runs/020). On the fifth pass's placement it had
  failed on one 30.0 um hop.
- On the fifth pass's final netlists (b8ded38, before the post-route
  repair), BIST through the TAP, scan shift through all 16 chains and the
  four-state reset check pass, and flat timing fails as sign-off did.
- `make signoff` has not run as one command from a clean checkout.
- A slice revocation could hang (design review, R7): the replay candidate
  alternated between two held entries and never offered the failed packet
  that ends the drain. The candidate now rotates through the entries. `make
  bench-seeds`, in CI, runs `test=random` at the 13 seeds of 1 to 2,000 that
  failed before, and one sweep over seeds 1 to 2,000 passed. The slice
  rebuilt with the fix ended SIGNOFF FAIL on output setup (-10.9 ps), setup
  (-1.5 ps) and slew (353.5 ps on 9 pins) (runs/020). The Vt round now also
  swaps the flops of paths under its margin and the drivers of nets over the
  slew limit to SLVT, and the slice signed off (SIGNOFF PASS, 28 passed,
  a0d28d9, runs/021) before the parking-buffer change. The walker request output's wire buffers were placed
  before routing and the router detoured the net between them (138.4 um for
  a 73.1 um span); the post-route repair still sees its new nets without
  wire (EST-0027), since a trial with placement estimates beside the SPEF
  stopped the incremental global route (EST-0104).
- The post-route repair's router stopped on the SE pin of a scan flop on an
  untouched scan-enable net (DRT-1231) twice at the top's seventh pass
  (runs/021) and once at the slice (runs/022), though the routed database
  held that pin's access point and no cell near it had changed. A retry in
  the same session started from the stopped router's state and converged
  worse (1,819 faults left on the slice). The repair now takes the wiring
  off every scan-enable net before its route, and on a stop make runs it
  again from the routed database with the stopped net off too (c8d1faf).
  The slice's repair then routed clean at its first attempt. The top's
  first attempt stopped in its third pass on the D pin of an untouched
  write-merge register, so the stop is not limited to SE pins; make's second
  attempt, with that net off too, routed clean (runs/022). The cause inside the router is not found, and neither is that of
  the 1,681 M1 spacing faults in the first pass of the top's repair. The
  seventh pass has no repaired layout and no sign-off run.
- Mutant survivors at the slice in the draw of 3637ec0 (its whole sign-off
  run, runs/022): bit 21 of walk group 1's key held at 1 in the compare that
  marks the group stale, which `test=stale_groups` (cdd9039) catches: CI's
  mutant run of the same draw on a clean clone at 88a172d read 30 of 30. In the control draw, `element == 0` held at 1 in the BIST
  controller's `running` logic only repeats the final read of address 127
  after the run has ended while `bist_start` is still high. That read writes
  nothing and can find no new mismatch, and `bist_done`, `bist_fail` and
  `busy` do not change, so no port shows it.
- Mutant survivors at the top in the draw of de24574 (the CI run on
  6bac575): bit 3 of the handle read's drain count stuck at 0 where
  the drain reads it, `walk_enable` with test mode stuck, and the fill
  duplicate check. The first is now caught by the top bench's
  `read_drain_shared`, which keeps a column's count at 8 for several of its
  port's writes (page-crossing writes in the column and later writes in the
  port's other column) and fails the mutant on an early handle-read
  acknowledgement. It relies on the drain starting within 200 cycles of the
  read. The second is proved equivalent under the specification's reset rule
  of four cycles (`make check-formal`, with a counterexample from a reset of
  three), which sign-off's own equivalence check, taking no input
  assumptions, does not see, so it stays a survivor there. The fill
  duplicate check stays open: no bench run over 2,800 seeds reached it, a
  bounded search of the slice found no duplicate within 28 cycles (stopped
  at 29), and induction failed on an unreachable state without hand-written
  invariants. The survivors of earlier draws, none of which a test at the
  ports that the specification supports can catch:
  - `walk_enable` with test mode stuck, so the walker port's gate follows
    `rst_n` itself. When `rst_n` rises after the specified four cycles, the
    arbiter's valid and ready flops are already clear, so the ports differ
    only after a shorter reset.
  - The host buffer's `cmd_q` load enable stuck on. It changes `host0_cmd` in
    cycles in which `host0_valid` is low, which the specification does not
    define.
  - The fill duplicate check in one slice. No sequence reaches it while misses
    to one page share a walk, because the fill holds its bank from its read
    to its write, and every miss read before that joins the open group or is
    marked to replay at its close.
  - A slice's `ctl_ready` stuck high (earlier draws). The register port waits
    on that ready only in the two cycles after the slice's BIST ends, where
    the operation is carried out either way, or when BIST caught an
    outstanding operation, whose outcome the specification leaves open.
- Known weaknesses: the host-write figure (1964 per 1000 cycles against 1960)
  depends on traffic being spread over both halves of the slices, because each
  host port serves fixed columns, and on the seed (1924 to 1985 over seeds 1 to
  6). The top bench sees only the walker port, so its round-robin watch runs
  only over the walk burst of the workload run. The slice bench's `anchor` run
  does not show the livelock that the anchor rule prevents, which only the
  cycle model shows. The BIST check's default Verilator build replaces the
  kit's flop and latch primitives with two-valued models, so it simulates no
  unknown values. `flow/scripts/top_port_logic.tcl` spreads the cells it moves
  over their box by index, so cells of one cone may land apart. The port skew
  step only delays early port registers. The top's IR reading
  feeds each slice pin at its centre, while the slice's M5 straps feed its M6
  pins along their length, so the top's figure carries some drop that the
  slice's own run does not share.

## Building and testing

Required tools: the `signoff` command (the project's sign-off), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME` and its ASAP7 platform, Yosys, Verilator,
Icarus Verilog, and rumur for `make model`.

The test command, which CI runs through `.ci/run`, is:

    make test

It runs, in two lanes side by side, the lock, design, bench and coverage checks
and the mutants of both levels with the four-state reset check and the formal
proof, and the slice's flow
through placement with its floorplan check (and that check failing on a damaged
slice), the SLVT share, the early sign-off runs of both levels and the top's
synthesis. It closes with a line `N passed, N failed`.

Other targets:

| target | what it builds or runs |
|---|---|
| `make slice-place` | slice synthesis and the project's stages through placement repair |
| `make top-place` | top synthesis with the slice views and its stages through placement repair |
| `make slice-views` | the slice's LEF and Liberty views for the top |
| `make slice-gds`, `slice-final-views` | the slice's back end: clock tree, routing, post-route repair, GDS and final views |
| `make top-cts`, `top-route`, `top-gds` | the top's back end |
| `make slice-signoff`, `top-signoff` | the whole sign-off run of each level |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and an SDC for each mode of both levels, with the chain definitions (STIL and tables), in `build/handoff`, each read back by OpenROAD or Yosys (run whole, with its bad-input cases, on the fifth pass's routed top, which is not signed off) |
| `make chains`, `top-chains-check` | the top's chain list and its check |
| `make model` | the Murphi protocol models (outside CI) |
| `make check-formal` | the proof that the walker port's enable equals `rst_n` under the specification's reset rule, and its counterexample from a shorter reset |
| `make bench-seeds` | slice `test=random` runs at the seeds that found design review R7 |
| `make top-layer-rc` | the top's layer capacitance, fitted to the routed top in `build/dpe_top` (outside the chain) |
| `make check-layer-rc-fit` | that fit on made-up samples, and three bad inputs that it must refuse |
| `make check-reset`, `check-scan`, `check-scan-top`, `check-scan-final`, `check-vt`, `check-vt-final`, `check-bist-tap`, `check-flat-timing`, `check-idle-power`, `check-ir-bist` | the project's own checks, each with a `-fails` case where it has one |
| `make signoff` | both levels to GDS, the hand-off views, both sign-off runs and the own checks on the final netlists |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | hand-written Verilog, one module per file |
| `models/` | behavioural models of the SRAM macros with the LEF's pins |
| `tb/` | reference model and the self-checking testbenches of both levels |
| `model/` | Murphi models of the miss, fill, replay and revocation rules |
| `constraints/` | SDC of both levels, by mode |
| `flow/` | synthesis settings and the project's OpenROAD stages |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | plan, interface specification, review table, TAP map, protocol models |
| `runs/` | the runs table and a record of each run that decided something |
| `scripts/`, `tests/cases/` | the project's own checks and their inputs |
