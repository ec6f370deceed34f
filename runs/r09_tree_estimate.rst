r09: tree estimated with the platform's clock wire figures
==========================================================

r09 repeats r08 up to placement and changes three things in the back end.
The tree is estimated with the platform's correlated clock wire figures
instead of Metal4 alone, tree nets above eight loads are split into compact
groups by halving their box (r08 split them by x alone), and routed timing is
read through a SPEF for each corner.

The tree stage then estimated core_clk at 3.030 to 3.370 ns (r08: 2.621 to
2.942 ns), closer to what r08 routed but still well short of it. Routed, the
own clock check reads:

.. code-block:: text

   FAIL clock_tree core_clk 4.096/1.237, iq_clk 1.811/0.486, apb_clk 1.765/0.074,
   gates 0.187 ns (insertion/skew, spef) core_clk insertion above 3.0,
   core_clk skew above 0.5

So the routed tree is still late and wide, with either estimate. Taps come
late as a whole as well as spread inside, which points at the routed clock
wires themselves (a 532 um tap net of r08 was routed as a long zigzag over
Metal4 and Metal5) rather than at the wire figures. This is not resolved.

.. list-table::
   :header-rows: 1

   * - stage, slow corner unless named
     - r08
     - r09
   * - tree estimate, core_clk (ns)
     - 2.621 to 2.942
     - 3.030 to 3.370
   * - after the tree and repair, setup / hold (ns)
     - -0.083 / +0.063
     - -0.214 / +0.064
   * - global route after slew repair, setup / hold slow / hold fast (ns)
     - -1.346 / -0.569 / -0.760
     - -1.177 / -0.383 / -0.633
   * - routed, own SPEF, setup / hold slow / hold fast (ns)
     - -1.127 / -0.851 / -0.851
     - -1.445 / -0.336 / -0.535
   * - routed core_clk insertion / window (ns)
     - 4.164 / 1.449
     - 4.096 / 1.237
   * - detailed routing
     - 29 min, no violation; one diode round left one net over the antenna rule
     - about 30 min, no violation; one diode round left one net over the antenna rule

The routed ECO ran its hold and sizing repair on r09 (1,021 hold buffers, 96
cells resized, 511 slow drivers upsized, setup by sizing only), but detailed
routing of the 7,644 nets it had touched stopped with DRT-1010 (a
non-orthogonal wire on the port net ``path_data[21]``). The eco stage now
reads the routed timing and passes the database through, and the GDS of r09
was streamed from the routed database.

The layout of r09 is in ``routed_r09.png``, rendered from the GDS by
``scripts/layout_picture.py``.

Sign-off of r09
---------------

``signoff run signoff/cedch.toml --record`` on the r09 GDS, both modes, which
also wrote ``runs/signoff.csv`` (the figures that the record check compares
later runs with). The
run read the pending list as it stood before it, so checks whose only failed
item is a stale pending row (placement, structure, grid, equiv, crossings,
macros, parasitics, corners, gatesim, power, routing, ir, lvs, drc and record)
passed every item of their own. The misses, all now in signoff/pending:

.. code-block:: text

   OPEN  slack        33 of 42 items passed
     setup/func/slow_1p08V_125C: -2.315 ns, 629 of 32751 endpoints miss, by 227.3 ns in all
     hold/func/slow_1p08V_125C: -0.43548 ns, 106 of 32716 endpoints miss
     hold/func/fast_1p32V_m40C: -0.46554 ns, 718 of 32716 endpoints miss
     output_hold/func/fast_1p32V_m40C: -0.042691 ns, u_link_path.out_data[25] to path_data[25]
     hold/shift/slow_1p08V_125C: -1.3683 ns, u_smp_buffer.write_gray[0] to its synchroniser
   OPEN  clocks       20 of 22 items passed
     slew/func/typ_1p20V_25C: 842.22 ps (at most 150), 1388 of 16098 pins over
   OPEN  electrical   6 of 19 items passed
     slew/func/slow_1p08V_125C: 75 pins over; worst u_lane[5].tap_q[7]/D 7.289 ns (at most 2.507)
     capacitance/func/slow_1p08V_125C: 66 pins over; worst u_lane[5].odd_tap[0][19]/Q 466.7 fF
   OPEN  antenna      0 of 1 items passed
     smp_word[11] on Metal4 at u_corr_ctrl.word_q[11]/D (ratio 359.43, at most 200.00)
   OPEN  rtl          5 of 6 items passed
     1777 of 15672 registers' next states differ from the RTL

Against r08, hold improved (-0.466 ns and 718 endpoints at the fast corner,
against -0.744 ns and 1,160) and setup worsened (-2.315 ns against
-1.954 ns), so the tree estimate alone does not close the gap.

Own checks on the r09 final database and netlist
------------------------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock tree, final database with its SPEF
     - fail, core_clk 4.096/1.237 ns, iq_clk 1.811/0.486 ns, apb_clk
       1.765/0.074 ns, gate clock pins 0.187 ns
   * - idle power, final netlist with its SPEF
     - pass, 11.0% (idle 15.078 mW, workload 137.007 mW, 1,557,288 ns
       windows)
   * - floorplan, utilization and scan rules over the chains
     - pass, 54.6% of the core, aspect ratio 1.400, 16,098 flops on eight
       chains, no chain ending on a synchroniser's first stage
   * - scan shift, Verilator on the final netlist
     - pass, 16,098 flops on 8 chains, longest 2,568
   * - four-state reset, Icarus on the final netlist
     - pass, 10,066 core cycles without an unknown output
