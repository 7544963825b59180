Top rebuilt on the frozen RTL and the 2.7 um grid
=================================================

The top was built again from synthesis on the RTL of commit 1082aab, with the
grid of commit 1dbf22c (M7 pairs every 2.7 um, bank halo of 0.27 um), hold
repair on placement parasitics in the tree stage (commit d0eb0fc) and the M7
straps and supply pins cut back to the core before detailed routing (commit
2900f39). Scripts at commit 2900f39; tree and global-route stages at 4
threads, detailed routing at 8.

Two problems of the denser grid showed on the way. Hold repair on global-route
parasitics rerouted each new buffer's nets by maze, and the tree stage had
placed 160 of about 1,300 buffers after 20 minutes. The global-route stage,
which repairs hold on those parasitics, still took 49 minutes for 235 buffers.
Its trial route needs 11 extra passes to clear overflow (2 before), and a
congestion report of that route puts the overflow in the gcells of the spine's
edge rows at x = 46.7 um, where the M5 straps now reach the rail next to the
banks. That cause is read from the report and was not tested apart. Detailed routing then kept
46 markers between the M7 straps and supply pins, which ran to the die's edge,
and the scan pins on M7 along the south edge. With both cut back to the core
the router reached 0 markers in 17 iterations (41.5 minutes).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS, 980 / 943 ps
     - Hold FF
     - Overflow
     - Router markers
     - Cells
     - Area
   * - 4_cts
     - +53.2 ps / 
     - -12.5 ps (96 endpoints, repaired at global route)
     - 0
     - 
     - 14,338
     - 2,108.0 um2
   * - 5_1_grt
     - +70.8 ps / 
     - +14.1 ps
     - 0
     - 
     - 14,589
     - 2,127.1 um2
   * - final (extracted)
     - +78.4 / +42.5 ps
     - +15.0 ps
     - 0
     - 0
     - 14,589
     - 2,127.1 um2

The clock balance at the end: the top's flops' mean arrival is 10.5 ps ahead
of the banks' flops at the slow corner and 47.1 ps ahead at the fast one, which
is why hold repair added 2,078 buffers. Run times: synthesis 19 s, placement
28 s, tree 78 s and 173 s, global route 2,953 s, detailed route 2,491 s, finish
147 s.
