r29: the run of record of release 2.1, second layout
====================================================

r29 lays out release 2.1 again with three mends on top of r28's RTL: the
grant queue keeps only the resource and reads the E-RNTI back from the
context RAM, each commit carries an identity bit through the iq domain's
flagged mark (DR92), and the idle-power check traces the block's nets
again. The flow ran in the project checkout at 8 threads on cores 0 to 7,
stage by stage as each input changed: synthesis, placement and the tree
at 167c6de (18:03 to 18:15 UTC), the tree's repair at 182702e (to 18:54),
global route at 79ca2bc (to 19:15), and detailed routing to the final
database from 19:15 to 20:47.
The RTL and constraints of every stage are those of 167c6de, and the later
commits up to eb856d3 change only the bench, its cases, the idle-power
check and two flow scripts named below. The final DEF has MD5
412ae7e1ed0beef700e23e9c56765af4 and the final netlist
aa984934835b8d995567c9990a896c9e.

Causes and fixes
----------------

Utilization. r28 held 56.7% of the core in cells and SRAMs, over the 56%
that the floorplan check allows. The grant queue of the 2.1 RTL held 32
requests of 21 bits. It now holds the 5-bit resource, and the oldest
request's E-RNTI is read from word 0 of its context, which stage 3 has
written and nothing changes while the request waits. Synthesis area fell
by 57,700 um2. A first try of the DR92 mend with two staging registers
took 13,900 um2 of that back, and its shift-mode database projected
55.93% on the final database (cells 1,990,148 um2 against r28's 2,036,806
um2 at that stage), so the held set in the APB domain now stands in for
the second register. The final database holds 55.7%.

DR92. A set that the iq domain applies before its first sample is
acknowledged at once, so the next commit could reach the core before the
first flagged mark and be activated there while the iq domain ran the
set before it. Acknowledging only at the first mark made every bench case
stall at sample 0, where the bench waits for STATUS[0] before its stream.
The identity bit lets the core activate only the set that the mark names.
The two-register try failed a bench case written for it
(``probe_apb_held_iq_reset_parity``): after three commits, an APB reset
held over an iq reset made the first mark activate an older set. The
cases ``probe_commit_first_sample`` and ``probe_commit_in_iq_reset`` fail on
r28's RTL and pass here.

Idle power. Verilator 5.046 stopped with an internal error (V3Localize)
when it built the traced netlist bench, at the bench's forked APB reads.
Those reads now run in a module-level process started by flags. On r28's
final netlist the check then gave 12.9% with all 380,618 pins annotated.

Flow. On the first try at 167c6de, global route stopped at -1.084 ns. The
setup repair after the tree had left runs of 25, 48 and 55 ``buf_1`` in
series on peak-search paths, worth 6 ns on the worst one, and no later
repair took them out. The tree's repair now removes every run of four or
more such buffers (182702e), and the tree stage read -0.159 ns. Global
route then reached +0.056 ns in its first round, and the second round, run
below the old +0.1 ns target, ended at -0.041 ns at
``u_peak_search.g_stage[1].line_q[3][17]``, whose launch flop hangs on the
farthest peak tap. The second round now runs only below the 0 ns floor
(79ca2bc).

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - r28
     - r29
   * - cells after synthesis, without buffers
     - 81,656
     - 79,822
   * - placed worst setup, slow, ideal clocks (bar 0 ns)
     - -0.016 ns
     - +0.066 ns, TNS 0
   * - after the tree and its repair, slow setup and fast hold
     - -0.182 and +0.036 ns
     - -0.159 and +0.089 ns, 128 series buffers removed
   * - global route after repair, slow setup and fast hold (floor 0 ns)
     - +0.063 and +0.051 ns, no overflow
     - +0.056 and +0.056 ns, no overflow, one round
   * - detailed route, extracted, slow setup and fast hold
     - +0.156 and -0.000 ns
     - +0.132 and +0.046 ns, 0 violations
   * - slew and load stage
     - 50 and 4 nets split in two rounds
     - 90, 8 and 1 nets split in three rounds, setup +0.116 ns, fast hold
       +0.027 ns
   * - routed core_clk window, before and after the trim
     - 0.640 and 0.305 ns
     - 0.545 and 0.333 ns, latest sink 2.606 ns, 186 nets routed again
   * - routed ECO
     - no driver stepped up, +0.272 ns, fast hold +0.031 ns
     - 6 drivers stepped up, +0.085 ns, fast hold +0.021 ns
   * - shift-mode hold ECO
     - database unchanged, shift hold +0.029 ns fast
     - 38 cells, shift hold from -0.026 to +0.051 ns fast and from -0.011
       to +0.130 ns slow
   * - utilization on the final database (floorplan check, 56% at most)
     - 56.7%
     - 55.7% (cells 2,000,773 um2)

Spares were placed by the rules of 1.1: 88 groups, 1,320 cells with 176
flops and 352 tie cells (23,912 um2), the farthest cell 189 um from its
group on the placer's reading.

Sign-off
--------

The record was renewed first, in a run of its own on the final database
(``--record`` with lock, design, bench, size, placement, routing, power,
ir, slack, constrained, exceptions and goals), which wrote the 18 figures of
``runs/signoff.csv`` (00335b6): 79,822 cells after synthesis, 2.001 mm2 of
cells, setup +0.059 ns, hold +0.037 ns, power 127.05 mW, 72,408 timed
endpoints and 6.86 m of wire.

