r12: make signoff from an empty build folder
============================================

r12 is the run of record. It ran ``make signoff`` in a fresh clone with
build/ linked to an empty folder, on cores 8 to 14 at 8 threads, the
thread count of r11.

- It started at 02:12 UTC at commit 7152157. The clone was pulled to
  458db1e while detailed routing ran, so that the ECO stage, which had not
  started, ran with the fixes found by r11's partial sign-off, and later to
  b4cb382, which changed only the sign-off configuration and the pending
  list, before sign-off started. Every stage before the ECO is the same in
  all three commits, so r12 is what a clean checkout of b4cb382 builds.
- The first ``make signoff`` was stopped during the views and started again
  as ``make signoff SIGNOFF="signoff run signoff/cedch.toml --record"``, so
  that sign-off records its figures in ``runs/signoff.csv``. The views were
  rebuilt by that second call; no flow stage ran twice.
- Placement, the tree, repair, global and detailed routing gave the same
  figures as r11 to the last digit (routed setup -0.278 ns, TNS -0.910 ns,
  hold at the fast corner -0.027 ns), and the shift-mode database was
  identical byte for byte.

The flow from synthesis to the final database took 75 minutes (02:12 to
03:27 UTC). Sign-off was run three times on the same final database:

- the first, from ``make signoff``, was killed by the kernel's
  out-of-memory handler during the decks at 04:00, after 27 minutes,
  because we had started the release run below beside it and two DRC runs
  did not fit in 47 GiB. Every check it finished agrees with the runs
  below;
- ``signoff run signoff/cedch.toml --release``, started at 03:41 in the
  same checkout, ran every check in 27 minutes (see Release);
- ``make signoff`` with ``--record`` again, once the release run had
  ended (04:37 to 05:21 UTC), which is the verdict of record: ``SIGNOFF OPEN cedch (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record``.

Routed ECO
----------

With r11's fixes the ECO repaired slew and load first (52 slew, 11 fanout
and 413 load violations found on the extracted wires, 43 cells resized and
45 buffers added), then setup by sizing and pin swaps, then hold with the
sample inputs timed from 0 ns. It changed 131 cells and rerouted 329 nets,
with no routing violation and no antenna violation after it::

    eco: slow setup -0.102    eco: slow hold 0.161    eco: fast hold 0.038

r11's ECO, without the slew and load repair, had closed setup at
+0.005 ns. The one path left is ``u_peak_search.energy[24]`` to
``best_energy[15][4]``: its launch flop sits in the peak search's tap 3,
whose level-2 buffer ``clk_peak3_l2_4`` (``sg13g2_buf_8``) drives 298 fF,
so the launch clock arrives at 2.437 ns against 1.716 ns at the capture
flop in tap 4. The path itself passes a flop output at 315 fF and a chain
of small fanout buffers. Sizing the clock buffer, which the ECO does not
touch, is the next fix.

Sign-off
--------

Every check ran on the final database of b4cb382. Passed: lock, design,
size, bench (12 runs), coverage (lines 99.1%, branches 97.6%), mutants (29
of 30 and 17 of 20; survivors 10, 102, 105 and 109, whose reasons are in
the README), gatesim (24 runs), equiv, rtl (16,103 of 16,107 next states
proved, 4 bits of ``u_res_mgr.st_held`` by 20,000 random cycles),
structure, crossings, placement, macros, grid, routing (no violation),
antenna, power (121.2 mW on the workload), ir (0.097%, 1.17 mV), corners,
parasitics, constrained, exceptions, sdc, clocks (clock-pin slew 41.7 ps
at typical, port registers within their window), drc (862 rules with the
kit's extra rules, SRAMs as black boxes, density not checked) and lvs (280,452
instances compared, no open or short), and the goals (die 6,204,203 um2,
core aspect 1.400, both goals of the bench).

Open, both in ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup -0.102 ns at the slow corner on one endpoint of 32,750
       (``u_peak_search.energy[24]`` to ``best_energy[15][4]``); hold
       +0.038 ns at the fast corner and +0.018 ns in shift mode; setup in
       shift mode +21.2 ns
   * - electrical
     - 2 pins over the SDC's 2.0 ns slew limit (2.097 ns at most) and 316
       over its 250 fF load limit at the slow corner (171 at typical, 65
       at fast); fanout met. Most are long-wire buffers sized at global
       route for shorter wires, and some are the upper-level clock nets of
       the taps that also set the window

