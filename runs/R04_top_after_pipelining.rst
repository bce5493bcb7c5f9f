.. ===========================================================================
.. R04_top_after_pipelining.rst
.. Top placement after pipelining its long paths
.. ===========================================================================

R04: top, after pipelining the long paths
=========================================

The top RTL after commit 4d37a06 was synthesized and placed with the slice's
placed views on the R02 floorplan.

====================================  ============  ============
Figure                                R02           R04
====================================  ============  ============
synthesized own cells                 56,029        52,958
placed WNS before repair              -257.4 ps     -211.7 ps
placed WNS after repair               -10.2 ps      +21.4 ps
placed TNS after repair               -33.2 ps      0
====================================  ============  ============

The worst path before repair was still the ingress queue read crossing the
band (-211.7 ps), now closed by repair. After the clock tree the worst were
port paths: ``u_ingress.port_reset`` to ``req_ready`` (-11.4 ps) and
``verdict_ready`` to the release clock gate (-9.9 ps), which the tree and
repair of R08 closed.
