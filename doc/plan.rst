Illinois-DPE implementation plan
================================

Illinois-DPE places RDMA write payloads on the receive side of an 800G NIC. Each
write packet reaches the block as a 160-bit descriptor with a remote key, a region
offset and a receiver-issued message handle. We translate the key and offset to
host physical pages, check bounds and permissions, count the bytes placed for the
message and issue host write commands. The block is built in ASAP7 for 1.1 GHz
(909 ps at SS, 0.63 V, 100 C) as two levels:

==============  =========================================================  ======  ==============  ==============  ==================================
level           contents                                                   copies  cells (plan)    at synthesis    macros
==============  =========================================================  ======  ==============  ==============  ==================================
`dpe_slice`     hardened placement slice                                   8       27,000          40,805          4 fakeram7_64x256, 1 fakeregfile_128x64
`dpe_top`       receive crossbar, write merge, walker arbiter, revocation  1       15,000          41,421          the eight slices
                control, register port, TAP
==============  =========================================================  ======  ==============  ==============  ==================================

The plan counted about 231,000 cells and 40 SRAM macros placed, 42,000 of them
unique. Synthesis gives about 368,000 placed and 82,000 unique, and the size
limit (1.5 times twice the plan) holds at both levels:

- The slice's base, with no parking entry, is about 28,400 cells, already over
  the estimate, and each parked entry adds about 1,660 (runs/001). Its valid
  bits, replacement state and parked descriptors are flops so that a hit never
  writes an SRAM, and every macro has BIST multiplexers. `PARK_DEPTH` is 8,
  the smallest accepted depth.
- The top holds four column queues of 16 entries of 150 bits in flops (about
  9,600 flops), the receive slots and transport registers of the crossbar, and
  the spine's register stages (about 1,640 flops, de24574). Its port logic,
  pin buffers and the slice-pin select trees are counted in the top as well.

The
ports, formats, registers and the outcome of every request that can meet another
are specified in the interface specification. This plan gives how the block is
built, its budgets and its floorplan.

Slice
-----

The slice is instantiated eight times without parameter overrides, so its sizing
parameter `PARK_DEPTH` is the RTL default. Its units follow the data flow:

- Intake (`dpe_intake`) holds a two-entry input buffer behind the slice pins. It
  chooses between replays from the parking buffer, handle operations and new
  descriptors, in that order, and decodes handle, bank and set. A new descriptor
  leaves the intake for lookup only while the parking buffer has more free entries
  than there are new descriptors between lookup and the parking decision, and
  while the output queue can take everything in flight, so the pipeline after
  lookup never stalls with SRAM data in flight.
- The handle table (`dpe_handle_table`) keeps each entry's length and remaining
  length in the register-file macro, and the open bit and epoch in flops. The bound
  check and count update are one 33-bit subtract on the remaining length. The
  borrow fails the packet and keeps the old value. Only the previous update is
  bypassed into this stage, because the entry is read one stage ahead.
- The key-translation cache (`dpe_xlate_cache`) has two banks interleaved by VPN
  bit 0, each 4-way by 64 sets, each with a tag and a data macro. Valid bits and
  the replacement pointers are flops. A fill is a read-modify-write over two slots
  of its bank, during which lookups wait.
- Address split (`dpe_addr_split`) forms the segments and checks write permission
  on every page touched.
- The parking buffer (`dpe_park_buffer`) holds `PARK_DEPTH` parked descriptors in
  flops and one group per walk, indexed by the walk tag.
- Revocation (`dpe_revoke`) sweeps both banks' tags, fails parked packets of the
  key, marks its walks stale and keeps the last four revocations.
- BIST (`dpe_slice_bist`) runs a March C- on all five macros in parallel.

Top
---

- Receive ports. Four two-entry skid buffers at the west edge, with
  `descN_ready` from a flop.
- Crossbar (`dpe_xbar`). The slice is handle bits [2:0]. Each slice has a 4:1
  round-robin arbiter at the west end over the receive heads that target it. The
  slice's `in_ready` is a flop in the slice and has a ready latency of one, so the
  arbiter reads it on a one-way path from the slice, and the winner moves into a
  transport register. The four transport buses run east along the spine, and the
  4:1 select sits at each slice's pins.
