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

By hand from the rules
----------------------

Both extractions read the platform's rules (*Extraction Rules for OpenRCX*). Each ``DIST`` row of a table gives, for a wire of the table's width and a neighbour at the row's spacing, the coupling and then the capacitance to the layer below (or the substrate) per um of one side. At the widest spacing the three tables needed here read:

.. list-table:: Capacitance to the layer below, per um of one side (pF/um)
   :header-rows: 1

   * - Table, row
     - Value
   * - ``Metal 1 OVER 0``, width 0.16 um, spacing 2.16 um
     - 4.285e-5
   * - ``Metal 2 OVER 0``, width 0.2 um, spacing 2.52 um
     - 4.077e-5
   * - ``Metal 2 OVER 1``, width 0.2 um, spacing 2.52 um
     - 5.877e-5

An isolated patch of metal is taken as its perimeter times the per-side figure, which holds the small area share of a minimum-width wire. A wire of length L over Metal1 adds 2 L (5.877e-5 - 4.077e-5) pF/um, 0.0360 fF/um, to the same wire over the substrate.

* Via1 over empty ground, ``Via1_YY`` of the technology LEF at the end of a vertical Metal2 wire with no Metal1 wire. Its Metal1 enclosure, 0.21 x 0.29 um, lies wholly beyond the wire, so 1.00 um of perimeter gives 0.0428 fF. Its Metal2 enclosure, 0.20 x 0.29 um, reaches 0.045 um past the wire's end extension of 0.1 um, which lengthens the wire by 0.045 um and adds 2 x 0.045 x 4.077e-5 pF, 0.0037 fF. The via adds 0.0465 fF.
* A Metal2 wire of 4.2 um (4 um between its pins and the two end extensions) over a Metal1 obstruction wider than the wire adds 4.2 x 0.0360 = 0.151 fF.

Both structures were extracted at commit 6cc8bab, with the rules and via resistances of sign-off's extraction, from a DEF of their own on the platform's technology and cell LEF and a probe cell whose only shape is a 1.0 um wide Metal1 obstruction. Each net is a Metal2 wire between two block pins drawn inside its ends, at least 10 um from any other shape, with no rows and no supply nets.

.. list-table:: Capacitance added to a bare Metal2 wire (fF)
   :header-rows: 1

   * - Structure
     - By hand
     - OpenROAD
     - Router
   * - Bare wire, 4.2 um (its whole capacitance)
     - 0.3425
     - 0.3425
     - 0.3556
   * - Via1 over empty ground
     - 0.0465
     - 0
     - 0.0417 (0.0454 in the probe above)
   * - Wire of 4.2 um over the probe cell's obstruction
     - 0.151
     - 0
     - 0.158
   * - Wire of 4.35 um over the 0.21 um obstruction strip of ``sg13g2_einvn_8``
     - 0.157
     - 0
     - 0.163

The router gave the same figure for obstructions from 0.2 to 2.0 um wide, and nothing for one 2.4 um wide or wider, which no cell of the kit draws on Metal1.
Both hand figures lie within 12% of the router's and far from OpenROAD's nothing, so they support the router's extraction for these two parts.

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
Sign-off's extraction can't be changed from the project, so the item stands in ``signoff/pending`` as a row of the project's own whose reason starts with ``tool:``, under the key ``handoff-timing`` of the check that stands in. The views' worst slack on the router's extraction is the stated figure for the chip (+0.235 ns base, +0.264 ns k5, functional setup at the slow corner), and ``flow/handoff_summary.py`` now fails ``make r12-handoff`` if any view's worst setup or hold slack is negative in any mode or corner. It was seen to fail on a copy of the base views whose functional setup at the slow corner was set to -0.004 ns (``negative slack on the hand-off views: func-slow_1p08V_125C setup -0.004 ns``).
The summary gives each mode and corner its own verdict on that rule and marks every difference from sign-off beyond the 20 ps correlation target, which fails nothing: 70.6 ps (base) and 99.9 ps (k5) in functional setup at the slow corner, and 20.1 ps (k5) in shift setup there.
The flow's own extraction is the router's, so the released layouts of releases 1.0 to 1.2 were repaired against the fuller reading and meet timing on it.
Not tried: the router's ``-context_depth`` and ``-cc_model`` settings, and an extraction of the cells' inner metal from the kit's GDS.
