r19: slew and load stage in rounds, ahead of the routed trim
===========================================================

r18 left electrical open on three pins (two slew pins of one net whose
driver, an ``sg13g2_a221oi_1``, has no larger size, and ``wire22145/X`` at
250.7 fF with fill) and the ``core_clk`` window at 0.439 ns against
0.45 ns, because the slew and load stage split a tap net after the routed
trim. r19 changes the back stages only; the RTL (ec80deb), the constraints,
synthesis, placement, the tree and routing are as in r18, and each of those
stages gave r18's figures again (global route -0.269 ns after repair,
routed -0.160 ns).

Changes from r18:

- the slew and load stage (``flow/eco_elec.tcl``) lists every pin over
  225 fF, the SDC's 250 fF less a tenth for the fill that sign-off's
  extraction adds;
- it runs ahead of the routed trim (route, slew and load, trim, ECO), so
  that the trim balances the clock nets it splits;
- antenna diodes of a split net go with the group of their nearest load;
- it runs in rounds, each a session of its own that reads the database of
  the round before, writes its own before extraction, and starts another
  round (at most three) while a pin is still over 225 fF;
- the shift-mode stage (``flow/eco_shift.tcl``) puts an ``sg13g2_buf_4``
  beside a slew driver that has no larger size, in front of all its loads.

Runs that led to r19
--------------------

All at 8 threads, each in a build folder of its own; the stages before the
slew and load stage were the same in all of them (content stamps) and gave
r18's figures.

First pass, a clean checkout of c280008 (r18's flow with the 225 fF list
and the buffer beside a slew driver), CPUs 0 to 7, started 21:04 UTC::

    elec: before   2 slew and 26 load violations (on the trimmed wires); setup -0.200
    eco_elec: 141 pins over 0.225 pF, 141 nets split, 144 buffers, 285 nets routed again
    elec: after    2 slew and 5 load violations; setup -0.260, hold -0.007 fast
    eco: slow setup 0.066, fast hold 0.023

It was stopped in its shift-mode stage, since the five load pins would stay.
Five drivers read 254 to 294 fF after their split. Their nets, read in the
database (``wire29207/X`` at 294 fF, for one): the antenna diode that repair
had put beside the far load stayed on the driver's net, which still had to
reach it (``ANTENNA_308`` at 669 um from the driver, the split buffer at
610 um); on one net (``wire29516/X``) both loads lay over 600 um away and
only one of them moved behind the split.

Trial of the new order: a clean checkout of c280008, started at 21:05 UTC
on CPUs 8 to 14, stopped in its first tree repair stage, pulled to 9e01871
(slew and load stage ahead of the trim, one round) and started again at
21:24 UTC with its tree database kept::

    eco_elec: 144 pins over 0.225 pF, 144 nets split, 150 buffers, among them five clock nets
              (clk_lanes5_tap_net 0.398 pF, clk_lanes3_tap_net 0.350, clk_search4_l3_0_net 0.336,
              clk_lanes6_tap_net 0.310, clk_peak3_l2_4_net 0.249), each in two groups
    elec: after    2 slew and 5 load violations; setup -0.140
    trim: routed core_clk window 0.798 ns (1.907 to 2.705), 150 stages in front of 79 buffers
    trim: trimmed core_clk window 0.367 ns (2.375 to 2.743); setup -0.182
    eco: 20 drivers stepped up; slow setup 0.059, fast hold 0.020
    slew_violators: 2 pins over the slew limit in the functional mode
    eco_shift: slew, driver _171766_ (sg13g2_a221oi_1) has no bigger size, eslew0 in front of its loads
    shift: after   slow hold 0.113, fast hold 0.050

On its final database the own clock check (``make check-clock``) read
``core_clk 2.743/0.367, iq_clk 2.213/0.358, apb_clk 2.418/0.177, gates
0.187 ns``: with the trim after the splits, the window is 0.072 ns
narrower than r18's. The flow's own reading of its shift-mode database on
the functional constraints showed no slew pin (the buffer beside
``_171766_`` cleared both) and the same five load pins as the first pass.

Rounds in one session, a clean checkout of 308555d, CPUs 0 to 7, from
22:52 UTC: round 1 left 2 pins over the SDC's limit and 12 over 225 fF,
round 2 none over 225 fF. The database was written after the round's
extraction, and the trim's router then stopped on it::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2925.6, 301.56) end=(2940.96, 301.98), layer Metal3 on net grant_data[12]
    Error: trim.tcl, 188 DRT-1010

on nets that no stage had touched, port nets among them. Every earlier
stage writes its database before it extracts, and the same router in the
same session had routed round 2 without the error, so each round now runs
in a session of its own and writes its database first (d4220eb).

r19 flow figures
----------------

``make signoff SIGNOFF="signoff run signoff/cedch.toml --record"`` in the
clean checkout of 308555d, with its build folder, pulled to d4220eb and
started again at 23:43 UTC; only ``flow/eco_elec.tcl`` (and the plan text)
differ between the two commits, so the stages up to routing kept their
databases and the slew and load stage and everything after it ran at
d4220eb.

