Slice rebuilt with the parking-buffer fixes, and the repair's router stop
=========================================================================

Parking buffer
--------------

Two faults were worked at the slice ports (design review, R8 and R9). A
packet parked across two reopens whose epochs came back to its own passed
the epoch check on replay and was counted in the later message. And a
parking entry counted as free only when its own walk group was idle, so
after a revocation had failed every parked packet while the walker held
their answers, no entry was free and the intake held every new descriptor,
and the handle operations behind them, until an answer came.

The fix (3637ec0) dooms an entry's parked packets when an open or close of
that entry leaves the split stage, and allocates walk groups apart from
parking entries, each group with its own key and page. The slice bench's
new runs fail on the old RTL and pass on the new one:

::

  old: ERROR cycle 137: packet 2 should fail but was written: ...
  old: ERROR cycle 689: 0 of 10 hits placed, read of entry 2 not answered, in 500 cycles with every walk tag held
  new: SUMMARY test=park_reopen ... errors 0 / BENCH PASS
  new: SUMMARY test=park_groups ... errors 0 / BENCH PASS

Two scratch mutants of the new RTL were run against the new tests: dooming
only entries parked two cycles or more before the operation is caught by
the sweep of `park_reopen` (misses 0 to 5 cycles ahead of an open), and a
group taking the key of its parking entry is caught by its last section.
`park_groups` alone does not see the second one.

Synthesis grew from 40,026 to 41,863 cells (the group keys are 256 flops).

Slice chain
-----------

The slice was built from 3637ec0 with the flow of c8d1faf:

=============================  ==========================================
stage                          setup WNS at SS
=============================  ==========================================
placement repair               -2.04 ps, TNS -12.7 ps, 54% utilization
tree                           +1.32 ps, hold +8.48 ps, 56%
global route                   -10.27 ps, hold +7.75 ps, no overflow
detailed route                 0 faults after 8 passes
extracted                      -56.32 ps, TNS -1,512 ps, hold +6.82 ps
post-route repair, extracted   -16.68 ps, TNS -88.4 ps, hold +6.93 ps
Vt round                       +10.53 ps (its estimate): 248 gates and 4 flops to SLVT
=============================  ==========================================

The router's passes:

::

  [INFO DRT-0199]   Number of violations = 21162, 4907, 4445, 148, 7, 3, 3, 0

SLVT is 16.4% of the final slice's standard cells (45,451), the first
reading on a final database (``make check-vt-final-slice``).

The repair's router stop
------------------------

The first run of the post-route repair stopped in its router's first pass
on the SE pin of a scan flop, as the top's repair had twice:

::

  [ERROR DRT-1231] Pin u_park_buffer.g_entry\[6\].unattached$_DFFE_PP_/SE does not have access point
  route attempt 1 stopped on u_park_buffer.g_entry\[6\].unattached$_DFFE_PP_/SE; net2280 is routed again
  [INFO DRT-0199]   Number of violations = 5392, 2172, 2033, 1832, 1822, 1821, 1819, 1819, ...

The repair had not changed the pin's net, and every cell within 3 um of the
flop had the same master, place and orientation in the routed and the
repaired database, which held one preferred access point for the pin in
both. The retry, in the same session, started from the stopped router's
state: the first attempt had reached 1,819 faults at 60% of its first
pass, and the retry ended on exactly 1,819 (860 shorts, 185 spacing) after
eleven passes, lined up on x = 35, 39, 43, ... 91 um. The top's retry in
runs/021 had likewise converged worse than its first attempt. That retry
is removed.

Every stop so far has been on an SE pin of an untouched scan-enable net,
and a net whose wiring was taken off before the route has never stopped
the router, because its pins get pin access. The repair (c8d1faf) now
takes the wiring off all scan-enable nets (673 on the slice, 1,024 on the
placed top) with the changed nets. On a stop it names the net in
``eco_reroute_nets.txt`` and fails, and make runs the stage again from
the routed database, at most three times. The slice's repair then routed
in one attempt:

::

  673 scan-enable nets routed again
  [INFO DRT-0199]   Number of violations = 7199, 776, 420, 18, 6, 4, 0

The cause inside the router is not found.

