Slice floorplan and placement
=============================

The slice was carried from synthesis through placement repair by the project's
stages (`make slice-place`, four threads). Placed timing is read at SS with scan
flops, clock gates, 5% derates (10% on the macros) and 27 ps of uncertainty in,
on an ideal clock.

Runs
----

=========  =======================================  ==========  ===========  ===========
commit     change                                   WNS (ps)    TNS (ps)     utilization
=========  =======================================  ==========  ===========  ===========
none       first placement, handle table west       -75         not kept     not kept
f83f9a1    handle table beside the write-out pins   -21         -208         52%
cc11a37    outline resized for `PARK_DEPTH` 8       -5.7        -8.4         53.5%
cde8f99    macro pins moved onto the M4 tracks      -0.2        -0.6         53.5%
=========  =======================================  ==========  ===========  ===========

Handle table
------------

In the first placement the handle table sat on the west side, and the count
logic and the `wr_cmd` registers were placed about 100 um from their pins. The
worst paths ran from the register file's read data through the count stage to
the output register. The table was moved to the south-east corner beside the
write-out pins, and WNS went from -75 to -21 ps.

Depth 8
-------

After `PARK_DEPTH` went from 16 to 8, the outline was sized again from the new
synthesis (40,805 cells at commit 75f46e7) for 54%: the die is 126.3 by 189.4 um
and the core 124.1 by 187.1 um (23,219 um2). The floorplan check reads 53.5%
(12,422 um2 of cells, taps and macros). The worst path now runs from the read of
`u_xlate_cache.u_tag1.u_macro` (240 ps with the macro derate) through the tag
compare and the way select into `count_in_command[48]`.

::

    ok   utilization        53.5% (12422 of 23219 um2)                     54% +/- 2
    ok   aspect             1.500 (126.252 x 189.378 um)                   1.5 +/- 1%, taller than wide
    ok   macro-orientation  5 of 5 face the channel                        pins toward the core centre
    ok   port-edge          641 of 641 on the bottom edge                  all on the bottom edge
    ok   scan-chains        3324 + 3323 of 6647 flops                      2 chains within 2.0%, all flops

The first row was a trial of the stage scripts before their first commit.

The last row moves every macro down by less than one M4 pitch right after macro
placement, so that its pins sit on the routing tracks. Off track, the first
detailed route stopped with DRT-0255 (runs/004).

Global routing of the placed slice has no overflow, with 28.6% of the routing
resources used (M3 at 46%). Hold is not repaired at this stage, and the clock is
ideal.

Stage times at four threads: synthesis about 160 s, floorplan 37 s, macros 11 s,
pins 11 s, grid 15 s, scan swap 10 s, global placement 68 s, stitch 10 s, repair
116 s.
