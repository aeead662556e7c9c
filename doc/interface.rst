Interface specification
=======================

Illinois-DPE takes write descriptors from four receive pipelines, translates each
packet's remote key and offset to host physical pages, checks bounds and
permissions, counts the bytes placed for its message and issues host write
commands. This note gives what is seen at the ports and registers of both levels,
`dpe_top` and the hardened slice `dpe_slice`. Every transfer on a valid/ready link
happens in a cycle in which both valid and ready are high.

All bit numbers are little-endian. A page is 4,096 bytes.

Formats
-------

Descriptor
~~~~~~~~~~

A descriptor is 160 bits. It describes one packet of at most 4,096 bytes.

=============  ======  ===========================================================
bits           field   meaning
=============  ======  ===========================================================
[31:0]         rkey    remote key of the memory region
[79:32]        offset  byte offset in the region (48 bits)
[95:80]        handle  message handle, see below
[111:96]       length  packet length in bytes, 1 to 4,096
[127:112]      rsvd    reserved, must be zero
[159:128]      buf     byte address of the payload in the receive buffer
=============  ======  ===========================================================

The handle is issued by the receiver:

=========  =======  =========================================================
handle     field    meaning
=========  =======  =========================================================
[2:0]      slice    slice that owns the message
[9:3]      entry    handle-table entry in that slice (0 to 127)
[15:10]    epoch    number of the message on this entry, set at open
=========  =======  =========================================================

The virtual page number (VPN) of a byte is its offset bits [47:12]. Offsets wrap at
2^48, so the page after VPN 2^36 − 1 is VPN 0. A packet whose first and last byte
lie in different pages crosses a page boundary. It then has two segments, the first
up to the end of its first page and the second from the start of the next page.

Host write command
~~~~~~~~~~~~~~~~~~

A host write is 97 bits and moves one segment.

=========  ========  =========================================================
bits       field     meaning
=========  ========  =========================================================
[51:0]     addr      host physical byte address
[64:52]    len       bytes, 1 to 4,096
[96:65]    buf       byte address of the segment's payload in the receive buffer
=========  ========  =========================================================

Slice write command
~~~~~~~~~~~~~~~~~~~

The slice issues one command per placed packet, with both segments.

=========  ========  =========================================================
bits       field     meaning
=========  ========  =========================================================
[51:0]     addr0     host physical byte address of the first segment
[64:52]    len0      bytes of the first segment
[96:65]    buf       payload address of the first segment
[136:97]   ppn1      physical page number of the second segment's page
[149:137]  len1      bytes of the second segment, zero when there is none
=========  ========  =========================================================

The second segment is written at `ppn1 * 4096` from payload address `buf + len0`.
With one segment, `ppn1` and `len1` are zero.

Packet outcome
--------------

A packet is placed or it fails. A placed packet adds its length to its message's
bytes placed and gives one slice write command, and so one or two host writes. A
failed packet gives no write, leaves the count unchanged and adds one to its
slice's failure counter. A packet fails when any of these holds:

- a reserved bit is set, or the length is 0 or over 4,096;
- its handle entry is not open, or is open with another epoch;
- its length exceeds the message's remaining length (message length less bytes
  placed), so a message is never overfilled;
- a page it touches has no write permission;
- the walker answers a translation fault for a page it touches;
- its handle entry is closed or opened while it is parked or on its way to the
  parking buffer (see Handle operations);
- its key is revoked while it is parked, or a walk that no revocation crossed
  returns a generation that a revocation already covers.

The handle checks, the bound and the count update are decided together when the
packet passes the count stage, in the order in which packets and handle operations
of that slice reach it. Packets of one slice leave as write commands in that order.
There is no order between slices, nor between a packet that waits for a walk and
later packets of the same slice.

Translation
-----------

A slice caches translations of (key, VPN) to a physical page number (PPN) and a
write permission, in two banks of 4 ways by 64 sets. The bank is VPN bit 0 and
the set VPN bits [6:1], so the two pages of a crossing packet lie in different
banks. A descriptor that fails its format check (reserved bits, length) is not
looked up and starts no walk. Parked packets wait in a buffer of `PARK_DEPTH`
entries (8 in this design). A miss sends the (key, VPN) to the page-table walker, and the
packet waits in the parking buffer until the translation is filled and it is
replayed. Misses on one (key, VPN) share one walk. A packet that crosses a page
boundary and misses both pages walks its first page first and the second on its
replay. A parked packet that is ready to replay or has failed leaves through the
lookup stage, and such packets are offered to it in turn, in circular entry order
after the last one offered. A replay that must wait for a bank or for a revocation
then never keeps another entry from being offered.

