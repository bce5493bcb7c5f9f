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
went from 46 to 66 (commit b305139). The slice keeps its single region. The
run was a placement of the committed tree with those changes, at 4 threads.

============================  ============  ============
Figure                        R09           R10
============================  ============  ============
spare groups                  52            72
grid pitch                    28.75 um      26.0 um
farthest cell from a group    31.3 um       17.0 um
cells beyond 20 um            6,797         0
spare share of instances      2.47%         3.36%
placed setup WNS at SS        n/a           +41.7 ps
============================  ============  ============

The floorplan check passed on the placed top (``FLOORPLAN PASS``, 72 groups,
2,016 spare cells). Routing, sign-off and the key-handshake change of the
same round were not part of this run.
