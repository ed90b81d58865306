===============================================
Run 06: trial global route, overflow not removed
===============================================

A trial global route (``flow/scripts/global_route.tcl``) of run 04's
database after the clock tree, at 8 threads, with the flow's layer
adjustments (Metal2 0.65, Metal3 0.5, Metal4 0.15, Metal5 0.15) and
signals allowed on Metal1 to Metal5.

::

  Layer     Direction    Resources     Resources    Reduction (%)
  Metal1     Horizontal     121725        121725          0.00%
  Metal2     Vertical       346988        115715          66.65%
  Metal3     Horizontal     417146        199380          52.20%
  Metal4     Vertical       355395        285147          19.77%
  Metal5     Horizontal     413287        339073          17.96%
  [INFO GRT-0101] Running extra iterations to remove overflow.
  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_2_0_1_transform_clk_regs
  ...
  [INFO GRT-0102] Start extra iteration 26/50      (the 124th extra iteration)

The router had not removed the overflow after 124 extra iterations, and it
took the double-spacing rule off six clock nets on the way. The run was
stopped after 38 minutes, before it wrote its congestion report, so the
congestion at the channel mouths (review finding R6) is not measured yet.

Two settings stand out. Metal2, one of the two vertical layers, keeps a
third of its tracks after the flow's adjustment of 0.65, and vertical
tracks are what the spine and the channels' ends need, since the strips
block Metal1 to Metal4. The next run lowers the adjustments towards the
0.3 that served this kit, and it reads the congestion map of a run that is
allowed to finish at a fixed number of iterations before anything else is
changed.
