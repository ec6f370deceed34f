r14: cap-bounded tree, routed trim, ECO by drive sizing
=======================================================

r14 ran ``make route`` and then the new back stages in the project's build
folder, from synthesis, at 8 threads, with the flow of ce05a94 (except
that its tree and trim stages still counted antenna diodes as tree sinks,
which ce05a94 stopped; the figures below are corrected for the one diode
that this touched): r12's
placement (the same RTL and placement scripts give the same placed
database, -0.157 ns, TNS -0.311 ns), and changes after it that answer
r12's open items:

- the tree cuts a group while its spanning-tree estimate would load its
  buffer beyond 190 fF at the slow corner, level 3 takes ``sg13g2_buf_8``,
  and each tree buffer goes to the nearest free row point before the next
  level is grouped;
- repair at global route keeps loads 25% and slews 15% under the SDC's
  limits;
- a new stage after detailed routing (``flow/trim.tcl``) trims the tree on
  the extracted wires;
- a new stage after the ECO (``flow/eco_shift.tcl``) repairs shift-mode hold
  on the extracted wires where it is below 0.02 ns.

The ECO was run three ways on r14's trimmed database (``7_2_trim.odb``),
each in a build folder of its own: (a) with r12's slew and load repair, (b)
with sizing and pin swaps by ``repair_timing`` alone, and (c) with the drive
sizing now in ``flow/eco.tcl`` (3509ee9) ahead of (b).

Tree and trim
-------------

Flow's own figures at the slow corner, flop and SRAM clock pins of
``core_clk``::

    tree stage, placement wires     1.594 to 1.774 ns   window 0.180
    global route, after repair      2.036 to 2.891 ns   window 0.855 (clk_search4_tap spread 0.470)
    routed, extracted               1.913 to 2.735 ns   window 0.822
    trimmed, extracted              2.40  to 2.751 ns   window about 0.35

The trim stage read one ``sg13g2_buf_4`` stage at 0.147 ns, placed 168
stages in front of 86 tap and subtree buffers and routed 242 nets again,
with one antenna diode added in its repair round. Its own report counted
that diode (``ANTENNA_402``, at 1.966 ns) as a sink and so gave the window
as 0.785 ns; a histogram of the clock pins put every flop and SRAM clock
pin between 2.40 and 2.751 ns. Diodes no longer count as tree sinks
(ce05a94).

The own clock check (``make check-clock``, sign-off's extraction) on the
final database of ECO (a), whose tree is the trimmed one with the ECO's
cells::

    core_clk  all  15424  2.433  2.751  window 0.318   PASS (limit 0.45)
    iq_clk    all    165  1.857  2.216  window 0.359   PASS
    apb_clk   all    528  2.218  2.394  window 0.176   PASS
    gates 0.185 to 0.186 ns, clock-pin slew at most 48 ps at typical

This is the fourth attempt at the window (r10, r11, r13 missed it), and the
first that meets it: the spread lay inside the taps, which neither
placement nor global-route estimates show, and the trim works where it
lies, on the routed wires.

Routed timing and load
----------------------

Flow's figures on the extracted wires (sign-off's extraction and derates)::

    global route   setup -0.248  hold +0.052 fast; 12 load violations on global-route wires
    routed         setup -0.515  hold -0.000 fast; 213 load and 57 slew violations
    trimmed        setup -0.566  hold -0.003 fast

The routed loads read well above what global route estimated. On five
clock nets the extracted load at the slow corner was 1.0 to 1.65 times the
global-route figure (``clk_lanes3_tap_net`` 0.39 against 0.24 pF,
``clk_lanes5_tap_net`` 0.38 against 0.30, ``clk_search4_l3_0_net`` 0.34
against 0.27, ``clk_peak3_l2_4_net`` 0.31 against 0.26,
``clk_lanes6_tap_net`` 0.29 against 0.29), so repair at global route, even
with a quarter of margin, leaves loads over the limit once routed. The
layer capacitances that the flow's estimates use lie below the extractor's
figures for these wires; calibrating them against extraction is the next
step for the load limit and for the setup lost between global route and
routing.

ECO variants
------------

.. list-table::
   :header-rows: 1

   * - ECO
     - what it changed
     - setup after rerouting (ns)
     - hold, fast (ns)
   * - (a) r12's ECO: slew and load repair, then sizing
     - 498 pins within 15% of the load limit found, 88 buffers inserted,
       31 resized; 132 cells, 309 nets rerouted
     - -0.761
     - +0.021
   * - (b) sizing and pin swaps by ``repair_timing``
     - 4 resized, 2 swapped, 13 hold buffers; 17 cells, 42 nets rerouted
     - -0.037
     - +0.021
   * - (c) drive sizing on critical paths, then (b)
     - 35 drivers stepped up (in the session -0.566 to +0.076 ns), 13 hold
       buffers; 48 cells, 79 nets rerouted
     - +0.075
     - +0.021

