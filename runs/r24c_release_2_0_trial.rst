r24c: the 2.0 RTL through the whole flow
========================================

r24c runs ``make signoff SIGNOFF="signoff run signoff/cedch.toml --release"``
at 5cae8c4 (the 2.0 RTL with the decoded pool head) in a clean clone whose
build folder began empty, 8 threads on cores 0 to 7, from 09:23 UTC. It is a
trial of 2.0 and not its run of record: the bench at 5cae8c4 lacks
``probe_restart_timeout`` (daea7cb), which a mutant of the manager needed.
The flow reached the final database at 11:41 (DEF MD5 5ad8665f…, netlist
2af30041…), and the sign-off ended at 13:14::

    SIGNOFF PASS cedch: 31 passed; not applicable: rebuilt, levels, faults

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - 1.1 base (rebuilt in r23)
     - r24c
   * - cells after synthesis, without buffers
     - 77,622
     - 78,242
   * - placed worst setup, slow, ideal clocks (bar 0 ns)
     - +0.044 ns
     - +0.070 ns, TNS 0
   * - after the tree and its repair, slow setup and fast hold
     - -0.120 and +0.092 ns
     - -0.151 and +0.084 ns
   * - global route after repair, slow setup and fast hold (bar +0.1 ns)
     - +0.147 and +0.056 ns
     - +0.138 and +0.051 ns, one round, no overflow
   * - detailed route, extracted, slow setup and fast hold
     - +0.249 and +0.038 ns
     - -0.117 and +0.031 ns
   * - slew and load stage
     - 81, 7 and 1 nets split in three rounds
     - 65 then 7 nets split, 0 slew and 0 load pins left, setup +0.024 ns
   * - routed core_clk window, before and after the trim
     - 0.607 and 0.303 ns
     - 0.891 and 0.307 ns, latest sink 2.741 ns
   * - routed ECO
     - no driver stepped up, +0.171 ns
     - 5 drivers stepped up, +0.154 ns on the stage's reading
   * - shift-mode hold ECO
     - 27 cells, shift hold +0.040 ns fast
     - 62 cells, shift hold +0.050 ns fast

Spares were placed again by the rules of 1.1: 88 groups, 1,320 cells with
176 flops, the farthest cell 191 um from its group.

The one routed setup miss before the ECO stages was
``u_peak_search.word[27]`` at -0.117 ns, with the next endpoint at +0.178
ns. The slew and load stage's buffers took it to +0.024 ns, and the routed
ECO's drive sizing to +0.154 ns on the stage's own reading.

Own checks and views
--------------------

Run on r24c's final database and netlist with ``make own-checks`` and
``make check-views`` (cores 8 to 14), beside the sign-off:

- clock tree: core_clk insertion 2.739 ns and window 0.306 ns over all
  15,666 sinks (flops, spare flops and SRAM clock pins), iq_clk 2.200 and
  0.294 ns, apb_clk 2.364 and 0.220 ns, region gates 0.189 ns at most
  (``runs/r24c_clock_tree.txt``);
- idle power 13.8% of the workload (15.545 against 112.678 mW,
  ``runs/r24c_idle_power.txt``);
- scan shift: 16,168 flops on 8 chains, longest 2,580, every chain shifted;
  the 176 spare flops are outside them;
- four-state reset: pass; floorplan and scan rules: pass (utilization
  55.3%);
- spare list: 88 groups, 1,320 spares and 352 tie cells, none in use,
  farthest cell 194 um (``runs/r24c_spares.csv``);
- views: ``make check-views`` passes, the worst difference from flat timing
  being 0.051 ns at ``path_ready`` setup against a limit of 0.163 ns. The
  LEF abstract is byte-identical to r23's (MD5 dffabbb6…).

Sign-off
--------

Every check passed under the release bars: ``frozen`` 4 of 4 against
release 1.3's pins and outline (ports, pins, pin order and outline with no
change), ``equiv`` 6 of 6 against the flow's synthesis of the 2.0 RTL,
``rtl`` 6 of 6, gate simulation 24 of 24 (85 minutes), mutants 93.3% and
80.0% (survivors 10, 25, 100, 104, 108, 110; survivor 100 is the restart
term that ``probe_restart_timeout`` catches after 5cae8c4), drc, lvs, ir,
power 125.99 mW and ``record`` 20 of 20.

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup (ns)
     - hold (ns)
   * - func slow
     - +0.096 (``path_ready`` to ``u_link_path.out_data[2]``)
     - +0.140
   * - func typical
     - +1.513
     - +0.098
   * - func fast
     - +2.339
     - +0.050
   * - shift slow
     - +20.912
     - +0.140
   * - shift typical
     - +24.162
     - +0.097
   * - shift fast
     - +25.898
     - +0.050

Margins against 1.3
-------------------

``scripts/compare_signoff.py`` compares r24c with r23 item by item
(``runs/r24c_margins.txt``): 123 items read worse. Those worse by more than
20 ps, with what we read of their cause:

- functional setup at slow, +0.170 to +0.096 ns: the worst path is now the
  input ``path_ready`` through the path link's logic to its output register
  (DR64), in a new placement of the link logic; typical and fast setup move
  by 0.15 ns on other paths of the new placement, not traced one by one;
- recovery at slow, +1.466 to +1.030 ns (shift +1.526 to +1.124): the core
  reset tree from ``u_rst_core.stage[17]`` to a lane's flops, built again
  with the new placement;
- hold at slow, +0.187 to +0.140 ns, and output hold by 21 ps: bank write
  data into the SRAM pins of lane 7 and the output ports, with the new tree;
  hold at fast, the binding corner, improved from +0.041 to +0.050 ns;
- pulse width by 45 ps and shift output setup by 60 to 140 ps: the new
  tree's insertion (core_clk 2.739 ns against 2.601 ns) and port paths;
- core_clk port skew at slow, 62 to 110 ps (limit held by sign-off) and
  apb_clk shift skew by 23 ps: the new tree;
- slew at slow, 0.454 to 1.956 ns on ``_225688_/A``, within the SDC's
  2.0 ns but with only 44 ps left; the slew and load stage judges pins
  against the SDC's limit, so it left this one. The driver was not traced.

Removal and shift setup improved. Every figure recorded by ``record``
stays within 2% of ``runs/signoff.csv``.
