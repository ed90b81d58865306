====================================================
Run 08: global route with the 120 um corridor
====================================================

The floorplan of run 07's fix (east corridor 120 um, die 1,149.6 by
1,837.08 um) was placed, given its clock tree with the trimmed padding
(``flow/scripts/clock_trim.tcl``, six delay buffers taken off the stream
unit's branches) and routed globally. The router removed its overflow after
18 extra iterations, in 3 minutes 18 seconds at 8 threads.

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Metal1          130760         23042           17.62%             0 /  0 /  0
  Metal2          285354        115204           40.37%             0 /  0 /  0
  Metal3          333422        147999           44.39%             0 /  0 /  0
  Metal4          344463         70150           20.37%             0 /  0 /  0
  Metal5          389958        111950           28.71%             0 /  0 /  0
  Total          1483957        468345           31.56%             0 /  0 /  0

Channel mouths
==============

``make channel-mouths`` counts the nets whose guides cross each end of a
channel on the three horizontal layers, against the tracks there. The
fullest mouths are both ends of channel B, whose cells reach the banks of
pair A through the spine and the corridor.

=======  =====  =======  ======  ======
channel  mouth  height   nets    usage
=======  =====  =======  ======  ======
A        west   109.5    238     30.4%
A        east   109.5    322     41.2%
B        west   109.5    453     57.9%
B        east   109.5    482     61.6%
C        west   98.2     342     48.8%
C        east   98.2     376     53.6%
D        west   116.3    229     27.6%
D        east   116.3    55      6.6%
=======  =====  =======  ======  ======

Timing on the routed estimate
=============================

The placement estimate had setup and hold met after the tree (+0.014 ns,
+0.050 ns). On the global routes, setup reads -4.421 ns (TNS -450.5 ns)
and hold -0.685 ns, because nets whose ends lie on both sides of a strip
are long only once they are routed round it. The worst paths end on the
transform banks' data inputs, driven by a single-strength gate through
0.18 pF and a slew of 3.6 ns:

::

  0.184    3.593    2.867   10.831 ^ u_transform._15822_/Y (sg13g2_a221oi_1)
  0.154    1.984    2.588   13.419 v u_transform._15637_/Y (sg13g2_o21ai_1)
                    0.108   13.527 v u_transform.u_bank2.u_sram/A_DIN[29]
                             -4.421   slack (VIOLATED)

The fix is a repair step on the global routes (``global_route_repair.tcl``):
slew and capacitance first, then setup and hold, with the moved nets routed
again incrementally and the antenna diodes inserted last so that the guides
reach them. A first version stopped with RSZ-0074, because the diodes of
the routing stage had no routes.
