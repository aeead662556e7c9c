Runs
====

One row for each run that decided something. Timing is at SS for setup and at FF
for hold, with OCV derates and uncertainty; placement rows use an ideal clock.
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
=======  =====  ===========================  ========  ========  =========  ========  =====  ====================================  ======
