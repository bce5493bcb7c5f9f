.. ===========================================================================
.. R06_slice_clock_slew.rst
.. First sign-off timing of the routed slice
.. ===========================================================================

R06: slice, clock slew and scan_en slew at sign-off
===================================================

The first sign-off timing groups on the routed slice (slack, electrical,
parasitics, clocks) passed setup (+19.1 ps at SS) and hold (+5.1 ps) but
failed two items.

* clocks: clock-pin slew at TT reached 144.7 ps on 171 pins, against 60 ps.
  Each memory clock pin had been hung straight on the nearest register leaf
  net after the tree was built, and its load slowed that leaf's 10 to 20
  registers by about 100 ps.
* electrical: scan_en had a 494 ps edge at the spare flops far from its port.
  The SDC holds scan_en by case analysis in both modes, so the flow's repair
  saw no slew on the net.

Fix. Each memory now gets a BUFx4 of its own beside it, fed from the net that
feeds the leaf buffer, so it is one buffer deep like the registers. Repair of
slew now runs with the case analysis on scan_en and scan_mode lifted, at
placement and at global route, with a 20% slew margin.

========================================  ===========  ===========
Figure                                    before       after (R08)
========================================  ===========  ===========
clock-pin slew at TT (limit 60 ps)        144.7 ps     30.7 ps
port registers from the mean (34 ps)      10.6 ps      7.0 ps
scan_en slew at SS                        494 ps       met
========================================  ===========  ===========