The walker answers each request once, with the request's tag, in any order. An
answer is one of:

- a translation (`walk_rsp_ok` = 1) with its PPN, write permission and the
  generation of the key's registration;
- a fault (`walk_rsp_ok` = 0), meaning that the key or the page is not mapped.

A translation is installed only when no revocation of its key was accepted while
its walk was in flight, and its generation is newer (greater, unsigned) than that
of every revocation of the key that the slice still keeps. The slice keeps the last
four revocations. The outcome of an answer for the packets that wait on it is
given by the first row that applies:

================================================  ================================
answer                                            waiting packets
================================================  ================================
fault, stale or not                               fail
translation, walk in flight across a revocation   replay, and walk again on a miss
translation, generation already revoked           fail
translation                                       installed, then replay
================================================  ================================

A walk group holds its own key and VPN until its answer, and a parking entry is
free once its packet has left, whatever its group's walk. Every answer closes its
group and frees its tag. At every close, whatever the answer, each packet between
its tag read and the parking buffer that missed on the same (key, VPN) is marked to
replay, so no miss in flight is stranded. A miss joins an open group of its (key,
VPN) even when that group's walk is stale, and then replays on the answer and walks
again if it misses. A miss that finds no free group, because tags are still held by
walks whose packets a revocation failed, parks without one and replays when any
group closes. A translation already present in the set when its fill is written is
not written twice, and its waiting packets replay. One parked packet is the anchor,
whose translations a fill never replaces. A fill takes the lowest invalid way of
its set. In a full set it takes the way that the set's replacement pointer names,
or the next way when that one holds the anchor's translation, and the pointer moves
to the way after the one taken. `rst_n` sets every pointer to way 0, and a fill
into an invalid way leaves it. The anchor passes to the next parked entry in index
order when its packet leaves the buffer, so every parked packet becomes the anchor
in turn. Without this, packets that cross pages in one pair of sets, more of them
than the ways can hold, can evict each other's translations forever.

Revocation
----------

A revocation carries a key and a generation. It removes every cached translation
of the key, fails every parked packet of the key, and marks every walk of the key
still in flight, so that its answer is not installed. A walk that has been
answered but whose translation is not yet written counts as in flight. Lookups in
a slice wait from the acceptance of a revocation until the sweep has read the
key's sets. A revocation is complete when every slice has done this and every host
write of a packet placed before it has left the host ports.

Software must change the walker's table before it raises a revocation, so that a
walk that starts after the revocation is accepted (a walk starts when its request
is taken at the walker port) returns a newer generation or a fault. With that order
the stale marks alone keep revoked translations out, and the generation check
against the last four revocations guards against a walker whose table lags the
software's change. After completion no host write of the revoked key leaves the
block, unless its walk returned a newer generation or `rst_n` has been asserted
since. `rst_n` clears the list of kept revocations with every other `clk` register,
so software that resets the block must have changed the walker's table first.

Handle operations
-----------------

Software opens, closes and reads handle entries through the register port. The
operations reach the slice's count stage in order with that slice's packets. An
operation waits behind earlier descriptors of its slice, so while that slice's
parking buffer is full it can wait for a walk answer.

=========  =====================================================================
operation  effect
=========  =====================================================================
open       sets the entry's length, clears bytes placed, sets its epoch, marks it
           open
close      marks the entry closed; later packets of the entry fail
read       returns open bit, epoch, length and bytes placed
=========  =====================================================================

When a close or an open reaches the count stage, every packet of its entry that is
parked, or is on its way to the parking buffer ahead of the operation, fails when
it replays, as a revocation does for a key. Such a packet never counts in a later
message, whatever the epochs. A replay that has already left the parking buffer at
that point fails only if it parks again, and is otherwise checked at the count
stage like any other packet. Software must give each open of an entry an epoch
other than the one before, so that a later packet of the earlier message fails the
epoch check. The read is acknowledged only after every host write of a packet
counted before it has left the host ports, so a message that reads as complete has
all its data written.

Reset
-----

Each clock domain has its own reset. Each reset must be held low for at least
four cycles of its own clock and of `csr_clk`, so that a handshake already
crossing between domains is cut off. A reset of one domain alone does this:

