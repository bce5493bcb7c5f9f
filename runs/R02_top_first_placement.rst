.. ===========================================================================
.. R02_top_first_placement.rst
.. First placement of the top with the placed slice's views
.. ===========================================================================

R02: top, first synthesis and placement
=======================================

The top RTL of commit bef44d9 was synthesized with the slices as black boxes
(Liberty view of the placed slice) and placed on a 548.64 x 274.32 um die with
the fuse keep-out, the south band and four slices in a row.

=====================================  ===========================
Figure                                 Value
=====================================  ===========================
synthesized cells (own)                56,029
WNS / TNS before repair                -257.4 ps / -91,089 ps
WNS / TNS after repair                 -10.2 ps / -33.2 ps
hold WNS (ideal clock)                 +24.0 ps
spare share / farthest cell            1.69% / 20.8 um
=====================================  ===========================

The worst paths before repair::

    u_ingress.queue_read[*] -> u_replay_queue.write_token[*]     -257 ps
    u_ingress.ready_q -> req_ready                               -215 ps
    u_release.head_row -> u_release.read_stage_code              -46.6 ps

The ingress queue's read select drove a 184-bit mux whose output crossed about
200 um of band to the replay queue and the distributor. The release head read
is the 256-entry status read, one-hot by row and column.

Fix (4d37a06). The distributor's decision and source were registered, the
replay-queue counters became precomputed flags, the status-array enables were
folded into one-hot rows, verdict_data was loaded behind a clock gate, and the
port gates got local copies of the synchronised reset. The spare grid was
grown from 38 to 46 groups (a2c377c). The next top placement (R04) met with
+21.4 ps before the clock tree.
