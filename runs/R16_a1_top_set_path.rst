.. ===========================================================================
.. R16_a1_top_set_path.rst
.. A1 top: the sticky bit's set path against Liberty's slew limit
.. ===========================================================================

R16: A1 top, the set path of the sticky stale-epoch bit
=======================================================

A run of the A1 top's timing and electrical checks (``signoff run --only``,
A1 built on the A0 layouts of commit e7d4bd3) failed electrical on two pins
in every mode and corner::

    FAIL  electrical   7 of 13 items passed, 1653 s
            fail slew/func/SS: 2 pins over; worst u_spare_regs0.u_nand_0/B 0.4536 ns
            (at most 0.32), u_spare_regs0.u_nand_0/A 0.4383 ns (at most 0.32)

Slack, clocks, sdc, corners, crossings, grid and lvs passed in the same run.
The NAND is the set gate of the sticky bit, mapped beside its flop at the
register block, as the plan places the flop. Its inputs are the nets of
``verdict_valid`` and ``verdict_data[193]``, whose BUFx3 output buffers stand
at the east edge, so each buffer drives the port and about 225 um of new
branch wire (45 to 51 fF).

The ECO was then changed to form the set beside those buffers and repeat it
toward the flop with four spare inverters placed along the line between them
(26 spare cells in all). The slew fell to at most 272 ps, but the set path
missed setup at SS by 307 ps, since each x1 inverter took 100 to 145 ps on
its 7 to 19 fF of routed wire, and the flop's clock comes 68 ps before the
release register's. The change was not adopted.

================================  ===================  =====================
Set path at SS, func              Set gate at the flop  Set gate at the port
================================  ===================  =====================
worst slew at a new pin           454 ps               272 ps
setup slack of the path           met (A1 WNS +7.3 ps)  -306.7 ps
spare cells of the change         22                   26
================================  ===================  =====================

No mapping from the spares of A0 meets both limits. Placing the flop beside
the port instead moves the clear and the read path the same distance, and
forming the set a cycle earlier changes what a clear in the next cycle does,
which the A1 RTL defines. The item stands in ``signoff/pending`` as
``tve_top_a1:electrical``, with the first mapping in the layout.