============  =================================================================
reset         effect
============  =================================================================
`rst_n`       Every `clk` register of the top and all slices is reset: queued and
              parked packets, walks in flight, revocation in progress and queued
              writes are dropped, every handle entry is closed and every cached
              translation is invalid. The walker is reset with `rst_n`, so no
              answer to a request from before the reset arrives after it.
              `descN_ready`, `hostN_valid`, `walk_req_valid` and `walk_rsp_ready`
              are low, and no register-port request is acknowledged, from the
              assertion until the slices have left reset. A register-port request
              made meanwhile is carried out after the reset.
`csr_rst_n`   The register port's own side is reset. `csr_ack` is low while it
              is asserted and no request is taken. An operation already passed to
              the `clk` side completes there without an acknowledgement. The
              requester belongs to the `csr_clk` domain and holds `csr_req` low
              while `csr_rst_n` is asserted.
`trst_n`      The TAP goes to Test-Logic-Reset with IDCODE selected, and the
              segment select register and every segment's start bit are
              cleared. A BIST run in progress is stopped and its result lost.
============  =================================================================

Top ports (`dpe_top`)
---------------------

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

================  ===  =======  ===========================================================
port              dir  width    description
================  ===  =======  ===========================================================
`clk`             in   1        core clock, 1.1 GHz
`rst_n`           in   1        `clk` domain reset, active low, asynchronous assert
`csr_clk`         in   1        register port clock, 250 MHz, asynchronous to `clk`
`csr_rst_n`       in   1        register port reset, active low
`tck`             in   1        TAP clock, 50 MHz
`trst_n`          in   1        TAP reset, active low
`test_mode`       in   1        1 during scan test, bypasses reset synchronizers
`scan_en`         in   1        1 during scan shift
`scan_in`         in   16       scan chain inputs
`scan_out`        out  16       scan chain outputs while `scan_en` is 1, held at 0 otherwise
================  ===  =======  ===========================================================

Each clock may run at its rated frequency or slower, at any phase to the others.

Receive ports (N = 0 to 3)
~~~~~~~~~~~~~~~~~~~~~~~~~~

================  ===  =======  ===========================================================
port              dir  width    description
================  ===  =======  ===========================================================
`descN_valid`     in   1        descriptor valid
`descN_data`      in   160      descriptor
`descN_ready`     out  1        from a flop, gated low by the synchronized reset
================  ===  =======  ===========================================================

A descriptor goes to the slice named by its handle bits [2:0]. Each port keeps the
order of its own descriptors to one slice.

