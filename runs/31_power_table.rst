Power of release 1.2
====================

This record splits the power of release 1.2 by group, unit and clock network. It reads run 31's sign-off folder
with ``make power-table POWER_RUN=...`` (``scripts/power_table.py``): sign-off's own per-instance power at
typical on the bench workload, the workload's pin activity, and the judged layout. Every group equals sign-off's
figure, so the table covers the same 56.10 mW.

.. code-block:: text

   Power by group at typical on the bench workload (mW), /var/cache/drw-release10/signoff-runs/full
   
   group          internal  switching  leakage   total   share  sign-off
   clock network    13.959      6.553    0.003  20.515   36.6%    20.515
   sequential       20.881      1.517    0.004  22.402   39.9%    22.402
   combinational     3.219      5.965    0.004   9.188   16.4%     9.188
   SRAM              3.992      0.004    0.001   3.997    7.1%     3.997
   total            42.051     14.039    0.011  56.101  100.0%    56.101

.. code-block:: text

   Power by unit (mW)
   
   unit                   clock network  sequential  combinational   SRAM   total   share
   input stage                    0.008       0.665          0.171  0.000   0.843    1.5%
   column store                   0.081       3.092          0.429  0.000   3.602    6.4%
   horizontal lanes               0.147       5.127          4.477  0.000   9.750   17.4%
   vertical lanes                 0.154       5.637          2.234  0.000   8.025   14.3%
   tracker                        0.000       0.390          0.035  0.000   0.426    0.8%
   banks                          0.139       1.443          1.211  3.997   6.790   12.1%
   writer                         0.113       2.474          0.373  0.000   2.960    5.3%
   APB and configuration          0.000       3.556          0.179  0.000   3.735    6.7%
   clock tree                    19.873       0.000          0.000  0.000  19.873   35.4%
   other                          0.000       0.018          0.078  0.000   0.096    0.2%
   total                         20.515      22.402          9.188  3.997  56.101  100.0%

.. code-block:: text

   Clock tree of clk: cells by type and level
   
   cell            1  2  3  4  5  6   7    8    9   10   11   12   13   14  15  total
   sg13g2_buf_1                            6    6   25   11   11    1              60
   sg13g2_buf_16   1  1  1  1  2  6  26    4  156  546  484  308   16  101  11   1664
   sg13g2_buf_2                                           7                         7
   sg13g2_buf_8                                      1    2    2    4    1  15     25
   sg13g2_inv_1                                      1   94   29   84    4   9    221
   sg13g2_inv_2                                                             10     10
   sg13g2_inv_4                                                          1  17     18
   sg13g2_slgcp_1                        148              2                       150
   total           1  1  1  1  2  6  26  158  162  573  600  350  105  107  62   2155
   
   Clock network of clk
   
   item                           count
   pins on clock nets              9222
   buffers and inverters           2005
   clock gates                      150
   sinks                           5352
     flop CLK                      5194
     SRAM clock                       8
     gate CLK                       150
   other load sg13g2_antennanp/A      1

.. code-block:: text

   Clock gating of clk: 4597 of 5194 flops (88.5%) are behind an RTL clock gate
   
   RTL gate                                 cells  flops  GATE P(1)  GATE toggles/us  GCLK/clk  flop power
   u_vfilt.u_fill_rows_gate                     3    224      0.987            0.016     98.7%       1.981
   u_vfilt.u_read_gate                          3    405      0.123           33.949     12.3%       1.273
   u_hfilt.u_window_gate                        2    130      0.987            0.016     98.7%       1.136
   u_in_stage.u_beat_gate                       1     64      0.986            0.016     98.6%       0.646
   u_hfilt.g_lane[0].u_lane.u_product_gate      1     51      0.986            0.047     98.6%       0.433
   u_hfilt.g_lane[3].u_lane.u_product_gate      1     51      0.986            0.016     98.6%       0.430
   u_hfilt.g_lane[1].u_lane.u_product_gate      1     51      0.986            0.016     98.6%       0.428
   u_hfilt.g_lane[2].u_lane.u_product_gate      1     51      0.986            0.016     98.6%       0.427
   u_writer.u_request_gate                      3     81      0.493           33.886     49.3%       0.327
   u_writer.u_line_gate                         3     80      0.493           33.886     49.3%       0.324
   u_writer.u_port_gate                         1     62      0.493           33.886     49.3%       0.282
   u_writer.u_address_gate                      3     63      0.493           33.886     49.3%       0.277
   ...
   total                                      150   4597                                            17.764

.. code-block:: text

   Free-running flops of clk: the 25 of 55 registers with the most power (mW)
   
   register                                 flops  power  mean Q toggles/us
   u_cfg_sync.cfg[]                           420  2.507              0.003
   u_tracker.token[]                           33  0.187             10.998
   u_writer.lower_start_q[]                    17  0.101              0.002
   u_writer.chroma_triple_q[]                  16  0.098              0.002
   u_writer.luma_triple_q[]                    16  0.096              0.002
   ...
   all free-running                           597  3.613              2.676

The clock tree's buffers take 19.87 mW, more than any unit. The tree builder used ``sg13g2_buf_16`` for all 1,664
of its buffers under ``clk``, 15 levels deep, and the 150 RTL clock gates stand at level 8. Most of the buffers'
power is their own internal power, which follows their size and not their load. The builder's 291 dummy loads
(``clkload*``, inverters that drive nothing) take another 0.51 mW.

To size the change, an OpenSTA session on run 31's database, with run 31's typical SPEF and activity, swapped every
clock buffer to one size and read the total again. The wires and loads stay those of run 31, so these are
estimates:

.. list-table::
   :header-rows: 1

   * - clock buffers
     - total power
   * - as built (``sg13g2_buf_16``)
     - 56.1 mW
   * - all ``sg13g2_buf_8``
     - 49.0 mW
   * - all ``sg13g2_buf_4``
     - 44.5 mW

The second largest item that no gate covers is the core's configuration copy, ``u_cfg_sync.cfg``. Its 420 flops
take 2.51 mW on the free clock and change once a picture (0.003 toggles per microsecond). Of the gated flops,
about half sit behind gates that are open 98.6% of the workload (the horizontal lanes, the input stage and the
vertical fill rows), which saves nothing on this workload, and the three deferred bank gates never open.

These figures set the order of the changes for release 1.3: the clock tree's buffer sizes, then the configuration
copy's gate. The data path's combinational logic takes 9.19 mW, so down-sizing there has far less to gain.
