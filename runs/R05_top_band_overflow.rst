.. ===========================================================================
.. R05_top_band_overflow.rst
.. First top global route fails in the band
.. ===========================================================================

R05: top, first global route fails beside the replay queue
==========================================================

The first global route of the top, on the floorplan of R04 with a 21.6 um
band, stopped with GRT-0116 (74,635 overflowing gcell edges).

::

    [ERROR GRT-0116] Global routing finished with congestion.
    GRT-1285: 1,837 nets must cross the band between x 213 and 325 um,
              where 1,131 tracks exist

The congestion map put the worst gcells at the top edge of the replay queue's
memories (x 193 to 259 um, y 21.7 um) at 678% demand. Above the band each
slice leaves the top only M7, which runs vertically, so every east-west net of
the band must pass within the band itself, and the four fakeregfile_32x46
(16.8 um tall) fill 16.8 of its 21.6 um on M1 to M4.

Fix. The band was raised to 32.4 um (R06 of the table: routed, but the
detailed router left thousands of markers at the slice pins) and then to
43.2 um. The slice's height is unchanged, so the die grew to
570.24 x 285.12 um with the 2:1 ratio and the keep-out kept.

===========================  ============  ============
Figure                       before        after (R08)
===========================  ============  ============
band height                  21.6 um       43.2 um
global-route overflow        74,635        0 (real tracks)
die                          548.64 x      570.24 x
                             274.32 um     285.12 um
===========================  ============  ============
