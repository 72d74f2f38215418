ECO round with fixed cells kept
===============================

This run is a working build of commit ``158f94d`` with 8 threads, from run 26's global route on, since only
``flow/eco.tcl`` changed. Its ECO round no longer widened the held registers and buffered their load pins instead,
and it routed clean in both rounds:

.. code-block:: text

   eco: before slow setup WNS -0.844 ns TNS -3.679 ns, hold WNS 0.002 ns TNS 0.000 ns
   eco: sizing pass 1, 32 drivers of violating nets, 22 resized, 26 load pins or drivers buffered
   eco: sizing pass 2, 6 drivers of violating nets, 0 resized, 0 load pins or drivers buffered
   eco: after_1 slow setup WNS -0.058 ns TNS -0.058 ns, hold WNS 0.086 ns TNS 0.000 ns
   eco: after_2 slow setup WNS -0.024 ns TNS -0.024 ns, hold WNS 0.148 ns TNS 0.000 ns
   eco: after_2 fast setup WNS 2.719 ns TNS 0.000 ns, hold WNS 0.070 ns TNS 0.000 ns
   eco: after_2 slew 0, capacitance 0, fanout 0, antenna 0 violations

One setup endpoint stays 0.024 ns short at slow by the round's own timing after its two rounds, so this build does
not close. The six drivers left in the second sizing pass are the fixed registers, whose load pins had their buffers
in the first. The path was not read, and neither sign-off nor the own scripts ran on this database. The scan enable
tree of ``sg13g2_buf_2`` from run 26 is kept, since the global route is the same. The next step is to read the failing
path and the round's repair before another build.