- Write merge (`dpe_write_merge`). Column c holds slices c and c + 4 and merges
  them into a column queue. Columns 0 and 1 feed host port 0 and columns 2 and 3
  feed host port 1, each through a skid buffer at the east edge. The write merge
  also answers the drain check of revocations and handle reads.
- Walker arbiter (`dpe_walk_arb`). Round robin over the slices' requests, a holding
  register per slice, answers steered by the slice field of the tag.
- Revocation control (`dpe_revoke_ctrl`). One revocation at a time, done when all
  slices have acknowledged, the write merge has drained and every acknowledgement
  has fallen again.
- Register port (`dpe_csr`). A four-phase handshake on `csr_clk`, crossed to
  `clk` by synchronized request and acknowledge levels with the address and data
  as held data.
- TAP (`dpe_tap`) and BIST segments (`dpe_bist_segment`). See the TAP note.

Spine register stages
---------------------

The fourth layout pass's whole sign-off run (runs/015) left four groups of
paths failing setup in `func` at SS, each crossing most of the 541.8 um die in
one 909 ps cycle under about 700 ps of clock insertion: the crossbar's
transport select into the east slices' `in_desc` pins (-82.9 ps), the column
queues' read selects into host port 0's command register, the walker answers
into the far slices, and the walker request outputs behind the buffer's read
select (-143.3 ps of output setup). Four flow passes moved these paths but did
not close them, so each path that crosses more than about half of the spine
gets a register stage of its own:

- Crossbar relay. The transport buses pass through a relay register in the
  middle of the spine on their way to the east slices (2, 3, 6 and 7, columns
  2 and 3): the descriptor (160 bits) and the transport select's four east bits
  move into the relay in the cycle after the transport register, and the 4:1
  select at an east slice's pins reads the relay. The west slices read the
  transport register as before. Every slice keeps its ready latency of one, so
  an east slice's pins have a one-entry hold register as well: the relay's
  descriptor goes to `in_valid` if `in_ready` was high in the cycle before and
  waits in the hold register otherwise, and a held descriptor goes ahead of the
  relay. The arbiter grants an east slice on its `in_ready` two cycles before
  the pins, and the slice's intake counts only one cycle of grants, so without
  the hold register a stall of its head drops a descriptor. A descriptor in
  the transport register, the relay or the hold register keeps its slice's
  `wake` high, since the slice's pin register loads only while its clock gate
  is open.
- Host carry. Host port 0 takes columns 0 and 1, which lie in the west half,
  and its buffer sits at the east edge. The command that the port's column
  arbiter picks moves into a carry register (valid, 97 bits) in the middle of
  the spine and enters the port's buffer a cycle later. The buffer grows by
  one entry, and its room flag counts the command in the carry, so that port 0
  still takes one command a cycle while `host0_ready` is high. Host port 1
  takes columns 2 and 3, within half a spine of its buffer, and keeps its path.
  A drain counts the commands in the carry and the one picked in its first
  cycle as still in the merge: the port's count is loaded with the buffer's
  entries, the carry and that cycle's pick, and the mark of a command older
  than the drain is set at the pick and travels with it through the carry.
- Walker answer copies. The answer register at the walker pins, with its
  one-hot slice valid bits, feeds two copy registers, one for the west slices (0, 1, 4, 5) and one for the east slices
  (2, 3, 6, 7), and each slice reads its half's copy, one cycle later than
  before. The answer has no back-pressure (`walk_rsp_ready` is high outside
  reset and a slice takes every answer), so the copies need no flow control;
  a slice holds the walk's tag and its stale mark until its answer arrives,
  so the extra cycle is a longer walk to it.
- Walker request head. The two-entry request buffer at the walker pins keeps
  its head in a register that drives `walk_req_key`, `walk_req_vpn` and
  `walk_req_tag` directly, with the second entry behind it, so that no read
  select stands between a flop and these ports. The head reloads from the
  second entry or the pick stage, and `walk_req_ready` selects between the
  candidate heads in the last gate ahead of the register, as at the host
  ports.

