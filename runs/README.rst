Runs
====

One row for each run that decided something. Timing is at SS for setup and at FF
for hold, with OCV derates and uncertainty; placement rows use an ideal clock.
Sign-off rows give sign-off's own figures, and their DRC column counts the
deck's judged markers (drc ran on 50 of the slice's 247 windows). The overflow
of a global route is that of its first pass, from the router's report.
Records of the runs are the numbered files beside this table.

=======  =====  ===========================  ========  ========  =========  ========  =====  ====================================  ======
commit   level  stage reached                WNS (ps)  TNS (ps)  hold (ps)  overflow  DRC    area                                  record
=======  =====  ===========================  ========  ========  =========  ========  =====  ====================================  ======
0e51bdc  slice  synthesis                    --        --        --         --        --     58,794 cells, depth 16, stock script  001
94640fe  slice  synthesis, depth 8 to 24     --        --        --         --        --     41,662 cells at depth 8               001
f83f9a1  slice  placement                    -21       -208      --         --        --     52%                                   003
cc11a37  slice  placement                    -5.7      -8.4      --         0         --     53.5% (12,422 of 23,219 um2)          003
cde8f99  slice  placement, macros on tracks  -0.2      -0.6      --         --        --     53.5%                                 003
4e74b18  slice  clock tree                   +3.8      0         +18.7      --        --     56%                                   004
f25e180  slice  global route                 +5.1      0         +12.3      0         --     --                                    004
2638827  slice  detailed route, two passes   -40.4     not read  +4.6       0         3,201  13,078 um2 of cells at the tree       004
55ffa2a  top    placement                    -89.7     -14,720   --         0         --     36,164 cells at synthesis             005
5d1af80  top    placement                    -41.1     -3,140    --         --        --     36,215 cells at synthesis             005
61892ea  slice  clock tree                   +4.0      0         +11.1      --        --     12,776 um2, 55%                       007
61892ea  slice  global route                 -6.5      -8.4      +9.4       0         --     --                                    007
61892ea  slice  detailed route, 57 passes    -22.8     -134.6    +5.2       0         2      extracted layout                      007
f57697a  slice  post-route repair            +3.2      0         +6.0       --        2      estimate for the changed nets         007
eedcee4  top    placement with scan          -131.2    -44,810   --         --        --     13,493 scan flops, 500 lockups        006
bdf41cc  top    placement, two repairs       -66.2     -3,168    --         --        --     --                                    006
bdf41cc  top    clock tree, gates cloned     -145.3    -7,379    +8.9       --        --     100 gates, 601 clones                 006
2e80de0  top    clock tree, columns on M5    -250.4    -18,542   +6.5       --        --     placed at -73.3 ps                    006
2e80de0  top    global route, trial only     --        --        --         102,287   --     one pass, congestion report read      008
6e33d71  slice  post-route SLVT round        +3.8      0         +6.0       --        2      157 cells to SLVT, no wire changed    009
6e33d71  slice  whole sign-off               +3.0      0         +5.9       --        0      SIGNOFF FAIL, pending rows stale      009
4150b1a  slice  whole sign-off               +3.2      0         +5.9       --        0      SIGNOFF OPEN: routing, ir, clocks     009
6afefaf  top    placement, side channels     -75.1     -172      --         --        --     36,381 cells at synthesis             008
6afefaf  top    clock tree                   -160.2    -10,472   +7.4       --        --     latency 442 to 953 ps                 008
6afefaf  top    global route, stopped        --        --        --         73,344    --     band inside the south slices          008
6afefaf  top    placed top, one-pass route   --        --        --         80,511    --     70 um spine, for the trials below     008
d2677a7  top    trial: 100 um spine          -140.6    -759      --         48,735    --     not kept                              008
d2677a7  top    trial: channel keep-out      -200.1    -484      --         48,510    --     not kept                              008
49874f1  top    trial: pin buffers, 70.2 um  --        --        --         33,264    --     1,310 buffers, scratch session        010
49874f1  top    trial: pin buffers, 100.44   --        --        --         8,031     --     1,201 buffers, scratch session        010
49874f1  top    placement, pin buffers       -20.95    -133.6    --         3,219     --     1,322 pin buffers, 100.44 um spine    010
9549d9b  slice  placement, rebuilt           -0.22     -0.61     --         --        --     53.5%, as at cde8f99                  011
9549d9b  top    placement, walker RTL        -57.85    -532.5    --         --        --     36,633 cells at synthesis             011
33f7d22  slice  trial: second pass, placed   -2.17     -4.97     --         --        --     first DR pass 19,960, stopped         011
9549d9b  slice  detailed route, 64 passes    --        --        --         0         2      the same two M4 faults from pass 5    011
5f50011  slice  repair, 12 router passes     +3.8      0         +6.0       --        2      157 cells to SLVT, as at 6e33d71      011
7919bfc  top    clock tree, own slice tree   -85.34    -525.9    +8.6       --        --     202,076 um2, 78%; 4 chain buffers     011
5f50011  slice  whole sign-off, rebuilt      +3.2      0         +5.9       --        0      SIGNOFF OPEN: routing, ir, clocks     011
7919bfc  top    global route, repaired       -118.36   -4,768    +7.4       0         --     621 buffers from repair_design        011
7a9e4eb  top    placement, registered ports  -128.29   -1,155    --         --        --     37,203 cells at synthesis             012
7a9e4eb  top    clock tree                   -185.12   --        +8.32      --        --     202,405 um2, 79%; route not finished  012
7d4adba  top    placement, ready select      -9.45     -35.84    --         --        --     38,476 cells at synthesis, 78%        012
b6e762b  slice  rebuilt to final views       +3.8      0         +6.0       0         2      157 cells to SLVT, as at 5f50011      012
a5132fa  top    placement, scan_out budget   -9.45     -35.84    --         --        --     the same placement as 7d4adba         012
b6e762b  slice  whole sign-off, rebuilt      +3.2      0         +5.9       --        0      SIGNOFF OPEN: routing, ir, clocks     012
a5132fa  top    clock tree                   -21.87    -411.6    +7.93      --        --     202,349 um2, 79%; host ready paths    012
a5132fa  top    global route, repaired       -61.50    -7,461    +10.0      0         --     1,042 buffers from repair_design      012
a5132fa  top    detailed route, stopped      --        --        --         0         --     36,463 router faults after pass 0     012
1dd12b0  slice  second pass, placement       -2.17     -4.97     --         --        --     53.5%, SRAMs 0.576 um apart           013
1dd12b0  slice  clock tree                   -6.49     -19.6     +11.3      --        --     12,784 um2, 55%                       013
1dd12b0  slice  global route                 -11.49    --        +8.58      0         --     --                                    013
1dd12b0  slice  detailed route, 6 passes     --        --        --         0         0      19,960 faults after the first pass    013
1dd12b0  slice  whole sign-off               +3.1      0         +6.9       --        0      FAIL only on five stale pending rows  013
1dd12b0  slice  whole sign-off, again        +3.1      0         +6.9       --        0      SIGNOFF PASS, 29 checks               013
8c355b6  top    placement, spine spread      -12.90    -77.19    --         --        --     201,084 um2, 78%; square 47.2%        014
8c355b6  top    clock tree, late capture     -40.95    -617.0    +8.79      --        --     202,454 um2, 79%; 65 clock buffers    014
8c355b6  top    global route, repaired       -237.73   -68,039   -12.73     0         --     free clock branch 160 ps late         014
8c355b6  top    detailed route, 7 passes     --        --        --         0         0      30,344 faults after the first pass    014
8c355b6  top    extracted route              -180.79   -32,980   -10.18     --        0      before the post-route repair          014
8c355b6  top    whole sign-off, routed       -181.3    --        -9.8       --        0      SIGNOFF FAIL, 22 passed, 8 failed     014
8c355b6  top    IR with the bumps            --        --        --         --        --     3.87% VDD, 3.82% VSS, f840c1d conf.   015
430d45a  top    placement, pin buffers       -12.15    -34.39    --         --        --     201,277 um2, 78%; 291 output buffers  015
430d45a  top    clock tree, port skew        -35.11    -651.4    +9.29      --        --     202,343 um2, 79%; 17 csr_clk buffers  015
430d45a  top    global route, stopped        -50.4     -2,023    --         0         --     34 gcells over after the repair       015
ca39c26  top    global route, final route    -108.90   -6,618    -7.55      0         --     full route of the repaired placement  015
ca39c26  top    detailed route, 7 passes     --        --        --         0         0      29,041 faults after the first pass    015
ca39c26  top    extracted route              -131.97   -7,144    -5.35      --        0      before the post-route repair          015
ca39c26  top    whole sign-off, routed       -143.3    --        -6.0       --        0      SIGNOFF FAIL, 24 passed, 4 failed     015
6bac575  slice  whole sign-off, rebuilt      +3.1      0         +6.9       --        0      SIGNOFF PASS, 28 passed               016
6610418  top    placement, spine stages      -55.72    -548      --         --        --     202,007 um2, 78%; 41,421 cells        016
fa4afe3  top    trial tree, port moves       --        --        --         --        --     4th-pass RTL; port spread 42.9->65.4  016
fa4afe3  top    clock tree, spread report    -33.40    -671.9    +9.26      --        --     3,795 hold buffers; port worst 46.1   016
fa4afe3  top    global route, final route    -301.76   -18,225   -14.05     0         --     27 extra iterations, full route       016
b8ded38  top    detailed route, 8 passes     --        --        --         0         0      30,182 faults after the first pass    016
b8ded38  top    extracted route              -268.13   -23,382   -8.53      --        0      before the post-route repair          016
b8ded38  top    whole sign-off, routed       -268.1    --        -19.7      --        0      SIGNOFF FAIL, 23 passed; IR 1.44%     016
b8ded38  top    chain check, placed          --        --        --         --        --     FAIL: one 30.0 um hop, no latch       016
32fd28a  top    global route, resistance     -17.53    -58.07    +0.40      0         --     first -16.52; 1 gcell over at end     017
32fd28a  top    global route, full reroute   -60.83    -4,480    -5.74      0         --     trial of the full route, not kept     017
3ff0815  top    detailed route, 8 passes     --        --        --         0         0      37,656 faults after the first pass    017
3ff0815  top    extracted route              -118.06   -6,964    -14.85     --        0      walker pick nets 44 fF; 624 slew      017
ede3373  top    chain check, stitch 25 um    --        --        --         --        --     pass; longest unlatched hop 25.0 um   018
0c79d8d  top    clock tree, register trunk   -31.43    -709.9    +8.03      --        --     fifth-pass input; ports 23.5 worst    018
0c79d8d  top    tree, trunk and stitch       -47.71    -1,334    +8.99      --        --     ports -19.6 to +22.7 ps               018
0c79d8d  top    global route, both changes   -22.37    -224.1    -2.74      0         --     no gcell over at the end              018
3ff0815  top    global route, fitted table   -49.06    --        --         --        --     sixth pass re-timed; extracted -118   019
e68d5ab  top    global route, fitted table   -35.46    -723.1    -0.72      3         --     first -53.24; one wire over in each   019
0bc8546  top    detailed route, 8 passes     --        --        --         0         0      37,291 faults after the first pass    020
0bc8546  top    extracted route              -63.75    -2,991    -26.30     --        0      631 slew or cap pins; step 28 ps      020
1288096  slice  R7 rebuild, global route     -7.87     -47.5     +7.61      0         --     40,026 cells at synthesis             020
1288096  slice  R7 rebuild, extracted        -48.88    -3,314    +6.05      --        0      before the post-route repair          020
1288096  slice  R7 rebuild, Vt round         -11.40    --        +6.05      --        --     walk_req_vpn[16] output, 340 SLVT     020
1288096  slice  R7 rebuild, whole sign-off   -10.9     --        +6.3       --        0      SIGNOFF FAIL, 26 passed; slew 353.5   020
0bc8546  top    post-route repair, stopped   -34.04    -1,062    --         --        --     DRT-1231 in pass 2; route restarted   020
0bc8546  top    chain check, placed          --        --        --         --        --     pass; longest unlatched hop 25.0 um   020
a0d28d9  slice  Vt round, flops and slew     +1.35     --        +6.54      --        --     13 flops, 1 slew driver to SLVT       021
a0d28d9  slice  whole sign-off, Vt round     +1.4      0         +6.3       --        0      SIGNOFF PASS, 28 passed; IR 0.30%     021
6825b89  top    repair with the fill kept    --        --        --         --        --     first pass 13,788 faults, as before   021
6825b89  top    repair, one net taken off    --        --        --         --        --     4,454 faults; DRT-1231 in pass 3      021
3637ec0  slice  synthesis, R8 and R9         --        --        --         --        --     41,863 cells at depth 8               022
3637ec0  slice  placement repair             -2.04     -12.7     --         --        --     54%                                   022
3637ec0  slice  clock tree                   +1.32     0         +8.48      --        --     56%                                   022
3637ec0  slice  global route                 -10.27    -10.3     +7.75      0         --     4 extra iterations                    022
c8d1faf  slice  extracted route              -56.32    -1,512    +6.82      --        0      8 router passes                       022
6825b89  slice  repair, in-session retry     --        --        --         --        1,819  DRT-1231 in pass 1; retry stuck       022
c8d1faf  slice  repair, scan-enable nets     -16.68    -88.4     +6.93      --        0      673 nets routed again; 7 passes       022
c8d1faf  slice  Vt round                     +10.53    --        --         --        --     252 cells to SLVT; 16.4% final        022
6b461f5  slice  whole sign-off               +9.8      0         +6.7       --        0      SIGNOFF PASS, 28 passed; IR 0.30%     022
3637ec0  top    placement, new slice         -67.63    -695.3    --         --        --     78% (202,007 um2)                     022
3637ec0  top    clock tree                   -57.75    -1,389    +8.99      --        --     79%                                   022
3637ec0  top    global route                 -11.00    -169.8    -1.22      0         --     9 extra iterations                    022
c8d1faf  top    detailed route, 8 passes     --        --        --         0         0      36,689 faults after the first pass    022
c8d1faf  top    extracted route              -62.06    -2,624    -31.06     --        0      700 slew or cap pins; step 51 ps      022
c8d1faf  top    repair, D-pin stop           --        --        --         --        --     DRT-1231 in pass 3 on a D pin         022
c8d1faf  top    repair, second attempt       -51.90    -644      -11.46     --        0      9 passes; 214 slew or cap pins        022
c8d1faf  top    Vt round, final              +3.73     --        -11.46     --        --     571 cells to SLVT; 12.8% final        022
c8d1faf  top    whole sign-off               -14.65    -143.4    -52.2      --        0      SIGNOFF FAIL, 26 passed; 84 slew      023
c8d1faf  top    flat timing                  -50.3     -1,643    -52.2      --        --     into slices -50.3; hold -16.4 func    023
eb4cdcd  top    targeted round, extracted    -48.97    -197.3    -5.37      --        0      7 passes; 523 split buffers           023
eb4cdcd  top    Vt round, final              -0.74     --        --         --        --     150 cells to SLVT; 12.8% final        023
4741d1e  top    whole sign-off               -1.20     -1.2      +4.4       --        0      26 passed; 2 slew pins; 28/30 mut.    023
eb4cdcd  top    flat timing                  -31.8     -1,217    -2.1       --        --     into slices -31.8; FF passes          023
=======  =====  ===========================  ========  ========  =========  ========  =====  ====================================  ======
