Aventurine-CEDCH release 1.0
============================

Release 1.0 was prepared from commit b4cb382, whose ``make signoff`` from an
empty build folder is run r12 (``runs/r12_clean_signoff.rst``). The block is
not signed off, and 1.0 is not released: ``signoff run signoff/cedch.toml
--release`` on that checkout ended in ``SIGNOFF FAIL`` (slack and electrical
open, and the record of figures not yet renewed when it ran). The views
below are built from r12's final database, the best routed database so far,
and integration may use them for planning only.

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

As of r18 (``runs/r18_fitted_caps.rst``), ``make signoff`` from a clean
checkout into an empty build folder, the best routed database, whose setup,
hold and ``core_clk`` window meet their limits:

- electrical: 2 pins of one net over the SDC's 2.0 ns slew limit
  (2.033 ns) and 1 pin over its 250 fF load limit (250.7 fF) at the slow
  corner, so a release run would still fail (r14: 50 and 208);
- the ``core_clk`` window meets its limit by 0.011 ns (0.439 ns);
- placed slack at -0.157 ns against 0 ns, and corner keep-outs not yet
  re-sized for the rebuilt tree.

Each is listed in ``signoff/pending`` or the README with its figure.
