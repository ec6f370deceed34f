r04 to r07: placement within the budget
=======================================

Four placements followed the reader fix of r03. Each took about twelve
minutes from synthesis, because setup repair had little left to do.

.. list-table::
   :header-rows: 1

   * - run
     - RTL change
     - worst slack (ns)
     - TNS (ns)
     - what it showed
   * - r04
     - reader flags registered
     - -0.337
     - -0.337
     - the reader path is gone, but the gate enables start at the last
       reset stage again
   * - r05
     - reset copy kept
     - -0.286
     - -0.610
     - synthesis merged the last stage into the kept copy, so the copy drove
       the reset tree
   * - r06
     - both reset flops kept
     - stopped
     -
     - a bench fault was found during the run (commit during a core reset)
   * - r07
     - re-send waits only for its own domain
     - -0.394
     - -0.504
     - within the budget of -0.41 ns

The gate enables of r04 and r05 passed through the reset buffer tree, eight
buffers deep (6.05 ns at the lanes' gate with ideal clocks). Once the gates
see the clock about 3 ns ahead of the registers, such a path fails. In r07
the enables start at ``u_rst_core.stage_copy``, whose only loads are the four
enable terms.

Placed figures of r07 (slow corner, ideal clocks, placement parasitics)
---------------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - cells after synthesis, buffers and ties aside
     - 80,411
   * - scan flops
     - 16,096 in eight chains (164, 528, 6 x about 2,568)
   * - utilization with the SRAMs
     - 52% (3,140,671 um2 over the core)
   * - worst slack, TNS
     - -0.394 ns, -0.504 ns
   * - worst bank read, ``u_lane[7].u_bank`` to its read register
     - +0.602 ns
   * - gate enables (lanes, peak, search, manager)
     - +5.42, +5.45, +5.23 and +5.26 ns

The gate-enable figures hold with ideal clocks only. The gates' clock pins
sit about 0.19 ns from the port and the registers about 3.2 ns, so each
enable loses about 3 ns after the tree and keeps about 2.2 ns.

Not run at this stage: hold, the fast corner and routing.
