Runs of cedch
=============

Each row is one run of the flow on the full design. Timing is at the slow
corner (1.08 V, 125 C) with 5% derates and the specification's uncertainty.
Placement rows use ideal clocks and placement parasitics. Area is the standard
cell area without fill, and the SRAMs add 1.395 mm2 to every row.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cell area (mm2)
     - record
   * - r01
     - dac568e
     - detailed placement, no timing repair
     - -9.315
     - -17,240
     - not run
     - not run
     - not run
     - not recorded
     - r01_first_placement.rst
   * - r02
     - dac568e
     - detailed placement with setup repair
     - -0.611
     - -3.611
     - not run
     - not run
     - not run
     - 1.70
     - r02_setup_repair.rst