``make signoff SIGNOFF="signoff run signoff/cedch.toml --release"`` at
00335b6 then ran the sign-off and the own checks on that build, from 21:00
UTC. The sign-off failed ``crossings`` alone::

    FAIL  crossings    8 of 11 items passed, 240 s
        fail unlisted/func: 4 crossings with no [[crossing]] entry: u_cfg_cdc.held_id (apb_clk) to u_cfg_cdc.staged_valid (core_clk), u_smp_buffer.write_ptr[8] (iq_clk) to u_smp_buffer.g_ptr_sync[8].u_write_sync.stage[0] (core_clk). ...
    SIGNOFF FAIL cedch (not signed off): 30 passed; failed: crossings; not applicable: rebuilt, levels, faults

Synthesis of this netlist keeps the write side's Gray top bit as
``write_ptr[8]`` again (r28's kept the read side's), it removes the core's
``cfg_period``, which the core never reads, and the identity bit reaches
the acknowledge, ``staged_fresh`` and ``staged_valid`` through the
activation of a waiting set. The entries were corrected (b3eafb0) and
``--only crossings`` passed 11 of 11. The own checks then ran inside the
same ``make signoff``, all seven passed, and the target exited with an
error for the sign-off's failure::

    PASS clock_tree core_clk 2.606/0.333, iq_clk 2.223/0.334, apb_clk 2.311/0.135, gates 0.185 ns
    PASS idle_power 13.5% (idle 15.365 mW, workload 113.835 mW, 1557288 ns windows, build/back/final/cedch.v with build/back/final/cedch.spef)
    PASS scan_shift 16423 flops on 8 chains, longest 2622, every chain shifted its pattern at 40 ns
    FOUR-STATE PASS
    PASS utilization 55.7% (cells 2000773 um2, macros 1394648 um2), target 53%
    PASS spares 88 groups, 0 cells beyond 200 um of a group, farthest 192 um (fanout25970)
    PASS views link core_clk: ... worst difference 0.053 ns at path_ready setup, limit 0.163 ns
    own-checks: 7 passed, 0 failed

The sign-off command was run again with ``--release`` at b3eafb0 on the
same build, from 21:47 UTC, beside the own checks of that ``make signoff``
for their first 45 minutes::

    SIGNOFF PASS cedch: 31 passed; not applicable: rebuilt, levels, faults

- ``frozen`` 4 of 4 against release 1.3's ports, pins, pin order and
  outline; ``equiv`` 6 of 6 and ``rtl`` 6 of 6 (2,538 s), with 16,400
  registers' next states proved equal to the RTL;
- bench 17 of 17, coverage 99.3% of lines and 97.9% of branches, gate
  simulation 24 of 24 from seeds 1 to 3 and all ones on both netlists;
- mutants 96.7% (29 of 30) and 95.0% of the control mutants (19 of 20),
  survivors 21 and 106, which the README lists;
- drc and lvs clean, antenna, grid, 0 router violations;
- ir: 0.096% (1.15 mV) on VDD and 0.091% on VSS, under the 1% goal;
- power 127.05 mW on the workload at typical, of which the clock 45.63 mW;
- clock-pin slew at typical 42.6 ps at most (limit 150 ps); port skew
  0.184 ns at most;
- ``record`` 20 of 20 against the renewed record, and ``goals`` 6 of 6.

Timing at sign-off, worst item of each kind:

.. list-table::
   :header-rows: 1

   * - check
     - func
     - shift
   * - setup, slow
     - +0.059 ns (``path_ready`` to ``u_link_path.out_data[10]``)
     - +21.662 ns
   * - hold, fast
     - +0.051 ns (``u_dpcch_search.sort_level[3]`` to ``u_lane[5].write_data[28]`` scan input)
     - +0.037 ns (``smp_data[27]`` to the sample SRAM's ``A_DIN[27]``)
   * - output hold, fast
     - +0.173 ns
     - +0.173 ns
   * - removal, fast
     - +0.521 ns
     - +0.190 ns
   * - slew, slow
     - 0.544 ns of the SRAM's 0.595 ns at ``u_res_mgr.u_ctx_ram.u_macro/A_DIN[26]``
     - the same

Against r28, setup fell from +0.272 to +0.059 ns, where the routed ECO
read +0.085 ns as its worst. The worst path now starts at the
``path_ready`` port, and r28's worst path, from the searcher's queue to the
context RAM's data register, is no longer the worst. The margins were not compared
item by item with ``scripts/compare_signoff.py``.

The clock tree is in ``runs/r29_clock_tree.txt`` and the spare list in
``runs/r29_spares.csv``. The layout picture is ``runs/routed_r29.png``.

Not run or not checked
----------------------

- The flow was not run from an empty build folder in a fresh clone, as r28
  was. Each stage was redone when its inputs changed, and the stages it
  kept had been built from the same inputs.
- The release sign-off ran beside the own checks for part of its time,
  which the README advises against; its ``rtl`` check passed in 2,538 s.
- CI (``.ci/run`` in a bare environment at eb856d3) printed ``ci: 3
  passed, 0 failed``; it was not run again on the later commits, which
  change the sign-off configuration, the record and documents only.

