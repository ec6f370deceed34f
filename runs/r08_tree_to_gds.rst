r08: clock tree, routing and the first GDS
==========================================

The RTL of r08 is that of r07 (ec80deb), and synthesis and placement repeat
r07 exactly (80,411 cells without buffers, -0.394 ns worst slack and -0.504 ns
TNS placed). The changes are in the back end.

Clock tree
----------

The tree of r07 missed its insertion and window by far (3.80 ns and 1.27 ns
for core_clk at the placement estimate). Two causes stood out in its paths.
Each region driver fed up to eight taps through one star of long wires, whose
repeaters took 0.3 ns a stage and up to 1.8 ns to the farthest tap. The taps
were then aligned on the midpoints of their sinks, which pushed the latest
sink of a wide tap 0.6 ns past the latest one before balancing, and leaf
balancing lifted every other leaf up to it with 7,899 delay cells. The tree
builder also left a tap's root buffer with up to 34 loads, against the cell
library's fanout limit of 8.

In r08 each tap has its own chain of sg13g2_buf_16 repeaters, 400 um apart,
from its region driver. Taps are aligned on their latest sink, tree nets above
eight loads are split behind new buffers, and sinks that shared a net with
deeper buffers move behind a buffer of their own so that they can be
balanced. Figures at the slow corner with placement parasitics, as the tree
stage reports them:

.. list-table::
   :header-rows: 1

   * - item
     - r07
     - r08
     - limit
   * - core_clk earliest and latest sink (ns)
     - 2.532, 3.798
     - 2.621, 2.942
     - 3.0 insertion
   * - core_clk window (ns)
     - 1.266
     - 0.321
     - 0.45
   * - iq_clk earliest and latest sink (ns)
     - 1.265, 1.717
     - 1.265, 1.717
     - 2.7, 0.5 window
   * - apb_clk earliest and latest sink (ns)
     - 1.482, 1.647
     - 1.594, 1.648
     - 2.7, 0.5 window
   * - leaf delay cells
     - 7,899
     - 1,246
     -
   * - most loads on a tree net
     - 34
     - 8
     - 8

Timing repair after the tree
----------------------------

Repair after the tree read -0.301 ns at first. The worst paths ended in small
cells driving long wires: a nand2b_1 drove 0.17 pF with 1.6 ns of slew, and a
buf_1 in the reset fanout 0.18 pF with 1.1 ns. The kit's Liberty sets no slew
limit, so repair_design leaves such cells alone, and a design-wide limit of
0.6 ns kept repair_design busy for over 20 minutes without a result (11,500
pins above it). Repair now may change footprints, and flow/upsize.tcl swaps
each non-clock cell whose output slew exceeds 0.6 ns for the next drive
strength (1,549 and then 400 cells).

.. list-table::
   :header-rows: 1

   * - after the tree, placement parasitics
     - footprints held
     - r08
   * - setup, slow corner (ns)
     - -0.301
     - -0.083
   * - TNS (ns)
     - -5.940
     - -1.445
   * - hold, slow and fast corner (ns)
     - +0.070, +0.063
     - +0.070, +0.063
   * - hold buffers
     - 1,578
     - 1,578
   * - utilization
     - 54%
     - 54%

Global route and detailed route
-------------------------------

Global routing had no overflow (30% of the derated resources used, 9.94 m of
wire). Setup read -1.346 ns and hold -0.569 ns (slow) and -0.760 ns (fast)
after slew repair. Detailed routing took 29 minutes on eight threads and
ended with no violation, after one round of diode repair that left one net over the antenna rule.

route.tcl then read +0.585 ns setup, which was wrong: the extractor's own
annotation left many wires at zero (a clock net of 0.375 pF read as pin
load only). Written to a SPEF and read back, the same wires gave -1.127 ns
setup and -0.851 ns hold, close to the sign-off figures below. The routed
ECO (eco.tcl) then stopped with a segmentation fault in the resizer's
rebuffering, so the GDS of r08 was streamed from the routed database
without an ECO.