Each stage is reset with `rst_unit_n` like the unit that holds it. With the
relay and the carry on different halves, no hit passes both, so a hit takes
10 cycles on every slice and host port (the table below is for a west slice;
an east slice has the relay in place of the carry).

Latency
-------

A hit must take at most 11 cycles from the cycle in which the descriptor handshake
completes at a `desc` port to the cycle in which its write is valid at a `host`
port. It takes 10:

=====  ==================================================================  ======================
cycle  work                                                                register loaded
=====  ==================================================================  ======================
0      `descN` handshake                                                   receive slot
1      arbitration at the west end on the slice's `in_ready` flop          transport register
2      transport along the spine, 4:1 select at the slice pins             slice pin register
3      intake choice and decode, SRAM and handle-table addresses           lookup stage
4      SRAM read, tag compare, way select                                  split stage
5      address split and permission, handle-table read                     count stage
6      bound check and count update, write command formed                  slice output register
7      `wr_valid` taken by the column queue                                column queue
8      port 0's arbitration, half the spine east                           host carry register
9      the rest of the spine east                                          host output register
10     `hostN_valid` high
=====  ==================================================================  ======================

The slice's own part is 5 cycles from its `in_valid` transfer to `wr_valid`. An
east slice's hit has the crossbar relay between cycles 1 and 2 in place of the
host carry, and also takes 10 cycles. The one spare cycle is left.

The top raises a slice's `wake` as soon as a descriptor for it sits in a receive
buffer, so the root gate is open before the descriptor reaches the slice.

Clocks, resets and modes
------------------------

==========  =========  ==========  ========  ====================================
clock       port       functional  shift     notes
==========  =========  ==========  ========  ====================================
`clk`       `clk`      909 ps      10 ns     core, both levels
`csr_clk`   `csr_clk`  4 ns        10 ns     register port, asynchronous to `clk`
`tck`       `tck`      20 ns       20 ns     TAP, asynchronous, never scanned
==========  =========  ==========  ========  ====================================

Setup uncertainty is 27 ps and hold uncertainty 8 ps on every clock in every mode.
Derates are 5% early and late on cells and nets and 10% on the macros, which have
only a typical view. Hold is closed at FF in every mode, shift included, because a
shift hold miss survives a slower tester.

The modes are `func`, `shift` (scan shift at 100 MHz, `test_mode` = 1) and `bist`
(memory BIST at 1.1 GHz, `test_mode` and `scan_en` at 0). In shift the tester
drives `clk` and `csr_clk` in phase from one source, so they are timed together,
and `scan_en` is left free in that mode. Functional capture paths between the two
clocks are then closed for setup and hold together with the scan paths, because
capture pulses both clocks from the same source.

Each domain has its own reset: `rst_n` for `clk`, `csr_rst_n` for `csr_clk` and
`trst_n` for the TAP. The top synchronizes `rst_n` and pipelines it to the slices,
whose `rst_n` port is synchronous. Scanned flops use synchronous reset only,
because no ASAP7 scan flop has an asynchronous reset. Only the reset synchronizers
and the TAP use asynchronous reset, and `test_mode` bypasses the synchronizers.

Test
----

- Clock gating. Each slice has one root gate at its `clk` pin, opened by `wake` or
  by its own `busy`. The top drives `wake` from an ungated flop. Every gate's test
  enable is `scan_en`, so all gates open together in shift and the functional
  enables are exercised in capture.
- Scan. Full scan with 16 chains. Each slice has two chains of equal length, and
  chain k is one top segment followed by chain k mod 2 of slice k/2. A lockup latch
  (DLLx1) sits where a chain leaves one clock branch for another and on any hop over
  30 um. Chains are stitched by location after global placement. The slice has
  6,647 scan flops at `PARK_DEPTH` 8, so its chains hold 3,324 and 3,323. The top
  has about 13,600 flops in `clk` and `csr_clk`, so each of its 16 segments holds
  about 850, and every chain is about 4,175 flops long. The TAP and the reset
  synchronizers are not scanned, and no chain ends on a synchronizer's first
  stage.
- BIST. Each slice tests its five macros in parallel with a March C- in 1,283
  cycles. The TAP starts it through the segment register and reads done and the
  fail bits.

