First placement of the first netlist
====================================

The first full netlist (commit 57b5bf6, 12 lanes, 54,422 cells and 7,317 flip-flops) was taken through the clock tree and global routing on a first outline of 1914 x 1276 um, sized for 51% utilization with its 917,800 um2 of cells with scan flip-flops.
The outline was later replaced (see the nine-lane flow record), so the figures below decided only the floorplan's structure.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells, utilization
     - Worst setup (TNS), ns
     - Hold, ns
     - Overflow
   * - global placement
     - 58,937, 52.0%
     - -0.655 (-3.755)
     -
     -
   * - repaired and legal
     - 60,265, 52.6%
     - +0.017 (0)
     -
     -
   * - clock tree
     -
     - +0.331
     - +0.100
     -
   * - global route
     -
     - +0.618
     - +0.100
     - 0

The only miss at global placement ran from the core reset synchronizer through a chain of small buffers to the SRAM read capture flip-flops. Repair mended it.
The density map was 55 to 65% outside the channel between SRAM rows g0 and g1, where it reached about 85%. The 28 global-route cells above the router's reduced capacity lay at the mouth of the b column's channel and had free real tracks, so the 20 um halo stayed.
The register tree had 1.40 to 1.49 ns of insertion with 97 ps of skew, and the SRAM clock pins, tapped beside the root, were clocked at 0.32 ns, about 1.1 ns ahead of the registers.

What followed: the SRAM columns flush with the west and east core edges, g1 mirrored to face g0, the early SRAM tap, and the halo of 20 um were kept for every later run.
