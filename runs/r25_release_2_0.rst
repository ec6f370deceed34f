r25: the run of record of release 2.0
=====================================

r25 runs ``make signoff SIGNOFF="signoff run signoff/cedch.toml --release"``
at e612c10, the 2.0 commit, in a clean clone whose build folder began
empty, 8 threads on cores 0 to 7, from 13:40 UTC. Its RTL and flow scripts
are those of the trial r24c (5cae8c4); the bench adds
``probe_restart_timeout``. The flow reached the final database at 15:35.
Its DEF (MD5 5ad8665fc471c066f56a5f20bfaed219) and netlist (MD5
2af30041841438c912887e70f6b93367) are byte-identical to r24c's.

The first sign-off on that build failed ``rtl`` (below) and was stopped at
16:59, during gate simulation. The same command was then run again in the
same clone at the same commit, with nothing else on the machine. make
found every stage and view up to date by content and ran the sign-off
alone, from 17:01 to 18:16::

    SIGNOFF PASS cedch: 31 passed; not applicable: rebuilt, levels, faults

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - 1.1 base (rebuilt in r23)
     - r25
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
     - 65, 7 and 1 nets split in three rounds, 0 slew and 0 load pins
       left, setup +0.024 ns
   * - routed core_clk window, before and after the trim
     - 0.607 and 0.303 ns
     - 0.891 and 0.307 ns, latest sink 2.741 ns, 232 nets routed again
   * - routed ECO
     - no driver stepped up, +0.171 ns
     - 5 drivers stepped up, +0.154 ns on the stage's reading
   * - shift-mode hold ECO
     - 27 cells, shift hold +0.040 ns fast
     - 62 cells, shift hold +0.050 ns fast

Spares were placed by the rules of 1.1: 88 groups, 1,320 cells with 176
flops, the farthest cell 191 um from its group on the placer's reading.

The one routed setup miss before the ECO stages was
``u_peak_search.word[27]`` at -0.117 ns, with the next endpoint at +0.178
ns. The slew and load stage's buffers took it to +0.024 ns, and the routed
ECO's drive sizing to +0.154 ns on the stage's own reading.

Own checks and views
--------------------

Run on r25's final database and netlist with ``make own-checks``,
``make check-views`` and ``make image`` on cores 8 to 14, beside the first
sign-off:

- clock tree: core_clk insertion 2.739 ns and window 0.306 ns over all
  15,666 sinks (flops, spare flops and SRAM clock pins), iq_clk 2.200 and
  0.294 ns, apb_clk 2.364 and 0.220 ns, region gates 0.189 ns at most
  (``runs/r25_clock_tree.txt``);
- idle power 13.8% of the workload (15.545 against 112.678 mW,
  ``runs/r25_idle_power.txt``);
- scan shift: 16,168 flops on 8 chains, longest 2,580, every chain shifted
  its pattern; the 176 spare flops are outside them;
- four-state reset: pass over 10,066 core cycles; floorplan and scan rules:
  pass (utilization 55.3%);
- spare list: 88 groups, 1,320 spares and 352 tie cells, none in use,
  farthest cell 194 um (``runs/r25_spares.csv``);
- views: ``make check-views`` passes, the worst difference from flat timing
  being 0.051 ns at ``path_ready`` setup against a limit of 0.163 ns. The
  LEF abstract is byte-identical to r23's (MD5 dffabbb6…). Each timing
  model is written in a session with only its own corner loaded; the fast
  model's clock-to-output of ``path_valid`` starts at 1.361 ns against
  3.280 ns in the slow one;
- layout picture: ``runs/routed_r25.png``.

Sign-off
--------

Every check passed under the release bars, ``SIGNOFF PASS cedch: 31
passed; not applicable: rebuilt, levels, faults``:

- ``frozen`` 4 of 4 against release 1.3's pins and outline: ports, pins,
  pin order and outline with no change;
- ``equiv`` 6 of 6 against the flow's synthesis of the 2.0 RTL (210 s) and
  ``rtl`` 6 of 6 against the 2.0 RTL (3,225 s), no point left unproved;
- bench 17 of 17 (its runs took 153 s in all), coverage 99.1% of lines and
  97.7% of branches, gate simulation 24 of 24 (4,458 s);
- mutants 93.3% (28 of 30) and 85.0% of the control mutants (17 of 20).
  The survivors are 10, 25, 104, 108 and 110, all from 1.x; survivor 100
  of r24c is caught by ``probe_restart_timeout``;