Slice sign-off
--------------

``signoff run signoff/dpe_slice.toml -j 3 --record`` on this layout, beside
the top's back end. A first run stopped the bench's build in gatesim, power
and IR, because ``test=park_groups`` read the parking depth from the
design's hierarchy (``dut.PARK_DEPTH``), which the design check forbids and
the netlist lacks; the bench now reads its own constant (6b461f5). The run
again from that commit:

::

  SIGNOFF PASS dpe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============================  ===================  ===================
figure                         R7 fix (runs/021)    this pass
=============================  ===================  ===================
setup slack at SS (ps)         +1.35                +9.78
hold slack at FF (ps)          +6.28                +6.74
IR drop, VDD                   0.30%                0.30%
clock slew (ps)                --                   48.7
cell area (um2)                6,188.6              6,466.1
power (mW)                     38.15                39.03
mutants, all and control       30 of 30, 19 of 20   29 of 30, 19 of 20
=============================  ===================  ===================

The surviving mutant of the main draw holds bit 21 of walk group 1's key
at 1 in the compare that marks the group stale on a revocation. The
``stale`` test walks one group at a time, so only group 0, with a key whose
bit 21 is 1. The control draw's survivor holds ``element == 0`` at 1 in
the BIST controller's ``running`` logic.

The slice bench's ``test=stale_groups`` (cdd9039) now runs the stale case
in every walk group with a key and its complement. On a copy of the RTL
with the surviving mutant it fails:

::

  ERROR cycle 523: walk tag 1: no new walk of key a85e1ffe after its answer crossed a revocation

The control survivor only repeats the final March read after the run has
ended, while ``bist_start`` is still high: no write, no new mismatch, and
no change at any port, so it gets no test.

Top with the new slice views
----------------------------

The top was placed with the placed slice's views of 3637ec0 and built on
with its final views (``make build/dpe_top/final.gds``, 12 threads, beside
the slice's sign-off). The global route ended with no overflow after nine
extra iterations, at -11.00 ps and hold -1.22 ps. The detailed route took
2 h 06 min and ended clean:

::

  [INFO DRT-0199]   Number of violations = 36689, 5525, 3694, 143, 11, 9, 9, 0

=============================  ===================  ===================
figure                         seventh pass         this pass
=============================  ===================  ===================
global route, setup (ps)       -35.46               -11.00
extracted, setup WNS (ps)      -63.75               -62.06
extracted, setup TNS (ps)      -2,991               -2,624
extracted, hold (ps)           -26.30               -31.06
slew or capacitance pins       631                  700
=============================  ===================  ===================

The step from the global route's estimate to the extracted layout grew
from 28 to 51 ps. Of the 700 pins over a limit, 73 are SE pins of scan
flops at up to 637 ps, on scan-enable nets. The post-route repair (with
every scan-enable net routed again) was running when this record was
written. Its first attempt met 20,149 and 5,564 faults in its first two
passes and then stopped on a D pin, not an SE pin, of an untouched
net:

::

  [ERROR DRT-1231] Pin u_write_merge.g_column\[2\].entry\[2\]\[21\]$_DFF_P_/D does not have access point

So taking the scan-enable nets off does not prevent the stop at the top.
Make ran the stage again with that net off too (20,139 and 5,566 faults in
its first two passes), and the second attempt routed clean in nine passes:

::

  [INFO DRT-0199]   Number of violations = 20139, 5566, 4970, 75, 11, 10, 6, 6, 0

The chain then ran on to the final database and GDS:

=============================  ==========================================
stage                          setup WNS at SS
=============================  ==========================================
repair, extracted              -51.90 ps, TNS -644 ps, hold -11.46 ps (TNS -42.8)
slew or capacitance pins       214 (700 before the repair)
Vt round                       +3.73 ps (its estimate): 415 gates, 14 flops, 139 slew drivers, 3 clock drivers to SLVT
=============================  ==========================================

The Vt round changes no wire and repairs no hold, so the final top carries
the repair's hold miss of -11.46 ps. SLVT is 12.8% of the final top's
standard cells (``make check-vt-final-top``). The top has had no sign-off
run on this layout, and flat timing has not read it.
