SRAM inputs from flip-flops and a designed SRAM clock branch
============================================================

The second sign-off left two weaknesses at the SRAMs. The worst setup path of the block had 8 ps of slack at the slow corner, and one buf_8 drove all seven SRAM clock pins across the die.

.. code-block:: text

   Startpoint: u_mac_array.wt_rd_en$_DFF_PN0_
   Endpoint: u_wmem.u_wmem_g1_b.u_macro
     5  298.3372    0.9490    0.7083    2.8110 ^ u_wmem._0398_/X (sg13g2_or2_2)
     6  219.4744    0.7010    1.0358    3.8468 ^ u_wmem._0415_/X (sg13g2_buf_2)
     1    1.9587    0.0546    0.6802    6.6943 v hold11235/X (sg13g2_dlygate4sd3_1)
     1    2.7349    0.0580    0.6292    7.3235 v hold11236/X (sg13g2_dlygate4sd3_1)
     1   17.3891    0.1335    0.7163    8.0398 v hold11237/X (sg13g2_dlygate4sd3_1)
                    0.1780    0.0013    8.0410 v u_wmem.u_wmem_g1_b.u_macro/A_ADDR[6]
     5  338.1615    0.2734    0.3679    7.3064 ^ wire9932/X (sg13g2_buf_8)
                    0.4549    0.1006    7.4070 ^ u_wmem.u_wmem_g1_b.u_macro/A_CLK
                                        0.0078   slack (MET)

One registered read enable chose, through the read and write selection, between the read address and the load unit's write address at every address and enable pin of a group, so it drove 0.30 pF with 0.95 ns of slew.
The write addresses from the load unit needed hold delay at the same pins, and the hold repair put 2.0 ns of delay cells on the one path that set the block's setup margin.

Fix
---

The product array and the rescale now present their read requests for the next edge, and the weight and scale memories register the address, the three strobes and the scale write word at each SRAM's pins, so the choice between a read and a write is made a cycle ahead (commit c6c91ae).
A weight write buffer of the load unit is freed in the cycle in which the macro takes its word, because its data still drives the macro's inputs until that edge. The scale SRAM registers its write word, so a scale burst keeps one word a cycle.
The read and write timing at the ports is unchanged, and the bench passed unchanged (36 multiply-accumulates a cycle, latency 34).
The change adds 148 cells, 138 of them flip-flops.

The SRAM clock pins now have a branch of their own (commit bb2998b): a buf_16 tap beside the root pin drives a buf_16 in the route column for each weight column and the leaf of the scale SRAM, and each SRAM has a buf_8 leaf just outside its halo, facing its clock pin.
The far SRAMs are 1.4 mm from the root pin, so the branch takes about 0.9 ns at the slow corner, about as long as the old single net. To keep the planned lead of about 1 ns, the register tree starts behind four buf_8 cells beside the root pin.

The first route of the new netlist failed the sign-off's slew limit on 6 pins (3.03 ns against 2.51 ns at the slow corner), on nets that the router took round the scale SRAM from logic placed on both sides of it. Design repair after global routing, and again in the ECO on the extracted routed block, each with 15% margin because the sign-off's slow corner has 12% more wire capacitance than the flow's nominal extraction, cleared them. A first try without the margin left 4 pins over by up to 11 ps.

Results
-------

Sign-off timing on the routed base revision (``--only`` runs of slack, clocks and electrical, RTL of commit ee7c0e5, which synthesizes to the same netlist as c6c91ae):

.. list-table::
   :header-rows: 1

   * - Figure
     - Second sign-off
     - Now
   * - Worst setup, func, slow
     - +0.008 ns, into ``A_ADDR[6]`` of ``u_wmem_g1_b``
     - +0.642 ns, inside the output transform's channel stage
   * - Worst setup into any SRAM input, slow
     - +0.008 ns
     - +2.605 ns (``u_smem`` ``A_DIN[40]``), +4.263 ns at the old endpoint
   * - Hold into the SRAM inputs, slow and fast
     - +0.831 and +0.262 ns
     - +0.310 and +0.141 ns
   * - SRAM read paths, slow
     - not recorded
     - +0.773 ns
   * - Worst hold, fast
     - +0.109 ns
     - +0.095 ns
   * - SRAM clock pin slew, slow
     - 373 ps
     - 41 ps
   * - SRAM lead on the register mean, slow
     - 0.86 to 1.23 ns
     - 1.01 to 1.47 ns
   * - Slew over the Liberty limit
     - 0 pins
     - 6 pins, then 0 after design repair with margin

The SRAM input paths now lie more than 2.6 ns from setup at the slow corner, so a hold delay cell on them costs no margin that matters.
The lead is largest at the scale SRAM, whose leaf hangs from the tap, and smallest at the far weight SRAMs.
``make check-final`` now fails where an SRAM clock pin's slew is over 150 ps at any corner and mode. It read 41, 27 and 19 ps at the slow, typical and fast corners, and on the layout of the second sign-off it failed as it should (373 ps at the slow corner).
