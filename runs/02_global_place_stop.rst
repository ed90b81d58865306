===============================================
Run 02: timing-driven global placement stopped
===============================================

The first run with shared tie cells (one for eight pins) and the peak unit
out of the spine region, at commit ``dc6c307``, stopped in global placement:

::

  [INFO RSZ-0038] Inserted 3437 buffers in 974 nets.
  ...
  [CRITICAL RSZ-2008] buffering pin fanout3437/X: wire step options empty

The stop is in the virtual buffering that timing-driven global placement
runs between its iterations. The same RTL placed without the timing drive,
and the same stop was seen on an untouched copy of the commit, so the cause
lies in the flow change and not in the RTL. It was not traced further.
Global placement now runs routability-driven only
(``place_timing_driven 0`` in ``flow/txfb/setup.tcl``), and setup repair
runs after the first legalization instead. The repair of run 03 made up
for the lost timing drive. Whether timing-driven placement would give a
better start is open.
