r22: release 1.2, the metal-only change on the 1.1 base
========================================================

r22 is the run of record of release 1.2: ``make signoff
SIGNOFF="signoff run signoff/cedch.toml --release"`` in a clean clone of
de7810c into an empty build folder, on 8 threads (cores 0 to 7), from 21:09
UTC. It synthesised the 1.2 RTL as the reference, rebuilt the 1.1 base
layers from a4bf68f in ``build/base/tree``, wrote the spare list, routed the
change ``flow/changes/search_iq_reset.tcl`` on the base, wrote the views and
signed the result off with the ``[frozen]`` section. It ended at 01:06
UTC::

    SIGNOFF PASS cedch: 31 passed; not applicable: rebuilt, levels, faults

The cause, the change and the four routings that led to it are in
``runs/r22a_metal_eco.rst``.

Identity with the trial
-----------------------

- The rebuilt base's final DEF and netlist are MD5-identical to r21's and
  r20's, so 1.2 sits on the 1.1 layout exactly.
- The change's final DEF and netlist are MD5-identical to those of r22a's
  try 5, so the routed change of the trial is the one signed off here.

The reference was synthesised by 21:11, the base placed at 21:22, routed
at 22:05 and finished at 23:36, the change routed at 23:49 and the views
written at 23:56. ``make check-views`` later wrote the base's spare list
again with the same content (same SHA-256 as the stamp of the change's
stage).

Lines from the report::

    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed   (16133 of 16133 registers' next states proved equal to the synthesised netlist)
    PASS  rtl          7 of 7 items passed   (16104 of 16108 registers' next states proved equal to the RTL)
    PASS  gatesim      24 of 24 items passed (70 minutes)
    PASS  mutants      2 of 2 items passed   (93.333 %, 28 of 30 caught; control 85 %, 17 of 20)
    PASS  record       20 of 20 items passed

``equiv`` now passes with ``lower_valid`` in a flop of its own in the RTL
(3cd76cc), which is what failed in the trial.

Frozen figures and margins
--------------------------

``frozen`` passes with 0 changes on each kept item (base layers, placement,
clock tree, ports, pins, pin order, outline). The margins against r21 come
from ``scripts/compare_signoff.py`` over the two ``report.json`` files,
which reads every slack, clock and electrical item and the IR drop.

.. list-table::
   :header-rows: 1

   * - figure
     - r21 (1.1)
     - r22 (1.2)
   * - setup, func slow / typ / fast (ns)
     - +0.171 / +1.675 / +2.484
     - +0.170 / +1.675 / +2.484
   * - setup, shift slow / typ / fast (ns)
     - +20.523 / +23.910 / +25.798
     - +20.505 / +23.900 / +25.793
   * - hold, func and shift, slow / typ / fast (ns)
     - +0.187 / +0.100 / +0.041
     - +0.187 / +0.100 / +0.041
   * - worst slew, load and fanout, each mode and corner
     - 0.454 ns, 45.86 fF, 7 (slow)
     - unchanged
   * - core_clk insertion and window; clock-pin slew at typical
     - 2.601 / 0.303 ns; 41.475 ps
     - 2.601 / 0.303 ns; 41.499 ps
   * - IR drop VDD / VSS, workload power
     - 0.102% / 0.105%, 125.410 mW
     - unchanged, 125.412 mW
   * - wire length, vias
     - 6,710,076 um, 727,820
     - 6,714,891 um, 727,976
   * - cells added, removed, resized, moved
     - 
     - 0, 0, 0, 0
   * - nets rerouted
     - 
     - 52
   * - mutants, all and control
     - 96.7%, 85.0%
     - 93.3%, 85.0%

Of 82 margins, 26 are worse than in 1.1 and none by more than 18 ps
(``runs/r22_margins.txt``). The changed nets cost 1 ps of functional setup
(``u_cfg_cdc.cfg_timeout[5]`` to ``u_res_mgr.timer[161]``), 18 ps of shift
setup at the slow corner, up to 1 ps of recovery, and no hold, slew, load,
fanout or IR drop. The shift path, ``smp_valid`` to
``u_smp_buffer.write_gray[0]``, is not in the change: two of its nets gained
0.7 fF and 1.8 fF (``fanout16265/X`` and ``_194828_/Y``) from the change's
wires beside them or from neighbours that the router moved, which we did not
separate. The stage counts 44 nets whose pins changed and sign-off 52 nets
whose wires differ.

Mutants are the same draw as in 1.1. Mutant 25 (``u_lane[4].negate_b`` never
reset), set aside in r21, now survives. The flag is loaded from
``frame_negate`` every cycle and only matters beside ``active_b`` in the
lane's pipeline, which is reset low and cannot rise before the first load,
so no port can see it. It joins the four listed in the README.

Own checks and views
--------------------

On ``build/eco/final`` of r22, on cores 11 to 14 while sign-off ran:

.. code-block:: text

    PASS clock_tree core_clk 2.601/0.303, iq_clk 2.316/0.408, apb_clk 2.344/0.182, gates 0.192 ns
    PASS scan_shift 16098 flops on 8 chains, longest 2568, every chain shifted its pattern at 40 ns
    FOUR-STATE PASS
    check_floorplan: all passed
    PASS spares - every check passed
    spares: 21 spares in use: spare_g007_buf_4_0 spare_g010_dfrbpq_1_0 ... spare_g052_mux2_1_0
    PASS idle_power 13.9% (idle 15.549 mW, workload 112.048 mW, 1557288 ns windows, ...)

The reports are ``runs/r22_clock_tree.txt``, ``runs/r22_idle_power.txt``
and ``runs/r22_spares.csv``, which marks the 21 spares used. ``make
check-views`` on r22's views (00:07 to 00:09 UTC) passed::

    PASS views abstract: 2941.44 x 2109.24 um, 230 signal pins on the outline, obstructions on Metal1 to Metal5, supply pins on TopMetal1
    PASS views sample iq_clk: ... worst difference 0.013 ns at smp_valid hold, limit 0.651 ns
    PASS views link core_clk: ... worst difference 0.049 ns at path_ready setup, limit 0.163 ns
    PASS views apb apb_clk: ... worst difference 0.036 ns at apb_pwdata[10] hold, limit 0.400 ns

What was not run
----------------

``make reach`` was not run on r22, since the clock tree is frozen and the
tree report is unchanged from r20's but for 1 ps of one window. The case of
DR49 (``probe_iq_reset_held_result``) is outside the sign-off bench and
fails on the 1.2 RTL (``make open-cases``).
