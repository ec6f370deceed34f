r11: span-bounded tree, routed and extracted as sign-off does
==============================================================

r11 takes r10's flow with two changes to the tree: groups are cut at their
widest gap and bounded in span at every level (100, 300 and 800 um for
levels 1 to 3), and a tap group is split further while it spans more than
800 um. It ran from the same placement (-0.157 ns, TNS -0.311 ns) through
detailed routing, the routed ECO and the final stage, all at 8 threads.

Tree
----

At placement the tree read a 0.206 ns window over 15,424 ``core_clk`` sinks
(1.586 to 1.792 ns), with ``iq_clk`` and ``apb_clk`` delayed to 1.823 and
1.752 ns. On global-route wires, after repair::

    Clock core_clk   1.787   2.767 latency   0.980 skew
    Clock iq_clk     1.705   2.571 latency   0.866 skew
    Clock apb_clk    2.236   2.663 latency   0.427 skew

A trim pass at global route (100 ``sg13g2_buf_4`` stages) moved the window
only to 0.94 ns, because most of it lies inside the taps: the worst tap
(``clk_peak3_tap``) spread 0.620 ns over 320 sinks, and tap means ranged
over 0.5 ns. Both ways of adding trims there failed (EST-0104 after cells
made in the database, and a crash in the detailed placer under
``insert_buffer``), so the flow keeps no trim at global route.

The own clock check on the final database, with sign-off's extraction:

.. list-table::
   :header-rows: 1

   * - clock
     - earliest (ns)
     - latest (ns)
     - window (ns)
     - worst clock-pin slew at typical (ps)
   * - ``core_clk``
     - 1.862
     - 2.601
     - 0.740 (limit 0.45)
     - 47
   * - ``iq_clk``
     - 1.826
     - 2.269
     - 0.443
     - 34
   * - ``apb_clk``
     - 2.130
     - 2.286
     - 0.156
     - 40

The routed tree came 0.17 ns earlier at its latest sink than global route
read it and 0.08 ns later at its earliest, so global route reads this tree
on the safe side. Insertion, the gates (0.19 ns from the port), ``iq_clk``
and ``apb_clk`` meet their limits, and sign-off's clocks check passes
(every clock pin under 150 ps at typical). The ``core_clk`` window does not:
it comes from spread inside the taps of the peak search, the searcher and
the lanes (0.73, 0.56 and 0.54 ns by region).

Timing
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup, slow (ns)
     - hold, slow (ns)
     - hold, fast (ns)
   * - after the tree and repair
     - -0.202
     - 0.137
     - 0.055
   * - shift-mode hold repair (370 buffers)
     -
     - 0.121 (shift)
     - 0.094 (shift)
   * - global route, after repair
     - -0.392
     - 0.215
     - 0.052
   * - routed, sign-off's extraction
     - -0.278 (TNS -0.910)
     - 0.077
     - -0.027
   * - after the routed ECO (28 cells, 63 nets rerouted)
     - 0.005
     - 0.168
     - 0.005

Global route had no overflow (Metal2 46%, Metal3 44%, Metal4 18%, Metal5
16%). Detailed routing ended with no violation, and one round of diode
repair cleared 22 antenna nets. The ECO sized cells and added hold buffers
only, and detailed routing of its nets ended clean.

Correlation with sign-off
-------------------------

The flow's ten worst setup endpoints at the slow corner and ten worst hold
endpoints at the fast corner after the ECO, against sign-off's slack for
the same endpoints (``make check-correlation``, limit 2% of the period)::

    check  corner     flow  signoff    diff  endpoint
    setup  slow      0.005    0.005  -0.000  u_peak_search.total_lower[15]$_SDFFE_PP0P_/D
    setup  slow      0.036    0.036  -0.000  u_peak_search.total_lower_carry$_SDFF_PP0_/D
    setup  slow      0.039    0.039  -0.000  u_peak_search.best_energy[15][0]$_DFFE_PP_/D
    setup  slow      0.054    0.055  -0.000  u_dpcch_search.sum_i[10][17]$_DFFE_PP_/D
    setup  slow      0.060    0.060  -0.000  u_lane[3].write_data[17]$_DFF_P_/D
    setup  slow      0.067    0.067   0.000  u_peak_search.word[8]$_DFF_P_/D
    setup  slow      0.070    0.070   0.000  u_res_mgr.state[21]$_DFFE_PN0P_/D
    setup  slow      0.073    0.073  -0.000  u_peak_search.best_energy[15][2]$_DFFE_PP_/D
    setup  slow      0.073    0.073  -0.000  u_res_mgr.state[20]$_DFFE_PN0P_/D
    setup  slow      0.076    0.076  -0.000  u_lane[2].write_data[16]$_DFF_P_/D
    hold   fast      0.005    0.005  -0.000  u_lane[5].even_tap[6][7]$_DFFE_PP_/D
    hold   fast      0.018    0.018   0.000  u_lane[5].tap_hot[17]$_DFF_P_/D
    hold   fast      0.019    0.019   0.000  u_lane[5].tap_hot[1]$_DFF_P_/D
    hold   fast      0.020    0.020   0.000  u_lane[5].tap_hot[18]$_DFF_P_/D
    hold   fast      0.021    0.021  -0.000  u_lane[5].tap_hot[19]$_DFF_P_/D
    hold   fast      0.023    0.023   0.000  u_lane[5].odd_tap[6][15]$_DFFE_PP_/D
    hold   fast      0.026    0.026  -0.000  u_lane[5].odd_tap[6][16]$_DFFE_PP_/D
    hold   fast      0.027    0.027  -0.000  u_lane[5].tap_hot[12]$_DFF_P_/D
    hold   fast      0.028    0.028  -0.000  u_lane[5].even_tap[7][20]$_DFFE_PP_/D
    hold   fast      0.028    0.028  -0.000  u_lane[5].odd_tap[7][4]$_DFFE_PP_/D
    PASS correlation - worst difference 0.000 ns against 0.163 ns, 0 endpoints missing from sign-off

Sign-off, partial
-----------------

We ran ``signoff`` on the final database with every check but the decks,
the bench, coverage, mutants and gate simulation. Functional setup, hold
and output hold passed at every corner, as did clocks, sdc, constrained,
exceptions, equiv, placement, structure and macros. It found:

- ``slack``: 12 sample inputs missed hold into the sample RAM in shift
  mode only (-0.193 ns slow, -0.068 ns fast), where the inputs are timed
  from 0 ns and not 1 ns;
- ``electrical``: 120 pins over the SDC's 2.0 ns slew (16 over the
  library's 2.5 ns) and 344 over its 250 fF load (114 over 300 fF), most
  of them long-wire buffers that repair at global route had sized for
  shorter wires, and ten clock-tree nets (worst ``clk_lanes5_l4_0`` at
  432 fF);
- ``grid``: 339,742 supply pins unconnected, because the ECO held the
  supply nets do-not-touch with the port nets and ``global_connect``
  skipped them;
- ``crossings``: the new synthesis merges the write pointer's top bit, not
  the read pointer's, with its Gray bit.

Each is fixed for the next run: the ECO repairs slew and load on the
extracted wires and the sample inputs' hold from 0 ns, and holds only the
signal port nets; the crossing entry names ``write_ptr[8]``. The clock
nets over their load limit and the window are left to the tree.

Own checks on r11's final database and netlist: floorplan and scan rules
pass (16,098 of 16,098 scan flops on a chain), scan shift passes (8 chains,
longest 2,568), four-state reset passes, and idle power passes at 13.4%
(idle 14.421 mW, workload 107.729 mW, against 15%). The clock-tree check
fails on the window alone.
