Power analysis of release 2.0 and the plan of release 2.1
=========================================================

Release 2.0 draws 43.82 mW (base) and 45.10 mW (k5) on the sign-off workload at the typical corner, against the 40 mW that release 2.1 must meet in the same outline.
This record breaks that power down from release 2.0's sign-off runs under ``--release`` (clean clone of commit 91b90b8), and sets out the measures of release 2.1 with the saving expected of each.
The tables come from ``flow/power_analysis.py`` (``make REV=base compact-power-analysis``), run at commit d3ed854 on sign-off's ``power/instances.tsv``, its ``activity/activity.tcl`` and the final netlist of each layout.

The workload
------------

The workload is the bench's ``workload`` test: one pass, 2,153 core clock cycles at 6.734 ns (14.5 us), 80 result beats.
The share of its cycles in which each control signal is high, from the gate-level run's activity (static probability):

.. code-block:: text

   load_valid                                 20.9%    a load burst on the port
   load_ready                                 56.3%
   tile_valid                                 59.4%    a tile beat offered
   u_ctrl.pass_active                         61.6%    a pass running
   u_mac_array.stage_valid[1..4]              59.4%    products being accumulated
   u_rescale.stage_valid                      33.4%
   u_drain.busy_q[0..3]                       9.3, 14.9, 22.3, 27.9%
   u_out_xform.stage_valid                    7.4%     output transform issuing
   res_valid                                  3.7%     result beats

So the array computes for about 60% of the cycles, the load port is busy for a fifth of them, and the output transform for one cycle in fourteen.
The workload's timeline, from ``make REV=REV r21-timeline TIMELINE_SRC=build/compact/src-REV`` (the RTL simulation of the same test, cycles out of reset; loading is a beat taken at the load port, computing a valid stage of the product array, draining a busy drain bank or a valid stage of the rescale or output transform). Release 2.1's RTL gives the same counts:

.. code-block:: text

                               base            k5
   cycles out of reset         2121            4116
   idle                         437  20.6%      749  18.2%
   loading only                 377  17.8%      754  18.3%
   computing only               147   6.9%      333   8.1%
   draining only                 24   1.1%       47   1.1%
   computing and draining      1136  53.6%     2233  54.3%
   any other combination          0               0

No load overlaps computing or draining in this test.

Power by group
--------------

An idle flip-flop that is clocked every cycle draws 6.49 uW (base) and 6.55 uW (k5), the median of the spare flip-flops, whose inputs are tied.
The register clock pins' share is that figure times each flip-flop's clocked share of the cycles, and the rest of a flip-flop's power is counted as data (its D and scan inputs and its output net).
Clock buffers count their own output net, and so carry the clock pins' wire and pin capacitance.

.. code-block:: text

                                        base                      k5
                                  cells      mW   share     cells      mW   share
   clock buffers above gates        327   5.966   13.6%       329   6.141   13.6%
   clock buffers below gates       1044   2.201    5.0%      1043   2.317    5.1%
   clock gates                      286   0.996    2.3%       286   1.015    2.2%
   register clock pins             7005  14.447   33.0%      7006  14.616   32.4%
   register data                      -   8.712   19.9%         -   9.077   20.1%
   hold buffers                    1491   0.272    0.6%      1592   0.265    0.6%
   repair buffers                  5723   2.161    4.9%      5539   2.062    4.6%
   logic                          36952   7.322   16.7%     37637   7.747   17.2%
   SRAMs                              7   1.728    3.9%         7   1.841    4.1%
   leakage                            -   0.017    0.0%         -   0.017    0.0%
   total                                 43.823                    45.097

The clock tree's cells by level from the port (base; the first six levels are the root, the SRAM branch's tap and the register tree's four delay buffers):

.. code-block:: text

   level   free branch         behind a gate
    7        4   0.148 mW
    8       10   0.239
    9       13   0.425        11   0.042
   10       35   0.944        22   0.101
   11       36   0.898       245   0.904
   12      161   2.170       674   1.155
   13       51   0.685       378   0.996

The register clock pins and the free branch of the tree are half of the block's power. Of the 7,005 flip-flops, 1,439 in use are clocked from the free branch in every cycle and draw 10.3 mW (base), 9.3 mW of it at their clock pins, and the 256 leaf buffers of the free branch, which drive them and the 286 gates, draw another 4.1 mW. The gated flip-flops are clocked on 15% of the cycles on average.

