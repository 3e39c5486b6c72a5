Late capture clocks in the second revision
==========================================

Release 2.2's second revision missed 165 MHz by 0.140 ns at sign-off and 0.218 ns in the final repair stage's timing on the hand-off views' Liberty and extraction (run record *Release 2.2 closure*).
This record traces the failing endpoints on that layout, tries one measure at its cause in nine runs of the final stage, and gives the kept layout's sign-off.
Every run restarted from the kept routed database (``5_2_route.odb``, unchanged) at 7 threads, in a trial folder of its own, and only the routed repair, the final stage and the finish ran again; about three minutes each.

Cause
-----

Timed on the hand-off views (``build/handoff-r22-k5``, slow corner, functional mode), 32 endpoints of ``core_clk`` were under the views' +0.100 ns margin: ``u_in_xform.v_q[1][4]`` at -0.218 ns, 25 bits 12 to 14 of the 5x5 column adders' ``x_q``, four ``product_q`` bits of two multiplier lanes and two ``half_q`` bits.
Each is a register at the end of a long path (carry chains of 20 to 28 one-drive cells, or for ``v_q[1][4]`` a 0.9 mm wire through four buffers), while the paths that these registers launch keep 0.73 ns (``v_q[1][4]``) to 4.95 ns at the slow corner, and their data and scan inputs keep 0.14 to 0.93 ns of hold at the fast corner:

.. code-block:: text

   endpoint                              setup   capture  launch   own paths   hold D   hold scan input
   u_in_xform.v_q[1][4]                 -0.218    2.171    2.130     +0.732     0.926    0.209
   u_in_xform.x_q[1][2][14]             -0.151    2.048    2.087     +4.758     0.232    0.198
   u_in_xform.x_q[1][4][14]             -0.137    2.096    2.055     +4.667     0.271    0.188
   u_in_xform.x_q[2][8][13]             -0.116    2.047    2.093     +4.949     0.248    0.180
   u_in_xform.x_q[0][8][14]             -0.103    2.038    2.070     +1.356     0.277    0.282
   ... 27 more up to +0.086 (x_q[2][4][13])

(clock arrivals in ns at the slow corner; hold slack in ns at the fast corner, functional and shift mode alike.)
The final stage's setup repair found nothing to do on these paths (round 2: no cell added or sized).
Such a register can take its clock later by as much as its own paths allow: a buffer ahead of its clock pin alone, the other sinks of its leaf unchanged.
The tree builder ignores clock latencies set on pins, and its own useful-skew mode found nothing to gain (run record *Release 2.2 layouts*), so the final stage does it (``flow/eco_final.tcl``, ``late_capture_clocks``, under ``ECO_FINAL_USEFUL_SKEW``).

The rows are full
-----------------

A buffer asked for at ``u_in_xform.x_q[0][8][14]``, with every placed cell held, was put 152.8 um away by the detailed placer: no row within twelve of the register had four free sites.
With the placed cells within 5, 10 or 20 um of it free to move, the placer kept the buffer beside the register and pushed one neighbour 108 to 172 um away (a scratch session on ``5_3_eco_rounds.odb``, not part of the flow).

Runs
----

Setup at the slow corner and hold at the fast corner, on the final stage's timing (the views' Liberty and extraction), after its last round.

.. code-block:: text

   run  change                                                              setup    hold    kept
   1    one round of late clocks (round 1 of 3), aim +0.12 ns               +0.086   +0.047  no: 6 tree buffer inputs at 0.26-0.27 ns, over
                                                                                            the 0.25 ns limit; a sized branch buffer moved
                                                                                            from (111, 300) to (423, 115) um
   2    rounds 1 and 2 of 4, aim +0.13 ns, placed cells within 10 um of     +0.098   +0.053  no: 2 ps short; sign-off's timing checks alone
        each register free to move                                                          (--only timing) read +0.166 / +0.049 ns
   3    clock sizing and late clocks after the repairs, every placed cell   -4.736   +0.056  no: the placer moved cells of the critical
        within 10 um free (722 cells, 787 nets routed again)                                 cones (round 2 -0.398 ns)
   4    as 3, but cells on paths under 0.6 ns held                          -0.306   +0.039  no: 69 cells moved over 12 rows, up to 323 um
   5    as 2 with no cell freed, registers under +0.15 ns aimed at +0.15    -0.271   -0.107  no: round 3's hold repair (+70 cells) on the
                                                                                            delayed registers' data pins
   6    as 2 with no cell freed                                             +0.098   +0.053  no: equal to run 2 in every round
   7    as 6, setup margin of the stage 0.12 ns                             +0.097   +0.051  no
   8    as 6, five rounds                                                   +0.098   +0.053  no: round 5 added nothing
   9    as 6, six rounds (late clocks allowed up to round 4)                +0.104   +0.053  kept

