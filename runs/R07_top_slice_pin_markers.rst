.. ===========================================================================
.. R07_top_slice_pin_markers.rst
.. Top detailed routing does not converge at the slice pins
.. ===========================================================================

R07: top, detailed routing stalls at the slice pins
===================================================

With the 43.2 um band the top routed globally with no overflow, but detailed
routing left between 700 and 1,900 markers per iteration and did not converge,
so the runs were stopped. Every marker lay at a slice pin: first Same Net
spacing on M5 and M6, and, once the slice pins were spread four tracks apart,
Short between the top's M5 wires or M6 via enclosures and the slice abstract's
obstruction.

The abstract's obstruction reached 23 nm below the slice outline, into the
space where the top's wires meet the pins.

Fix. The obstructions are clipped to the outline when the slice's LEF is
written. Detailed routing then closed in five iterations (12 s) with no
marker and no wiring fault.

==============================  =================  ===========
Figure                          before             after (R08)
==============================  =================  ===========
router markers per iteration    717 to 1,870       6,330 to 0
wiring faults at the end        (stopped)          0
==============================  =================  ===========