Floorplan
---------

A slice is 1.5:1, taller than wide, at 54% utilization, where utilization is
standard cells, taps and macros over the core area, measured on the placed slice
after scan insertion and placement repair. The macros take 6,505 um2 (four
33.25 by 46.8 um SRAMs and one 8.36 by 33.6 um register file). The plan's own
estimate (3,900 um2 of cells and 100 um2 of taps) gave a core of about 114 by
171 um. The first synthesis at `PARK_DEPTH` 8 has 40,805 cells, so the outline
was sized from it: 12,422 um2 of cells, taps and macros after scan and placement
repair over a 124.1 by 187.1 um core (23,219 um2) is 53.5%, and the die is 126.3
by 189.4 um. The outline is frozen at RTL freeze.

All slice ports lie on the edge that faces the spine, ordered west to east as
descriptor in, control and revocation, walker and write out. The top-row slices
sit R0 with their ports south, and the bottom row is mirrored (MX) with ports
north. In each slice the four SRAMs stand in two columns at the far end, flush with
the side edges and with their pins facing a central channel. The two SRAMs of a
column stand 0.576 um apart, because abutting banks put the upper bank's lowest
pin 48 nm from the lower bank's M4 obstruction. The register file sits near the
ports beside the intake and count logic.

The top is two rows of four slices with a horizontal spine between them.
Descriptors enter at the west end of the spine and host writes leave at the east
end. The walker pins are on the north edge above the channel between columns 1 and
2, and the register port, TAP and scan pins on the south edge below it. A channel
between two slices of a row is at most 12 um. With the slice outline above,
10.836 um channels and the spine of 100.44 um derived below, the top die is
541.8 by 483.5 um. The channel is 10.8 um
rounded up so that every column starts on a whole M5 pitch (48 nm) and the
slices' M5 pins lie on the top's tracks. The spine carries about 1,300 long nets
(four descriptor buses, eight write buses and the control) on M2, M4 and M6.
At 27.8, 20.8 and 15.6 tracks per um and about a third of the tracks free for these
nets, it needs about 1,300 / (0.33 x 64.2) = 61 um, so we planned 70 um.
The global route showed that this share was too small. The nets that reach
several slices need a buffer at each slice pin, which puts their trunks in the
spine as well, and the slices' pin rows give the router no horizontal capacity.
With those buffers, a 70 um spine left the first routing pass with about 33,000
units of overflow and 100.44 um (a whole number of rows and M5 pitches) with
about 8,000, which the router's extra iterations remove.

Slices route on M1 to M6 and have their power pins on M6. The top routes signals on
M1 to M7, with M7 over the slices, and its grid on M7 to M9 joins the slices' M6
pins through a macro grid.

The spine's logic, about 9,500 um2 with padding, fills a fifth of its rows,
but the placer packed the write merge, the crossbar and the host box to 65
to 73% in 20 um squares, and the top's first detailed route left 91% of its
faults there. The spine is therefore placed at a target density of 0.45 with
a site of padding beside every cell, and the global route holds back half of
M2 for the cells' pins.

The top's clock tree has three parts: the tool's tree below the clock gates
and over the free registers, an H-tree of its own over the slices' clock
pins, and a chain of buffers that brings the later of the two level with the
other by the slices' insertion delay. The port budgets count from the mean
arrival of the top's registers, so registers that the tree leaves early and
that miss setup get buffers ahead of their clock pins up to that mean. The
free registers' branch is balanced against the gated ones by delay buffers
that the tool sizes on placement estimates. The router's estimate read that
branch 160 ps late, but the extracted layout has it within 2 ps of the gated
registers; what is late is single leaves that span a corner of the spine.
Port registers must lie within a twentieth of the period (45 ps) of that mean,
so after the tree an early port register gets delay stages until it is within
30 ps of it. Moving late ones to leaf buffers of their own higher up the tree
made them later still, so they stay where the tree builder put them.

