Scan enable tree without sg13g2_buf_1
=====================================

This run is a working build of commit ``7e7dec9`` with 8 threads, from global placement on; synthesis and the
floorplan were kept from run 24. It shared the machine with run 25 and ran at the lowest priority while run 25's
sign-off ran.

Runs 23 to 25 kept ``sg13g2_buf_1`` out of the placement stage's resizer, the clock step and global route, yet their
scan enable tree held 903 of them. The resizer inside timing-driven global placement keeps its buffers
(``keep resizer changes at: 1`` in the placement log) before the placement stage's hook runs. ``7e7dec9`` has the
global placement hook read the same list.

At global route the fix held, by ``make slew-report`` on placement parasitics and a count of the drivers of every
``RESET_B`` net:

.. code-block:: text

   slew_report: scan_en tree, 5816 loads through sg13g2_buf_2 966, sg13g2_buf_4 1, sg13g2_buf_8 7, sg13g2_buf_16 2, 10 buffer levels
   RESET_B nets by driver: sg13g2_tiehi 642, sg13g2_buf_2 105, sg13g2_tielo 56, sg13g2_buf_8 2

Global route ended at 28.12% with no overflow, and setup read +0.040 ns at slow on placement parasitics. The ECO
round began further from closure than run 24's:

.. code-block:: text

   eco: before slow setup WNS -0.844 ns TNS -3.679 ns, hold WNS 0.002 ns TNS 0.000 ns
   eco: before fast setup WNS 2.731 ns TNS 0.000 ns, hold WNS -0.036 ns TNS -0.140 ns
   eco: before slew 98, capacitance 0, fanout 0, antenna 0 violations
   eco: sizing pass 1, 32 drivers of violating nets, 29 resized, 6 load pins or drivers buffered

It then stopped in its legalization:

.. code-block:: text

   u_banks.luma_capture_q\[6\]$_DFF_P_ (sg13g2_sdfrbpq_2) overlaps hold10584 (sg13g2_dlygate4sd3_1)
   [ERROR DPL-0033] detailed placement checks failed.

The sizing pass had widened five of the luma capture registers that the pin step holds in the channel. They are
fixed (``FIRM``), so the legalizer could not move them, and they were left over their neighbours. No earlier run had
sized a held register. Commit ``158f94d`` keeps fixed cells at their size, and their violating load pins get a buffer
beside them instead. A build of that commit was started from the global route of this run (run 27).
