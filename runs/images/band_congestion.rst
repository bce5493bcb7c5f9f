.. ===========================================================================
.. band_congestion.rst
.. Congestion map of the top's band after the band was raised
.. ===========================================================================

Congestion of the top's band
============================

``tve_top_band_congestion.png`` shows the global-route usage of each gcell
in the lower 86.4 um of the top, that is the 43.2 um band of R05 and the
foot of the slices and of the east block above it. It was drawn by
``band_congestion.tcl`` from the top's ``5_1_grt.def`` of a build of commit
bdef268 with the memory clock buffers sized from their load, with OpenROAD's
global router rerun on the flow's layers (M2 to M7) and 25% track reserve.
That router left no gcell over its capacity (0 overflow), against 74,635
overflowing gcell edges on the 21.6 um band of R05. The band is full but
not blocked: its gcells have a median usage of 68%, a tenth of them are at
89% or more, and 1,658 of 75,000 reach 95 to 100%. Of these, 1,439 lie
between x 200 and 300 um over the replay queue's four memories (x 201.7 to
282.0 um) and 104 between x 400 and 500 um. The slices and the keep-out read
100% because their obstructions leave no tracks. The flow's own router, on
the same placement, ended its global route with 141 gcell edges over the
reserved capacity by 143 tracks, all within free tracks, and its
congestion report puts most of them near the same two places. Detailed
routing then finished with no markers. The map decided no change. It shows
that the band now routes, with little room left beside the replay queue for
anything added there.

The map is made with::

    QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$FLOW_HOME/platforms/asap7 THREADS=4 \
    DEF=build/tve_top/5_1_grt.def LEFS="<kit LEFs> build/tve_slice/views/tve_slice.lef" \
    REPORT=congestion.rpt DUMP=congestion.csv IMAGE=tve_top_band_congestion.png SIZE=1400 \
    openroad -no_splash -exit runs/images/band_congestion.tcl
