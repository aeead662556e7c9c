Slice first route
=================

This run took `dpe_slice` from placement through clock tree, global and
detailed routing to a GDS, timing views for the top, and a whole sign-off run.
The RTL, constraints and placement scripts were those of commit ca75c56. The
back end ran on six threads in `build/dpe_slice_be/tracks`, and its results were
copied to `build/dpe_slice` under the names that `signoff/dpe_slice.toml` reads.

Flow
----

The stages are make targets of `flow/Makefile.backend.inc`. Each writes its own
database, so a stage can be run again from the one before it.

=========================  ==========================  =====================  ==========
target                     script                      database               time (min)
=========================  ==========================  =====================  ==========
`slice-tracks-place`       placement chain and          `placed.odb`           4
                           `macro_tracks.tcl`
`slice-cts`                `cts.tcl`                   `cts.odb`              7.0
`slice-route` (global)     `global_route.tcl`          `global_route.odb`     11.3
`slice-route` (detailed)   `route.tcl`                 `routed.odb`           33
`slice-final`              `finish.tcl`                `final.odb`, `.def`,   0.3
                                                       `.v`
`slice-gds`                `gds.tcl`                   `final.gds`            0.2
`slice-final-views`        `final_views.tcl`           LEF, Liberty, SPEF     about 3 a corner
`slice-publish`            copy to `build/dpe_slice`
`slice-macro-liberty`      `macro_liberty.py`          macro Liberty copies
`slice-signoff`            `signoff run`
=========================  ==========================  =====================  ==========

Macro pins on tracks
~~~~~~~~~~~~~~~~~~~~

The pins of both fake macros are 24 nm wide on M4, whose tracks are 48 nm
apart. In the placement of `build/dpe_slice` every macro pin lay 30 nm (24 nm
for the register file) off its track. The detailed router warned that no pin
was on its grid (DRT-0418) and stopped after 15 minutes with DRT-0255 on pins of
`u_xlate_cache.u_data1` and `u_xlate_cache.u_tag1`, which it could not reach.
`flow/scripts/macro_tracks.tcl` moves every macro down by less than one pitch so
that its pin centres sit on the tracks. It runs after `macros.tcl`, and the
slice was placed again with it by `make slice-tracks-place`. That target runs
the existing placement scripts unchanged. The step belongs in the placement
chain itself, after which `SLICE_BE` can point at `build/dpe_slice`.

Clock tree
~~~~~~~~~~

The root gate `u_clock_gate.u_icg` (ICGx1) stays at the `clk` pin and the tree
is built on its output net `gated_clk` from LVT BUFx4, BUFx8 and BUFx12, with
clock wires estimated on M5. The builder's dummy loads are turned off, because
with both corners loaded it finds no master for them (CTS-0118). The six macro
clock pins are taken off the net before the tree is built and connected to the
nearest leaf net afterwards. Without this, the builder gives the macros a tree
of their own.

The tree has 766 buffers, five on every path, over 6,649 sinks. Latency at the
placement estimate, from the `clk` pin:

======  ===========================  ==========================
corner  registers (min, mean, max)   macros (latest)
======  ===========================  ==========================
SS      320, 336, 373 ps             377 ps (handle table)
FF      178, 189, 207 ps             223 ps (`u_tag1`)
======  ===========================  ==========================

`u_tag1`'s clock pin is 34.9 um from its leaf buffer, the others 5 to 14 um.

After the tree the SDC is read again with `::clock_tree_built` set, so the port
budgets follow the tree. Setup is repaired at SS with 5 ps of margin and hold
at FF with 20 ps, in the functional mode and then in the shift mode, where
`scan_en` is free. `scan_en` reached 6,649 pins from its port buffer, because
`repair_design` skips it while the functional mode holds it at 0. Its buffer
tree (652 buffers) is therefore built in the shift-mode pass.

Hold repair added 4,929 buffers in the functional mode, almost all on scan
inputs (SI), whose hold checks are active in every mode, and 5 in the shift
mode on the `scan_en` tree. The 20 ps margin on scan paths costs most of them.

Routing
~~~~~~~

Global routing on M2 to M6 (clock nets M4 to M6, the platform's 0.25
adjustment) had no overflow, with 29.2% of the resources used. Setup, repaired
again on the router's parasitics, was then -4.7 ps at SS (one endpoint) and hold
+10.0 ps at FF. Fillers and decaps were placed before detailed routing.

The ASAP7 technology LEF has no antenna rules, so `check_antennas` finds
nothing by construction and no diodes were inserted.

A first, uncapped detailed route left 16,748 violations after its first pass
(14 minutes) and 12,761 at 40% of its second. It was stopped after 24 minutes
because it could not finish in the time left for sign-off. The route that was
kept ran with `DPE_ROUTE_END_ITER=1`, which stops the router after two passes.
It took 33 minutes, 4 of them for pin access, and left 3,201 violations:

================  =====
kind              count
================  =====
eolKeepOut        1,501
Metal Spacing     613
Short             386
EOL               360
Recheck           242
CutSpcTbl         99
================  =====

