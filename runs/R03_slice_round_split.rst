.. ===========================================================================
.. R03_slice_round_split.rst
.. Slice placement after the round split and port registers
.. ===========================================================================

R03: slice, round split over both cycles
========================================

After the change of R01 (commit b07dd0e) the slice was synthesized and placed
again on the same outline.

===================================  ===========  ===========
Figure                               R01          R03
===================================  ===========  ===========
synthesized cells                    52,940       56,915
registers                            13,091       15,769
synthesis slack of the round path    -6 ps        +8 ps
placed WNS before repair             -18.8 ps     -62.9 ps
placed WNS after repair              +13.8 ps     +41.4 ps
===================================  ===========  ===========

The one-hot decode adds about 1,500 flops per slice. In a trial synthesis at
600 ps every register-to-register path met, which is the margin the split was
made for. The worst path before repair moved to the 32-entry side-table read
(``u_wrap_inject.slot`` to ``u_side_table.read_entry``, -62.9 ps), which
repair closed.
