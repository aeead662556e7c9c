Top global route: where the overflow came from
===============================================

The top's global route of runs/006 (tree at -250.4 ps, commit 2e80de0) was
still in its overflow passes after an hour. To see where, the same database was
routed once more with `global_route -allow_congestion -congestion_iterations 0`
in a scratch session (not a flow stage), and its congestion report read by
region.

.. code-block:: text

    Layer    Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
    M2        1582234   542172     34.27%      19 /  1 /  36252
    M3        2011076   424991     21.13%       2 /  7 /   1727
    M4        1550537   578143     37.29%      13 /  2 /  57564
    M5        1486844   242571     16.31%       1 /  4 /   2828
    M6         974480   350627     35.98%       5 /  1 /   3899
    M7         957497     8968      0.94%       0 /  2 /     17
    Total     8562668  2147472     25.08%      40 / 17 / 102287

Of the 13,016 congested cells of the grid, most lay over the north row of
slices, where M2 to M6 are blocked and the capacity is zero: 8,585 units of
horizontal overflow within 5 um of the slices' pin edge, 4,492 from 5 to 10 um,
and 3,536 deep inside slice 1 (x 140 to 260 um, y 330 to 420 um). The spine
itself had 6,716 units of horizontal overflow, most of it from x 160 to
260 um next to the slices' pin edges.

The nets deep inside slice 1 join repeater pairs of `repair_design`, for
example:

.. code-block:: text

    net13994: wire3725 (BUFx12f) A at 137.1, 349.9   wire13995 (BUFx16f) Y at 266.7, 416.6
    net3634:  wire3634 (BUFx16f) A at 136.8, 313.5   wire3635 (BUFx16f) Y at 266.7, 369.9

The repeaters of long nets were placed on the straight line between their
pins, over the slices, and the legalizer moved them into the nearest rows: those
of the channels between columns 0 and 1 (x 137) and 1 and 2 (x 267). The wire
between two channels then has to cross a slice horizontally, where only M7, a
vertical layer, is free.

Changes
-------

- `flow/scripts/top_grid.tcl` removes the rows and taps of the channels between
  columns 0 and 1 and between 2 and 3 (2,804 rows). Only the walker's channel
  between columns 1 and 2 keeps its rows (`DPE_OPEN_CHANNEL`), so every other
  top cell lies in the spine.
- `flow/scripts/top_regions.tcl`, run on the globally placed top ahead of the
  scan stitch, moves the logic between the host command outputs and their
  registers to the east end of the spine, and the logic between the walker
  answer inputs and their registers below the walker's channel, into regions
  that the legalizer keeps. Regions given to the global placer made it diverge
  (GPL-0304, at its first iteration), so they are created after it.
- The RTL change of be919e1 takes the walker answer's clock gate out of the
  `walk_rsp_valid` path.

Second placement, tree and global route
---------------------------------------

With those changes (commits be919e1 and 6afefaf) the top placed at -75.1 ps
with TNS -172 ps, three endpoints failing after two repair passes (was -73.3 ps
and -5,596 ps). `runs/dpe_top_placed.png` shows the side channels empty.

After the clock tree and its repair the top stood at -160.2 ps (TNS
-10,472 ps), hold +7.4 ps at FF. The tree's latency ran from 442 ps
(`walk_req_vpn[29]`, near the clock pin at the foot of the walker's channel)
to 953 ps. The worst paths, each a class that the RTL or the floorplan must
change:

.. code-block:: text

    -160.15  walk_req_ready (input)            -> _56131__clone3/ENA (clock gate of the walker request register)
    -151.58  host0_ready (input)               -> u_write_merge.g_host[0].read_pointer
    -147.39  u_walk_arb.hold_valid[7]          -> walk_req_key[30] (round-robin pick and 8:1 mux across the spine)
    -119.69  host1_ready (input)               -> u_write_merge.g_host[1].room_q

In each of them the capturing register or gate is clocked early against the
launch or against the 922 ps from which the port budget counts: the request
registers at 737 to 744 ps, the clock gate's clone at 668 ps, `read_pointer`
at 832 ps. The spread of the tree (442 to 953 ps) costs 90 to 254 ps on these
paths, more than any logic on them. Besides, `walk_req_ready` reaches the
enable of the walker request register's clock gate (out_load), the same
pattern as the answer path before be919e1, and the arbiter picks among eight
holding registers that stand at their slices, up to 270 um away, in the same
cycle as its 8:1 mux.

- `top_port_logic.tcl` spreads the moved cells over their box by index, so a
  cell and its neighbours in the cone may land far apart: the host ready path
  ran through three repeaters of wire to `read_pointer`. Moving the cone as one
  block, keeping its shape, is the fix.

Global routing of that tree was again in its overflow passes after four of
them, and was stopped. The same scratch measurement on the tree's database:

.. code-block:: text

    Layer    Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
    M2        1616246   534745     33.09%      11 /  0 /  15275
    M4        1554924   595291     38.28%      12 /  1 /  51687
    M6         974480   364815     37.44%       5 /  0 /   2644
    Total     8611788  2180078     25.32%      30 / 14 /  73344

The overflow no longer sits deep inside the slices. It fills a band about
12 um tall inside the south row of slices, right below the spine (y 179.5 to
191 um, over the whole width), and about 2 um inside the north row: the spine's
horizontal layers lack that much capacity along most of its length, and the
router spills onto the slices' blocked layers. The plan's 70 um spine, sized
from about 1,300 long nets, looked too short for the wiring that the top has;
the trials below show that it is not the only cause.

Trials on the spine
-------------------

Three trials, each judged by the same one-pass measurement on the placed top
(no clock tree), with the configuration of d2677a7 changed only as named. None
was kept, and the committed floorplan is the 70.2 um spine.

=====================================================  ================  ===========
trial                                                  placed WNS (ps)   overflow
=====================================================  ================  ===========
70.2 um spine (6afefaf)                                -75.1             80,511
100.44 um spine (die 541.836 x 483.516 um)             -140.6            48,735
100.44 um spine, no rows in the walker's channel       -200.1            48,510
within 20 um of the spine
the last, with the south row moved 0.27 um up in a     --                42,355
scratch session (its pin edge off the router's grid
lines)
=====================================================  ================  ===========

With the taller spine the spine itself has little overflow (1,630 units), but
the band inside the south row of slices stays: 33,189 units of horizontal
overflow at y 175 to 195 um, on the nets that every slice receives
(`test_mode`, `ctl_*`, `rev_*`, the walker answer), whose trunks the router
lays inside the south slices, level with and below their pins. The north row,
whose pins face the same spine, has almost none. The router's cells are
0.57 um tall from y = 0 and the south row's pin edge (191.538 um) lies 18 nm
above one of their lines, so the cells that hold those pins are wholly
blocked; moving the row off that line removed only an eighth of the overflow.
`global_route -grid_origin` was accepted and changed nothing in the report.
The cause of the band is therefore not found. The router's guides of two
nets in the band (`net2404` and `net2284` in the 70.2 um trial, repeater
outputs that reach the south slices) leave each pin's cell sideways or
downwards on M3 and M5 and run their trunks on M4 at y = 180 and 185 um,
inside slices 4 and 5, from x = 35 to 310 um; no guide climbs from a pin's
cell into the spine. In that trial the pin's cell (y 190.95 to 191.52 um) is
wholly blocked, so it has no free way up; but the scratch trial that moved the
row and gave those cells a free upper part kept most of the band, so that is
not the whole answer either. The next step is the router's capacity at the
south pin cells, layer by layer, against the north ones.
