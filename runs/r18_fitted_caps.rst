r18: layer capacitances fitted to extraction, slew and load on the routed wires
===============================================================================

r14 met slack at sign-off but left electrical open: 208 pins over the
SDC's 250 fF load limit and 50 over its 2.0 ns slew limit at the slow
corner, most of them ``wireNNNNN`` long-wire buffers from repair at global
route. r18 answers that at its cause, and with a routed stage for what
remains:

- the wire estimates' layer capacitances (``flow/corners.tcl``) are fitted
  to the extraction of r14's final database;
- a new stage after the routed trim (``flow/eco_elec.tcl``, database
  ``7_2_elec.odb``) splits the nets that are still over the load limit on
  the extracted wires, along their routed path, and the setup ECO reads
  that stage's extraction;
- the global-route floor for detailed routing is -0.6 ns (it was -0.4 ns,
  set before the routed ECO could close -0.515 ns on r14).

r18 is ``make signoff`` with ``--record`` from a clean checkout into an
empty build folder, at 8 threads on CPUs 0 to 7, started at 14:03 UTC at
e8f46ad. Its first slew and load stage, with that commit's
``repair_design`` version of the stage, was stopped at 16:44 UTC once the
same version had been seen to fail on r14's database (below); ``make
signoff`` was then started again in the same checkout and build folder at
7e748ef, where only ``flow/eco_elec.tcl`` differs, so every earlier stage
kept its database (the stages' input stamps hash content).

Fitted layer capacitances
-------------------------

``scripts/wire_lengths.py`` (in OpenROAD's Python) wrote the routed length
per layer of every net of r14's final database, and
``scripts/fit_layer_cap.py`` fitted the extracted totals of its nominal
SPEF to them by least squares::

    fit_layer_cap: 40672 signal nets over 20 um, residual 17.7% rms
    fit_layer_cap: Metal2 1.421e-04 pF/um (platform 1.691e-04, x0.84)
    fit_layer_cap: Metal3 1.546e-04 pF/um (platform 1.828e-04, x0.85)
    fit_layer_cap: Metal4 1.564e-04 pF/um (platform 1.665e-04, x0.94)
    fit_layer_cap: Metal5 1.764e-04 pF/um (platform 8.574e-05, x2.06)
    fit_layer_cap: extracted / platform estimate: median 0.87, nets over 150 fF median 1.46 (808 nets)
    fit_layer_cap: extracted / fitted estimate: median 1.01, nets over 150 fF median 1.10 (808 nets)

Fitted on nets over 200 um or over 500 um alone, the figures move by at
most 1.2% (Metal5 1.767e-4 and 1.785e-4). The long nets run on Metal5,
whose platform figure is half the extracted one, so repair at global route
saw them at about two thirds of their load.

Slew and load stage: three versions on r14's trimmed database
-------------------------------------------------------------

Each ran in a build folder of its own on r14's ``7_2_trim.odb`` at 7
threads (not the pinned 8, so these figures are for comparison only).
Before: 209 load and 57 slew violations, setup -0.566 ns, hold -0.003 ns
fast.

.. list-table::
   :header-rows: 1

   * - version
     - what it changed
     - after rerouting and extraction
   * - ``repair_design -cap_margin 25 -slew_margin 20`` on the extracted
       wires (e8f46ad)
     - 475 cells new, resized or moved, 1,057 nets routed again
     - 147 load and 11 slew violations; setup -1.437 ns
   * - each net over the limit split by one ``sg13g2_buf_4`` halfway (by
       Manhattan distance) between the driver and its farther loads
     - 210 buffers on 209 nets, 5 drivers stepped up; 436 nets routed again
     - 65 load and 14 slew violations; setup -0.109 ns, hold -0.029 ns slow
   * - the same, with a chain of ``sg13g2_buf_4``, one per 0.16 pF of
       extracted load, spread along the routed path (7e748ef)
     - run in r18 itself, not on r14's database
     - see below

The resizer plans its buffers on the pins' Steiner tree; the second
version showed why halfway by distance is not enough either: ``esplit75``
sat halfway between its driver at (673, 1346) and its load at (1506, 1656),
but the routed wire behind it ran west to x = 654 and back east round the
banks, 1,605 um over 672 um of distance, and still read 0.359 pF. The
third version walks the routed wire from the driver to the farthest load
and places the buffers at equal fractions of its length, moved along it
off the SRAMs.

r18 flow figures
----------------

Flow's figures (sign-off's extraction and derates, slow corner for setup)::

    global route, before repair   setup -2.007
    global route, after repair    setup -0.269  hold +0.050 fast; 0 slew, 11 load violations on global-route wires
    routed                        setup -0.160  hold +0.029 fast   (r14: -0.515)
    trimmed                       setup -0.200  hold +0.009 fast; core_clk 2.369 to 2.737 ns, window 0.368
    slew and load stage, before   2 slew and 26 load violations on the extracted wires (r14: 57 and 209)

With the fitted capacitances repair at global route sees the long nets at
their load: the routed database lost 0.109 ns of setup against global
route, where r14 lost 0.267 ns, and the extracted wires left 26 pins over
the load limit where r14 left 209.

The slew and load stage on r18's trimmed database (7e748ef)::

    elec: before   2 slew and 26 load violations; setup -0.200, hold +0.009 fast
    eco_elec: 26 nets split, 28 buffers (25 nets behind one sg13g2_buf_4,
              net29138 at 0.336 pF behind two, clk_lanes5_tap_net at
              0.278 pF in two groups behind an sg13g2_buf_16 each)
    eco_elec: 28 cells new, resized or moved, 54 nets routed again; antenna 8, 1, 0 nets over three rounds
    elec: after    2 slew and 0 load violations; setup -0.221, hold +0.014 slow, -0.006 fast

The two slew pins are one net: ``_171766_/Y`` (``sg13g2_a221oi_1``)
driving ``_171791_/B`` and the first buffer of its split, 2.03 ns against
2.0 ns. The stage steps up slew drivers only where the net is not split,
and this one was split.

Setup ECO (drive sizing, then ``repair_timing``)::

    eco: sizing round 0, 21 drivers stepped up, worst setup 0.061 ns
    eco: 32 cells new, resized or moved, 56 nets rerouted
    eco: slow setup 0.061  slow hold 0.023  fast hold 0.020

Shift-mode stage (1728bfc, which also steps up the drivers of pins over
the slew limit in the functional mode)::

    shift: before  slow hold -0.011, fast hold -0.029
    slew_violators: 2 pins over the slew limit in the functional mode
    eco_shift: slew, driver _171766_ (sg13g2_a221oi_1) has no bigger size
    eco_shift: 184 cells new, resized or moved, 341 nets rerouted
    shift: after   slow hold +0.134, fast hold +0.050, setup +20.990

The kit has no larger ``sg13g2_a221oi``, so the slew pin stays; a buffer
beside the driver, in front of the whole net, is what would clear it, and
no stage of r18 places one.

The flow's own reading of r18's database after the shift-mode stage
(before fill, functional constraints, its own extraction): setup +0.061 ns
slow, hold +0.051 ns fast and +0.134 ns slow, no pin over the load limit,
and the two slew pins above.

r17's sign-off, the clean run of r14's flow, ended with the session before
its DRC had ended, so r17 has no verdict; its build folder is gone.

Own checks on r18's final database and netlist
----------------------------------------------

Clock tree (``make own-checks`` in r18's checkout, ``runs/r18_clock_tree.txt``)::

    PASS clock_tree core_clk 2.813/0.439, iq_clk 2.223/0.367, apb_clk 2.418/0.178, gates 0.187 ns

The window is 0.071 ns wider than at the trim stage (0.368 ns), because
the slew and load stage put ``clk_lanes5_tap_net``'s loads behind two
``sg13g2_buf_16`` after the trim: the lanes region's latest sink moved from
2.737 to 2.813 ns. It passes by 0.011 ns.

The other own checks (same run of ``make own-checks``)::

    PASS idle_power 13.3% (idle 14.555 mW, workload 109.066 mW, 1557288 ns windows)
    PASS scan_shift 16098 flops on 8 chains, longest 2568, every chain shifted its pattern at 40 ns
    FOUR-STATE PASS (10066 core cycles)
    check_floorplan: all passed (utilization 54.7%, cells 1940318 um2, macros 1394648 um2)

Changes after r18, in trial runs only
-------------------------------------

Two changes answer what r18's sign-off left. Each was started once, by
itself, on r18's own databases in a build folder of its own at 4 threads,
and each was stopped during its antenna rounds, before its database and
extraction were written, to leave the cores to r18's DRC; neither is in a
full run or a sign-off, and what they do to slack, load and slew after
routing is not known:

- the slew and load stage lists every pin over 225 fF (the timer's load
  limit set there for the list alone), not only those over the SDC's
  250 fF: on r18's trimmed database it split 141 nets with 144 buffers
  and routed 285 nets again (39 antenna nets in its first round);
- the shift-mode stage puts an ``sg13g2_buf_4`` beside a slew driver that
  has no larger size, in front of all its loads: on r18's ECO database it
  placed ``eslew0`` in front of ``_171766_``'s loads and routed 206 nets
  again with its hold repair.

Sign-off of r18
---------------

``signoff run signoff/cedch.toml --record``, run by ``make signoff`` in
r18's checkout on its final database. Its pending row for electrical still
held r14's text, as committed when the run started. When this record was
written every check had ended but drc and the goals:

- passed: lock, design, size, bench, placement, structure, antenna, grid,
  coverage, equiv, parasitics, slack (42 of 42 items), corners, crossings,
  macros, constrained, clocks, exceptions, sdc, gatesim, routing, mutants,
  power, ir, lvs, rtl;
- slack: setup +0.061 ns slow, +1.654 typical, +2.445 fast; hold +0.134
  slow, +0.094 typical, +0.051 fast; shift mode setup +21.007 ns and hold
  +0.050 ns fast;
- electrical open, 15 of 19 items::

    fail slew/func/slow_1p08V_125C: 2 pins over; worst _171791_/B 2.033 ns (at most 2), _171766_/Y 2.032 ns (at most 2)
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst wire22145/X 250.7 fF (at most 250)
    fail slew/shift/slow_1p08V_125C: the same two pins
    fail capacitance/shift/slow_1p08V_125C: the same pin

The flow's reading of slack agrees with sign-off's: +0.061 ns setup and
+0.051 ns hold on both.
