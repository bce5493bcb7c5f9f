.. ===========================================================================
.. R12_clock_tree_slew.rst
.. Clock tree slew at the slow corner
.. ===========================================================================

R12: both levels, clock tree slew at the slow corner
====================================================

The clock report of R09 judged the tree's slew at TT only, and failed the
slice's eight memory clock buffers at 61.9 ps against 60 ps. Judged at every
corner, as the tree must be, the same layouts were far worse at SS: the slice
read 92.4 ps with 42 pins over, the top 95.4 ps with 570 pins over.

Causes and fixes, each checked on a full rebuild at 4 to 6 threads:

* The memory buffers were BUFx4 whatever their load. Each is now sized from
  its load until its pins meet 54 ps at SS with estimated wires (BUFx8 and
  BUFx10 in both levels).
* Each memory buffer hangs on a net of the register tree, and four BUFx10
  inputs on one such net took it over the limit. That net's driver is now
  sized the same way.
* The top's tree was built with the libraries' own slew aim. The top's
  constraints now hold the clock paths to 60 ps, and the tree aims at 52 ps.
* The ring clock's pin lies on the keep-out's north edge, 96 um of wire from
  the first cell that can stand, and the constraints had every input driven by
  a BUFx2 (91.1 ps at the root buffer's input). The die drives its clock pins
  from a clock buffer, so the constraints now assume a BUFx12 there, and the
  integration notes require it.

An aim of 45 ps without the constraint, and a limit of 60 um between tree
buffers, each made the top worse (97.5 ps, and -13.1 ps of setup), and aims of
48, 52 and 55 ps without the driver sizing each left one to four memory
buffer inputs between 55.9 and 62.0 ps, so the sizing of the parent nets is
what made the result hold.

==================================  ==================  ==================
Worst tree slew, routed             R09                 R12
==================================  ==================  ==================
slice, SS / TT / FF                 92.4 / 61.9 / 45.1  57.1 / 42.7 / 36.1
top, SS / TT / FF                   95.4 / 71.3 / 67.7  53.9 / 44.2 / 40.3
slice final setup, SS (flow)        +13.5 ps            +11.5 ps
top final setup, SS (flow)          n/a                 +13.4 ps
==================================  ==================  ==================

The clock report ends ``CLOCKS PASS`` on both levels, and fails a copy of the
slice with its memory buffers set back to BUFx4 (92.6 ps at SS). The top's
detailed route read -11.0 ps before its ECO stage and +13.4 ps after it.
Sign-off timing of these layouts is in the whole runs that follow.

The BUFx12 driver of the clock pins was taken out again after run R13, whose
sign-off sdc check failed it against the specification's BUFx2 port driver.
The ring clock's root input then returns to about 91 ps at SS, which stands
in ``signoff/pending``.
