.. ===========================================================================
.. R10_top_spare_grid.rst
.. Top spare groups out of reach in the band
.. ===========================================================================

R10: top, spare groups out of reach in the upper band
=====================================================

The floorplan check of R09 failed the top's spare reach: the farthest cell
lay 31.3 um from a spare group, against the plan's 20 um (plan section 13),
and 6,797 cells lay beyond 20 um.

::

    spares: 52 groups need a grid of 28.75 um, wider than 28.0 um
    spares: farthest cell 31.3 um from a group, 6797 cells beyond 20 um

A count of the cells beyond reach by 20 um tile put all but three of them in
the band between y 20 and 60 um, over its whole width. The grid's bands were
spread over the whole die height, 28.5 um apart, so the second band's points
fell at y 42.8 um, under the slices' halo, where no row stands. The band's
upper half had no spare group at all, and one more group alone would not have
mended it.

Fix. The grid now spreads its bands over three regions of the top in turn
(the band, the east block below the keep-out, and the rest), which puts two
rows of points in the band at 10.8 and 32.4 um, and the top's grid groups
went from 46 to 70. The slice keeps its single region. The run was a
placement of the committed tree with those changes, at 4 threads.

Two more faults showed in the same layouts. The timing-driven placer had
removed every BUFx2 of every spare group, and in the slice every INVx1, since
their outputs are open and the gates were protected only after global
placement. And the groups meant for the A1 changes (``u_spare_verdict*`` in
the slice, ``u_spare_regs*`` at the top) took grid places, while grid groups
went beside the verdict unit and the register block, and the ring-clock
groups lay over 100 um from the ring stop. Spare gates are now protected before
global placement, and the groups meant for one unit go beside it.

============================  ============  ============
Figure                        R09           R10
============================  ============  ============
top spare groups              52            76
top grid pitch                28.75 um      27.25 um
top farthest cell             31.3 um       16.8 um
top cells beyond 20 um        6,797         0
top spare share               2.47%         4.03%
slice spare cells             1,248         1,664
slice farthest cell           15.8 um       15.9 um
placed setup WNS at SS, top   n/a           +23.1 ps
placed setup WNS at SS, slice n/a           +37.0 ps
============================  ============  ============

The floorplan check passed on both placed levels (``FLOORPLAN PASS``; top 76
groups and 2,432 spare cells, slice 52 groups and 1,664 spare cells).
Routing, sign-off and the key-handshake change of the same round were not
part of this run.
