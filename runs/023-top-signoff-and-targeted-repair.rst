Top of the parking-buffer pass: sign-off, flat timing and a targeted repair
===========================================================================

Sign-off of the repaired top
----------------------------

``make top-signoff`` (``signoff run signoff/dpe_top.toml -j 8 --record``) on
the top of runs/022 (the slice of 3637ec0, the flow of c8d1faf, the final
database of its Vt round), 49 minutes, drc the longest:

::

  SIGNOFF FAIL dpe_top (not signed off): 26 passed; failed: slack, clocks; open: electrical

Passed: lock, size, placement, structure, grid, bench, design, crossings,
macros, coverage, equiv, parasitics, corners, power (331.0 mW), rtl, gatesim,
lvs, ir, constrained, exceptions, sdc, routing, mutants, drc, levels, goals.
What failed:

=============================  ==========================================
item                           reading
=============================  ==========================================
setup, func and bist, SS       -14.65 ps, host0_ready to host0_cmd[77]; 26 of 34,927 endpoints, TNS -143 ps
hold, shift, SS / TT / FF      -52.2 / -49.7 / -49.2 ps, u_csr.op_rdata[15] (clk) to the output register csr_rdata[15] (csr_clk); 33 endpoints
slew, every mode               84 pins at SS, 68 at TT, 65 at FF; worst 599 ps against 320 ps on SE pins of cloned clock gates (scan-enable nets of 71 loads behind one BUFx6f)
pending rows                   output setup, hold in func and port skew no longer fail, so sign-off asks to remove their rows
=============================  ==========================================

Hold in func and bist passes at every corner, output setup passes, and the
port registers' clock arrivals are within the limit.

The host command registers are clocked 84 ps before the mean arrival from
which ``host0_ready``'s budget counts (0.593 against 0.677 ns at SS), behind
a trunk chain of four buffers, so the input path has 84 ps less than its
budget.

The repair had not fixed the shift hold because every repair session reads
the modes one after another, and ``read_sdc`` adds to what is loaded: the
repair read func first, whose false paths for hold between clk and csr_clk
stayed in force when shift was read. The targeted round below deletes the
clocks (and so every delay and exception that names them) before it reads a
mode. The same order is in the tree stage, the placement repair, the
post-route repair and the Vt round, which were not run again.

Flat timing of the repaired top
-------------------------------

``scripts/flat_timing.sh`` on this sign-off run and the slice's (both
netlists and their SPEF, one session a corner and mode):

::

  slow func:  setup -50.3 ps (into the slices -50.3, out of them +32.5), hold -16.4 ps (into +134.2, out of +48.8)
  slow shift: setup +305.1 ps, hold -52.2 ps
  slow bist:  as func

Two causes, both seen in its reports:

- Into the slices: ``u_xbar.g_west[0].from_port[3]`` reaches
  ``u_slice0/in_desc[145]`` through an AO221x2 that drives 34.5 fF, so the
  pin sees 291 ps of slew and the slice's input buffer takes 182 ps. The
  slice's timing views (``write_timing_model``) hold one setup and hold value
  an arc, with no slew axis, so the top's sign-off cannot see that delay and
  read the path as met.
- Hold at the descriptor inputs (``desc2_data[111]`` to
  ``u_xbar.slot0_desc[2][111]``): the SDC counts the input budget from the
  registers' mean clock arrival, and flat timing takes that mean over the
  slices' registers too, which are clocked 36.6 ps earlier on average, so
  the input launches 20 ps earlier than in the top's sign-off.

Targeted round
--------------

A third post-route round (``eco3``, eb4cdcd) starts from the Vt round's
database with the SPEF of its wires and the incremental router's guides,
and makes only these changes (``flow/scripts/eco_targets.tcl``):

- Nets with a pin over the slew limit, or bringing over 150 ps to a slice
  pin, have their loads split by place into groups of at most eight, each
  behind a BUFx4f at the group's centre; a net with one far load gets a
  buffer half way. The split is judged once, on the SPEF: a net keeps its
  SPEF when its loads move behind buffers, so the timer in the session
  cannot judge a second split, and a trial of one only chained buffers on
  the same eight nets.
- A register that misses setup at SS in func is traced back to its clock
  gate, and a BUFx4 (LVT) follows the gate, where the registers below it
  launch with at least 40 ps of setup slack. The buffer adds 26.8 ps.
- Hold is repaired in func, shift and bist with a 6 ps margin, one mode's
  exceptions at a time.

::

  494 block input pins over 150 ps of slew
  499 nets over the slew limit split behind 523 buffers
  shift constraints: setup 25.270896587495333 ps, hold -52.246707169568786 ps
  _62247__clone1: 5 registers miss setup by up to -14.8 ps; the 13 registers below it launch with 101.2 ps
  _62247__clone1: late__62247__clone1 added; those below it launch with 74.4 ps
  ...
  _62247__clone6: less than 40 ps, no buffer added
  setup after the late clocks: -8.215095303539746 ps
  [INFO RSZ-0032] Inserted 10 hold buffers.          (func)
  [INFO RSZ-0032] Inserted 172 hold buffers.         (shift, from -52.247 ps)
  [INFO RSZ-0033] No hold violations found.          (bist)
  1292 nets changed by the repair
  1052 scan-enable nets routed again