In shift `csr_clk` pulses in phase with `clk`, so its registers must be clocked
level with `clk`'s. Its own tree is small and clocked them about 430 ps before
the top's `clk` registers, so a chain of buffers between its port and its tree
brings it up to their mean. The falling-edge flops on `tck` (`tdo` and the BIST
segments' selects) each get their own clock inverter beside them, since the
tree builder ends a clock at an inverter's input.

Slice outputs that run far along the spine (`in_ready`, `ctl_ready`, `busy`,
`rev_ack`, the handle operation answers) get a BUFx6f at the slice's pin,
because the slice's own output buffers are sized for a short wire.
`u_slice5/in_ready` took 320 ps to its first top buffer without one.

`scan_en` and `test_mode` are constant in functional timing, so no repair step
buffers them. Before the placement repair each gets a tree of its own: its loads
are halved by location until 24 share a leaf buffer, and eight buffers share
each buffer above them.

Port budgets
------------

The top's budgets are the specification's:

=======================================================  ==========  ============
ports                                                    budget      modes
=======================================================  ==========  ============
`desc*`                                                  350 ps      func, bist
`host*`                                                  480 ps      func, bist
`walk*`                                                  450 ps      func, bist
`csr_req`, `csr_we`, `csr_addr`, `csr_wdata`             1.6 ns      func, bist
`csr_ack`, `csr_rdata`                                   1.6 ns      func, bist
`tms`, `tdi`, `tdo`                                      8 ns        every mode
=======================================================  ==========  ============

Every port has a BUFx2 driver and a 4 fF load. Budgets count from the mean clock
arrival at the port registers.

The slice's budgets follow from the spine. A slice is about 126 um wide, so the
farthest slice's descriptor pins lie about 400 um along the spine from the west
edge. Buffered wire at SS costs about 1 ps per um, so an input launched by a top
register, carried along the spine and passed through the 4:1 select at the slice
pins arrives about 510 ps after the clock. The slice therefore receives its inputs
60% of the period (545 ps) after the mean clock arrival at its registers, which
leaves it 337 ps to its pin registers. An output must reach the top's arbiter or
queue across the same spine, so the slice delivers it within 30% of the period
(an output delay of 636 ps), which leaves the top 609 ps. `wake` is the exception.
Its gating check at the root gate sees the clock before the slice's tree, about
400 ps earlier at SS, so the top launches `wake` from a flop beside each slice and
it must arrive within 25% of the period. All budgets are fractions of the period,
so they hold unchanged in shift. The top's scan ports, and every top port in
shift, get 40% of the 10 ns shift period. Outside shift `scan_out` has no
receiver, and it keeps a tenth of the period. An AND with `scan_en` at each
chain's end holds `scan_out` at 0 outside shift, as the RTL ties it, since the
last flop of each slice chain has no reset and left `scan_out` unknown after
reset.

Power
-----

Bumps sit on M9 in a 50 um array with VDD and VSS in a checkerboard, so a rail's
nearest bumps are 71 um apart. Sign-off gets each bump as several source points on
the M9 straps under its pad, because one point per bump overstates the drop. We
take a pad as 25 um square, the pitch of one rail's M9 straps, so that each pad
covers one strap of its rail, and feed it at five points along that strap. Static
IR drop must be at most 3% per rail at 1.25 times the heavier of full-load traffic
and BIST. Drop is linear in current, so that is 2.4% at the workload's own current,
which we share as 0.4% within a slice and 2.0% at the top. The slice's grid has
its M5 straps every 2.7 um. At 5.4 um the M1 and M2 rails between the straps
dropped 0.61% under the input buffers at the pin edge.

Macros count at 4 mW per 64x256 and 3 mW per 128x64 at 1.1 GHz. Sign-off adds these
figures to what a macro's Liberty states, so the flow hands it a run-time copy of
each macro's Liberty with the internal power removed and the timing unchanged.
Standard-cell power with every slice idle must be at most 15% of full load, and
SLVT cells at most 32% of the cells at each level.

Verification
------------

The interface specification and a behavioural reference model in SystemVerilog
come first. The parking, fill, replay and revocation rules are model-checked with
Murphi as a message model and a cycle model of the slice pipeline (see the
protocol models note). Each level has a self-checking testbench written from the
specification by an engineer other than the RTL's author. The top testbench has the
sustained workload. Our own scripts cover the floorplan and scan targets that
sign-off does not measure.
