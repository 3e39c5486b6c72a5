Current density at the fast corner
==================================

The current-density check ran again on the release 1.2 layouts of both revisions (``build/r12/pnr-b-REV``, as in the run record *Release 1.2.1*) with two corrections, and a new solution of the grid gave its margins at the fast corner.
Every run was on 2 cores, the two revisions side by side, from the build folder of the release 1.2.1 clone.

Corrections to the check
------------------------

A resistor of no length on one layer was judged at the widest shape that holds its point, which can hide a narrow pin finger under a wide rail. It is now judged at the narrowest.
None of the solver's current files holds such a resistor (0 on each net in all six files below), so no figure changed.

A via resistor whose nodes no via array holds was placed on the nearest via that it crosses without a count. The report now lists each such fallback and gives their number for each net.
A resistor on no shape of its net already failed the check, and still does.

.. code-block:: text

   solution                     base VDD   base VSS   k5 VDD   k5 VSS
   sign-off workload, typical     1087       1243      1081     1260
   workload, fast                 1043       1187      1037     1204
   default activity, typical      1043       1187      1037     1204

Every fallback is a Via1 or TopVia1 resistor whose node on one metal lies up to 3.75 um (base) beyond the via's metal on that layer, as the solver's cell-level model joins a rail or stripe node to the via stack nearby. The nearest via that such a resistor crosses is 0.14 to 2.51 um from its middle.

The kit's limits hold for 11 years at 105 °C with under 0.01% of lines failing (*SG13G2 Process Specification*, section Maximum Current Densities, and Attachment A, item A.v). The integration notes now say so beside the margins.

The fast corner
---------------

``make current-fast`` solves the grid in OpenROAD at 1.32 V with the fast Liberty of the cells (-40 °C) and the SRAMs (-55 °C), the activity of every pin from sign-off's workload simulation (``build/signoff/r12-b-REV/wce/activity``) with sign-off's port loads and drivers, and the hand-off's feed points, and then runs the check.
Two faults of a first version were found by its own check that every connected pin carries the workload's activity:

.. code-block:: text

   Error: current_fast.tcl, 52 3300 of 187392 pins have no activity from the workload, the first clkbuf_0_cfg_clk/X clkbuf_0_cfg_clk/A ...
   Error: current_fast.tcl, 54 748 of 187392 pins have no activity from the workload, the first rebuffer2413/A rebuffer2413/X ...

With the functional SDC read, its clocks took the activity of the 3300 pins of the clock trees over the workload's, so the run reads sign-off's port SDC alone, as sign-off's power run does.
The kit's SRAM Liberty times the read data by a ``rising_edge`` arc from ``A_CLK``, past which the timer carries no activity, so the read data pins and the pins that they feed up to a register had none. The run reads a copy of each SRAM file with that one arc made combinational, and fails if the file has not exactly one such arc.

At the typical corner on sign-off's parasitics the same run gives sign-off's power, and the worst densities agree with sign-off's within 2%, Metal1 to the last digit:

.. code-block:: text

   make REV=base current-fast CURRENT_CORNER=typ_1p20V_25C CURRENT_SPEF=build/signoff/r12-b-base/wce/parasitics/typ_1p20V_25C.spef
   activity of the workload on all 187392 connected pins
   power 44.57 mW on the workload at typ_1p20V_25C
   VDD  Metal1        457784  (650.050, 914.739)       0.05287  0.260 um  0.2033 mA/um   1.0    4.9x    20.3%  pin VDD of sram_clock_west (sg13g2_buf_16)
   VSS  Metal5          2156  (599.380, 1187.640)      0.03176  5.000 um  0.0064 mA/um   2.0  314.9x     0.3%  ring Metal5 5 um

Sign-off's Metal5 figure is 0.03227 mA, and the hand-off's typical parasitics give 44.85 mW.

The hand-off's min RC extraction of the fast corner is the nominal one with every capacitance 0.88 times, and its max RC 1.12 times. The wire capacitance varies apart from the cells, so ``make current-fast`` takes the max RC:

.. code-block:: text

   base, fast cells at 1.32 V    power      worst Metal1
   min RC                        54.76 mW   0.2276 mA/um  4.4x
   nominal                       55.82 mW   0.2443 mA/um  4.1x
   max RC                        56.88 mW   0.2610 mA/um  3.8x
   k5, min RC                    56.19 mW   0.2686 mA/um  3.7x
   k5, max RC                    58.46 mW   0.3022 mA/um  3.3x

.. code-block:: text

   make REV=base current-fast
   activity of the workload on all 187392 connected pins
   power 56.88 mW on the workload at fast_1p32V_m40C
   VDD  Metal1        457784  (650.050, 914.739)       0.06786  0.260 um  0.2610 mA/um   1.0    3.8x    26.1%  pin VDD of sram_clock_west (sg13g2_buf_16)
   VDD: 1043 via resistors held by no via, each taken on the nearest via that it crosses, listed above
   PASS every segment and via of the grid within its layer's limit

   make REV=k5 current-fast
   activity of the workload on all 190435 connected pins
   power 58.46 mW on the workload at fast_1p32V_m40C
   VDD  Metal1        457887  (1148.233, 907.395)      0.07858  0.260 um  0.3022 mA/um   1.0    3.3x    30.2%  pin VDD of u_drain.g_bank[3].bank_q[1][18]$_DFF_P_ (sg13g2_sdfrbpq_1)
   PASS every segment and via of the grid within its layer's limit

