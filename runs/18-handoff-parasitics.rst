Hand-off parasitics against sign-off's
======================================

On the release 1.2 layouts the hand-off views read functional setup at the slow corner 71 ps (base) and 100 ps (k5) below sign-off, and agree within 0.8 ps when sign-off's parasitics take the place of the hand-off SPEF (run record *Release 1.2*).
The hand-off SPEF is the router's extraction, which the flow also uses for repair. Sign-off extracts with OpenROAD. Both read the same DEF, the platform's LEF and the same rules file, with the LEF's via resistance.
This run found out which extraction is wrong. Every probe ran on the release 1.2 layouts of commit e6ab621 in scratch folders, and none changed a layout, a netlist or a view.

The excess is not pin metal
---------------------------

On the base layout the router reads 521.0 pF and OpenROAD 502.5 pF, and the per-net excess grows with the number of pins: about 0.16 fF on a net of two pins, 0.25 fF on three, 0.32 fF on four.
That suggested that one extraction counts a cell pin's own Metal1 into the wire, where Liberty's pin capacitance holds it already.
Neither does. Each part was found by extracting the whole block again with that part taken out of the LEF or the DEF:

* OpenROAD reads the routed wires alone. Its total stays at 502.4974 pF with every signal pin grown by 0.05 um, with the cells' obstructions removed, and with every via cut down to the wire.
* The router joins the Metal1 enclosure of a Via1 to the pin under it. Shrinking every Via1 Metal1 enclosure to the cut moves its total by 0.005 pF, and pins grown by 0.05 um lower it by 0.1 pF, since they shield the via from the cell's inner metal. With the pins shrunk, the router refuses the layout, because it joins wires to pins through the pin shapes.

So both extractions leave a pin's own metal to Liberty.
The kit's Liberty was characterized on extracted cell layouts: its release notes name a QRC technology file, and the ``D`` inputs of ``sg13g2_dfrbp_1`` and ``sg13g2_dfrbp_2``, which are the same circuit in the kit's netlists (only the output stage differs), read 1.5495 and 1.5533 fF, a difference that only the layouts can give. How much of a pin's capacitance is its own Metal1 was not measured: the simulator did not reproduce the characterized figures closely enough from the schematic netlists.

What the router reads and OpenROAD does not
-------------------------------------------

.. list-table:: Capacitance of two nets (fF) and of the base block (pF)
   :header-rows: 1

   * - Part
     - ``net1508``
     - ``u_in_xform._07022_``
     - Block
   * - OpenROAD, as sign-off extracts
     - 0.1346
     - 0.4684
     - 502.50
   * - Router
     - 0.2539
     - 0.5769
     - 521.02
   * - of which via enclosures beyond the wire, Metal2 to Metal5
     - 0.0298
     - 0.0265
     - 5.13
   * - of which coupling to the cells' own Metal1 (LEF obstructions)
     - 0.0265
     - 0.0059
     - 5.30
   * - of which the Via1 Metal1 enclosure on the pin
     - 0.0000
     - 0.0000
     - 0.005
   * - of which the supply grid, line ends and other nets' pins
     - 0.0630
     - 0.0766
     - 8.13

``net1508`` by hand: a Metal2 wire from (625.44, 118.86) to (626.88, 118.86), 0.20 um wide and 1.64 um long with its end extensions, with a Via1 on pin ``Y`` of ``rebuffer1508`` (``sg13g2_inv_1``) and one on pin ``SCE`` of a ``sg13g2_sdfrbpq_1``, both Metal1 enclosures inside the pin rectangles.
The rules give Metal2 over substrate 4.077e-5 pF/um on each side at wide spacing, 0.0815 fF/um, so 0.1337 fF for the 1.64 um.
OpenROAD reads 0.1346 fF, 0.0673 fF at each pin node, which is the wire alone. The router reads 0.2539 fF, 0.1269 and 0.1270 fF at the two nodes.
A single net with nothing around it gives the same picture: the bare wire reads 0.1337 fF in OpenROAD and 0.1469 fF in the router, which adds its two line ends, and a Via1 over empty ground adds 0.0454 fF in the router (0.038 fF of Metal1 enclosure, 0.0073 fF of Metal2 enclosure) and nothing in OpenROAD. On a pin the same via adds 0.0073 fF in the router, whatever the size of the pin or of the Metal1 enclosure.

The excess follows the pins only because a via, and a stretch of wire over a cell, comes with each pin.
The via enclosures and the coupling to the cells' Metal1 are metal that Liberty does not hold, so sign-off's extraction is the optimistic one for them. The rest, a stronger coupling to the supply grid and the line ends, is read differently by the two tools and was not assigned to either.

Timing
------

Worst setup slack in the functional mode at the slow corner, with the router's timer, the project's constraints and each set of parasitics, in ps:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - base
     - k5
   * - OpenROAD's extraction (sign-off reads 305.7 and 364.0)
     - 305.4
     - 363.7
   * - Router, as the hand-off views
     - 235.1
     - 263.6
   * - Router without the via enclosures
     - 253.0
     - 286.7
   * - Router without the cells' obstructions
     - 253.6
     - 289.1
   * - Router without both
     - 271.3
     - 312.1

Hold at the slow and fast corners moves by at most 2 ps (fast hold: 56.8 against 56.5 ps in the base revision, 46.0 against 47.9 ps in k5).
Sign-off's worst setup slack at the slow corner is therefore high by about 36 ps (base) and 48 ps (k5), what the two missing parts cost in the router's reading (271.3 against 235.1 ps, 312.1 against 263.6 ps), and by at most the 71 and 100 ps of the whole difference.

Outcome
-------

The hand-off extraction is not wrong where the two differ, so it is kept, and the views are not made to agree with sign-off.
Sign-off's extraction can't be changed from the project, so the item stands in ``signoff/pending`` as a row of the project's own whose reason starts with ``tool:``. The views' worst slack on the router's extraction is the stated figure for the chip (+0.235 ns base, +0.264 ns k5, functional setup at the slow corner), and ``flow/handoff_summary.py`` now fails ``make r12-handoff`` if any view's worst setup or hold slack is negative in any mode or corner. It was seen to fail on a copy of the base views whose functional setup at the slow corner was set to -0.004 ns (``negative slack on the hand-off views: func-slow_1p08V_125C setup -0.004 ns``).
The flow's own extraction is the router's, so the released layouts of releases 1.0 to 1.2 were repaired against the fuller reading and meet timing on it.
Not tried: the router's ``-context_depth`` and ``-cc_model`` settings, and an extraction of the cells' inner metal from the kit's GDS.
