r01: first placement of the full RTL
====================================

The first synthesis of the full RTL gave 79,034 cells and 10 macros once the
ABC buffers were removed (the flow's ``synth:`` line), against the 32,000 of the
first estimate. The searcher (about 27,000 cells) and the peak search (7,900)
account for most of the difference. The core was sized from this synthesis at
53% with the tree and repair margin: 2,921.28 x 2,086.56 um, 1.400:1.

::

   synth: 79034 cells and 10 macros without buffers
   floorplan: core 2921.3 x 2086.6 um, utilization 46.2% now, sized core 2943 x 2102 um
   scan: 15029 scan flops, 0 plain flops left

Placement with electrical repair alone ended at a worst slack of -9.315 ns and
a TNS of -17,240 ns. The reports showed every long net buffered by trees of
``sg13g2_buf_1`` and ``buf_2``, six to ten levels deep, so the searcher's wide
enables and the core reset arrived several nanoseconds late.

The fix was a setup repair pass (``repair_timing``) after ``repair_design`` in
the detailed placement stage, before legalisation.

.. list-table::
   :header-rows: 1

   * - figure
     - r01
     - r02
   * - WNS (ns)
     - -9.315
     - -0.611
   * - TNS (ns)
     - -17,240
     - -3.611

Not run in r01: hold, the fast corner, global routing.