The solver's worst drop at the fast corner is 1.63 mV on ``VDD`` and 1.07 mV on ``VSS`` (base), 1.54 and 1.27 mV (k5).

Margins
-------

The worst of ``VDD`` and ``VSS`` on each layer, with the margin as the limit over the worst density. The typical columns are those of the run record *Release 1.2.1* to the last digit, after the corrections as before them:

.. code-block:: text

   layer      limit        base typical     base fast        base default     k5 typical       k5 fast          k5 default
   Metal1     1 mA/um      0.2033    4.9x   0.2610    3.8x   0.4788    2.1x   0.2465    4.1x   0.3022    3.3x   0.4358    2.3x
   Via1-4     0.4 mA/cut   0.0095   42.2x   0.0110   36.4x   0.0355   11.3x   0.0100   40.1x   0.0121   33.0x   0.0352   11.4x
   Metal4     2 mA/um      0.0042  481.6x   0.0050  396.9x   0.0261   76.6x   0.0036  553.7x   0.0045  449.2x   0.0175  114.1x
   Metal5     2 mA/um      0.0065  309.9x   0.0073  273.7x   0.0376   53.2x   0.0066  302.0x   0.0075  266.1x   0.0285   70.1x
   TopVia1    1.4 mA/cut   0.0237   59.1x   0.0275   50.9x   0.0887   15.8x   0.0249   56.1x   0.0303   46.2x   0.0880   15.9x
   TopMetal1  15 mA/um     0.1631   91.9x   0.1890   79.3x   0.6518   23.0x   0.1752   85.6x   0.2035   73.7x   0.4732   31.7x
   power                   44.57 mW         56.88 mW         147.66 mW        45.79 mW         58.46 mW         131.91 mW

``make current-default`` was solved again for both revisions and gave the same power and figures.
The fast corner draws 28% more power than the typical one and 16% more current, and its worst densities are 13 to 28% higher. The smallest margin is Metal1 at a cell's pin finger, 3.3x in k5.

Seen to fail
------------

Each new failure was seen once on a bad input, the check run on a copy of sign-off's base ``VDD`` currents with lines added (``--nets VDD``). The check of release 1.2.1 passed the point, and the new one exits 1 on it. Both versions exit 1 on the resistors outside the die:

.. code-block:: text

   a 0.35 mA point at (650.010, 914.760), where a 0.26 um pin finger of sram_clock_west meets the 0.44 um rail
   before
   VDD  Metal1        457785  (650.010, 914.760)       0.35000  0.440 um  0.7955 mA/um   1.0    1.3x    79.5%  pin VDD of u_load._2785_ (sg13g2_a22oi_1)
   PASS every segment and via of the grid within its layer's limit
   after
   VDD  Metal1        457785  (650.010, 914.760)       0.35000  0.260 um  1.3462 mA/um   1.0    0.7x   134.6%  pin VDD of sram_clock_west (sg13g2_buf_16)
   VDD: 1 resistors of no length on one layer, each at the narrowest shape at its point
   FAIL VDD Metal1: 1 segment over the limit of 1 mA/um, the worst 1.3462 mA/um at (650.010, 914.760)

   a Metal1 segment and a Via1 resistor at (1900, 1300), outside the die
   FAIL VDD.current.csv:478585: no Metal1 shape of VDD holds (1900.000, 1300.000) to (1900.500, 1300.000)
   FAIL VDD.current.csv:478586: no Via1 via of VDD between (1900.000, 1300.000) on Metal1 and (1900.000, 1300.000) on Metal2
   FAIL VDD: 2 resistors on no shape of the layout, the first 2 listed above

``flow/current_fast.tcl`` failed with exit 1 on sign-off's activity file less the line of ``rebuffer2413.A`` (``1 of 187392 pins have no activity from the workload, the first rebuffer2413/A``), and on SRAM files whose read arc was already combinational (``RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib has not exactly one rising_edge arc``).

Left out
--------

The fast corner is a figure and is not in ``make signoff``. It reads two files of sign-off's run folder (the activity and the port SDC), whose format is sign-off's own.
The limits are applied at every corner as the kit gives them at 105 °C. A die above 105 °C for long needs a derating that the kit does not state.
The fallback rule was not checked against the solver's own model of the via. Each fallback adds its current to the via that it is taken on.
``flow/current_default.tcl`` reads the kit's SRAM Liberty as it is, and a count of the activity of every pin in that setup found the same 748 pins of the base revision with none (``propagated 182786 input 1306 clock 2552 unknown 748``). Its default-activity power and figures leave out the read data cones, and were not corrected.
