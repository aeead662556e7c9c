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

The design is not signed off at the top. The slice, built from the RTL of
3637ec0 with the flow of c8d1faf, signs off: SIGNOFF PASS, 28 passed, setup
+9.8 ps at SS and hold +6.7 ps at FF (runs/022). The top built on that
slice is routed with no fault and repaired after routing in three rounds,
the last a targeted one (eb4cdcd). Its whole sign-off run passes 26
checks, DRC, LVS, IR, hold in every mode, gate simulation and mutants among
them, and misses setup by 1.2 ps on one endpoint and the slew limit on two
pins (340.4 ps against 320 ps), both rows of `signoff/pending` (runs/023).
Flat timing, which times both netlists with their SPEF, fails at SS on
setup into the slices (-31.8 ps), which the slice's timing views do not
see, and on hold at one descriptor input (-2.1 ps).

## Targets and results

| target | specification | measured | commit, run |
|---|---|---|---|
| slice cells at synthesis | 27,000 planned, bar 81,000 | 41,863 at `PARK_DEPTH` 8 (sign-off counts 41,858) | 3637ec0, runs/022 |
| slice outline | 1.5:1 | 126.3 x 189.4 um | cc11a37, runs/003 |
| slice utilization, placed | 54% | 54% | 3637ec0 with c8d1faf, runs/022 |
| slice WNS at SS, placed | within about -45 ps | -2.04 ps | 3637ec0 with c8d1faf, runs/022 |
| slice WNS at SS, routed and extracted, before and after the post-route repair | 0 | -56.32 ps, then -16.68 ps and +10.53 ps on the Vt round's estimate | 3637ec0 with c8d1faf, runs/022 |
| slice whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 passed (routing 0 faults, DRC on 50 of 247 windows, LVS, equivalence, gate simulation, slew and capacitance among them) | 3637ec0 with c8d1faf, signed off at 6b461f5, runs/022 |
| slice setup at SS and hold at FF, every mode (sign-off) | 0 or more | +9.78 ps, +6.74 ps | runs/022 |
| slice IR drop (sign-off, static) | at most 0.4% | 0.30% VDD, 0.22% VSS | runs/022 |
| slice clock slew at TT (sign-off) | at most 60 ps | 48.7 ps | runs/022 |
| slice power (sign-off) | -- | 39.03 mW | runs/022 |
| top cells at synthesis | 15,000 planned, bar 45,000 | 42,012 (sign-off's count) | runs/023 |
| top channels | at most 12 um | 10.836 um | 2e80de0, runs/006 |
| top WNS at SS, placed with scan | near the slice's | -67.63 ps, TNS -695 ps | c8d1faf, runs/022 |
| top WNS at SS after the clock tree | 0 | -57.75 ps, TNS -1,389 ps, hold +8.99 ps at FF | c8d1faf, runs/022 |
| top global route | no overflow | no overflow, -11.00 ps, hold -1.22 ps | c8d1faf, runs/022 |
| top detailed route | 0 faults | 0 after 8 router passes (2 h 06 min), extracted -62.06 ps, TNS -2,624 ps, hold -31.06 ps | c8d1faf, runs/022 |
| top post-route repair and Vt round | 0 | -51.90 ps, hold -11.46 ps, 214 slew or capacitance pins on the extracted repair; +3.73 ps on the Vt round's estimate | c8d1faf, runs/022 |
| top whole sign-off, first repair | SIGNOFF PASS | SIGNOFF FAIL, 26 passed: setup -14.65 ps (func and bist), hold -52.2 ps (shift), 84 slew pins | c8d1faf, runs/023 |
| top targeted round and its Vt round | 0 | route clean after 7 passes; extracted -48.97 ps, hold -5.37 ps; -0.74 ps on the Vt round's estimate | eb4cdcd, runs/023 |
| top whole sign-off | SIGNOFF PASS | SIGNOFF FAIL on stale pending rows; with the rows of this layout, a run of slack, clocks and electrical reads every miss as open: setup -1.20 ps on 1 of 34,927 endpoints (func and bist), 2 pins over the slew limit at SS (340.4 ps); hold +4.4 ps at FF in every mode, output setup, port skew, DRC on 539 of 2,695 windows, LVS, routing, IR, equivalence, gate simulation and mutants pass | eb4cdcd with 4741d1e, runs/023 |
| top flat timing (both netlists and SPEF, SS and FF, every mode) | 0 or more | setup -31.8 ps into the slices at SS (out of them +31.1 ps), hold -2.1 ps at SS in every mode; every mode passes at FF (hold +6.3 ps) | eb4cdcd, runs/023 |
| top IR drop (sign-off, static) | at most 2.0% | 1.37% VDD, 1.48% VSS | eb4cdcd, runs/023 |
| top port registers' clock spread (sign-off) | within 45.45 ps of the mean | 33.9 ps at SS, none of 1,672 over | eb4cdcd, runs/023 |
| top power (sign-off) | -- | 331.0 mW | eb4cdcd, runs/023 |
| hit accepts per 1000 cycles (slice) | at least 1000 | 1000 | slice testbench `test=hits`, 0264688 |
| hit latency (top) | at most 11 cycles | 10 | top testbench `test=workload`, runs/023 |
| host writes per 1000 cycles (top) | at least 1960 | 1963 | top testbench `test=workload`, runs/023 |
| mutants caught (slice) | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 with `test=stale_groups` in CI on a clean clone (the sign-off run of runs/022 read 29 of 30 before that test) | cdd9039 (CI at 88a172d); runs/022 |
| mutants caught (top) | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 (one more in each proved equivalent) with `test=park_wrap`; 27 of 30 before it | 4741d1e, runs/023 |
| line and branch coverage | 90% each | slice 99.7%, 99.7%; top 99.8%, 99.7% | runs/022, runs/023 |
| SLVT share, final database | at most 32% | 16.4% slice (45,451 cells), 12.8% top (63,990 cells) | runs/022, runs/023 |
| scan chains (slice) | within 2% | 3,460 and 3,459 flops, shift passes on the final netlist | runs/022 |
| scan chains (top, 16) | within 2%, at most 16 | 4,422 to 4,423 flops, 534 top lockup latches, longest unlatched hop 25.0 um; shift through all 16 passes on the final netlists | eb4cdcd, runs/023 |
| idle standard-cell power | at most 15% of full load | 9.5% (15.85 against 167.09 mW) on the final top's sign-off run | eb4cdcd, runs/023 |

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
  90% at both levels (figures above). CI passed on a clean clone with an
  empty HOME.
- The slice, built from 3637ec0 with the flow of c8d1faf, is placed within
  its floorplan targets, routed, repaired after routing and signed off
  (SIGNOFF PASS, runs/022). On its final netlist scan shift through both
  chains and the four-state reset check pass, and SLVT is 16.4% of its
  cells.
- The top built on that slice is routed with no fault and repaired after
  routing (runs/022 and 023). On its final netlists scan shift through all
  16 chains, the chain check (and its damaged lists failing), the
  four-state reset check and BIST through the TAP (clean, with a fault in
  the last march element, and failing without it) pass, and SLVT is 12.8%
  of its cells.
- The top's whole sign-off run passes 26 checks, among them DRC (539 of
  2,695 windows), LVS, routing, IR (1.37% and 1.48% against 2.0%), hold in
  every mode, equivalence, gate simulation, port skew and mutants
  (runs/023).