Most lie on M2 and M3 (1,583 and 1,097). The signal wiring is 412,835 um with
569,235 vias. `routed.odb` and everything after it therefore carry these
violations, and the LVS shorts below come from them.

Each view is written in its own session with one corner's Liberty, from a
run-time copy of the SDC whose `set_driving_cell` leaves out `clk`. The SPEF of
the three corners is the same extraction, because ASAP7 has one set of rules.
The fast session read -18.4 ps of hold on the extracted, unfinished layout.

The macro Liberty handed to sign-off is a run-time copy of each macro's
Liberty without its `internal_power` groups (6 in fakeram7_64x256, 9 in
fakeregfile_128x64). Timing, capacitance and leakage (0.129 mW a macro) are
unchanged, and the script stops on unbalanced braces or any change in the
count of timing groups. The supply pins of the slice are its M6 straps, so
sign-off feeds each grid over all of them.

Results
-------

Flow figures, from the flow's own timing (placement estimate up to the tree,
router parasitics at global route):

===============  ==============  ========  ==============  ==============  =====================
stage            setup SS (ps)   TNS (ps)  hold FF (ps)    overflow        area, utilization
===============  ==============  ========  ==============  ==============  =====================
placed           -0.2            -0.6      not repaired    --              12,422 um2, 53%
clock tree       +3.9            0         +19.0           --              13,078 um2, 56%
global route     -4.7            -4.7      +10.0           0 (29.2% used)  --
===============  ==============  ========  ==============  ==============  =====================

`signoff run signoff/dpe_slice.toml -j 6 --out build/dpe_slice_be/signoff-full`
was started on the published layout at 08:59. Its lines as printed by the
tool:

.. code-block:: text

    signoff 1.6d: dpe_slice (block, asap7); logs in /var/cache/dpe-build/dpe_slice_be/signoff-full
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 36 s
    PASS  design       14 of 14 items passed, 50 s
    PASS  size         2 of 2 items passed, 50 s
    FAIL  structure    5 of 7 items passed, 55 s
            fail constant_output: 2 constant outputs not listed under [[allow]] what = "constant_output": walk_req_tag[3], walk_req_tag[4]
            fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input": in_desc[80], in_desc[81], in_desc[82], test_mode
            note: latches that are listed: 2
    PASS  grid         7 of 7 items passed, 56 s
    PASS  crossings    6 of 6 items passed, 129 s
            note: scan_en is taken as 0, so paths along the scan chains are not searched
            note: scan_in[0] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[1] is taken as 0, so paths along the scan chains are not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
    FAIL  lvs          6 of 7 items passed, 254 s
            fail shorts: 181 shorts: VDD to _00506_ to _00726_ to _01029_, VSS to _03530_ to _04225_ to _05618_, u_handle_table.table_rdata[1] to u_handle_table.table_rdata[5], _02924_ to _34078_, _02919_ to _34080_ and 176 more
            note: black boxes with no layout, taken as their LEF pins: fakeram7_64x256, fakeregfile_128x64
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted

The run had not ended when this record was written, so it gives no verdict.
Beyond the lines above, equiv, parasitics and corners passed, slack failed on
setup at SS in func and bist (-40.4 ps, 60 of 14,433 endpoints, and -8.8 ps on
8 outputs), and electrical failed on 26 pins over the 320 ps slew limit at SS
in every mode. Routing, drc, power, ir, clocks and the function group (bench,
coverage, mutants, gatesim, rtl) were still running. Structure failed
on two tied tag bits and four unread inputs, which are now listed under
`[[allow]]` with their reasons. A run of that check alone then passed (7 of 7).
LVS failed on 181 shorts, which come from the unfinished detailed route. Each
failing item has its row in `signoff/pending`.

The timing sessions of the run had written their worst paths by then, with
parasitics extracted from the routed layout:

======  ==============  ================  ================
mode    setup SS (ps)   hold SS (ps)      hold FF (ps)
======  ==============  ================  ================
func    -40.4           +8.7              +4.6
shift   +1,587          +8.7              +4.6
bist    not written     not written       +4.6
======  ==============  ================  ================

At SS, some pins exceed the 320 ps slew limit by up to 25 ps (`_60980_/A`). The
worst setup path runs from `u_xlate_cache.lookup_set1[1]` through 14 cells to
`u_addr_split.split_miss` and misses by 40.4 ps, against -4.7 ps at global
route on the router's estimate. The other failing endpoints were not read, and
the shorts of the unfinished route load some of the nets.

Not run
-------

- A detailed route to the end. The capped route leaves 3,201 violations, so
  routing, drc and lvs cannot pass on this layout.
- Timing repair after detailed routing. Hold on the extracted layout was not
  repaired.
- Power recovery, Vt swapping and the SLVT share.
- The placement chain of `build/dpe_slice` with `macro_tracks.tcl` in it. The
  back end ran on the placement of `make slice-tracks-place`.
- A top-level run on these views.