In run 2, the round's own repairs had placed the buffers before the detailed placer ran (its displacement read 0.0), so freeing the neighbours changed nothing, and run 6 without it gave the same figures round by round.
Run 9 is run 6 with one more round of late clocks: ``u_in_xform.x_q[2][7][12]`` fell to +0.098 ns only in round 3, after the hold repair, and round 4 gave it one buffer.
The kept flow sets ``ECO_FINAL_USEFUL_SKEW=0.4`` and ``ECO_FINAL_ROUNDS=6`` for both revisions (``r22/r22.mk``); the base revision's final stage has nothing to repair in its first round (+0.237 ns), and its DEF is byte for byte the kept one (sha256 46d98d1f8a606590...).

Kept layout (run 9)
-------------------

.. code-block:: text

   round 1: setup -0.234 ns, hold +0.085 ns, 1 pins over their slew or capacitance limit, 6 drivers to size up; +51 cells, 82 nets routed again
   late capture clocks: 2 registers under 0.100 ns, 2 delayed by 2 buffers, 0 left
   round 2: setup +0.096 ns, hold -0.141 ns, 41 pins over their slew or capacitance limit, 13 drivers to size up; +28 cells, 75 nets routed again
   round 3: setup +0.104 ns, hold +0.053 ns, 16 pins over their slew or capacitance limit, 3 drivers to size up; +0 cells, 6 nets routed again
   late capture clocks: 1 registers under 0.100 ns, 1 delayed by 1 buffers, 0 left
   round 4: setup +0.099 ns, hold +0.053 ns, 7 pins over their slew or capacitance limit, 1 drivers to size up; +1 cells, 4 nets routed again
   round 5: setup +0.104 ns, hold +0.053 ns, 0 pins over their slew or capacitance limit, 0 drivers to size up, nothing to repair
   final func  slow_1p08V_125C  setup +0.104 ns, hold +0.172 ns
   final func  fast_1p32V_m40C  setup +1.720 ns, hold +0.053 ns

Round 1 gave 32 registers 50 buffers (``v_q[1][4]`` four, for 0.411 ns before routing).
The layout has 53 late clock buffers (42 ``sg13g2_buf_1``, 11 sized to ``sg13g2_buf_2`` by the clock slew step) ahead of 34 registers.
The repairs' legalizer placed them where the rows had room: a segment between two of them, or between one and its register or leaf, is up to 427 um long (mean 131 um), and the clock of a delayed register runs 334 um from its leaf buffer on average (860 um at most) against 70 um direct.
After routing, at sign-off's slow corner, each late register's clock arrives 0.12 to 0.77 ns after the mean of the other registers of its leaf (``u_in_xform.x_q[0][8][14]``, three buffers, 0.770 ns; six registers above 0.41 ns), since the buffers' wires add to the estimate.
DEF sha256 3bddda5cb7732cb4... (the trial folder's and the main build's are the same).

.. image:: ../doc/images/wce_layout_2.2_k5.png
   :alt: Routed layout of the second revision of release 2.2

The kept layout of the second revision (``make r22-picture-k5``).

Worst paths, sign-off, slow corner, functional mode (before: the layout of run record *Release 2.2 closure*):

