r30: the run of record of release 2.2
=====================================

r30 lays out release 2.2, whose RTL mends three defects of the 2.1
configuration crossing around APB resets (DR95 to DR97). The flow ran in
the project checkout at 8 threads on cores 0 to 7 as one ``make final
views`` from synthesis at e5300ba, from 23:51 on 26 December to 02:11 UTC.
Every stage was redone, since the RTL changed. The commits after e5300ba up
to 0d96f5d add bench cases, the sign-off bench list, documents and the
renewed record, and change nothing that a stage reads. The final DEF has
MD5 41249afb839bd6bf41b086541537ca4b and the final netlist
e1b86e0e526501a8df23d314226960bd.

Causes and fixes
----------------

The 2.1 RTL gave each commit an identity bit, which the iq domain writes
into the flagged mark where it applies the set, and which restarted at 0 at
an APB reset and at an iq reset. Three bench cases found where that bit
named the wrong set.

- A COMMIT in flight at an APB reset (``probe_apb_reset_commit_in_flight``).
  The core cleared its staged flag at the APB reset and staged the default
  set sent at the release over the committed set, which the iq domain still
  applied at its next boundary. For releases 12 to 18 ``apb_clk`` cycles
  before that boundary, the slot from it ran the committed P with the core's
  old set (odd count of commits) or with the default set (even count).
- An iq reset inside an APB reset while a set was staged
  (``probe_apb_held_iq_reset_staged``). The first mark of the restarted
  timebase was flagged with the reset identity 0 and made the dropped set
  active in the core in the even rounds.
- An APB reset released while a readout still held the first mark of a
  timebase restarted inside it (``probe_apb_held_first_mark``). That mark
  named the default set waiting on the APB side, which became active a slot
  early, in the odd rounds.

