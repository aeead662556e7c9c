# Illinois-DPE

Illinois-DPE is the receive-side direct data placement engine of an 800G RDMA NIC.
It takes write descriptors from four receive pipelines, translates each packet's
remote key and offset to host physical pages, checks bounds and permissions, counts
the bytes placed for each message and issues host write commands on two host
ports. It is built in ASAP7 for 1.1 GHz as eight hardened placement slices
(`dpe_slice`, five SRAM macros each, 40 in all) under a top level (`dpe_top`), with
full scan, clock gating, memory BIST and an IEEE 1149.1 TAP.

![placed slice](runs/dpe_slice_placed.png)

The design is not signed off, and the RTL is not frozen. The RTL, both
testbenches, the protocol models and the flow of both levels through placement
are in place. The slice has been routed once, with violations left, and no whole
sign-off run has a verdict yet (see Status).

## Targets and results

| target | specification | measured | commit, run |
|---|---|---|---|
| slice cells at synthesis | 27,000 planned, bar 81,000 | 40,805 at `PARK_DEPTH` 8 | 75f46e7, runs/001 and 003 |
| top cells at synthesis | 15,000 planned, bar 45,000 | 36,215 | 5d1af80, runs/005 |
| slice utilization, placed | 54% | 53.5% | cc11a37, runs/003 |
| slice outline | 1.5:1 | 126.3 x 189.4 um | cc11a37, runs/003 |
| slice WNS at SS, placed | within about -45 ps | -0.2 ps | cde8f99, runs/003 |
| slice WNS at SS, first route (extracted) | 0 | -40.4 ps | 2638827, runs/004 |
| top WNS at SS, placed | near the slice's | -41.1 ps | 5d1af80, runs/005 |
| top utilization, placed | (no target) | 82.6% with the slices, 16.0% in the spine | 5d1af80, runs/005 |
| hit accepts per 1000 cycles (slice) | at least 1000 | 1000 | slice testbench `test=hits`, 5d1af80 |
| hit latency (top) | at most 11 cycles | 9 | top testbench `test=workload`, 5d1af80 |
| host writes per 1000 cycles (top) | at least 1960 | 1967 | top testbench `test=workload`, 5d1af80 |
| SLVT share | at most 32% | 12.2% slice, 12.9% top | 0c19025, runs/002 |
| scan chains (slice) | within 2% | 3,324 and 3,323 flops | cc11a37, runs/003 |

## Status

Done and checked:

- The interface specification, the plan, the review table of the plan's faults,
  the TAP instruction map and the protocol models are in `doc/`.
- The Murphi models pass (`make model`); each fix they check was also seen to
  fail with the fix switched off.
- The RTL of both levels is complete at full size. Both testbenches pass every
  run (`signoff run --only lock,design,bench`), and the mutants of both levels
  pass the bars (slice in the CI trial at cde8f99, top at e6b5545).
- The slice is placed within its floorplan targets and meets timing at
  placement. The top is placed with the slice's views at -41.1 ps.
- The early sign-off runs pass on the placed slice and on the top's synthesized
  netlist.
- The own checks pass: four-state reset (RTL and synthesized netlists), scan
  shift through both slice chains, SLVT share.

Open, with the reason:

- Cell counts are above the plan's estimates, and no setting was used to hide
  it: the slice has 40,805 cells against 27,000 at the smallest parking depth
  (runs/001), and the top 36,215 against 15,000, mostly the 16-deep column
  queues that the host-write throughput needs. Both lie within the size bars.
- The top's mutants pass the bars only just: 26 of 30 and 17 of 20 caught
  (commit e6b5545). The survivors still need better tests: `test_mode` on the
  reset synchronizers (the testbench never raises it), one slice's `rev_ack`
  stuck high in the revocation control, a slice's `ctl_ready` stuck high, and
  three control mutants (a fill duplicate check, a kept-revocation reset value,
  the crossbar's round-robin reset value).
- The top has no scan flops or chains yet, and no clock tree, routing or GDS.
- The slice's first detailed route was stopped after two passes with 3,201
  violations, so its routing, DRC and LVS fail (`signoff/pending`), and setup
  on the extracted layout misses by 40.4 ps (runs/004). No whole sign-off run
  has a verdict yet.
- Not run yet: flat timing across both levels, the BIST run through the TAP on
  the final netlist with a fault in the last march element, idle power, IR drop
  of the BIST workload, gate simulation, coverage in CI and RTL freeze.
- Known weaknesses: the host-write figure (1967 per 1000 cycles against 1960)
  depends on traffic being spread over both halves of the slices, because each
  host port serves fixed columns. The slice bench's `anchor` run does not show
  the livelock that the anchor rule prevents, which only the cycle model shows.

## Building and testing

Required tools: the `signoff` command (the project's sign-off), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME` and its ASAP7 platform, Yosys, Verilator,
Icarus Verilog, and rumur for `make model`.

The test command, which CI runs through `.ci/run`, is:

    make test

It runs, in two lanes side by side, the lock, design and bench checks and the
mutants of both levels with the four-state reset check, and the slice's flow
through placement with its floorplan check (and that check failing on a damaged
slice), the SLVT share, the early sign-off runs of both levels and the top's
synthesis. It closes with a line `N passed, N failed`.

Other targets:

| target | what it builds or runs |
|---|---|
| `make slice-place` | slice synthesis and the project's stages through placement repair |
| `make top-place` | top synthesis with the slice views and its stages through placement repair |
| `make slice-views` | the slice's LEF and Liberty views for the top |
| `make model` | the Murphi protocol models (outside CI) |
| `make check-reset`, `check-scan`, `check-vt` | the project's own checks |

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