.. code-block:: text

   before  -0.140  u_in_xform.half_q[1][1] -> u_in_xform.v_q[1][4]
           -0.03   u_in_xform.row_q[3][61] -> u_in_xform.x_q[1][2][14]        (3 more x_q to -0.01)
   after   +0.166  u_rescale.channel_scale[1] -> u_out_xform.product_low[3][28]
           +0.189  u_in_xform.v_q[1][3] -> u_mac_array.g_lane[1].u_lane.product_q[13]
           +0.216  u_in_xform.row_q[2][1] -> u_in_xform.x_q[0][0][11]
           +0.226  u_in_xform.half_q[1][1] -> u_in_xform.v_q[1][4]
   hold, fast corner, both modes: +0.049  u_in_xform.half_q[1][6] -> u_in_xform.half_q[4][2] (a delayed register), then x_q scan inputs at +0.056 to +0.061

Sign-off
--------

.. code-block:: text

   signoff run signoff/wce_r22.toml -D rev=k5 --record      SIGNOFF PASS wce-r22-k5: 31 passed; not applicable: rebuilt, levels, record
   signoff run signoff/wce_r22_148.toml -D rev=k5 --record  SIGNOFF PASS wce-r22-148-k5: 31 passed; not applicable: rebuilt, levels, record

   grade           power_mw  internal  switching  clock   setup_slack_ns  hold_slack_ns  ir_drop_pct  clock_latency_ns  clock_skew_ns  clock_slew_ps
   165 MHz before   41.215    26.125    15.074    8.980      -0.140          +0.084         0.214          1.963             0.310         104.7
   165 MHz after    41.625    26.212    15.396    9.326      +0.166          +0.049         0.214          1.968             0.981         149.3
   148.5 MHz before 37.469    23.723    13.730    8.149      +0.534          +0.084         0.193          1.963             0.310         104.7
   148.5 MHz after  37.843    23.803    14.023    8.464      +0.840          +0.049         0.194          1.968             0.981         149.3

The power check's figures are at the typical corner on the sign-off workload; the clock power rose by 0.35 mW (165 MHz) with the buffers and their wires.
The clock skew that sign-off reports now includes the registers made late on purpose.
On the router's extraction at the slow corner, the 6,654 core-clock registers outside the spares arrive at 1.815 / 1.967 / 2.811 ns (earliest, mean, latest), a spread of 0.997 ns; without the 34 late ones, 1.815 / 1.965 / 2.221 ns, a spread of 0.406 ns, against 1.815 / 1.962 / 2.142 ns (0.327 ns) on the layout before: the leaves that now drive long wires to late buffers clock their other registers up to 0.08 ns later.
The worst clock slew at a register clock pin at the typical corner, 149.3 ps, is 0.7 ps inside sign-off's 150 ps.

Project checks on the kept layout, main build:

.. code-block:: text

   make r22-equiv REV=k5                   EQUIVALENT (exit 0)
   make check-scan (release 2.2 flags)     7008 flops on 16 chains, every chain PASS
   make check-reset                        PASS
   make check-final (release 2.2 flags)    PASS; utilization 82.1 % (bound 82.2 %)
     slow_1p08V_125C  func  core_clk 1.846 1.974 2.832  0.986  (insertion earliest / mean / latest, skew)
     slow_1p08V_125C  func  tree buffer inputs  1734  243 ps (limit 250)  late_clock_3221408/A
     slow_1p08V_125C  func  register clock pins 7008  242 ps (limit 250)  u_in_xform.x_q[1][1][13]/CLK

Weaknesses
----------

- The stage's script was reviewed after this layout was signed off (*Design review*, items S1 to S5): its 0.4 ns limit holds for one round's estimate and not for a register's total, it would pick registers where a later clock gains nothing (a crossing bounded by a maximum delay, a synchronizer, a port register), and it leaves hold to the later rounds. None of these failed on this layout; they are open, with their tests not yet written.

- The late clocks reach their registers over long detours (334 um on average), placed by the repairs' legalizer where rows had room; on-chip variation on these unshared segments is what sign-off's 5% derate covers, and nothing more.
- The clock transition limit and sign-off's register clock slew are met with 7 ps and 0.7 ps to spare.
- Utilization is 82.1 % against the 82.2 % bound of the final-layout check.
- Hold at the fast corner fell from +0.084 to +0.049 ns at sign-off, on the delayed registers' own inputs.
- Runs 3 to 5 show that the stage is sensitive: freeing neighbours, or aiming higher, made it diverge. The kept settings were chosen from nine runs of one database, which is a search of settings on one layout rather than a rule shown on several.
