Slice sizing by parking depth
=============================

The first synthesis of `dpe_slice` (ORFS synthesis with the project's script, SS
libraries, LVT, RVT and SLVT) was run at five values of `PARK_DEPTH` on the RTL of
commit 94640fe, each with a copy of the RTL whose default was changed.

==========  ======  ===========  ===============================
PARK_DEPTH  cells   buffers      area incl. macros (um2)
==========  ======  ===========  ===============================
8           41,662  4,599        11,640
12          47,959  5,328        12,473
16          52,589  not counted  13,083
20          61,580  6,852        14,219
24          64,952  7,087        14,776
==========  ======  ===========  ===============================

From the sweep, each parked entry costs about 1,660 cells, on a base of about
28,400 cells at depth zero. The base alone is above the plan's
estimate of 27,000, so no depth in the accepted range of 8 to 24 reaches it. We set
`PARK_DEPTH` to 8, the nearest, and leave the slice off the estimate: at 41,662
cells it is 54% above it. Where the base cells go was not broken down by
unit in this run. The counts include the ABC buffers, which the size check leaves
out. The size limit (1.5 times 54,000) is met.

The slice benches pass at depth 8 (`signoff run signoff/dpe_slice.toml --only
bench`, commit f4cbac9).
