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
