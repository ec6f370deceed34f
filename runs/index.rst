Runs of cedch
=============

Each row is one run of the flow on the full design. Timing is at the slow
corner (1.08 V, 125 C) with 5% derates and the specification's uncertainty.
Placement rows use ideal clocks and placement parasitics, and routed rows are
the sign-off's figures from its own extraction at the worst corner. Area is
the standard cell area without fill, and the SRAMs add 1.395 mm2 to every
row.

The RTL was frozen at ec80deb, the RTL of r07 to r11, up to release 1.1.
A later RTL change needs a reason from a report, a review finding or a
failing test, and its run record names it. Release 1.2 changes the searcher
and the slot timer (b2b6e13) for failing bench cases, and makes that change
in metal on the 1.1 base. Release 1.3 changes the resource manager and the
searcher (ef7ee76) for a failing bench case, and makes that change in metal
on the 1.2 result. From r10 on, synthesis maps register arrays to flops
first, and every timing figure of the flow uses sign-off's wire figures.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cell area (mm2)
     - record
   * - r01
     - dac568e
     - detailed placement, no timing repair
     - -9.315
     - -17,240
     - not run
     - not run
     - not run
     - not recorded
     - r01_first_placement.rst
   * - r02
     - dac568e
     - detailed placement with setup repair
     - -0.611
     - -3.611
     - not run
     - not run
     - not run
     - 1.70
     - r02_setup_repair.rst
   * - r03
     - b49b7cb
     - detailed placement with setup repair
     - -1.452
     - -74.889
     - not run
     - not run
     - not run
     - 1.75
     - r03_reader_path.rst
   * - r04
     - 5bff970
     - detailed placement with setup repair
     - -0.337
     - -0.337
     - not run
     - not run
     - not run
     - 1.75
     - r07_placement_in_budget.rst
   * - r05
     - 5bff970 + reset copy kept
     - detailed placement with setup repair
     - -0.286
     - -0.610
     - not run
     - not run
     - not run
     - 1.75
     - r07_placement_in_budget.rst
   * - r07
     - ec80deb
     - detailed placement with setup repair
     - -0.394
     - -0.504
     - not run
     - not run
     - not run
     - 1.75
     - r07_placement_in_budget.rst
   * - r08
     - ec80deb
     - routed GDS, full sign-off, no routed ECO
     - -1.954
     - -201.4
     - -1.019
     - 0
     - clean
     - 1.92
     - r08_tree_to_gds.rst
   * - r09
     - ec80deb
     - routed GDS, full sign-off, no routed ECO
     - -2.315
     - -227.3
     - -0.466 (shift mode -1.368)
     - 0
     - clean
     - 1.94
     - r09_tree_estimate.rst
   * - r10
     - ec80deb
     - global route, stopped at its setup floor
     - -0.303 (global route)
     - not recorded
     - not recorded
     - 0
     - not run
     - not recorded
     - r10_structured_tree.rst
   * - r11
     - ec80deb
     - routed GDS, routed ECO, partial sign-off
     - 0.005 (flow, sign-off's extraction)
     - 0.000
     - 0.005 (shift mode -0.193 at sign-off)
     - 0
     - not run
     - 1.90
     - r11_routed_tree.rst
   * - r12
     - ec80deb
     - ``make signoff`` from an empty build folder (commit b4cb382)
     - -0.102
     - -0.102
     - 0.018 (shift mode, fast)
     - 0
     - clean
     - 1.92
     - r12_clean_signoff.rst
   * - r13
     - ec80deb
     - global route, stopped by EST-0104 in repair
     - -0.980 (global route, before repair)
     - not recorded
     - -0.086 (fast, before repair)
     - 0
     - not run
     - not recorded
     - r13_global_route_trim.rst
   * - r14
     - ec80deb
     - routed GDS with routed trim and drive-sizing ECO, sign-off in the project's build folder (flow of 60d6121, see the record)
     - 0.075
     - 0.000
     - 0.044 (fast, both modes)
     - 0
     - not ended when recorded
     - 1.93
     - r14_routed_trim.rst
   * - r15
     - ec80deb
     - global route, stopped at the -0.4 ns floor (level 4 as sg13g2_buf_8)
     - -0.472 (global route, after repair)
     - not recorded
     - 0.054 (fast)
     - 0
     - not run
     - not recorded
     - r14_routed_trim.rst
   * - r16
     - ec80deb
     - global route, stopped at the -0.4 ns floor (SRAM crossings weighted in the tree's load estimate)
     - -0.463 (global route, after repair)
     - not recorded
     - 0.046 (fast)
     - 0
     - not run
     - not recorded
     - r14_routed_trim.rst
   * - r17
     - ec80deb
     - ``make signoff`` from an empty build folder (ce05a94, moved to bb9198c before the ECO); drc not ended when recorded
     - 0.075
     - 0.000
     - 0.044 (fast, both modes)
     - 0
     - not ended when recorded
     - 1.93
     - r14_routed_trim.rst
   * - r18
     - ec80deb
     - ``make signoff`` from an empty build folder (e8f46ad, its slew and load stage and later stages at 7e748ef and 1728bfc); fitted layer capacitances, slew and load stage
     - 0.061
     - 0.000
     - 0.050 (fast, shift mode; 0.051 functional)
     - 0
     - see r18_fitted_caps.rst
     - not recorded
     - r18_fitted_caps.rst
   * - r19
     - ec80deb
     - ``make signoff --record`` from an empty build folder (started at c280008; slew and load stage and later at d4220eb); slew and load stage in rounds ahead of the trim; SIGNOFF PASS
     - 0.063
     - 0.000
     - 0.030 (fast, shift mode; 0.051 functional)
     - 0
     - clean
     - 1.94
     - r19_elec_rounds.rst
   * - r20a
     - ec80deb
     - global route, trial in a build folder of its own; corner keep-outs re-sized to the measured clock reach, spare groups, fuller setup repair at placement and global route (placed WNS +0.049)
     - 0.012
     - 0.000
     - 0.025 (fast)
     - 0
     - not run
     - 1.77 (placed)
     - r20a_keepouts_spares.rst
   * - r20
     - ec80deb
     - ``make signoff --record`` from an empty build folder (started at 11b04ea; final stage, views and sign-off at 31ea557); keep-outs re-sized, spare cells, split-net repair in the final stage; SIGNOFF PASS
     - 0.171
     - 0.000
     - 0.041
     - 0
     - clean
     - 1.96
     - r20_spares_keepouts.rst
   * - r21
     - ec80deb
     - ``make signoff`` with ``--release`` from a clean clone of a4bf68f; final database identical to r20's; check-views and reach; SIGNOFF PASS (30 checks)
     - 0.171
     - 0.000
     - 0.041
     - 0
     - clean
     - 1.96
     - r21_release_bars.rst
   * - r22a
     - b2b6e13
     - metal-only change on r20's final database (21 spares, 44 nets rerouted) and a trial sign-off; equiv fails on merged registers, every other check run passes
     - 0.170
     - 0.000
     - 0.041
     - 0
     - clean
     - 1.96
     - r22a_metal_eco.rst
   * - r22
     - 3cd76cc
     - ``make signoff`` with ``--release`` from a clean clone of de7810c: 1.1 base rebuilt (identical to r20), metal-only change on 21 spares (identical to r22a), frozen base; check-views and own checks pass; SIGNOFF PASS (31 checks)
     - 0.170
     - 0.000
     - 0.041
     - 0
     - clean
     - 1.96
     - r22_release_1_2.rst
   * - r23a
     - ef7ee76
     - metal-only change of 1.3 on r22's final database (8 spares, 22 nets rerouted), two tries, and the logic and frozen checks of sign-off on each; all pass
     - 0.170 (stage)
     - not read
     - 0.187 (slow, stage)
     - 0
     - router clean, deck not run
     - 1.96
     - r23a_metal_eco.rst
   * - r23
     - ef7ee76
     - ``make signoff`` with ``--release`` at 827d43d in a clean clone: 1.1 base and 1.2 result rebuilt (identical to r22), metal-only change on 8 more spares (identical to r23a), frozen against 1.1; check-views and own checks pass; SIGNOFF PASS (31 checks)
     - 0.170
     - 0.000
     - 0.041
     - 0
     - clean
     - 1.96
     - r23_release_1_3.rst
   * - r24a
     - ef7ee76
     - the 2.0 flow from synthesis to global route on the 1.x floorplan; placed +0.055 ns, global route -0.006 ns after one repair round and +0.161 ns after a second
     - 0.161 (global route)
     - not read
     - 0.051 (fast, global route)
     - 0
     - not run
     - not read
     - r24a_global_route.rst
   * - r24
     - b2de847
     - the 2.0 RTL to placement, stopped in the tree stage: placed -0.284 ns on the pool head's guard check
     - -0.284 (placed)
     - -0.343
     - not run
     - not run
     - not run
     - not read
     - r24_placement.rst
   * - r24b
     - b2de847
     - r24 with a footprint-free last repair pass at placement: placed -0.013 ns, stopped in the tree repair
     - -0.013 (placed)
     - -0.027
     - not run
     - not run
     - not run
     - not read
     - r24_placement.rst
   * - r24c
     - 5cae8c4
     - ``make signoff`` with ``--release`` at 5cae8c4 in a clean clone, the 2.0 RTL through the whole flow: placed +0.070 ns, global route +0.138 ns, frozen against 1.3's pins and outline; check-views and own checks pass; SIGNOFF PASS (31 checks); a trial, since the bench then lacked probe_restart_timeout
     - 0.096
     - 0.000
     - 0.050
     - 0
     - clean
     - 1.98
     - r24c_release_2_0_trial.rst
   * - r25
     - 5cae8c4
     - run of record of release 2.0: ``make signoff`` with ``--release`` at e612c10 in a clean clone, result byte-identical to r24c's; the first sign-off failed rtl (1,826 registers unmatched after a second reading of the RTL), the same command again on the same build: SIGNOFF PASS (31 checks); check-views and own checks pass
     - 0.096
     - 0.000
     - 0.050
     - 0
     - clean
     - 1.98
     - r25_release_2_0.rst
   * - r26
     - c1b9dce
     - global route of the 2.1 RTL, stopped at the +0.1 ns floor; placed -0.242 ns (TNS -0.480), the tree -0.067 ns; grant queue writes worst after the tree
     - -0.122
     - not recorded
     - 0.053
     - 0
     - not run
     - 2.03
     - r26_global_route_miss.rst
   * - r27
     - 2c4b27b
     - routed layout of the 2.1 RTL: global route +0.063 ns under the +0.1 ns floor, then routed with the floor at 0 ns (b50c793); routed utilization 56.6%, over the floorplan check's 56%; slew and load stage clean at +0.155 ns, stopped in the clock trim; resumed at 4efc798 and lost with its build folder in the trim
     - 0.156
     - 0.000
     - -0.000
     - 0
     - not run
     - 2.06
     - r27_release_2_1_layout.rst
   * - r28
     - 4efc798
     - run of record of release 2.1: ``make signoff`` in a clean clone with an empty build folder, every stage as r27; record renewed in a run of its own; release sign-off at 97a1e26 after the crossing entry (097d0af) and the bench's power-up window (97a1e26): SIGNOFF PASS (31 checks); own checks fail on utilization, 56.7% over 56%, and on idle power, whose netlist bench could not be built with the block traced
     - 0.272
     - 0.000
     - 0.001
     - 0
     - clean
     - 2.06
     - r28_release_2_1.rst
   * - r29
     - 167c6de
     - run of record of release 2.1, second layout: grant queue of resources with the E-RNTI read back from the context RAM, identity bit for DR92; flow scripts of 79ca2bc (series buffers removed after the tree, global route's second round only below 0 ns); record renewed in a run of its own; release sign-off at 00335b6 failed crossings alone, passed at b3eafb0 after the crossing entries; utilization 55.7%
     - 0.059
     - 0.000
     - 0.037
     - 0
     - clean
     - 2.00
     - r29_release_2_1.rst
   * - r30
     - e5300ba
     - run of record of release 2.2: two-bit set identity, staged set kept through an APB reset, unflagged first mark of a timebase started on the defaults (DR95 to DR97); flow scripts of 79ca2bc, one make final views from synthesis; record renewed in a run of its own; release sign-off and the seven own checks in one make signoff at 0d96f5d; utilization 55.9%
     - 0.064
     - 0.000
     - 0.046
     - 0
     - clean
     - 2.01
     - r30_release_2_2.rst