Host write ports (N = 0, 1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

================  ===  =======  ===========================================================
port              dir  width    description
================  ===  =======  ===========================================================
`hostN_valid`     out  1        host write valid
`hostN_cmd`       out  97       host write command
`hostN_ready`     in   1        host accepts the write
================  ===  =======  ===========================================================

Slices 0 to 3 form columns with slices 4 to 7 (column c holds slices c and c + 4).
Host port 0 takes columns 0 and 1 and host port 1 columns 2 and 3. Both writes of a
two-segment packet leave on the same port, the first segment first. Writes of one
slice leave in the order of their packets. Each port can issue a write every
cycle, but only from its own columns, so it idles while they hold nothing. Both
ports stay busy only while traffic is spread over the slices of both halves.

Walker port
~~~~~~~~~~~

==================  ===  =====  ===========================================================
port                dir  width  description
==================  ===  =====  ===========================================================
`walk_req_valid`    out  1      walk request valid
`walk_req_ready`    in   1      walker accepts the request
`walk_req_key`      out  32     key
`walk_req_vpn`      out  36     virtual page number
`walk_req_tag`      out  8      [7:5] slice, [4:0] the slice's tag
`walk_rsp_valid`    in   1      answer valid
`walk_rsp_ready`    out  1      high except in reset
`walk_rsp_tag`      in   8      tag of the request answered
`walk_rsp_ok`       in   1      1 translation, 0 fault
`walk_rsp_ppn`      in   40     physical page number
`walk_rsp_write`    in   1      write permission
`walk_rsp_gen`      in   16     generation of the key's registration
==================  ===  =====  ===========================================================

Requests of the slices are served round robin. A tag is not reused while its walk
is in flight.

Register port
~~~~~~~~~~~~~

================  ===  =======  ===========================================================
port              dir  width    description
================  ===  =======  ===========================================================
`csr_req`         in   1        request, held until `csr_ack` rises
`csr_we`          in   1        1 write, 0 read
`csr_addr`        in   6        register (word) address
`csr_wdata`       in   32       write data
`csr_ack`         out  1        acknowledge, held until `csr_req` falls
`csr_rdata`       out  32       read data, valid while `csr_ack` is high
================  ===  =======  ===========================================================

The port is a four-phase handshake on `csr_clk`. The requester raises `csr_req`
with `csr_we`, `csr_addr` and `csr_wdata` stable, the block raises `csr_ack` when
the access is done, the requester lowers `csr_req` and the block lowers `csr_ack`.
A new request starts only after `csr_ack` is low. An access to an address not in
the map reads zero and writes nothing.

TAP
~~~

================  ===  =======  ===========================================================
port              dir  width    description
================  ===  =======  ===========================================================
`tms`             in   1        test mode select, sampled on the rising edge of `tck`
`tdi`             in   1        test data in, sampled on the rising edge of `tck`
`tdo`             out  1        test data out, changes on the falling edge of `tck`
================  ===  =======  ===========================================================

Registers
---------

All registers are 32 bits and live in the `clk` domain. Unused bits read zero.

=======  ==============  ======  ==============================================================
address  name            access  description
=======  ==============  ======  ==============================================================
0x00     `ID`            RO      0x44504501
0x01     `STATUS`        RO      [0] revocation in progress, [15:8] slice busy, one bit a slice
0x02     `HANDLE`        RW      [15:0] handle (slice, entry and epoch) for handle operations
0x03     `LENGTH`        RW      message length for open; after a read, the entry's length
0x04     `PLACED`        RO      after a read, the entry's bytes placed
0x05     `HANDLE_OP`     WO      1 open, 2 close, 3 read; acknowledged when done
0x06     `HANDLE_STATE`  RO      after a read, [0] open and [6:1] epoch
0x08     `REV_KEY`       RW      key to revoke
0x09     `REV_GEN`       RW      [15:0] generation to revoke
0x0A     `REV_OP`        WO      any write starts a revocation of `REV_KEY`, `REV_GEN`
0x0C     `COUNT_SEL`     RW      [2:0] slice, [5:4] counter; a write fetches the counter
0x0D     `COUNT`         RO      the counter fetched by the last write of `COUNT_SEL`
=======  ==============  ======  ==============================================================

Write-only registers read zero. A write of `COUNT_SEL` that names a slice in BIST
stores the selection, fetches nothing and leaves `COUNT` unchanged. A write of
`HANDLE_OP` with another 32-bit value, or a handle operation whose handle
names a slice in BIST, is acknowledged and does nothing. An operation that was
passed to the slice before it entered BIST and had not reached its count stage
may or may not take effect, so software must not start BIST on a slice while a
handle operation on it is outstanding. A write of `REV_OP` while a
revocation is in progress is acknowledged when the earlier one has completed and
the new one has started. Revocation progress is read from `STATUS` [0].

Each slice has four 32-bit counters, which wrap. `rst_n` clears them, and BIST
keeps them, as it keeps the list of recent revocations:

=======  ===================================
counter  counts
=======  ===================================
0        packets placed
1        packets failed
2        parks on a miss, a replay that misses again included
3        walks requested
=======  ===================================

Slice ports (`dpe_slice`)
-------------------------

The slice's inputs and outputs are registered at its pins. The exceptions are
`wake`, which goes straight to the root clock gate, and `wr_ready` and
`walk_req_ready`, which also steer the load of the output registers that they
acknowledge.

==================  ===  =====  ================================================================
port                dir  width  description
==================  ===  =====  ================================================================
`clk`               in   1      core clock, gated at the slice root
`rst_n`             in   1      synchronous reset, active low
`wake`              in   1      opens the root clock gate
`busy`              out  1      the slice needs its clock, see below
`in_valid`          in   1      descriptor valid
`in_desc`           in   160    descriptor
`in_ready`          out  1      from a flop; low from two cycles after `rst_n` falls, and in BIST
`wr_valid`          out  1      write command valid
`wr_cmd`            out  150    slice write command
`wr_ready`          in   1      top accepts the command
`walk_req_valid`    out  1      walk request valid
`walk_req_key`      out  32     key
`walk_req_vpn`      out  36     virtual page number
`walk_req_tag`      out  5      tag
`walk_req_ready`    in   1      top accepts the request
`walk_rsp_valid`    in   1      answer valid, always accepted
`walk_rsp_tag`      in   5      tag
`walk_rsp_ok`       in   1      1 translation, 0 fault
`walk_rsp_ppn`      in   40     physical page number
`walk_rsp_write`    in   1      write permission
`walk_rsp_gen`      in   16     generation
`rev_valid`         in   1      revocation request, a level
`rev_key`           in   32     key, stable while `rev_valid` is high
`rev_gen`           in   16     generation, stable while `rev_valid` is high
`rev_ack`           out  1      revocation done, a level
`ctl_valid`         in   1      handle operation valid
`ctl_op`            in   2      0 open, 1 close, 2 read, 3 counter read
`ctl_entry`         in   7      handle entry; for a counter read, [1:0] the counter
`ctl_epoch`         in   6      epoch for open
`ctl_length`        in   32     message length for open
`ctl_ready`         out  1      from a flop; as `in_ready`
`ctl_rsp_valid`     out  1      one-cycle pulse when the operation is done
`ctl_rsp_open`      out  1      read: open bit (every `ctl_rsp_*` field is valid only with `ctl_rsp_valid`)
`ctl_rsp_epoch`     out  6      read: epoch
`ctl_rsp_length`    out  32     read: message length
`ctl_rsp_placed`    out  32     read: bytes placed; counter read: the counter
`bist_start`        in   1      BIST request, a level
`bist_done`         out  1      BIST finished, held while `bist_start` is high
`bist_fail`         out  5      failing macros (0, 1 tag banks; 2, 3 data banks; 4 handle table)
`test_mode`         in   1      1 during scan test
`scan_en`           in   1      1 during scan shift
`scan_in`           in   2      scan chain inputs
`scan_out`          out  2      scan chain outputs
==================  ===  =====  ================================================================

Slice handshakes
~~~~~~~~~~~~~~~~

- `in_valid` and `ctl_valid` follow a ready latency of one cycle. The top may raise
  valid in a cycle only if the matching ready was high in the cycle before, and the
  slice takes every descriptor or operation so presented. This lets the top
  arbitrate at the west end of the spine on a one-way path from the slice's ready
  flop. `in_ready` does not depend on the parking buffer. A new descriptor leaves
  the intake for lookup only while the parking buffer has more free entries than
  there are new descriptors between lookup and the parking decision, so up to three
  descriptors can wait at the pins and in the intake buffer while it is full, and a
  handle operation that arrives after them waits for them. With both readies high,
  one descriptor can enter each cycle.
- `wr_valid`, `wr_ready` and `walk_req_valid`, `walk_req_ready` are plain
  valid/ready links. The slice holds valid and the command until the transfer.
  The walk tag is the request's group index, below `PARK_DEPTH`.

- A descriptor and a handle operation that arrive in the same cycle are ordered
  descriptor first.
- `ctl_rsp_valid` for an operation comes after the write commands of every packet
  that reached the count stage before it have been taken on `wr_valid`, `wr_ready`.
  The top accepts one response a cycle and sends a slice one operation at a time.
- Revocation is a four-phase level handshake. The top raises `rev_valid` with the
  key and generation. The slice raises `rev_ack` once the key's translations are
  cleared, its parked packets failed, its walks marked, and every packet that had
  passed lookup has left as a write command (taken on `wr_valid`, `wr_ready`) or
  failed. The top lowers `rev_valid`, the slice lowers `rev_ack`, and the top
  starts no revocation while any `rev_ack` is high.
- BIST is a level handshake. A rise of `bist_start` starts a March C- on all five
  macros, `bist_done` rises at the end with `bist_fail` valid, and both hold until
  `bist_start` falls. BIST overwrites the macros, so while it runs every handle is
  closed, every translation invalid and every walk in flight stale. Parked packets
  and packets issued during BIST fail and are counted, and a handle operation is
  answered and does nothing. A packet that the slice took before its readies fell
  may be placed or fail. A handle read after BIST returns zero length, count and
  epoch. A run cut short by a fall of `bist_start` also leaves every handle closed,
  and a handle read then returns zero length, count and epoch. `in_ready` and
  `ctl_ready` are low from the start until `bist_start` falls.
- `busy` is high while any pipeline stage holds a packet or operation, a packet is
  parked, a walk is in flight, a write command or operation response waits,
  `rev_ack` is high, a revocation is being served or BIST runs, and in the cycle of
  a `ctl_rsp_valid` pulse. The top keeps `wake` high during the slice's reset and
  for every descriptor, operation, revocation (until `rev_ack` is low again) and
  BIST run addressed to it. From the end of its reset the slice raises `in_ready`
  and `ctl_ready` only while its root gate is open, so the top raises `wake` while
  a descriptor or operation for the slice waits, and holds it up to the cycle of
  its transfer.
