Stock clock tree on the trial placement
=======================================

Run ``cts-stock`` took the ``trial-place`` database (commit 0f0be24) through
the flow's own clock tree step (``clock_tree_synthesis -sink_clustering_enable
-repair_clock_nets``, 86 s on 6 threads) and the post-tree hook, which reads
the functional SDC again and repairs timing. It was stopped during hold
repair, which made no progress.

The tool's lines::

   [INFO RSZ-0094] Found 788 endpoints with setup violations.
          0* | ... | -474.806 |  -562393.5 |  -118522.7 |    788 | u_out/dec_chunk\[15\]$_DFFE_PP_/D
         90* | ... | -370.277 |  -548492.6 |  -116429.9 |    788 | u_out/dec_chunk\[7\]$_DFFE_PP_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 3956 endpoints with hold violations.
          0 | ... | -1006.931 | -1394999.875 | u_hist/hz0_addr[6]$_DFF_P_/SI
         90 | ... | -1006.931 | -1394999.875 | u_hist/hz0_addr[6]$_DFF_P_/SI

Before the tree every clock pair had at least +196 ps of setup slack. After
it, the worst setup path is the core-clock read of a decoder's reversal bank
(a half-rate to core crossing) and the worst hold path ends in the
history unit's half-rate registers. Both are crossings between trees. The
stock builder balances each clock on its own, with a buffer tree from the
west-edge root gates, so the three trees reach the die with different
insertion delays. This is the case of review findings DR-4 and DR-5: the
crossings need matched trunks to the die centre and equal branches to the
taps, which the next pass builds.

Not measured: insertion delay and skew per clock (the project's clock script
is not written yet), routing.
