r22a: trial of the 1.2 metal-only change on the 1.1 base
=======================================================

r22a routes the change of release 1.2 (``flow/changes/search_iq_reset.tcl``)
on the final database of r20 and signs the result off. The base is the 1.1
base exactly: r21, the rebuild of a4bf68f from an empty build folder, wrote a
final DEF and netlist identical to r20's (same MD5). The stage ran as
``make eco-metal`` with the r20 spare list, 8 threads on cores 8 to 14, and
sign-off ran by hand in a checkout of a401ce2, with the base, the
change's result and the 1.2 synthesis linked where ``signoff/cedch.toml``
reads them. It is a trial and not the run of record, since ``make signoff``
did not build it from a clean clone.

Cause and change
----------------

The probe of the 1.1 RTL found that an iq reset left DPCCH search jobs of
the old timebase alive (design review, DR44, DR45 and DR47), and the review
of the first fix found a frozen chip event behind the closing region gate
(DR48). The RTL fix clears the searcher's queue, collection, busy flag and
chip events while ``smp_aligned`` is low, and a slot-timer flag
``read_current`` drops the job of a readout that ran across the reset. In
gates:

- ``queue_count[2:0]`` take D AND ``smp_aligned`` AND ``read_current``;
- ``collecting``, ``chip_done``, ``symbol_end`` and ``last_symbol_end`` take
  D AND ``smp_aligned``;
- ``busy`` takes D AND NAND(``collecting``, NOT ``smp_aligned``);
- ``read_current`` is the spare flop ``spare_g010_dfrbpq_1_0`` on the
  ungated ``core_clk`` branch, D = ``smp_aligned`` AND (Q OR ``peak_start``).

Each AND is a NAND2 and an inverter, or a MUX2 whose A0 stays on its
tie-low net. Two spare ``buf_4`` carry ``smp_aligned`` west and north, and
a third drives ``peak_start``'s 770 um run to group 10.

Runs
----

Four routings were needed before the one signed off.

.. list-table::
   :header-rows: 1

   * - try
     - change
     - result
   * - 1
     - queue, collection and busy (fix of DR44 and DR45)
     - 0 routing violations; the stage stopped on a stale copy of its own
       script, edited while it ran, and was not used
   * - 3
     - with ``read_current`` and the chip events
     - 1 antenna violation on ``peak_start``'s unbuffered 767 um branch
       (DR51)
   * - 4
     - ``peak_start`` buffered in group 7
     - clean; first trial sign-off failed ``electrical``: the spare flop's
       reset made the ninth load of ``fanout18299/X`` (limit 8)
   * - 5
     - reset from a branch with four loads
     - clean, signed off below

