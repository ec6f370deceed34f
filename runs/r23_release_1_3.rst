r23: release 1.3, the second metal-only change
===============================================

r23 is the run of record of release 1.3: ``make signoff
SIGNOFF="signoff run signoff/cedch.toml --release"`` in a clean clone of
/work/main with an empty build folder (``/var/cache/cedch-r23``), on 8
threads (cores 0 to 7). It ended at 06:41 UTC::

    SIGNOFF PASS cedch: 31 passed; not applicable: rebuilt, levels, faults

The clone was made at 9c4a095 at 02:30 UTC. The rebuild of the release
before was started there by hand with the commands that ``flow/base.mk``
now runs (``build/prev/tree`` from ``git archive de7810c``, then that tree's
``make eco-final`` and ``make spare-list`` with ``GIT_DIR`` set). It rebuilt
the 1.1 base from a4bf68f and routed 1.2's change by 05:02. The clone was
then fast-forwarded to the release commit 827d43d, and ``make signoff`` ran
from 05:02. It synthesised the 1.3 RTL as the reference, found the 1.2
stages up to date by their content stamps, checked the 1.2 result's MD5
sums, routed the 1.3 change (05:15), wrote the views and signed off from
05:26. So the base and 1.2 were built from an empty folder in the same
clone, but not inside the ``make signoff`` command itself.

The cause and the change are in ``runs/r23a_metal_eco.rst``.

Identity with 1.2 and the trial
-------------------------------

- The rebuilt 1.1 base's final DEF and netlist are MD5-identical to r22's
  (and so to r20's and r21's).
- The rebuilt 1.2 result's final DEF and netlist are MD5-identical to r22's
  (``prev: 1.2 result DEF 1a9543ce81cfa3f4adedc684ccbcbe2c, netlist
  e4ad363e23f71ac9c95f4f50a41b0aca``), the check that ``make prev`` makes.
- The 1.3 change's final DEF and netlist are MD5-identical to those of
  r23a's try 2.

Lines from the report::

    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed   (4 of 51312 compare points rest on 20000 random cycles, st_held)
    PASS  gatesim      24 of 24 items passed (77 minutes)
    PASS  mutants      2 of 2 items passed   (96.7%, control 85.0%)
    PASS  drc          3 of 3 items passed
    PASS  lvs          12 of 12 items passed
    PASS  record       20 of 20 items passed

Frozen figures and margins
--------------------------

``frozen`` passes against the 1.1 base with 0 changes on each kept item
(base layers, placement, clock tree, ports, pins, pin order, outline). The
margins against r22 come from ``scripts/compare_signoff.py`` over the two
``report.json`` files (``runs/r23_margins.txt``).

.. list-table::
   :header-rows: 1

   * - figure
     - r22 (1.2)
     - r23 (1.3)
   * - setup, func slow / typ / fast (ns)
     - +0.170 / +1.675 / +2.484
     - +0.170 / +1.675 / +2.484
   * - setup, shift slow / typ / fast (ns)
     - +20.505 / +23.900 / +25.793
     - +20.505 / +23.900 / +25.793
   * - hold, func and shift, slow / typ / fast (ns)
     - +0.187 / +0.100 / +0.041
     - +0.187 / +0.100 / +0.041
   * - worst slew, load and fanout, each mode and corner
     - 0.454 ns, 45.86 fF, 7 (slow)
     - unchanged
   * - core_clk insertion and window; clock-pin slew at typical
     - 2.601 / 0.303 ns; 41.499 ps
     - 2.601 / 0.303 ns; 41.480 ps
   * - IR drop VDD / VSS, workload power
     - 0.102% / 0.105%, 125.412 mW
     - unchanged, 125.414 mW
   * - wire length, vias
     - 6,714,891 um, 727,976
     - 6,715,985 um, 728,018
   * - cells added, removed, resized, moved (against 1.1)
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets rerouted (against 1.1)
     - 52
     - 75
   * - mutants, all and control
     - 93.3%, 85.0%
     - 96.7%, 85.0%

Of 82 margins, 22 are worse than in 1.2, none by more than 1 ps. The worst
are recovery in the shift mode at the slow corner (21.527 to 21.526 ns) and
0.3 ps of functional recovery, both from ``core_rst_n`` and the core reset
synchroniser to ``u_res_mgr.timer[171]``'s reset. That path runs through the
core reset tree, one of whose branches (``net18309``) now also resets the
spare flop, so it is the change's cost. Functional setup at the fast corner
lost 0.4 ps on ``maci_valid`` to ``u_link_maci.skid_data[9]`` and output setup
0.3 ps on ``ai_data[1]``, both outside the change. Sign-off counts 75 nets
whose wires differ from 1.1's base, against 52 in 1.2, while the stage
rewired 22, so the router also moved some neighbours' wires. We did not
trace which of them lie beside these two paths. Setup at the slow corner
gained 0.1 ps, and hold, slew, load, fanout and IR drop are unchanged.

The mutant draw follows the RTL, so it changed with the new flag. Four
mutants survive (``u_rst_core.stage_copy`` inverted, the searcher's
``snap_move`` term, the slot timer's fill-count clear in START, and
``u_lane[6].shift_odd_b`` without reset). They are the kinds listed in the
README, and the lane's negate flag is no longer drawn.

Own checks and views
--------------------

On ``build/eco/final`` of r23, on cores 11 to 14 while sign-off ran (05:18 to
06:16 UTC):

.. code-block:: text

    PASS clock_tree core_clk 2.601/0.303, iq_clk 2.316/0.408, apb_clk 2.344/0.182, gates 0.192 ns
    PASS idle_power 13.9% (idle 15.550 mW, workload 112.050 mW, 1557288 ns windows, ...)
    PASS scan_shift 16098 flops on 8 chains, longest 2568, every chain shifted its pattern at 40 ns
    FOUR-STATE PASS
    check_floorplan: all passed
    PASS spares - every check passed
    spares: 29 spares in use: spare_g007_buf_4_0 spare_g010_buf_4_0 spare_g010_dfrbpq_1_0 ...

The idle-power figure comes from the idle case with its new test-mode tail.
The reports are ``runs/r23_clock_tree.txt``, ``runs/r23_idle_power.txt`` and
``runs/r23_spares.csv``, which marks the 29 spares used by 1.2 and 1.3.
``make check-views`` on r23's views (06:16 to 06:18 UTC) passed::

    PASS views abstract: 2941.44 x 2109.24 um, 230 signal pins on the outline, obstructions on Metal1 to Metal5, supply pins on TopMetal1
    PASS views sample iq_clk: ... worst difference 0.013 ns at smp_valid hold, limit 0.651 ns
    PASS views link core_clk: ... worst difference 0.049 ns at path_ready setup, limit 0.163 ns
    PASS views apb apb_clk: ... worst difference 0.036 ns at apb_pwdata[10] hold, limit 0.400 ns

It wrote the 1.2 spare list again with the same content (same SHA-256 as
the stamp of the change's stage). The timing views are written one corner
in a session, as before. The layout picture is ``runs/routed_r23.png``.

What was not run
----------------

``make reach`` was not run, since the clock tree is frozen and the tree
report differs from r22's by 1 ps in one window. The cases of DR56 and
DR60 (``probe_grant_hold_queue_full``, ``probe_header_at_release``) are
outside the sign-off bench and fail on the 1.3 RTL (``make open-cases``).
CI (``.ci/run`` from a bare environment in a clean clone of 827d43d, cores 8
to 14) passed: ``ci: 3 passed, 0 failed``.