In (a) some of the new buffers were ``sg13g2_buf_1`` on routed wires of
275 fF (``wire29390``, 1.27 ns on the worst path): their nets carry no
parasitics in the ECO session, so the resizer took them as free. The worst
path of the trimmed database ran from ``u_peak_search.lane_3[2]`` through a
chain of ``sg13g2_buf_1`` fanout buffers from repair at global route, the
first driving 157 fF at 0.99 ns of slew; sizing that one buffer to
``sg13g2_buf_4`` by hand moved the path from -0.566 to +0.040 ns. (c)
generalises that: every driver over 50 fF on a path within 0.05 ns of
failing steps up in drive, and the paths are read again after each round.

Shift-mode hold after the ECO: after (a), shift-mode hold read -0.047 ns
at the fast corner (-0.017 slow) and the new stage repaired it (84 cells,
168 nets rerouted); after (c) it read the same and the stage repaired it
to +0.044 ns fast and +0.097 ns slow (82 cells, 164 nets rerouted). The functional ECO's trims and hold buffers move
``core_clk`` against ``iq_clk``, which is why this stage exists.

Other variants, stopped at global route
---------------------------------------

Two tree variants ran beside r14 from the same placement, each in a build
folder of its own, and stopped at the global-route floor (-0.4 ns), so
neither was routed and neither is in the repository:

- r15, level 4 as ``sg13g2_buf_8`` too (halving the tap nets' pin load):
  setup -0.472 ns after repair, core_clk 1.908 to 3.222 ns at global route;
  the weaker level-4 buffers over long nets made the latest sinks later.
- r16, spanning-tree edges across an SRAM weighted 2.5 times in the load
  estimate: setup -0.463 ns, core_clk 1.919 to 3.076 ns; more, smaller
  groups lengthened the latest paths.

Sign-off of ECO (c)
-------------------

``signoff run signoff/cedch.toml`` on r14's final database with ECO (c),
in a checkout of 60d6121 whose build folder held r14's synthesis
netlist and final database. When this record was written every check had
ended but drc and the goals:

- passed: lock, design, size, bench, placement, structure, grid, antenna,
  coverage, equiv, crossings, parasitics, corners, macros, gatesim,
  constrained, clocks, exceptions, sdc, mutants, power, routing, ir, lvs,
  rtl;
- slack: every timing item met (setup +0.075 ns slow, +1.615 typical,
  +2.419 fast; hold +0.097 slow, +0.066 typical, +0.044 fast; shift-mode
  setup +21.2 ns and hold +0.044 ns fast); its one failing item was the
  pending row for slack, which is now removed;
- electrical open: 208 pins over 250 fF at the slow corner (90 typical, 22
  fast; worst ``wire29052/X`` 404.8 fF) and 50 over 2.0 ns of slew at the
  slow corner (worst ``_223482_/Y`` 3.411 ns).

Own checks on the same database and netlist: clock tree PASS
(``runs/r14_clock_tree.txt``, core_clk 2.751/0.326 ns), idle power PASS
13.4% (idle 14.544 mW, workload 108.914 mW), scan shift PASS (16,098 flops
on 8 chains), four-state PASS, floorplan and scan rules PASS (utilization
54.5%, cells 1,929,990 um2).

r14's sign-off was stopped during drc so that it would not run beside
r17's (two sign-offs at once ran out of memory on r12).

r17
---

r17 is ``make signoff`` with ``--record`` from a clean checkout into an
empty build folder, at 8 threads on CPUs 8 to 14, started at 07:55 UTC at
ce05a94. The checkout moved to 60d6121 and then bb9198c while detailed
routing ran, before its ECO stage started (eco.tcl and signoff/pending
changed; no earlier stage's input did). Its synthesis netlist equalled
r14's byte for byte, and its global-route (-0.248 ns), routed (-0.515 ns),
trim (168 stages, 242 nets) and ECO (+0.075 ns setup, +0.021 ns hold fast)
figures equalled r14's line for line. Its sign-off, as far as it had run
at 12:50 UTC: passed lock, design, size, bench, placement, structure,
antenna, grid, coverage, crossings, equiv, parasitics, corners, slack (42
of 42 items), macros, gatesim, constrained, clocks, exceptions, sdc, power,
mutants, routing, ir, lvs and rtl; electrical open with r14's figures
(208 load and 50 slew pins at the slow corner); drc still running.