The largest register groups (base; clocked share of the cycles, output toggles per cycle):

.. code-block:: text

   group                                         flops      mW   clocked   toggles   clock
   u_in_xform.x_q                                  540   3.018     0.594     0.229   gated
   u_mac_array...g_acc.acc_q                       864   2.397     0.149     0.047   gated
   u_drain.g_bank.bank_q                           864   1.660     0.019     0.009   gated
   u_mac_array...u_lane.product_q                  144   1.207     1.000     0.289   free
   u_in_xform.row_q                                432   1.186     0.149     0.074   gated
   u_out_xform.product                             164   0.955     1.000     0.066   free
   u_load.port_data                                 64   0.791     1.000     0.477   free
   u_out_xform.product_low                         132   0.787     1.000     0.069   free
   u_out_xform.product_high                        132   0.771     1.000     0.053   free
   u_in_xform.half_q                                81   0.672     1.000     0.298   free
   u_mac_array.weight_q                             72   0.619     1.000     0.294   free
   u_out_xform.channel_input                       100   0.592     1.000     0.069   free
   u_rescale.product_high                           64   0.444     1.000     0.161   free
   u_wmem.pin_addr                                  48   0.350     1.000     0.118   free
   u_rescale.product                                52   0.350     1.000     0.163   free
   u_rescale.product_low                            48   0.329     1.000     0.169   free
   u_rescale.scale_now                              32   0.225     1.000     0.171   free

The output transform's four product stages change on 5 to 7% of the cycles and are clocked on all of them. The drain banks are clocked on 2% of the cycles and still draw 1.9 uW a flip-flop, from their data inputs, which follow the output transform's results whether or not a bank loads.

Measures of release 2.1
-----------------------

Each measure is fixed at the cause that the tables show. The savings are estimates for the base revision before the first layout, as corrected by the plan's review (*Design review*, items W1 to W5); the record of release 2.1's closure gives the measured saving beside each.

.. code-block:: text

   measure                                                    cause                                      expected saving
   M1  enables on the free-clocked pipeline stages (RTL):     1,439 flops clocked on every cycle         5.4 mW
       output transform (528 flops, 7.4% of cycles),          hold their value on most of them
       rescale (228, 33%), array products and weights
       (216, 59%), input transform rounding (81, 59%),
       load port data (64, 56%), SRAM address pins (56)
   --  cost: 94 new clock gates at about 4 uW each            a gate is clocked whether open or not      -0.4 mW
   M2  the leaf buffers below those enables stop with them    256 free leaf buffers, 4.1 mW              1.0 mW
   M3  data gating that comes with M1: the stages behind      data pins and nets follow unread values    0.5 mW
       a held register stop toggling (requantize, bank
       inputs, channel-scale multipliers, rescale adders)
   M4  clock tree for power: leaf drivers of buf_2 or buf_4,  54 free leaves of buf_8 and buf_16 draw    0.3 mW
       each gate the root of its own cluster, the fanout      2 to 4 times a buf_4 leaf's own power
       limit of 8 and the clock slew limit of 150 ps at
       typical
   --  cost: repair on the router's extraction to a margin                                              -0.3 mW
       of 0.25 ns, to keep the hand-off views' margin
   total                                                                                                 6.5 mW

That brings the base revision to about 37.3 mW and the second revision to about 38.6 mW, 1.4 to 2.7 mW inside the budget. The budget is still met on the base revision with M1 alone, and on the second revision if the other measures give 60% of their estimate.
A power recovery after routing (cells sized down where slack allows) was planned and is dropped. Tried on release 2.0's routed base layout it saved about 0.1 mW at the slow corner and took setup 0.16 ns, below the hand-off margin (*Design review*, item W1).
Hold buffers (0.27 mW) and the SRAMs (1.7 mW) are left as they are: the first is under 1% of the power, and the SRAMs are read on the cycles that the array needs.
The spare flip-flops (61 of them, 0.40 mW) stay clocked on the register tree, so that a metal fix can use one at once.

The new enables, the cycles in which each register's value is not read, and the gating structure are in the *Specification*, section Release 2.1 register enables. The tree is built by the flow's tree builder from the register tree's four delay buffers as before, with each clock gate driving its own leaf clusters, the fanout limit of 8 at every level, and the leaf drivers chosen from buf_2 and buf_4.
