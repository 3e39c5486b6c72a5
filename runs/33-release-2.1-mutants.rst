Mutants of release 2.1
======================

The README gave 95% of control mutants for release 2.1 without a run behind it. Sign-off's mutant check was run on release 2.1's patched copies of both revisions at commit d8d3bd9 (release 2.1's RTL and bench are those of commit e4948d8):

.. code-block:: text

   signoff run signoff/wce_r21.toml -D rev=base --only mutants --out build/signoff/r21-base-mutants -j 2
   signoff run signoff/wce_r21.toml -D rev=k5 --only mutants --out build/signoff/r21-k5-mutants -j 2

Both runs passed in 314 s (base) and 328 s (k5) with the same draw:

.. code-block:: text

   all      86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent, 2 set aside)
   control  95 % (at least 70), 19 of 20 caught (2 others proved equivalent)
   set aside by rule, without proof, and redrawn: 9, 16. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
   survivor 7 (all): wce_ctrl.sv:125: u_ctrl.cfg_clamp_lo is never reset
   survivor 11 (all): wce_sync.sv:13: u_cdc.u_sync_core_up.stage1 is never reset
   survivor 17 (all): wce_sram_256x48.sv:11: ... clk inverted at pin A_CLK of u_wmem.u_wmem_g2_b.u_macro
   survivor 26 (all): wce_mac_array.sv:170: 'move_group == 2'(g)' stuck at 1, in the logic of u_mac_array.pending_q
   survivor 97 (control): wce_load.sv:119: u_load.port_ready is never reset

The five survivors are those of releases 1.2 to 2.0, each listed with the reason that no legal test sees it in the bench's notes (section Surviving mutants). The enables of release 2.1 leave no new survivor in this draw.
The figures are those of this draw only; no other seed was run for release 2.1.
