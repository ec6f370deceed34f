r20: release 1.1, re-sized keep-outs and spare cells
====================================================

r20 is ``make signoff SIGNOFF="signoff run signoff/cedch.toml --record"``
in a clean checkout into an empty build folder, on 8 threads (cores 0 to
7). It started at 11b04ea at 08:15 UTC and was restarted in the same
checkout twice. At de00e02 (08:25), which changed no stage input, the
stages up to the tree kept their content-stamped databases. At 31ea557
(11:24) every stage up to the shift-mode ECO kept its database, and the
final stage, the views and sign-off ran. The run ended at 12:47 UTC with
``SIGNOFF PASS cedch: 29 passed; not applicable: frozen, rebuilt, levels,
faults, record`` and ``signoff/pending`` empty.

Flow figures (sign-off's wire figures, slow corner for setup)::

    synth: 77622 cells and 10 macros without buffers
    spares: 88 groups (88 on the 11x8 grid, 0 for coverage), farthest cell 193 um from its group
    spares: 1319 cells, 176 flops, 352 tie cells, 23910 um2, 1.42% of the standard-cell area
    worst slack max 0.044                      (placed, ideal clocks)
    trunk: clk_search7_tap 4 repeaters over 2739 um
    groute: worst setup 0.147 ns before detailed routing   (hold +0.056 fast)
    route: slow setup 0.249                    (hold +0.038 fast)
    eco_elec: round 1: 81 nets split; round 2: 7; round 3: 1; 0 pins over 0.225 pF
    trim: trimmed core_clk 15598 sinks, earliest 2.298, latest 2.601, window 0.303 ns
    shift: fast hold 0.040                     (after the shift-mode ECO)
    finish: 1 nets split on the extraction: spare_g020_tie_1_net
    finish: split nets routed again, none left

Split net
---------

The first sign-off of r20 (at de00e02) failed one check, every other
ended check passing, LVS included::

    fail slow_1p08V_125C: 1 of 111964 loaded nets have no or partial parasitics (unrouted or open?): spare_g020_tie_1_net

The router had joined one branch of that spare tie net to the rest by an
overlapping Metal2 segment, with no junction in the wire, so the
extraction gave the o21ai's three pins a resistor network of their own.
Every SPEF from the first detailed route on showed it. The final stage now
extracts in a session of its own, lists such nets (``scripts/spef_opens.py``,
with a bad case in CI), routes them again and checks again. A trial of
that stage in a scratch folder first stopped with DRT-1010, because the
router followed an extraction in one session, which is why the
extraction runs apart. Sign-off was then run again on the new final
database and passed.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r19
     - r20
   * - placed worst slack
     - -0.157 ns
     - +0.044 ns
   * - global-route setup and fast hold
     - -0.269 and +0.050 ns
     - +0.147 and +0.056 ns
   * - sign-off setup, worst mode and corner
     - +0.063 ns
     - +0.171 ns
   * - sign-off hold, worst mode and corner
     - +0.030 ns (shift, fast)
     - +0.041 ns
   * - core_clk insertion and window
     - 2.742 and 0.304 ns
     - 2.601 and 0.303 ns
   * - idle power over workload
     - 13.3%
     - 13.9%
   * - utilization, core and open area
     - 54.7% and 68.5%
     - 55.1% and 56.0% (open area 5.997 mm²)
   * - spare cells
     - none
     - 1,319 cells, 176 flops, 352 ties, 1.42%

Own checks on the final database and netlist of 31ea557 (``make
own-checks`` targets, 14:11 to 14:40 UTC) all passed: clock tree
(``runs/r20_clock_tree.txt``), idle power 13.9% (``runs/r20_idle_power.txt``),
scan shift on 8 chains, four-state reset, floorplan and scan rules
(utilization 55.1% of the core, 56.0% of the 5.997 mm² open area), and the
spare list (``runs/r20_spares.csv``, farthest cell 194 um). The release
run, ``make check-views`` and ``make reach`` were run later on r21, the
rebuild of a4bf68f, whose final database equals r20's
(``runs/r21_release_bars.rst``).

Slack by mode and corner, from ``report.json`` of r20::

    mode   corner            setup (ns)  hold (ns)
    func   slow_1p08V_125C     +0.171     +0.187
    func   typ_1p20V_25C       +1.675     +0.100
    func   fast_1p32V_m40C     +2.484     +0.041
    shift  slow_1p08V_125C    +20.523     +0.187
    shift  typ_1p20V_25C      +23.910     +0.100
    shift  fast_1p32V_m40C    +25.798     +0.041
