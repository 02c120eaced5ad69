Detailed routing with the first tree and grid
=============================================

This run (``make gds reports``, 6 threads, clean checkout at b9f968c) carried the first clock tree
(all ``sg13g2_buf_16``, about 17 levels) and the first grid (TopMetal1 straps every 150 um, no
strap from the supply pads to the ring). Placement, the tree (126 s) and global routing (304 s,
no overflow) went through, and detailed routing did not converge::

   [INFO DRT-0199]   Number of violations = 26787.
   [INFO DRT-0199]   Number of violations = 6107.
   [INFO DRT-0199]   Number of violations = 5560.
   [INFO DRT-0199]   Number of violations = 393.
   [INFO DRT-0199]   Number of violations = 89.
   [INFO DRT-0199]   Number of violations = 61.
   ...
   [INFO DRT-0199]   Number of violations = 24.

After about 80 minutes the router was in its stubborn-tile iterations at 24 violations and 17 GB,
and we stopped it, because the run on the next commit (`r05_first_full_pass <r05_first_full_pass.html>`__) had routed
clean in 53 minutes. That commit changed the tree to ``buf_8`` and ``buf_4`` with clusters of 8,
the grid to straps every 28 um fed from every core supply pad, and the trunk to a drawn TopMetal1
wire, so the two runs differ in more than the router's input. No database of this run was kept,
and its violations were not classified.