Flow's figures (sign-off's extraction and derates, slow corner for
setup)::

    routed                          setup -0.160  hold +0.029 fast; 2 slew and 29 load violations
    slew and load, round 1          144 nets split, 150 buffers; 2 slew, 2 load; 12 pins over 225 fF; setup -0.125
    slew and load, round 2          12 nets split, 12 buffers; 2 slew, 0 load; 1 pin over 225 fF
    slew and load, round 3          1 net split, 1 buffer; 2 slew, 0 load; 1 pin over 225 fF; setup -0.125, hold +0.032 fast
    trim: routed core_clk window 0.796 ns (1.907 to 2.702), 150 stages in front of 81 buffers, 224 nets routed again
    trim: trimmed core_clk window 0.303 ns (2.439 to 2.742); setup -0.166, hold +0.008 fast
    eco: sizing round 0, 28 drivers stepped up; 37 cells new, resized or moved, 67 nets rerouted
    eco: slow setup 0.063, slow hold 0.106, fast hold 0.023
    slew_violators: 2 pins over the slew limit in the functional mode (_171791_/B 2.012, _171766_/Y 2.011 ns)
    eco_shift: slew, driver _171766_ (sg13g2_a221oi_1) has no bigger size, eslew0 in front of its loads
    eco_shift: 89 cells new, resized or moved, 178 nets rerouted
    shift: before  slow hold -0.011, fast hold -0.029; after slow hold +0.106, fast hold +0.051, setup +20.843

The round-3 pin over 225 fF is under the SDC's limit; round 3 is the last
the stage allows. The flow's own reading of the shift-mode stage's database
(``7_4_shift``) on the functional constraints, before fill: setup
+0.063 ns slow, hold +0.051 ns fast and +0.106 ns slow, no pin over the
slew or load limit; at 225 fF and 1.9 ns the same reading lists
``wire29680/X`` 229.4 fF, ``wire29241/X`` 227.6 fF, ``wire29209/X``
226.8 fF and ``_178354_/Y`` 1.916 ns as the nearest to the limits. On that
reading the electrical row was taken out of ``signoff/pending`` before
sign-off started (c7cc1b0; a row under which nothing fails must go).

The layout of r19 is in ``routed_r19.png``, rendered from the final GDS by
``scripts/layout_picture.py``.

Sign-off of r19
---------------

``signoff run signoff/cedch.toml --record``, run by ``make signoff`` in
r19's checkout (at c7cc1b0, with ``signoff/pending`` empty) on its final
database, from 01:08 to 02:09 UTC; its last line::

    SIGNOFF PASS cedch: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every check passed: lock, design, size, bench, placement, structure, grid,
antenna, crossings, coverage, equiv, parasitics, electrical (19 of 19),
corners, slack (42 of 42), macros, constrained, clocks, exceptions, sdc,
gatesim, routing, mutants, power, ir, rtl, lvs, drc (3,073 s) and goals.
From its report::

    setup/func/slow_1p08V_125C   0.063037 ns, u_dpcch_search.list_energy[0][100] to list_energy[0][125]
    setup/func/typ_1p20V_25C     1.6565 ns;  setup/func/fast_1p32V_m40C 2.4461 ns
    hold/func/slow_1p08V_125C    0.10594 ns; typ 0.079625 ns; fast 0.05102 ns
    setup/shift/slow_1p08V_125C  21.288 ns
    hold/shift/fast_1p32V_m40C   0.030159 ns, scan_in[3] to u_corr_ctrl.word_q[1...]
    slew/func/slow_1p08V_125C    0 pins over; worst u_res_mgr.u_ctx_ram.u_macro/A_DIN[51] 0.5352 ns (at most 0.5952)
    drop/VDD                     0.10017 % (at most 3), 1.2 mV;  drop/VSS 0.075 %
    top/cedch (lvs)              compared 279770 instances, 112072 nets and 232 ports
    deck (drc)                   ran 862 KLayout rules (SRAMs as black boxes, density not checked)

It wrote its 18 figures to ``runs/signoff.csv`` (setup 0.063037 ns, hold
0.030159 ns, cell area 1.94254 mm2, power 122.665 mW, wire length
6.737 m).

Own checks on r19's final database and netlist
----------------------------------------------

``make own-checks`` in r19's checkout, on CPUs 11 to 14 while sign-off ran::

    PASS clock_tree core_clk 2.742/0.304, iq_clk 2.213/0.358, apb_clk 2.418/0.177, gates 0.187 ns
    PASS idle_power 13.3% (idle 14.554 mW, workload 109.221 mW, 1557288 ns windows)
    PASS scan_shift 16098 flops on 8 chains, longest 2568, every chain shifted its pattern at 40 ns
    FOUR-STATE PASS (10066 core cycles)
    check_floorplan: all passed (utilization 54.7%, cells 1942542 um2, macros 1394648 um2)

The clock-tree excerpt is ``runs/r19_clock_tree.txt``.

Still open after r19: placed slack (-0.157 ns against 0 ns) and the corner
keep-outs, not re-sized for the rebuilt tree.

Release run on r19
------------------

``signoff run signoff/cedch.toml --release`` in r19's checkout, 02:18 to
02:49 UTC: ``SIGNOFF PASS cedch: 30 passed; not applicable: frozen,
rebuilt, levels, faults`` (its record check compared the 20 items of
``runs/signoff.csv`` that r19 wrote). ``make check-views`` on r19's views
then passed. CI (``.ci/run`` with an empty HOME, a clone of df928d2, CPUs
8 to 14): ``ci: 3 passed, 0 failed``.
