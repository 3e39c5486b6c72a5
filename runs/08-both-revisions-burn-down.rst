Both revisions through the flow, and their violations by class
================================================================

The second revision (``REV=k5``) runs through the same scripts as the base: the same floorplan script, outline, macro places and pin positions, scan, clock trees, routing, the routed ECO and GDS.
The floorplan check fails as it should when the second revision's ceiling is set below its figure (``make check-floorplan REV=k5 UTILIZATION_CEILING=50``: "utilization 52.4 % above the routable ceiling of 50 %").
``flow/check_pins.py`` finds the two routed layouts' outlines and all 348 pins (397 shapes) identical, and fails as it should when one pin of the second layout is moved by one track (``make check-pins PINS_MOVE='tile_data[5]'``).
By the specification's definition (standard cells with scan flip-flops, before repair and the tree, over the core outside the SRAMs) the final netlists place at 52.1% (base) and 52.4% (second revision), against the planned 51% and "near 55%". The drop is 631 cells on the final netlists (860 at its first synthesis), not the 2,500 planned (run record *First synthesis of the second revision*).

The runs below were judged by ``signoff run --only`` on each routed layout, with the sign-off command's extraction.
Each fix went into the next run of both revisions.

Slew and capacitance
--------------------

The first route of the netlist with registered SRAM inputs failed the slew limit on 6 pins of the base revision, worst 3.03 ns against 2.51 ns at the slow corner:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 6 pins over; worst remap9321/A2 3.028 ns (at most 2.507),
        u_out_xform._30618_/Y 3.022 ns (at most 2.507)

Each was a single-load net from logic just above the scale SRAM to a repair cell just below it, which the router took round the SRAM. Placement had no view of the detour.
Design repair after global routing, on the global routes, and again in the ECO on the extracted routed block took it to 4 pins over by up to 11 ps, and with 15% margin to none.
The second revision then failed the capacitance limit on 5 pins, worst 340 fF against 300 fF: buffers that the ECO put on such nets were judged on placement estimates, and the router took their own wires round the SRAM too.
The ECO now repairs in rounds, each on the extraction of the wires that the last one routed, until a round adds nothing or three have run (commits 2c77551 and 25e0e69).

Setup
-----

The ECO read the nominal extraction for both corners, while sign-off times the slow corner with 1.12 times the wire capacitance and the fast corner with 0.88 times.
A buf_1 that drove 278 fF round the scale SRAM (1.32 ns of delay) lay inside the ECO's margins and set the base revision's worst path at +0.340 ns, and the hand-off views, which scale the capacitance as sign-off does, read the same path at +0.038 ns:

.. code-block:: text

     1  277.9777    1.7490    1.3203    7.2473 ^ rebuffer4848/X (sg13g2_buf_1)
     1    3.8878    0.2598    0.5410    7.7882 v u_out_xform._30504_/Y (sg13g2_a21oi_1)
                    0.2598    0.0003    7.7885 v u_out_xform.channel_input[3][11]$_DFF_P_/D
                                        0.3401   slack (MET)

Each ECO round now reads the extraction scaled per corner through the file's capacitance unit, so the repair sees the sign-off's parasitics (commit f54c65b).
The worst path of the base revision is now the product array's choice of weight bytes from the capture registers, and that of the second revision the output transform's channel multiplier.

Hold, antennas, congestion and DRC
----------------------------------

Hold stayed above +0.09 ns at the fast corner in every run; the ECO repairs it with 50 ps of margin.
Global routing had no overflow in either revision. The router's first pass left 1,612 (base) and 1,858 (second revision) violations, and its later passes none.
The first global route found 65 and 46 antenna violations; diodes from the repair after it left none, and the router's own check found none after detailed routing.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Class
     - Base, first run
     - Base, now
     - Second revision, first run
     - Second revision, now
   * - Setup, func, slow (ns)
     - +0.412
     - +0.594
     - +0.677
     - +0.399
   * - Hold, fast (ns)
     - +0.109
     - +0.105
     - +0.111
     - +0.102
   * - Slew and capacitance
     - 6 pins over
     - 0
     - 5 pins over (after the RTL change for M1)
     - 0
   * - Router violations after routing
     - 0
     - 0
     - 0
     - 0
   * - Antennas
     - 0
     - 0
     - 0
     - 0

The second revision's first run had +0.677 ns before the RTL change that keeps a reset from moving an SRAM write (design review M1), which changed both netlists; its first run on the changed netlist had +0.124 ns and 5 capacitance misses.
DRC, LVS and IR drop are given by the sign-off run of both revisions (run record *Sign-off of both revisions*).
