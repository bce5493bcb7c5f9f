.. ===========================================================================
.. R15_ring_clock_port.rst
.. Ring clock port net against the tree's slew limit
.. ===========================================================================

R15: top, the ring clock's port net at the slow corner
======================================================

With the specification's BUFx2 driving every input, the clock report fails
the top at SS and TT on one pin, the input of the ring clock's root buffer. The
layout of commit e7d4bd3 reads 90.1 ps there at SS and 62.2 ps at TT (clock
report, func mode)::

    ring_clk        482     90.1     60.0      1  FAIL clkbuf_0_ring_clk/A

The pin stands on the north edge above the keep-out, and the first row lies
at the keep-out's lower edge, 95.5 um further south. The timer on the same
layout gives the port net 12.0 fF (6.1 fF to ground and 5.9 fF of coupling
to ``ring_in_data[14]`` and two other ring data wires that run beside it down
the keep-out), 1.29 kOhm, and 65.5 ps of slew at the port itself before the
wire's resistance. The BUFx2 at SS alone therefore breaks 60 ps on this wire.

Three remedies were weighed:

* A BUFx12 at the clock pins (run R12) met the limit at 53.9 ps, but the
  sign-off sdc check of run R13 failed it against the specification's port
  driver, and it was taken out.
* The ring clock's pin was set 6 um west of the ring data pins, and its net
  given a rule of three times the spacing and twice the width (full rebuild
  of the top at 4 threads in a scratch tree). The coupling fell to 0, but
  the ground capacitance rose to 10.1 fF, since the router kept the default
  width (every segment is written TAPER), and the root input read 77.5 ps
  at SS and 53.7 ps at TT. The change moved the top's whole placement, and
  the flow's final report read +20.7 ps of setup and +5.8 ps of hold, against
  +10.3 and +12.3 on the same commit without it. It was not adopted, since
  it does not close the limit and costs the top hold margin.
* A root buffer at the north end of the channel between slices 2 and 3,
  which lies over the ring stop, would need rows and buffers along the whole
  channel, since 240 um of unbuffered wire is slower still. The plan keeps
  the channels for supply and clock, and every top cell within 20 um of a
  spare group, which those buffers cannot be. It was not built.

At about 0.1 fF per um of isolated M7, a BUFx2 at SS meets 60 ps only within
roughly 60 um of the first row, and no place on the north edge is that close
to one. The item stays in ``signoff/pending`` as a conflict between the
specification's port driver, the pin side and the keep-out, and the
project's clock-path limit. Sign-off's own clock check judges the registers'
clock pins at TT and passes.

=======================================  ===========  =============  ==========
Ring clock root input                    C (fF)       SS / TT (ps)   Adopted
=======================================  ===========  =============  ==========
BUFx2, pin among the ring data pins      12.0         90.1 / 62.2    yes
BUFx12 (R12)                             n/a          53.9 / 44.2    no (sdc)
BUFx2, pin set apart, spacing rule       10.1         77.5 / 53.7    no
=======================================  ===========  =============  ==========
