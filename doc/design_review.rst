Design review
=============

The plan was reviewed before design work by readers who had no part in it and who
saw only the requirements and the plan. Each finding below is a concrete failing
case. A second reading of the plan later added cases R1 to R6, a bench run with more
seeds added R7, and two cases worked at the slice ports added R8 and R9. The
table gives the fix and the test or run that covers each case, and is kept
current as tests land.
Where a test is listed as open, it is not written or does not pass yet, and
`tb/pending` or `signoff/pending` holds its row.

Severity is serious where data is lost, written to the wrong place or a port
hangs, and minor where a figure or a corner case is wrong.

Findings of the first review
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - The macros have no write mask. Filling way 3 of a set writes all 256 bits,
       so ways 0 to 2 get zeros or a stale copy of the row.
     - serious
     - A fill reads the set's tag and data words, merges its way and writes both
       in the next slot. Nothing else uses the bank between the two. A fill whose
       translation is already in the set is dropped.
     - slice bench `test=fills` (four ways of one set, then hits on all four; two
       fills to one set back to back); pipeline model
   * - DR2
     - A packet reads tags one cycle before a fill of its page is written, misses,
       and joins a group that has already closed. No walk is sent and it waits
       forever.
     - serious
     - At the fill's write, packets between tag read and parking that missed on
       the same (key, page) are marked to replay.
     - slice bench `test=replays` (misses on the page just behind the first,
       over a sweep of walker delays); pipeline model
   * - DR3
     - At reset `wake` is low and busy is random, so the slice's synchronous reset
       is never clocked, and operations sent to idle slices are never taken.
     - serious
     - `wake` comes from an ungated top flop and is held through reset and the
       reset pipeline and for every operation, revocation and BIST run.
     - top bench `test=reset_clk` (operations to idle slices after `rst_n`);
       four-state reset check (`make check-reset`)
   * - DR4
     - A miss is known only at the tag compare, so with one free parking entry two
       descriptors past intake can both miss with nowhere to go.
     - serious
     - Intake takes a new descriptor only while free entries exceed the
       descriptors between the pins and the compare. A replay keeps its entry.
     - slice bench `test=parking`; pipeline model deadlock check
   * - DR5
     - Two back-to-back packets of one handle both check against the old count,
       so a message is overfilled.
     - serious
     - Bound check and count update are one 33-bit subtract on the remaining
       length in one stage, with a bypass of the previous update.
     - slice bench `test=handles`
   * - DR6
     - A revocation completes while a write of the revoked key waits in the write
       merge behind a low `hostN_ready`, and the freed page is then written.
     - serious
     - Completion waits until every command that entered the write merge before
       the last acknowledgement has left the host ports.
     - top bench `test=revoke_queued`
   * - DR7
     - A slow walk of key K returns after a revocation of K and a second one of
       another key. The slice compares with the second only and installs K's page.
     - serious
     - Walks of a revoked key are marked stale, the last four revocations are
       kept for the generation check, tags stay allocated until the answer
       returns and the walker is reset with `rst_n`.
     - slice bench `test=stale`; top bench `test=revoke_slow_walk`; message
       model
   * - DR8
     - The slice outline was sized without taps, hold buffers and routing growth.
     - serious
     - Utilization is measured on the placed slice after scan and placement
       repair, with taps. The routed figure is reported beside it.
     - CI floorplan check on the placed slice
   * - DR9
     - One source point per bump overstates the top's IR drop above its 2.0%
       share.
     - serious
     - Each bump is given to sign-off as several points under its pad. The split
       is 0.4% in the slice and 2.0% at the top.
     - sign-off `ir` at both levels: the slice 0.29% on VDD (6bac575), the
       top 1.34% on VDD and 1.44% on VSS with the bumps as sources (the fifth
       pass's routed top, b8ded38), passing
   * - DR10
     - The cell ceiling was read as the size check's bar.
     - minor
     - `cells` holds twice the estimate and the bar is 1.5 times that.
       `PARK_DEPTH` is chosen against the 27,000-cell estimate.
     - first synthesis in the runs table
   * - DR11
     - A grant cannot go east and come back west along the spine in one cycle.
     - minor
     - Ready flops at every port, skid buffers at the receive and host ports, a
       ready latency of one at the slice intake, and arbitration at the west end.
     - placed top timing at SS
   * - DR12
     - Handle entries had no open bit, so a packet on a handle never opened used a
       random entry.
     - minor
     - Open bits in flops, cleared by reset. A packet on a closed handle fails.
     - slice bench `test=handles`; gate simulation from random starts (not
       run yet)
   * - DR13
     - A register-port write to an entry races a packet's read-modify-write of it.
     - minor
     - Handle operations enter through intake in order with packets.
     - slice bench `test=handles`; top bench `test=handles`
   * - DR14
     - BIST done can be read ahead of a fail bit.
     - minor
     - Fail bits cross as held data qualified by the synchronized done.
     - top bench `test=tap` (BIST through the TAP); the run with a fault in
       the last march element is open
   * - DR15
     - With the gates' test enable on `test_mode`, capture never exercises the
       functional enables.
     - minor
     - Test enable on `scan_en`. BIST runs with `test_mode` and `scan_en` at 0.
     - scan shift check through both chains of the placed slice
       (`make check-scan`); the top's chains are not stitched yet
   * - DR16
     - The stripped macro Liberty still states leakage, about 0.13 mW a macro.
     - minor
     - None. It adds about 3% to the macro figure and errs toward more drop.
     - none

Cases of the second reading
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Late packets of a revoked key miss and walk, and the old generation comes
       back, so the fill is not installed. If a rejected fill closes no group, its
       packets stay parked and the slice stops taking traffic.
     - serious
     - Every walker answer closes its group. A stale walk replays its packets,
       which walk again on a miss. A revoked generation or a walker fault fails
       them and frees their entries.
     - slice bench `test=revoke` and `test=stale`; message model
   * - R2
     - A handle read returns a complete count while the last packet's write still
       waits in the write merge, so software reads old data.
     - serious
     - The slice answers a read only after earlier write commands have left it,
       and the top acknowledges the read only after the write merge has drained
       those commands.
     - top bench `test=handles`
   * - R3
     - A parked packet of a closed message replays after the handle is reopened and
       is counted in the new message.
     - serious
     - The handle carries an epoch that each open changes. A packet whose epoch
       differs from its entry's fails at the count stage.
     - slice bench `test=handles`
   * - R4
     - A slice whose clock stops with `rev_ack` still high acknowledges the next
       revocation before sweeping.
     - serious
     - `rev_ack` is a level. The slice stays busy while it is high, the top keeps
       `wake` high until it falls, and no revocation starts while any is high.
     - top bench `test=revoke_row` (revocations in a row to idle slices)
   * - R5
     - Two groups of page-crossing packets in the same sets evict each other's
       translations on every round, and none ever leaves.
     - serious
     - The translations of one parked packet, the anchor, are never chosen as
       victims, and the anchor passes on in entry order.
     - slice bench `test=anchor`; pipeline model. The bench run does not
       show the livelock without the rule, which the cycle model shows only
       with one way a bank
   * - R6
     - In shift timing `scan_en` held at 1 hides the functional paths from
       `csr_clk` to `clk`, so their hold is checked in no mode while capture uses
       them.
     - serious
     - The shift constraints leave `scan_en` free, so capture paths between the
       two clocks are timed together with the scan paths.
     - shift-mode timing at FF in the whole sign-off run, which runs it: the
       slice passes; the top's fifth pass misses hold by 52.6 ps at FF on the
       register port's read data into `csr_rdata`, listed in
       `signoff/pending`
   * - R7
     - A revocation in a slice never ends. The slice bench's `test=random`
       fails at seeds 250 and 347 with no `rev_ack` (cycles 21,871 and
       21,595), while the two seeds of the listed runs pass. The replay
       candidate was the lowest ready or failed entry other than the current
       candidate. Lookups wait through the sweep and the drain, so ready
       replays are held back, two of them took turns as candidate, and the
       failed packets above them, whose replays end the drain, were never
       offered. At seed 250 the revocation was accepted in cycle 1,876, slots
       0 and 3 and then slots 0 and 2 alternated, and the failed packet in
       slot 6 waited. At seed 347 slots 0 and 1 alternated from cycle 1,600
       while slots 2, 4 and 6 held failed packets.
     - serious
     - The candidate is the next ready or failed entry after the current
       one in circular entry order, so every such entry is offered in turn.
       The choice is still made from flops and registered. The slice needs
       its layout and sign-off again.
     - `make bench-seeds` in CI runs the slice bench's `test=random` at the
       13 seeds of 1 to 2,000 that failed without the fix, each with no
       `rev_ack`, 250 and 347 among them. One sweep over seeds 1 to 2,000
       with the fix passed.
   * - R8
     - A packet of an earlier message is counted in a later one. Entry 9 is
       open with epoch 5 and packet P (epoch 5, 500 bytes) parks behind a held
       walk. Software closes the entry and opens it with epoch 6, closes it and
       opens it with epoch 5. P's walk is then answered, P replays, passes the
       epoch check and is placed, so the new message of 1,000 bytes reads
       complete after P and one of its own packets, and its second packet
       fails the bound.
     - serious
     - An open or close dooms the parked packets of its entry in the cycle in
       which it leaves the split stage, when every packet ahead of it has
       parked. A replay already in flight behind it fails if it parks again,
       and is otherwise judged at the count stage after the operation.
     - slice bench `test=park_reopen` (the case above, misses sent 0 to 5
       cycles ahead of an open, and a group whose entry the open freed)
   * - R9
     - A slice stalls while walks of failed packets are out. `PARK_DEPTH`
       misses of key K park and walk, the walker holds the answers, and a
       revocation of K fails all of them. A parking entry counted as free
       only when its own walk group was idle, so no entry is free, a new miss
       and the hits behind it wait at the intake, and a handle operation
       behind them holds the register port until an answer arrives.
     - serious
     - Entries and walk groups are allocated apart, and a group keeps its
       own key and page until its answer. A miss that finds no free group
       parks without one and replays at the next close.
     - slice bench `test=park_groups` (ten hits at one a cycle and a read
       answered within 500 cycles while every tag is held)

Findings of the spine-stage review
----------------------------------

The register stages of the plan's section "Spine register stages" were worked
through cycle by cycle against the current top and slice logic, before their RTL
was written. Cycle numbers count from the `desc` handshake in cycle 0, as in the
plan's latency table.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The intake does not allow a ready latency of two. An east slice takes one
       descriptor a cycle, so its pin register holds one and `in_ready` has been
       high for two cycles. Its head is then not taken for three cycles (for
       example, `wr_ready` alternates with the other slice of its column and
       `out_room` falls). The rule sees the pin register and the two descriptors
       granted in the last two cycles, but not the one already at the pins, so
       four descriptors meet three places and the third one overwrites the held
       pin register. In a simulation of `dpe_intake` alone with a driver that
       waits two cycles after `in_ready`, a three-cycle stall lost one
       descriptor, and with one cycle it lost none.
     - serious
     - Keep the slice at a ready latency of one. At each east slice's pins the
       relay's descriptor goes to `in_valid` only when the slice's `in_ready` was
       high in the cycle before. Otherwise it waits in a one-entry hold register
       (161 flops per east slice), which goes first once `in_ready` has been
       high. A held descriptor and a new one from the relay never meet, because
       the arbiter grants only on `in_ready`. The hold register also keeps
       `wake` high. The slice handshake paragraph of the interface
       specification goes back to one cycle for every slice. The same driver
       with this register ran 20,000 cycles of random stalls with no loss or
       reorder and took 1,995 descriptors in the first 2,000 cycles.
     - top bench `test=mixed,east_west` (two ports at one a cycle into an east
       and a west slice, then back-pressure), passing. The slice bench's
       `+in_latency=2` option drives the slice as the plan first had it, and
       the slice's own `test=hits` then loses descriptors.
   * - S2
     - A sleeping east slice loses its first descriptor. The slot holds it in
       cycle 1, so `wake` is high in cycle 2. It is granted in cycle 1, sits in
       the transport register in cycle 2 and in the relay in cycle 3, and the
       slice pin register loads on the edge that ends cycle 3. That edge needs
       `wake` in cycle 3, which comes from cycle 2, when the descriptor is in
       neither a slot nor the relay. The gate stays closed and the descriptor is
       gone.
     - serious
     - An east slice's wake request counts the east select bits of the four
       transport registers as well as the slots and the relay.
     - top bench `test=workload` (its isolated hits reach sleeping slices),
       passing
   * - S3
     - A write can leave the drain count through the carry. Host port 0's
       buffer is full and `host0_ready` low, and write X of the revoked key is
       the only entry of column 0. `host0_ready` is high for one cycle, and in
       the next one, the cycle of `drain_start`, X is picked into the carry.
       The column count leaves X out as popped, the carry is still empty, and
       the host count takes the buffer's two entries. If the older mark is
       still made when X enters the buffer, column 0's count is zero by then
       and X is not marked. `host0_ready` pulses twice and drain_done rises
       with X still in the buffer, so the revocation completes and the freed
       page is written later. A handle read drains the same way.
     - serious
     - At `drain_start` port 0's host count is loaded with the buffer's
       entries, the carry and the command picked in that cycle. The older mark
       is decided at the pick, from the count of the picked column, and travels
       in the carry. The host count is reloaded when a marked command enters
       the buffer.
     - top bench `test=revoke_queued,revoke_drain` (writes queued behind a
       long stretch of `host0_ready` low, with a revocation and a handle read
       started among them), passing. With host stages that the drain does not
       count, `revoke_drain` failed on seeds 2 and 3 and `revoke_queued` on
       seed 1.
