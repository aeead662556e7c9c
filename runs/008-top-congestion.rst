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