Routed clock tree
-----------------

The own clock check on the final database and its SPEF:

.. code-block:: text

   FAIL clock_tree core_clk 4.164/1.449, iq_clk 1.846/0.551, apb_clk 1.772/0.086,
   gates 0.188 ns (insertion/skew, spef) core_clk insertion above 3.0,
   core_clk skew above 0.5, iq_clk skew above 0.5

Whole taps came late (search_tap0 3.58 to 3.66 ns, mgr_tap1 3.53 to 3.84 ns)
and some spread inside (lanes_tap6 2.88 to 4.16 ns). The tree had been
estimated on Metal4 alone, whose resistance is a quarter of the platform's
correlated clock wire figure, so it was balanced against wires that were
faster than the routed ones. r09 builds the tree with the platform's figures.

Sign-off of r08
---------------

``signoff run signoff/cedch.toml`` on the r08 GDS, both modes. Lock, design,
size, bench, coverage, mutants, constrained, sdc, exceptions, placement,
grid, equiv, crossings, macros, parasitics, corners, gatesim, power, routing,
ir and lvs passed their items. The misses:

.. code-block:: text

   OPEN  slack        31 of 42 items passed
     setup/func/slow_1p08V_125C: -1.9538 ns, 512 of 32752 endpoints miss
     hold/func/slow_1p08V_125C: -1.0185 ns, 294 of 32716 endpoints miss
     hold/func/fast_1p32V_m40C: -0.74382 ns, 1160 of 32716 endpoints miss
     output_hold/func/fast_1p32V_m40C: -0.050199 ns, u_link_grant.out_data[3] to grant_data[3]
   OPEN  clocks       20 of 22 items passed
     slew/func/typ_1p20V_25C: 698.5 ps (at most 150), 1331 of 16098 pins over
   OPEN  electrical   6 of 19 items passed
     slew/func/slow_1p08V_125C: 99 pins over; worst _261405_/B1 3.116 ns (at most 2.507)
     capacitance/func/slow_1p08V_125C: 57 pins over; worst fanout20314/X 468.1 fF (at most 300)
     slew/func/typ_1p20V_25C: 4 pins over; worst u_lane[3].u_bank.u_macro/B_WEN 0.7426 ns (at most 0.476)
   OPEN  antenna      0 of 1 items passed
     smp_word[15] on Metal3 at u_corr_ctrl.word_q[15]/D (ratio 201.03, at most 200.00)
   OPEN  structure    5 of 6 items passed
     unread inputs apb_paddr[0], apb_paddr[1], apb_pwdata[31] (now listed under [[allow]])
   OPEN  rtl          5 of 6 items passed
     1777 of 15672 registers' next states differ from the RTL; 502 registers of the
     RTL and 1218 of the final netlist have no partner

The rtl item is not a functional miss as far as the other checks reach: equiv
(synthesized against final netlist) and gatesim (the bench on the final
netlist) pass. The unproved points lie in register arrays (for example
``u_dpcch_search.energy``, ``window``, ``snap_i`` and ``snap_q``,
``u_peak_search.antenna0`` and the lanes' tap registers), whose netlist
names do not pair with the RTL's. How they should pair has not been worked
out.

Own checks on the r08 final database
------------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state reset, Icarus on the final netlist
     - pass, 10,066 core cycles without an unknown output
   * - scan shift, Verilator on the final netlist
     - pass, 16,098 flops on 8 chains, longest 2,568
   * - floorplan and scan rules, final database
     - pass after the two fixes in b83742d (it first stopped on a missing
       dbWire method, then reported chains broken at hold delay cells). The
       fixed check fails, as it must, on a copy of the placed database with
       a signal wire on TopMetal1 and one SCD pin disconnected (three
       failures), made by ``GOOD_DB=... BAD_DB=... openroad -exit
       tests/cases/floorplan_bad_db.tcl``
   * - clock tree
     - fail, see above