- drc and lvs clean, antenna, grid and ir (drop 0.114%, 1.36 mV);
- power 125.99 mW on the workload, of which the clock 45.81 mW;
- clock-pin slew at typical 41.0 ps at most (limit 150 ps); port skew
  0.184 ns at most, on iq_clk in the shift mode at slow;
- ``record`` 20 of 20 and ``goals`` 5 of 5 (8 lane updates a cycle, one
  path list a slot).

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
     - +0.050 (``u_lane[2].phase_b[0]`` to a searcher flop's scan input)
   * - shift slow
     - +20.912
     - +0.140
   * - shift typical
     - +24.162
     - +0.097
   * - shift fast
     - +25.898
     - +0.050

These equal r24c's to the last digit.

The first sign-off
------------------

The first sign-off ran from 15:41, beside the own checks, ``make
check-views`` and the picture on cores 8 to 14. Every check it finished
passed except ``rtl``, which failed after 4,122 s::

    FAIL  rtl          4 of 6 items passed, 4122 s
        fail registers: 1828 of 15989 registers' next states differ from
        the RTL: u_dpcch_search.snap_move, ...
        fail macros: 2 of 3086 macro inputs differ from the RTL:
        u_smp_buffer.u_smp_ram.u_macro/B_MEN, u_smp_buffer.u_smp_ram.u_macro/B_REN

Its list of points not proved holds 1,826 unmatched registers, 3 undecided
ones, 2 that differ and 2 unmatched SRAM inputs. Of the unmatched
registers 1,670 are in the searcher, 137 in the peak search, 14 in the slot
timer and 5 in the sample buffer, and names such as ``snap_move`` and the
slot timer's ``phase`` stand in the RTL reading with other widths than in
the netlist. The check had read the RTL a second way 59 minutes into the run,
which it had not done in r24c, whose ``rtl`` passed 6 of 6 in 3,832 s on
the same netlist and RTL. The run was stopped at 16:59, since its verdict
could only be a fail, and the sign-off was run again alone. There ``rtl``
read the RTL one way only and passed 6 of 6 in 3,225 s, with no point left
unproved. We read this as the first reading running out of time on a
loaded machine (load about 19 on 15 cores at 15:45) before the check turned
to the second; that reading was not confirmed, and r24c had the own checks
and ``make check-views`` beside it too. A sign-off of this design is
therefore best run with nothing beside it.

Margins against 1.3
-------------------

``scripts/compare_signoff.py`` compares r25 with r23 item by item
(``runs/r25_margins.txt``). Below its first line the table is identical to
r24c's against r23 (``runs/r24c_margins.txt``), as the layouts are. 61
items read worse. Those worse by more than 20 ps, and the electrical items
in other units, with what we read of their cause:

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
- core_clk port skew at slow and typical, by 48 and 29 ps (110 ps at slow,
  within sign-off's limit), and apb_clk shift skew at slow by 23 ps: the
  new tree;
- slew at slow, 0.454 to 1.956 ns: the check names the pin nearest its
  limit, which in r23 was an SRAM input (0.454 of 0.595 ns) and is now
  ``_225688_/A`` (1.956 of 2.0 ns). A ``sg13g2_nand2_1`` (``_225682_``)
  drives it over 716 um of wire, 0.208 pF in all, under the slew and load
  stage's floor of 0.225 pF, and the stage judges slew against the SDC's
  2.0 ns, so it left the net as it was;
- slew at typical and fast, by 44 and 25 ps: the context SRAM's
  ``A_DIN[40]`` (0.310 of 0.476 ns at typical) in place of its
  ``A_DIN[37]``, in the new placement of the manager; not traced further;
- load at slow, 45.9 to 245.6 fF: again the pin nearest its limit, now
  ``clk_lanes0_tap/X`` (245.6 of 250 fF) in place of an SRAM output (45.9
  of 64 fF). The slew and load stage left that tap's net at 0.219 pF; the
  clock trim after it routed the net again and added 39 fF of wire (0.155
  to 0.193 pF, read on the stages' databases with the slow extraction), and
  no load check follows the trim. Loads at typical and fast are worse by 4
  fF on SRAM outputs;
- fanout, 7 to 8 against the library's 8: ``fanout20441/X``, a repair
  buffer at the limit;
- IR drop worse by 0.012% of the supply.

Removal and shift setup improved. Every figure recorded by ``record``
stays within 2% of ``runs/signoff.csv``.
