r23a: trial of the 1.3 metal-only change on the 1.2 result
==========================================================

r23a routes the change of release 1.3 (``flow/changes/result_current.tcl``)
on the final database of r22, the run of record of release 1.2, with r22's
spare list. The stage ran as ``make eco-metal`` with 8 threads on cores 8 to
14. The logic checks then ran by hand in a checkout of the 1.3 RTL, with the
1.3 synthesis as the reference, the trial result linked as the final
database and the 1.1 base of r22 as the start of ``[frozen]``. It is a trial
and not the run of record, since ``make signoff`` did not build it from a
clean clone.

Cause and change
----------------

A result held in the result register across an iq reset, taken after the
new timebase's first readout has started, pushed a search job with an old
slot number (design review, DR49, case ``probe_iq_reset_held_result``). The
RTL fix carries a flag ``result_current`` with the result register and
counts a push in the searcher's queue only when it is set. In gates:

- ``result_current`` is the spare flop ``spare_g020_dfrbpq_1_0`` on an
  ungated ``core_clk`` branch, reset with the core domain, with
  D = ``smp_aligned`` AND (load ? ``read_current`` : Q), where load is the
  result register's existing enable (a mux, a NAND and an inverter of group
  20);
- a ``buf_4`` of group 10 carries ``read_current`` about 520 um of wire to
  group 20;
- in group 21, beside the queue count, push_n = NAND(``alloc_now``,
  ``result_current``) feeds NOR(push_n, slot bit) to the count's upper bits
  and XOR(push_n, slot bit) to bit 0, in place of ``alloc_now``. The XNOR
  that fed bit 0 is tied low and left without a load.

The first try took ``alloc_now`` ahead of its buffer, which added a 306 um
branch to the RAM and pool paths and left the XNOR on ``alloc_now`` and the
slot bit (review of the change, DR68). The second try ties the XNOR's inputs
to a free tie net of group 21 and takes ``alloc_now`` from the buffer beside
the count, whose load count stays at 8.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - try 1
     - try 2
   * - spares used, pins rewired, nets rerouted
     - 8, 26, 22
     - 8, 28, 22
   * - routing and antenna violations
     - 0 and 0
     - 0 and 0
   * - slow setup and hold, functional mode (stage's own extraction)
     - 0.170 and 0.187 ns, as the base
     - 0.170 and 0.187 ns, as the base

From the stage's log of try 2::

    eco_metal: 8 spares used, 28 pins rewired, 22 nets rerouted, 0 routing violations,
      0 antenna violations, 363849 cells unchanged, slow setup 0.17 ns (base 0.17),
      slow hold 0.187 ns (base 0.187)
    eco_metal: net eco_read_current_far, spare_g010_buf_4_0/X on, spare_g020_mux2_1_0/A0 on; 2 pins, 0.0755 pF
    eco_metal: net net16866, _194969_/A off, spare_g021_nand2_2_2/A on; 9 pins, 0.0662 pF

Logic checks of sign-off on each try (``signoff run ... --only
equiv,rtl,size,structure,frozen``)::

    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed

``rtl`` rests on random runs for four compare points of ``st_held``, as in
earlier runs. The checks of timing in other modes and corners, electrical,
DRC, LVS and gate simulation were not run on the trial. They are run on the
release by ``make signoff``.