Release
-------

``signoff run signoff/cedch.toml --release`` on the same checkout ended
with::

    SIGNOFF FAIL cedch (not signed off): 27 passed; failed: slack, electrical, record

A release allows nothing open, so slack and electrical fail there. The
record check failed because ``runs/signoff.csv`` still held r09's figures
when the release run started; the recorded run above renewed it. Release
1.0 is therefore not made (``doc/release.rst``).

Own checks on the final database and netlist
--------------------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock tree (``runs/r12_clock_tree.txt``)
     - FAIL on the ``core_clk`` window alone: insertion 2.601 ns, window
       0.740 ns; ``iq_clk`` 2.270/0.444 ns, ``apb_clk`` 2.286/0.156 ns,
       gates 0.193 ns at most
   * - idle power (``runs/r12_idle_power.txt``)
     - PASS, 13.4% (idle 14.422 mW, workload 107.734 mW, standard cells) against 15%
   * - scan shift
     - PASS, 16,098 flops on 8 chains, longest 2,568, every chain shifted
       its pattern at 40 ns
   * - four-state reset on the netlist
     - PASS, 10,066 core cycles checked
   * - floorplan, utilization and scan rules
     - PASS, utilization 54.4%, aspect ratio 1.400, every scan flop on a
       chain and no chain ending on a synchroniser's first stage
   * - flow against sign-off (``make check-correlation``)
     - PASS, worst difference 0.000 ns on the twenty endpoints below
   * - hand-off views (``make check-views``)
     - PASS, every port group within 0.055 ns of flat timing (link inputs,
       limit 0.163 ns)

The correlation, the flow's ECO timing against sign-off's for the same
endpoints::

    check  corner     flow  signoff    diff  endpoint
    setup  slow     -0.102   -0.102  -0.000  u_peak_search.best_energy[15][4]$_DFFE_PP_/D
    setup  slow      0.004    0.004  -0.000  u_peak_search.total_lower[15]$_SDFFE_PP0P_/D
    setup  slow      0.031    0.031  -0.000  u_peak_search.best_energy[15][0]$_DFFE_PP_/D
    setup  slow      0.035    0.035  -0.000  u_peak_search.total_lower_carry$_SDFF_PP0_/D
    setup  slow      0.063    0.063  -0.000  u_peak_search.best_energy[15][2]$_DFFE_PP_/D
    setup  slow      0.070    0.070   0.000  u_res_mgr.state[21]$_DFFE_PN0P_/D
    setup  slow      0.073    0.073  -0.000  u_res_mgr.state[20]$_DFFE_PN0P_/D
    setup  slow      0.104    0.104   0.000  u_lane[2].write_data[16]$_DFF_P_/D
    setup  slow      0.129    0.129  -0.000  u_peak_search.best_delay[15][1]$_DFFE_PP_/D
    setup  slow      0.153    0.153  -0.000  u_smp_buffer.head_ready$_DFF_PN0_/D
    hold   fast      0.038    0.038  -0.000  u_lane[5].tap_q[14]$_DFF_P_/SCD
    hold   fast      0.041    0.041  -0.000  u_lane[1].odd_tap[0][20]$_DFFE_PP_/SCD
    hold   fast      0.043    0.043   0.000  u_lane[5].odd_tap[6][22]$_DFFE_PP_/D
    hold   fast      0.044    0.044  -0.000  u_lane[5].odd_tap[6][15]$_DFFE_PP_/D
    hold   fast      0.046    0.046  -0.000  u_lane[1].odd_tap[1][24]$_DFFE_PP_/SCD
    hold   fast      0.048    0.048  -0.000  u_lane[5].odd_tap[6][16]$_DFFE_PP_/D
    hold   fast      0.050    0.049   0.000  u_lane[5].even_tap[7][20]$_DFFE_PP_/D
    hold   fast      0.050    0.050  -0.000  u_lane[1].even_tap[1][24]$_DFFE_PP_/SCD
    hold   fast      0.050    0.050  -0.000  u_lane[5].odd_tap[6][18]$_DFFE_PP_/D
    hold   fast      0.050    0.050   0.000  u_lane[5].odd_tap[7][4]$_DFFE_PP_/D
    PASS correlation - worst difference 0.000 ns against 0.163 ns, 0 endpoints missing from sign-off