Six clock gates got a buffer; two (``_62247__clone6`` and ``_62247__clone5``,
35.6 and 30.5 ps of room) did not, and ``room_q`` of host port 0's carry
(-8.2 ps) and three clock gates' enables (-3.6 ps at worst) have no gate
ahead of them, so the round's own estimate ends at -8.3 ps in func. A Vt
round on its extracted wires follows it (``eco4``).

Three attempts of the round stopped before their route, each on a fault of
the new script, seen in its log: a list of one load read as a pin name, a
crash of ``insert_buffer -load_pins`` without names (signal 11 in
``dbBlock::makeNewInstName``), and a crash of the timer after
``delete_clock`` (ORD-2018), which the first way of reading one mode at a
time used. The fillers of the first round, put back with their names,
clashed with the new ones (``FILLER_ECO_``), so each round now names its
own.

The round's route ended clean after seven passes, in about two hours
beside CI and bench builds:

::

  [INFO DRT-0199]   Number of violations = 19058, 3598, 2955, 71, 16, 16, 0

=============================  ==========================================
stage                          setup WNS at SS
=============================  ==========================================
targeted round, extracted      -48.97 ps, TNS -197.3 ps, hold -5.37 ps; 5 pins over the slew limit (340 ps at worst)
Vt round (``eco4``)            -0.74 ps on its estimate: 148 gates and 2 flops to SLVT
=============================  ==========================================

Sign-off of the targeted round
------------------------------

``signoff run signoff/dpe_top.toml -j 12 --record`` on the final database
of ``eco4``, with the top bench's ``park_wrap`` (4741d1e):

=============================  ===================  ===================
item                           before (c8d1faf)     after the round
=============================  ===================  ===================
setup at SS, func and bist     -14.65 ps, 26 ends   -1.20 ps, 1 end
hold, shift                    -52.2 ps, 33 ends    pass
hold, func and bist            pass                 pass
pins over the slew limit, SS   84                   2 (340.4 ps)
mutants, all and control       27 of 30, 19 of 20   28 of 30, 19 of 20
=============================  ===================  ===================

The run ended SIGNOFF FAIL only on the pending rows of the earlier layout,
which no longer fail. With the rows rewritten for this layout, a run of
slack, clocks and electrical alone (``--only``) reads every miss as open.

The one setup miss is ``host0_ready`` into ``host0_cmd[20]``, whose clock
gate (``_62247__clone6``) got no buffer at 35.6 ps of room. The two slew
pins are the input of a split buffer put half way along a net from an
AO221x2 to slice 4, 134 um (Manhattan) from the driver, and the SE pin of a clock gate on a scan-enable net of
22 loads that read under the limit before the round's route. The mutant
in the replay candidate's wrap-around pick is now caught.

Flat timing of the targeted round
---------------------------------

=====================  ===================  ===================
figure (SS)            before the round     after the round
=====================  ===================  ===================
setup into the slices  -50.3 ps             -31.8 ps
setup out of them      +32.5 ps             +31.1 ps
hold, func and bist    -16.4 ps             -2.1 ps
hold, shift            -52.2 ps             -2.1 ps
=====================  ===================  ===================

At FF every mode passes (hold +6.3 ps). The setup miss into the slices is
now ``u_xbar.g_west[0].from_port[2]`` into ``u_slice0/in_desc``: an INVx1
drives eight loads at 241 ps of slew, so the path carries about 200 ps of
slow edges that the slice's views do not count, and the top's own timing
reads it as met. The hold miss is ``desc2_data[56]`` into
``u_xbar.slot0_desc[2][56]``, from the budget's mean arrival as above.
Neither is repaired: each would need another routed round, and the flow has
no view of the first.

The check's bad inputs (``make check-flat-timing-fails``) ran on this
sign-off run: the clean stand-in line passes, and the four damaged
stand-in lines, the unlinked slice, missing netlist, short SPEF, loaded
boundary net and loaded slice clock all fail as they should. The loaded-net cases had first stopped, because the script
looked for the net by name and this SPEF names nets by index (a name map);
it now reads the map. The loaded slice clock case matches on a hold failure
at SS, which this layout has anyway (-2.1 ps at a descriptor input), so on
this layout only its reading into the slices (-18 us) shows the damage.
Other own checks on the final netlists, all passing: scan shift through
the 16 chains, the chain check and its damaged lists, the four-state reset
check, BIST through the TAP and its fault case, SLVT 12.8% (63,990 cells),
idle power 9.5% (15.85 of 167.09 mW) and the BIST drop (traffic draws
319.1 mW against BIST's 307.7 mW, so BIST needs no drop run of its own).
