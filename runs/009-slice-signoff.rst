Slice: second post-route round and whole sign-off runs
======================================================

This record follows runs/007 on the same routed slice (commit f57697a's layout).

Second post-route round
-----------------------

The first round's repair met setup at +3.2 ps on its own estimate and missed by
2.2 ps on the extracted layout (`eco.spef`, the same figure as sign-off). A
second run of `eco.tcl` from `eco.odb` failed three ways, each seen in its log:

- `repair_design` after `global_route -start_incremental` stopped with RSZ-0074
  (found route to 1 pin of 10 on net `_31903_`): the first round's new nets
  have guides that the resizer cannot follow.
- `repair_timing -skip_buffering -skip_gate_cloning` stopped on the same net.
- Sizing before the incremental router started crashed in
  `GlobalRouter::addDirtyNet`, called from a pin swap.

`flow/scripts/vt_eco.tcl` replaces that round. On the extracted SPEF it swaps
the combinational cells of every path with under 10 ps of setup slack to their
SLVT twins, which have the same footprint and pins, so no wire changes and the
SPEF stays valid (commit 6e33d71):

.. code-block:: text

    before: setup -2.2286617085378317 ps, hold 5.969752493990267 ps
    round 1: 94 endpoints under 10 ps, 153 cells to SLVT, setup now 3.837263855344878 ps
    round 2: 39 endpoints under 10 ps, 4 cells to SLVT, setup now 3.837263855344878 ps
    157 cells swapped to SLVT

First whole run
---------------

`signoff run signoff/dpe_slice.toml -j 6` on that layout, from a clean
sign-off folder (19:24 to 20:12), ended SIGNOFF FAIL with 24 checks passed:

.. code-block:: text

    FAIL  slack        54 of 56 items passed, 954 s
            fail pending/setup/func/SS: nothing fails under the pending row dpe_slice:slack:setup/func/SS: remove the row
    FAIL  ir           1 of 2 items passed, 1434 s
            fail drop/VDD: 0.60729 % (at most 0.4), 4.25 mV at input359 (90.747, 1.35)
    FAIL  clocks       12 of 15 items passed, 2112 s
            fail slew/func/TT: 73.417 ps (at most 60), u_handle_table.last_word[31]$_DFF_P_/CLK; 8 of 6649 pins over
    FAIL  routing      5 of 6 items passed, 2377 s
            fail rules/Metal_Spacing/M4: 2 in .../routing/violations.txt: inst:u_xlate_cache.u_data0.u_macro
              and u_xlate_cache.tag_rdata0[0] at 34.312 141.384 um, inst:u_xlate_cache.u_data1.u_macro and
              u_xlate_cache.tag_rdata1[0] at 91.940 141.384 um
    PASS  drc          3 of 3 items passed, 2625 s
            note: the deck ran on 50 of the die's 247 windows; --seed draws others
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for dpe_slice: run once with --record, and commit it

Setup is met (+3.0 ps at SS, hold +5.9 ps at FF), so the two setup rows left
`signoff/pending`. Lock, placement, size, structure, grid, design, equiv, lvs,
crossings, parasitics, electrical, corners, power, constrained, sdc, coverage,
bench, macros, gatesim, drc, mutants, rtl and goals passed.

The misses and their causes:

- IR drop: 0.61% at an input buffer at the pin edge, against 0.4%. The cause
  is not traced yet; the likely one is the thin M1 and M2 rails between M5
  straps 5.4 um apart. A denser grid means a new slice grid, placement and
  route.
- Clock slew: one leaf buffer (BUFx8) drives eight registers and the register
  file's two clock pins, which load it with 50 fF. The macro clock pins are
  hung on the nearest leaf after the tree is built (cts.tcl), and that leaf was
  not sized for them.
- Routing: the tag banks abut the data banks below them (y = 141.36 um), and
  the tag bank's `rd_out[0]` pin lies 48 nm above the data bank's M4
  obstruction. The deck reads black boxes as their pins, so drc does not see
  this; the routing check does. A gap between the stacked banks needs a new
  floorplan.

For the clock slew, `vt_eco.tcl` now also swaps a clock driver to SLVT where its
sinks see over 78 ps at SS (78 ps at SS stands for about 55 ps at TT on that
net). The leaf buffer went from 104.5 to 92.0 ps at SS.

Second whole run
----------------

`signoff run signoff/dpe_slice.toml -j 6 --record` on the layout of commit
4150b1a (20:26 to 21:23) ended SIGNOFF OPEN: 25 checks passed, and routing, ir
and clocks failed only on the rows of `signoff/pending`:

.. code-block:: text

    PASS  slack        54 of 54 items passed, 1267 s
    OPEN  routing      5 of 6 items passed, 2561 s
    OPEN  clocks       12 of 15 items passed, 2698 s
            fail slew/func/TT: 67.085 ps (at most 60), u_handle_table.last_word[31]$_DFF_P_/CLK; 8 of 6649 pins over
    OPEN  ir           1 of 2 items passed, 3028 s
    PASS  gatesim      24 of 24 items passed, 3079 s
    PASS  drc          3 of 3 items passed, 3176 s
    PASS  mutants      2 of 2 items passed, 3216 s
    figures: ... cell_area_um2=6221.5 wire_length_um=4.1078e+05 power_mw=38.052 period_ns=0.909
             setup_slack_ns=0.003204 hold_slack_ns=0.005883 timed_endpoints=50868
    SIGNOFF OPEN dpe_slice (not signed off): 25 passed; open: routing, ir, clocks

The SLVT swap took the clock slew from 73.4 to 67.1 ps at TT, still over 60.
The run wrote its figures to `runs/signoff.csv`, which the record check reads
from now on.

What a next slice pass needs, in one rebuild from the floorplan: a gap between
the stacked banks, a denser supply grid at the pin edge (after the drop is
traced), and a leaf of its own for the register file's clock pins.