Open, with the reason (each sign-off miss is a row of `signoff/pending`):

- Top setup -1.2 ps at SS from `host0_ready` into `host0_cmd[20]`. The host
  command registers are clocked before the mean arrival that the port
  budget counts from; the targeted round put a buffer after six of their
  clock gates, but not after this register's, whose registers launch with
  35.6 ps of room against the round's 40 ps.
- Top slew: 2 pins at SS, 340.4 ps and 323.7 ps against 320 ps, the input
  of a buffer that the targeted round put half way along a long net into
  slice 4, and a scan-enable pin of a clock gate on a net that read under
  the limit before that round's route.
- Flat timing fails at SS. Into the slices (-31.8 ps): the slice's timing
  views hold one setup value an arc at no input slew, so the top's timing
  does not see a slow edge at a slice pin slow the slice's input buffer;
  the targeted round buffered the 494 pins over 150 ps, and the worst path
  left has 241 ps edges inside the top (an INVx1 driving eight loads). At
  the descriptor inputs (hold -2.1 ps): flat timing takes the input
  budget's mean clock arrival over the slices' registers too, which are
  clocked 35.9 ps earlier on average than the top's.
- read_sdc adds to what is loaded, so a session that reads func before
  shift or bist keeps func's exceptions between clk and csr_clk. The
  targeted round takes them off by name for shift (runs/023), which mends
  the symptom in one stage; the cause is in the project's shared read of the
  constraints, and the tree stage, the placement repair, the first
  post-route repair and the Vt round still read the modes in that order.
  They were not run again.
- The targeted round buffers slice pins with slow edges (over 150 ps)
  because the slice's views cannot show what those edges cost. That is a
  rule of thumb standing in for views with a slew axis or a repair driven
  by flat timing, neither of which the flow has.
- The post-route repair's router stops on a pin without an access point
  (DRT-1231) on nets that it did not change. It takes the wiring off every
  scan-enable net, and make runs it again from its input with a stopped net
  off too (runs/022). The cause inside the router is not found.
- The hand-off was not run on this layout. Flat timing's bad inputs all
  fail as they should on its sign-off run, but the loaded slice clock case
  matches a hold failure that this layout has anyway (runs/023).
- `make signoff` has not run as one command from a clean checkout.
- Mutant survivors at the slice in the draw of 3637ec0 (its whole sign-off
  run, runs/022): bit 21 of walk group 1's key held at 1 in the compare that
  marks the group stale, which `test=stale_groups` (cdd9039) catches: CI's
  mutant run of the same draw on a clean clone at 88a172d read 30 of 30. In the control draw, `element == 0` held at 1 in the BIST
  controller's `running` logic only repeats the final read of address 127
  after the run has ended while `bist_start` is still high. That read writes
  nothing and can find no new mismatch, and `bist_done`, `bist_fail` and
  `busy` do not change, so no port shows it.
- Mutant survivors at the top in the draw of the sign-off run of runs/023:
  the replay candidate's wrap-around pick (`wrap_pick`) in slice 6, a
  slice's `ctl_ready` stuck high, `walk_enable` with test mode stuck, and
  the fill duplicate check. The first is caught by the top bench's
  `park_wrap` (4741d1e), which fills every parking entry and answers the
  walks in a scrambled order: it fails with any one bit of the pick held at
  0, where no earlier list caught bit 7 (the survivor is taken to be that
  bit, since the report names the expression and not the bit). It assumes
  that packets park in entry order, which the ports do not show. Bit 3 of the
  handle read's drain count, a survivor of an earlier draw, is caught by
  `read_drain_shared`, which relies on the drain starting within 200 cycles
  of the read. `walk_enable` with test mode stuck is proved equivalent under
  the specification's reset rule of four cycles (`make check-formal`, with a
  counterexample from a reset of three), which sign-off's own equivalence
  check, taking no input assumptions, does not see, so it stays a survivor
  there. The fill duplicate check stays open: no bench run over 2,800 seeds
  reached it, a bounded search of the slice found no duplicate within 28
  cycles (stopped at 29), and induction failed on an unreachable state
  without hand-written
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
