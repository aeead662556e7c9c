Slice Vt round on registers and slew drivers; the top's repair keeps its fill
=============================================================================

Slice: the Vt round takes registers and slew drivers
----------------------------------------------------

The slice rebuilt with the R7 fix (runs/020) ended SIGNOFF FAIL on three
items: output setup -10.9 ps at ``walk_req_vpn[16]``, setup -1.5 ps on two
endpoints, and nine pins at 353.5 ps against the 320 ps slew limit.

Causes, read on the final layout:

- ``walk_req_vpn[16]``: its register stands at y = 150 um, beside the other
  loads of its output, and its port is on the south edge. The wire buffers
  ``wire873`` and ``wire872`` were put in before routing. The net between
  them, ``net870``, spans 73.1 um between its pins, and the detailed router
  laid it over 138.4 um, out to x = 40 um through the centre channel between
  the translation cache's macros. On that path every gate was SLVT after the
  Vt round, and the register, in LVT, gave 74.1 ps of clock-to-output.
- The two setup endpoints (``u_tag0`` read data into ``park_vpn[1]``) had
  no gate left to swap either; their capturing registers were LVT.
- The nine slew pins are the loads of one NAND2x1 in RVT (``_61682_``).
  The post-route repair reads the routed SPEF for existing nets and left
  this driver as it was.

A test of the repair with placement estimates beside the SPEF
(``estimate_parasitics -placement`` before ``read_spef``) stopped the
incremental global route with EST-0104 (inconsistent parasitics state), so
the repair still sees new nets without wire (EST-0027). That is listed, not
fixed.

Fix (``vt_eco.tcl``, a0d28d9): after the gate rounds, flops that launch or
capture a path still under the 10 ps margin become SLVT; if hold then
breaks in func or shift, they go back. The drivers of nets over the slew
limit become SLVT. Both keep every wire.

=============================  ==========================================
Vt round on the same eco.odb   setup WNS at SS (the round's own timing)
=============================  ==========================================
before                         -22.24 ps, hold +6.05 ps
gates, 10 rounds, 340 to SLVT  -11.40 ps
13 flops to SLVT               +0.35 ps
1 slew driver to SLVT          (9 pins over the limit before)
1 clock driver to SLVT         +1.35 ps, hold +6.54 ps (func and shift)
=============================  ==========================================

The 13 flops are ``walk_req_vpn[16]``, six ``park_vpn`` bits, and six
park-buffer registers (entry and slot VPN bits, one slot's group state).
Finish, GDS and the three final views were written again from this
round. Sign-off (``signoff run signoff/dpe_slice.toml -j 3``):

- first run: setup +1.4 ps at SS in func and bist, hold +6.3 ps at FF,
  no slew or capacitance pin over; it failed only on the three pending rows
  that nothing matched any more, which were then removed;
- second run, with the rows removed: SIGNOFF PASS, 28 passed. Setup
  +1.353 ps and hold +6.28 ps, IR 0.30%, mutants 100% and 95%, DRC on 50 of
  247 windows, 38.15 mW.

::

  SIGNOFF PASS dpe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The routed wires and the picture of the slice are unchanged; only cell
flavours differ.

Top: the post-route repair with the fill kept
---------------------------------------------

The seventh pass's repair (runs/020) met 13,782 faults in its router's
first pass, 1,681 of them M1 spacing, and the second pass left 4,454, of
them 1,678 on M1. The repair had removed all fill and placed it anew. Decap
cells carry M1 shapes, so new decaps beside routed pins were the suspected
cause of the M1 faults.

Trial: ``eco.tcl`` with ``DPE_ECO_KEEP_FILL`` puts back the fillers and
decaps that no new, moved or resized cell overlaps, and fills the rest with
plain fillers. A first try left the filling to ``filler_placement``, which
does not count the fillers put back as taken: it placed 1,510,423 fillers
over them, and ``check_placement`` only warned (DPL-0005). ``eco.tcl`` now
sweeps each touched row itself and stops on any overlap (6825b89). On the
top: 222,912 of 223,553 fillers back in place, 4,340 new plain fillers in
308 rows.

Result: the router's first pass met exactly the same 13,782 faults, with the
same 1,681 on M1. The fill is not their cause. The cause of the M1 spacing
faults is not found; the router's per-pass report
(``-drc_report_iter_step 1``) wrote no file at the end of the first pass.
The fill is kept as the router saw it, since that leaves the GDS around the
untouched cells as it was.

The router stopped at its third pass in runs/020 on the SE pin of
``u_xbar.transport_desc[1][68]`` (DRT-1231). That net,
``testbuf_scan_en_0_203_net``, is now named in ``DPE_ECO_REROUTE_NETS`` for
this pass, so that its wire is taken off before the route rather than after
a stop. With it, the router's passes read:

::

  [INFO DRT-0199]   Number of violations = 13788.
  [INFO DRT-0199]   Number of violations = 4454.
  [ERROR DRT-1231] Pin u_write_merge.g_host\[0\].g_carry.entry0\[19\]$_DFF_P_/SE does not have access point

The third pass stopped at 30% on another scan flop's SE pin, whose net the
repair had not touched either, and the retry took that net off and began
the route again. That retry did not finish inside the session, so the
seventh pass still has no repaired layout and no sign-off run.

What is known of the stops:

- Both stops came in the third pass, on the SE pin of a scan flop on an
  untouched scan-enable net, after two passes that had ended without error.
- The routed database holds a preferred access point for every one of its
  222,893 signal pins (read with ``getPrefAccessPoints`` on routed.odb).
- The repair's router computes pin access only for the pins of the nets the
  repair changed (4,556 pins); the other pins keep the routed layout's
  access. The stops fit a pin whose untouched net the third pass rips up
  for the first time, but that is not shown.
- The repair was replayed in a scratch session up to the end of its
  incremental global route, just before the detailed route. There, both
  stopped SE pins still hold their preferred access point, and the only
  pins without one are the 1,016 pins of the repair's new cells, whose nets
  have no wire yet. So the access points are lost inside the detailed
  router, not by the repair's edits to the database.

Taking each stopped net off costs a whole route (about 1 h 30 min to reach
the third pass again). A run of ``pin_access`` over every pin before the
repair's route, or taking all scan-enable nets off ahead of it, are the next
trials; neither was run.