The identity now has two bits: 0 for the default set sent at an APB
release, and 3 and 2 alternately for commits, so no set from before an APB
reset can be taken for the default set. The core keeps a staged set through
an APB reset, and only a mark written while a set from the APB side is
pending in the iq domain is flagged. A COMMIT is launched only once the
held set has gone out to every running domain, so the default set always
precedes the first commit after an APB reset. Each case fails on 61a0bbe
(r29's RTL) and passes on e5300ba, played with ``tests/open/run.sh``, and
all three are in the sign-off bench. Synthesis grew by 206 cells (80,028
against 79,822).

A fourth case, ``probe_apb_reset_unstaged_changed``, shows a limit that the
mend leaves (DR98): a set that reaches the core while the flagged mark of
the set before it waits is never staged when an APB reset comes in that
wait and lasts past the iq domain's next boundary, so that slot runs the
set's P in the iq domain with the core's old set. It fails on e5300ba, as
on 61a0bbe, and is listed by ``make open-cases``.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - r29
     - r30
   * - cells after synthesis, without buffers
     - 79,822
     - 80,028
   * - placed worst setup, slow, ideal clocks (bar -0.4 ns)
     - +0.066 ns, TNS 0
     - -0.329 ns, TNS -0.733 ns, at the searcher's ``cross_q[13]`` behind a
       chain of fanout buffers that detailed placement moved after the
       last repair
   * - after the tree and its repair, slow setup and fast hold
     - -0.159 and +0.089 ns, 128 series buffers removed
     - -0.077 and +0.092 ns, 11 series buffers removed
   * - global route after repair, slow setup and fast hold (floor 0 ns)
     - +0.056 and +0.056 ns, no overflow, one round
     - +0.075 and +0.051 ns, no overflow, one round (-2.049 ns before it)
   * - detailed route, extracted, slow setup and fast hold
     - +0.132 and +0.046 ns, 0 violations
     - +0.121 and +0.021 ns, 0 violations
   * - slew and load stage
     - 90, 8 and 1 nets split in three rounds, setup +0.116 ns, fast hold
       +0.027 ns
     - 72 and 7 nets split in two rounds, none left in the third, setup
       +0.102 ns, fast hold +0.020 ns
   * - routed core_clk window, before and after the trim
     - 0.545 and 0.333 ns, latest sink 2.606 ns, 186 nets routed again
     - 0.908 and 0.307 ns, latest sink 2.809 ns, 248 nets routed again
   * - routed ECO
     - 6 drivers stepped up, +0.085 ns, fast hold +0.021 ns
     - 10 drivers stepped up, +0.065 ns, fast hold +0.033 ns (after the
       trim -0.062 ns slow and -0.050 ns fast)
   * - shift-mode hold ECO
     - 38 cells, shift hold +0.051 ns fast
     - 91 hold buffers, shift hold from -0.048 to +0.046 ns fast and from
       -0.054 to +0.074 ns slow
   * - utilization on the final database (floorplan check, 56% at most)
     - 55.7% (cells 2,000,773 um2)
     - 55.9% (cells 2,009,931 um2)

Spares were placed by the rules of 1.1: 88 groups, 1,320 cells with 176
flops and 352 tie cells (23,917 um2), the farthest cell 199 um from its
group on the placer's reading.

Sign-off
--------

The record was renewed first, in a run of its own on the final database
at 36085a5 (``--record`` with lock, design, bench, size, placement,
routing, power, ir, slack, constrained, exceptions and goals), which wrote
the 18 figures of ``runs/signoff.csv`` (0d96f5d): 80,028 cells after
synthesis, 2.010 mm2 of cells, setup +0.064 ns, hold +0.046 ns, power
127.88 mW, 72,430 timed endpoints and 6.94 m of wire. ``--only crossings``
then passed 11 of 11 on the same build with the 2.1 entries.

``make signoff SIGNOFF="signoff run signoff/cedch.toml --release"`` then
ran at 0d96f5d from a clean checkout, with nothing else on the machine,
from 03:01 UTC. Every flow stage and view was found up to date, and the
sign-off passed under the release bars with ``signoff/pending`` empty::

    SIGNOFF PASS cedch: 31 passed; not applicable: rebuilt, levels, faults

- ``frozen`` 4 of 4 against release 1.3's ports, pins, pin order and
  outline; ``equiv`` 6 of 6 and ``rtl`` 6 of 6 (2,928 s), with 16,405
  registers' next states proved equal to the RTL;
- bench 17 of 17, coverage 99.3% of lines and 97.9% of branches, gate
  simulation 24 of 24 from seeds 1 to 3 and all ones on both netlists;
- mutants 96.7% (29 of 30) and 95.0% of the control mutants (19 of 20),
  survivors 21 and 106 as in r29, which the README lists;
- drc and lvs clean, antenna clean, grid, 0 router violations;
- ir: 0.081% (0.97 mV) on VDD and 0.089% (1.06 mV) on VSS, under the 1%
  goal;
- power 127.9 mW on the workload at typical, of which the clock 46.38 mW;
- clock-pin slew at typical 39.9 ps at most (limit 150 ps); port skew
  0.167 ns at most in func;
- ``crossings`` 11 of 11 with the 2.1 entries, ``record`` 20 of 20 against
  the renewed record, and ``goals`` 6 of 6.

Timing at sign-off, worst item of each kind:

.. list-table::
   :header-rows: 1

   * - check
     - func
     - shift
   * - setup, slow
     - +0.064 ns (``u_slot_timer.slot_mark`` to ``u_link_maci.skid_data[11]``)
     - +19.857 ns
   * - hold, fast
     - +0.050 ns (``u_peak_search.det_energy[18]`` to a scan input of
       ``u_peak_search.total_high[3]``)
     - +0.046 ns (``u_cfg_cdc.held_set[46]`` to ``u_cfg_cdc.cfg_path_thr[6]``)
   * - output hold, fast
     - +0.328 ns
     - +0.257 ns
   * - removal, fast
     - +0.595 ns
     - +0.305 ns
   * - slew, slow
     - 1.989 ns of 2 ns at ``_184047_/A1``
     - the same

Against r29, setup moved from +0.059 to +0.064 ns, and the worst path now
runs from the slot mark to the MAC-i skid register. The nearest slew at
the slow corner is now a standard-cell input 11 ps under the limit, where
r29's was an SRAM data pin. The margins were not compared item by item
with ``scripts/compare_signoff.py``.

The own checks then ran in the same ``make signoff``::

    PASS clock_tree core_clk 2.809/0.307, iq_clk 2.289/0.421, apb_clk 2.392/0.300, gates 0.187 ns (insertion/window at slow, parasitics from extraction with sign-off's cut resistances)
    PASS idle_power 14.0% (idle 16.015 mW, workload 114.703 mW, 1557288 ns windows, build/back/final/cedch.v with build/back/final/cedch.spef)
    PASS scan_shift 16428 flops on 8 chains, longest 2622, every chain shifted its pattern at 40 ns
    FOUR-STATE PASS
    PASS utilization 55.9% (cells 2009931 um2, macros 1394648 um2), target 53%
    PASS spares 88 groups, 0 cells beyond 200 um of a group, farthest 198 um (fanout24586)
    PASS views link core_clk: setup 3.1181/3.1181, hold -2.1037/-2.096, clock-to-output 4.6928/4.7074, earliest output 3.3987/3.4109 ns ... worst difference 0.050 ns at path_ready setup, limit 0.163 ns
    own-checks: 7 passed, 0 failed

The clock tree is in ``runs/r30_clock_tree.txt`` and the spare list in
``runs/r30_spares.csv``. The layout picture is ``runs/routed_r30.png``.

Not run or not checked
----------------------

- The flow ran in the project checkout on a build folder whose stages were
  all redone, not in a fresh clone from an empty build folder.
- CI (``.ci/run`` in a bare environment with an empty HOME, at 36085a5)
  printed ``ci: 3 passed, 0 failed``. The later commits change the record,
  the picture and documents only.
- A dry run of ``make signoff`` (``make -n``) still runs the sign-off,
  since the recipe calls make. One such run at 0d96f5d was stopped after 30
  minutes, and its partial report was not read.
