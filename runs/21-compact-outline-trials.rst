Compact outline trials
======================

The compact derivative's outline was chosen from three 3:2 outlines at or under the ceiling of 1,900,000 um2, the rows of the table in the specification's Compact derivative section.
Each was laid out for both revisions through global routing by ``make compact-trials``, with the floorplan and scan check, and then through detailed routing and fill by ``make compact-finish`` with the same settings, on 4 and 5 cores.
The trials ran on commit 50df250, with the RTL of release 1.2 and the derivative's release field. They carry no spare cells and no decap, which the derivative's own flow adds later.

Before the review
-----------------

Three trial layouts of 1688 x 1125, 1656 x 1104 and 1620 x 1080 um were run before the floorplan was reviewed. The review then found that the layout rules synthesized release 1.0's RTL into the derivative's netlist folder (*Design review*, item C1), so those layouts were of the wrong netlist. They are not used here. Their only lesson that stands is that the flow routes such outlines in minutes, which is why every trial below was taken through detailed routing as well.

The review worked the area, the macro places, the pin counts and the grid by reading and found nine faults (items C1 to C9). Every fix was in place before the trials below.

Results
-------

Utilization is the floorplan check's, congestion the global router's report after the timing repair at global routing (gcell edges over the adjusted capacity, and the tracks by which they are over), and the slacks the flow's own reports. Setup is at the slow corner, hold at the fast one.

.. code-block:: text

   trial  outline        rev   util   min density   placed  congested edges  GR setup  GR hold  route DRC  antennas  final setup  final hold  routed cells  fill
   a      1687.5 x 1125  base  63.0%  0.687 0.717   65.0%    994 /  2947      +0.235    +0.100       0          0         +0.950     -0.076     867,700 um2   268,600 um2
   a      1687.5 x 1125  k5    63.5%  0.693 0.723   65.7%    315 /  1039      +0.630    +0.100       0          0         +1.120     -0.065     878,900 um2   258,100 um2
   b      1656 x 1104    base  66.4%  0.728 0.760   68.8%    341 /  1190      +0.326    +0.100       0          0         +0.944     -0.125     866,500 um2   205,300 um2
   b      1656 x 1104    k5    66.9%  0.734 0.767   69.5%   1108 /  3054      +0.512    +0.100       0          0         +1.125     -0.061     877,100 um2   194,900 um2
   c      1620 x 1080    base  71.1%  0.786 0.821   73.7%    178 /   689      +0.446    +0.100       0          0         +1.145     -0.135     866,400 um2   125,300 um2
   c      1620 x 1080    k5    71.7%  0.792 0.828   74.6%    192 /   772      +0.519    +0.100       0          0         +1.099     -0.066     878,200 um2   113,900 um2

The minimum density is the global placer's before and after its timing-driven repair, "placed" the cell share after detailed placement and repair.
No trial overflowed: every congested edge still had free tracks, and the router left no violation and no antenna fault.

.. image:: ../doc/images/compact_trials_congestion.png

Congestion at global routing, trials a, b and c from left to right, base above and the second revision below, the SRAMs in grey. Every trial has its hot spots at the same three places: the two mouths of the channel between g0 and g1, where the wires of the west and east SRAM pairs turn into the centre column, the strip between the scale SRAM's east end and the die edge, and the corner at the scale SRAM's west end, where the drain bank's wires to the rescale pass the macro. Their size follows the placement more than the outline, so that b's second revision is the most congested and c the least.

.. image:: ../doc/images/compact_trials_density.png

Placement density at global routing, base revision, trials a, b and c. The densest region is the output and input transforms below the west SRAM column, which grows toward the core's centre as the outline shrinks.

Decision
--------

All three outlines routed clean and met timing at global routing with margin, and the smallest had the least congestion, so the derivative takes 1620 x 1080 um (1,749,600 um2, 19.5% less than release 1.2) for both revisions.
What stops it there is the share of the rows that the routed cells fill, about 88% of the rows outside the keep-outs with the spare cells, and the scale SRAM, which is more than half the width of the next step's core (specification, Compact derivative).

The hot spot east of the scale SRAM comes from the macro standing flush with the core edge, so that the wires that pass it on the east side have only the 19 um under the ring. Moving it west by its 10 um keep-out would put its west edge 3.7 um across the core's centre line at 1620 x 1080 um, against the floorplan's rule that keeps it in the east half beside the result pins, and the strip routed clean in every trial, so the macro stays flush.

Not checked
-----------

No sign-off check was run on any trial. The flow's final hold reads -0.06 to -0.14 ns at the fast corner after the post-route repair, as release 1.0's flow report did (-0.052 and -0.110 ns) where its sign-off read +0.105 and +0.102 ns (run record *Release 1.0*), so hold is judged at the derivative's sign-off. The trials hold no spare cells and no decap, and their timing and congestion do not include them.
