Top: the band of overflow inside the south slices, and the pin buffers
=====================================================================

This record follows runs/008. The measurements are the same one-pass global
route (`global_route -congestion_iterations 0 -allow_congestion`) in scratch
sessions, on the placed databases of the spine trials of runs/008 and then on
the flow's own placed top.

Cause
-----

The router's congestion report gives each overflowing cell of its grid with
its capacity. In the 70.2 um trial every horizontal cell from y = 179.5 to
191.5 um inside the south slices has capacity 0, and so does the row of cells
that holds the south row's pins (190.95 to 191.52 um): the pins lie 0.096 um
inside the slice's edge, and a cell that the slice's obstruction covers even
in part has no horizontal capacity. The same holds for the north row's pin
cells (291.84 to 292.41 um in the 100.44 um trial).

The nets in the band reach several slices. Counted from the placed top, 192
nets have two or more pins on the south row and 177 on the north row, most of
them `rev_key`, `walk_rsp_ppn`, `ctl_length`, `rev_gen` and `walk_rsp_gen`.
The guides of `net2404` (a repeater output to `ctl_entry[4]` of slices 0, 1, 4,
5 and 6) join the three south pins by trunks on M4 at y = 180 and 185 um inside
slices 4 and 5, and climb from the south pins on M5 to the north ones. A tree
that joins pins lying on one row runs its trunk along that row, which here has
no capacity, and the router then spreads the overflow downwards into the slice,
where the spine's edge rows are already busy. Most of these trees took the
south row for their trunk, and the north row's band held a third as much
overflow (6,000 against 15,000 units in the 70.2 um trial). Why the trees
favour the south row was not established; moving the south row 0.27 um up
(runs/008) changed little, since its pin cells stayed blocked.

Fix
---

`flow/scripts/top_pin_buffers.tcl`, run on the globally placed top ahead of
the scan stitch, gives every slice input pin whose net has other loads a
buffer of its own (BUFx2) in the spine, right above or below the pin. Every
slice pin then hangs on a two-pin net that leaves its cell vertically, and the
shared net's tree joins buffers that stand in the spine. The buffers of one
net stand in one row in every slice, so that its trunk is straight, and the
nets take turns over 24 rows from 1.08 um off the slice edge, so that the
trunks spread over the spine's height. They are not dont_touch: with that,
`repair_design` could not buffer the nets that drive them (RSZ-3006).

Scratch trials, the buffers placed by odb and legalized, on the trial
databases of runs/008:

.. code-block:: text

    database                      buffers                  overflow, first pass
    70.2 um spine                 none                     80,511
    70.2 um spine                 1,310, one row           33,264
    70.2 um spine                 1,310, four rows         33,955
    100.44 um spine               none                     48,735
    100.44 um spine               1,201, four rows          8,031

With the buffers, the 70.2 um spine's own rows overflow (about 18,000 units
between y = 195 and 260 um, most near the north edge), since the trunks that
had spilled into the slices now run along the spine. The 100.44 um spine
holds them, so it is kept (die 541.836 by 483.516 um).

The flow's placed top
---------------------

Commit 49874f1 builds the top with both, and with the host ready cones moved
to the east end of the spine beside the host command cones
(`top_port_logic.tcl`). The first run of that stitch read the port logic
before the host ready ports were added to it, and placed at -137.0 ps, all of
it on `host0_ready` to `read_pointer` through 200 um of wire. The rerun:

.. code-block:: text

    host_ports: 1090 instances in (439.7 191.5) to (539.7 291.8)
    walk_answer: 92 instances in (250.9 261.8) to (290.9 291.8)
    1322 pin buffers on 188 nets
    worst slack max -20.95
    tns max -133.55

and the one-pass global route of that database:

.. code-block:: text

    Layer    Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
    M2        2066512   596793     28.88%       8 /  0 /  1029
    M4        1989373   518094     26.04%       5 /  0 /   999
    M5        1906186   235903     12.38%       0 /  2 /  1004
    M6        1235116   323118     26.16%       3 /  0 /   168
    Total    11012680  2234033     20.29%      16 /  6 /  3219

Of the 3,219 units, about 1,800 are horizontal in the spine's top 15 um under
the north row, where the host and walker boxes meet the north pins, and 1,000
are vertical in the three columns of cells at the east edge of slice 5
(x = 262 to 264 um), which the slice covers in part, where the nets from the
south edge's ports run up beside the walker's channel. Apart from those
columns, no overflow is left inside the slices.
