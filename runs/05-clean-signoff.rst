Clean rebuild and sign-off
==========================

``make signoff`` in a fresh clone of commit 86364d3, with an empty build folder: synthesis, placement, clock tree, routing, the hold ECO, fill and GDS, then ``signoff run`` and the project's own checks, in 45 minutes on 8 threads.

.. code-block:: text

   PASS  record       17 of 17 items passed
   OPEN  goals        bench_macs_per_cycle: 36 (at least 48)
   SIGNOFF OPEN wce-base (not signed off): 29 passed; open: goals

The layout equals that of the second sign-off: the DEF and the netlist are the same byte for byte, and every recorded figure matches ``runs/signoff.csv``.
IR drop is judged here at the feed points of ``signoff/wce.power.toml``: 0.114% (1.36 mV) on the worst rail.
``make check-scan``, ``make check-reset`` and ``make check-final`` passed on the rebuilt netlist and layout.