The stage now refuses a net over eight loads before routing
(``make eco-metal-bad`` shows it on r20's base). Try 2 was stopped when the
readout fix was added.

Lines from the stage of try 5::

    eco_metal: base slow setup 0.171, slow hold 0.187
    eco_metal: 21 spares used, 63 pins rewired, 44 nets rerouted, 0 routing violations,
      0 antenna violations, 363849 cells unchanged, slow setup 0.17 ns (base 0.171),
      slow hold 0.187 ns (base 0.187)

The detailed route took four passes (144, 19, 13, 0 violations) and the
stage 20 minutes in all. The endpoints that lost most are the searcher's
``sort_level`` flops, 0.26 ns down to +0.74 ns, since ``symbol_end``'s D
net, which also feeds them, now runs on to group 52. The largest new loads
are ``eco_aligned_far`` (0.189 pF) and ``eco_aligned`` (0.186 pF).

Sign-off
--------

Sign-off of try 5 ran from 17:22 to 19:43 UTC on cores 8 to 14::

    SIGNOFF FAIL cedch (not signed off): 30 passed; failed: equiv; not applicable: rebuilt, levels, faults

Every check but ``equiv`` passed, among them ``frozen`` (base layers,
placement, clock tree, ports, pins, pin order and outline: 0 changes each),
``rtl`` (17,246 of 17,246 registers' next states proved equal to the 1.2
RTL), gate simulation of all twelve runs on both netlists, mutants
(93.3% and 85.0%), DRC, LVS, antenna, electrical and ``record``.

``equiv`` failed on 59 registers of the searcher's energy pass and sort
(``energy_index``, ``sort_valid``, ``sort_end``, ``sort_energy``,
``sort_index``, ``sort_level``). All of them read ``lower_valid``, which
synthesis merges into one of the 32 ``ring_move`` flops that share its
input: into ``ring_move[1]`` in the 1.1 netlist and into ``ring_move[0]``
in the 1.2 reference. The check compares each register's next state from
matching states of both netlists, in which ``ring_move[0]`` and
``ring_move[1]`` are free, so it finds a difference that no reachable
state has. The ``rtl`` proof, which compares the same final netlist with
the RTL itself, passes on every register.

.. list-table::
   :header-rows: 1

   * - figure
     - r21 (1.1)
     - r22a
   * - setup, func slow / typ / fast (ns)
     - +0.171 / +1.675 / +2.484
     - +0.170 / +1.675 / +2.484
   * - setup, shift slow / typ / fast (ns)
     - +20.523 / +23.910 / +25.798
     - +20.505 / +23.900 / +25.793
   * - hold, func and shift, slow / typ / fast (ns)
     - +0.187 / +0.100 / +0.041
     - +0.187 / +0.100 / +0.041
   * - workload power, IR drop
     - 125.410 mW, 0.105%
     - 125.412 mW, 0.105%
   * - wire length
     - 6,710,076 um
     - 6,714,891 um
   * - cells added, removed, resized, moved
     - 
     - 0, 0, 0, 0
   * - nets rerouted (sign-off's count)
     - 
     - 52
   * - mutants, all and control
     - 96.7%, 85.0%
     - 93.3%, 85.0%

The changed nets cost 1 ps of setup in the functional mode and 18 ps in
the shift mode, and no hold. The stage counts 44 nets whose pins changed,
and sign-off 52 nets whose wires differ, since the router also moved eight
neighbours.

A second reference synthesis, with ``lower_valid`` in a kept block of its
own so that it keeps its name (3cd76cc, no change of function), was then
checked against the same final netlist with ``signoff run ... --only
equiv``::

    PASS  equiv        6 of 6 items passed, 122 s

So the failure came from the reference's merge, and with the RTL of 3cd76cc
the check pairs ``lower_valid`` with the base's merged flop. The logic group
was then run again with that RTL (``--only equiv,rtl,size,structure``,
20:11 UTC): all four pass, ``rtl`` on 7 of 7 items. A full sign-off with
that RTL has not been run.

Own checks on the result (20:03 to 20:09 UTC, ``make check-clock``,
``check-scan``, ``check-four-state``, ``check-final-floorplan`` on
``build/eco/final``) all passed::

    PASS clock_tree core_clk 2.601/0.303, iq_clk 2.316/0.408, apb_clk 2.344/0.182, gates 0.192 ns
    PASS scan_shift 16098 flops on 8 chains, longest 2568, every chain shifted its pattern at 40 ns
    FOUR-STATE PASS
    check_floorplan: all passed

The spare list of the result passes and marks the 21 spares used
(``runs/r22a_spares.csv``).

The idle-power check was started at 20:14 UTC on the result's netlist and
SPEF and was stopped at about 20:50 UTC, after both gate-level
simulations had written their activity files. It was run again at 21:16 UTC
from those two files (``scripts/idle_power.sh`` with the activity files as
its third and fourth arguments, which skips the simulation)::

    PASS idle_power 13.9% (idle 15.549 mW, workload 112.048 mW, 1557288 ns windows, build/eco/final/cedch.v with build/eco/final/cedch.spef)

against 15.548 mW and 112.045 mW on r20's final netlist.

What was not run
----------------

The base and the change were not built by ``make signoff`` from a clean
clone, and the views were not written from the result. The change was
judged on its routed result, since the stage runs the incremental global route and the detailed route in
one session.
