Aventurine-CEDCH release 1.0
============================

Release 1.0 is made from run r19 (``runs/r19_elec_rounds.rst``): ``make
signoff --record`` from a clean checkout into an empty build folder, started
at c280008, its slew and load stage and every later stage run at d4220eb,
and sign-off at c7cc1b0 with ``signoff/pending`` empty. Its verdict was
``SIGNOFF PASS cedch: 29 passed; not applicable: frozen, rebuilt, levels,
faults, record``. The views below are built from r19's final database.

The release run, ``signoff run signoff/cedch.toml --release`` in r19's
checkout on the same database, ended in ``SIGNOFF PASS cedch: 30 passed``,
so 1.0 is released at commit c7cc1b0, the commit that r19's sign-off ran
at; the commits after it add only this note and r19's records.

Views
-----

``make views`` writes the views from the final database into build/views.
None of them is committed.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - corners
   * - layout with the SRAM layouts merged
     - ``cedch.gds``
     - -
   * - abstract (outline, pins, obstructions on Metal1 to Metal5, supply
       pins on TopMetal1)
     - ``cedch.lef``
     - -
   * - timing models, functional mode
     - ``cedch_slow_1p08V_125C.lib``, ``cedch_typ_1p20V_25C.lib``,
       ``cedch_fast_1p32V_m40C.lib``
     - slow, typical, fast
   * - netlists, without and with supply pins
     - ``cedch.v``, ``cedch.pg.v``
     - -
   * - parasitics, extracted as sign-off extracts them
     - ``cedch_slow_1p08V_125C.spef``, ``cedch_typ_1p20V_25C.spef``,
       ``cedch_fast_1p32V_m40C.spef``
     - slow (maximum RC), typical, fast (minimum RC)
   * - constraints of both modes, as committed and as written after the tree
     - ``cedch_func.sdc``, ``cedch_shift.sdc``, ``cedch_func_tree.sdc``,
       ``cedch_shift_tree.sdc``
     - -

``make check-views`` times the slow model in a wrapper against the flat
final database. The integration notes give how the models are used.

Open
----

Nothing is open at sign-off. Open against our own targets, and listed in
the README with their figures:

- placed slack at -0.157 ns against the 0 ns we set for placement (routed
  slack meets its limit: +0.063 ns setup, +0.030 ns hold);
- the corner keep-outs were not re-sized for the rebuilt tree.

Release run
-----------

``signoff run signoff/cedch.toml --release`` in r19's checkout, from 02:18
to 02:49 UTC, on r19's final database and views::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS cedch: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its report marks the run as a release run with nothing left out. ``make
check-views`` on r19's views, run after it, passed (abstract 2941.44 x
2109.24 um with 230 signal pins on the outline; model against flat timing
within 0.050 ns on every port group, against limits of 0.163 to 0.651 ns).
