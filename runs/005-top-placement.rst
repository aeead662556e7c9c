Top floorplan and placement
===========================

`dpe_top` was synthesized with the slice as a black box (its LEF abstract and
Liberty views written from the placed slice with a trial clock tree, each corner
in its own session) and placed by the project's stages (`make top-place`, four
threads). Timing is at SS with an ideal top clock.

Floorplan
---------

The die is 541.7 by 453.3 um. The slice columns start at x = 2.16, 139.21,
276.26 and 413.32 um. The north row is R0 at y = 261.52 um and the south row is
mirrored (MX) at y = 2.16 um, so both rows face the 70 um spine, and the channels
between slices are 10.8 um. The pins sit by interface: 648 on the west edge
(descriptors), 198 east (host writes), 146 north (walker) and 116 south (register
port, TAP, scan and test), the last two centred on the channel between columns 1
and 2. Global routing reaches zero overflow with the 70 um spine, but only after
about 20 minutes of the router's overflow passes, so the spine has little room to
spare.

First placement
---------------

At commit 55ffa2a (36,164 cells and 13,614 flops at synthesis, against the plan's
15,000 cells) placed WNS was -89.7 ps and TNS -14,720 ps. The paths, read from
the placed database:

- `host1_ready` to `host1_cmd` (97 endpoints, -90 ps) and `host0_ready` to
  `host0_cmd` (-70 ps). The host ready drove the 97-bit load enable of the host
  output register after a 480 ps input budget.
- `u_slice0/in_ready` to the crossbar's arbitration and transport register (-41
  ps). Part of this is the slice view's clock latency against an ideal top clock.
- The synchronized reset to `desc*_ready`, `walk_req_valid`, `host1_valid` and
  `walk_rsp_ready` (up to -34 ps), used combinationally at the ports.

Fix
---

At commit 5d1af80 the host ports read a two-entry buffer by pointer, so
`hostN_ready` loads only the pointer and count. Each port edge gates its
handshakes with its own chained copy of the synchronized reset, and the transport
registers load whenever their port holds a descriptor, which keeps the arbitration
off their enable. Placed WNS went to -41.1 ps and TNS to -3,140 ps. The top bench
still gives 1967 host writes per 1000 cycles and a hit latency of 9 cycles.

Utilization
-----------

On the placed top at commit 5d1af80 the core is 241,156 um2, of which the eight
slices take 191,275 um2 and 53,470 placed cells 8,002 um2, so cells and macros
fill 82.6% of the core and the cells 16.0% of the area left between the slices.

Not done
--------

The top has no scan flops or chains yet, so its placement lacks the scan swap
and stitching that the slice has. The early sign-off run on the placed top was
last made before the RTL fix; CI runs it on the synthesized netlist.
