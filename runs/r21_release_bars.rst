r21: release 1.1 rebuilt under the release bars
===============================================

r21 is ``make signoff`` in a clean clone of a4bf68f into an empty build
folder, on 8 threads (cores 0 to 7), started at 15:13 UTC. The first call
gave ``--release --record`` together, which the command refuses
(``SIGNOFF ERROR: CI and releases compare figures with the record``) after
the flow and the views were built. It was called again at 18:00 as
``make signoff SIGNOFF="signoff run signoff/cedch.toml --release"``, which
kept every stage by its content stamps and ran sign-off alone. It ended at
18:24 UTC::

    SIGNOFF PASS cedch: 30 passed; not applicable: frozen, rebuilt, levels, faults

The ``record`` check compares 20 figures with r20's row in
``runs/signoff.csv`` and passes. The final DEF and netlist of r21 are
identical to r20's (same MD5), so the rebuild from the repository's history
gives the 1.1 layout exactly, and r21's final database is the base of
release 1.2.

Slack by mode and corner
------------------------

From ``report.json`` of r21, the same as r20's to the picosecond.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup (ns)
     - hold (ns)
   * - func
     - slow_1p08V_125C
     - +0.171
     - +0.187
   * - func
     - typ_1p20V_25C
     - +1.675
     - +0.100
   * - func
     - fast_1p32V_m40C
     - +2.484
     - +0.041
   * - shift
     - slow_1p08V_125C
     - +20.523
     - +0.187
   * - shift
     - typ_1p20V_25C
     - +23.910
     - +0.100
   * - shift
     - fast_1p32V_m40C
     - +25.798
     - +0.041

The worst setup path is ``u_cfg_cdc.cfg_timeout[5]`` to ``u_res_mgr.timer[161]``
at the slow corner, and the worst hold path ``u_lane[6].tap_q[4]`` to the
scan input of ``u_peak_search.best_energy[9][27]`` at the fast corner, in
both modes.

Views and reach
---------------

``make check-views`` on r21 passed (18:12 UTC)::

    PASS views abstract: 2941.44 x 2109.24 um, 230 signal pins on the outline, obstructions on Metal1 to Metal5, supply pins on TopMetal1
    PASS views sample iq_clk: ... worst difference 0.013 ns at smp_valid hold, limit 0.651 ns
    PASS views link core_clk: ... worst difference 0.049 ns at path_ready setup, limit 0.163 ns
    PASS views apb apb_clk: ... worst difference 0.036 ns at apb_pwdata[10] hold, limit 0.400 ns

``make reach`` on r21's final database with its sign-off SPEF
(``runs/r21_clock_reach.txt``) measures the 800 um trunk stages that the
plan had extrapolated from r19.

.. list-table::
   :header-rows: 1

   * - figure
     - r19
     - r21
   * - trunk stage delay
     - 0.104 ns + 0.141 ns/mm
     - 0.108 ns + 0.128 ns/mm
   * - stages in the fit, largest residual
     - 90, 0.038 ns
     - 102, 0.042 ns
   * - farthest sink from the port
     - 2,490 um
     - 3,340 um (``clk_search7_tap``)
   * - latest sink, latest untrimmed
     - 2.742 ns, 2.554 ns
     - 2.601 ns, 2.346 ns

With r21's fit, the plan's latest-sink estimate at L = 3.2 mm and four
stages is 0.62 + 0.43 + 0.41 + 1.21 + 0.19 = 2.86 ns, under the 2.9 ns of
the plan and the 3.0 ns limit. The farthest sink stands at 3.34 mm, inside
the 3.38 mm reach.

Not run
-------

The own checks were not run again on r21, since its final database and
netlist equal r20's, on which they passed.
