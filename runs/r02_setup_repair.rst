r02: placement with setup repair
================================

With two ``repair_timing`` passes in the detailed placement stage the worst
slack rose to -0.611 ns (TNS -3.611 ns), short of the -0.41 ns that the plan
asks before routing. The repair added 136 and removed 73 buffers, and the cell
area grew to 1.70 mm2 (50.8% utilization with the SRAMs).

::

   worst slack max -0.611
   tns max -3.611

The paths left were read group by group. They are RTL structure, not
placement:

- the lanes' binary tap select fans out to the 32-to-1 tap mux through a
  six-level buffer tree (-1.46 ns before the second repair pass);
- the manager's pool and priority logic runs about 30 gates deep into
  ``held_any`` (-1.29 ns, then -0.61 ns);
- logic in front of the context RAM's control inputs (-0.80 ns);
- the searcher's squarer and its code and copy enables, each fanned out to all
  32 hypotheses (-0.78 to -0.50 ns);
- smaller margins in the peak search's final compare (-0.28 ns).

The worst bank read path is ``u_lane[3].u_bank`` A_CLK to A_DOUT[25], 6.965 ns,
with +0.568 ns of slack into its read register (plan 0.6 ns). The gate enables
had +5.76 (lanes), +5.90 (peak), +1.50 (search) and +0.79 ns (manager) with
ideal clocks. The manager and searcher enables start at the core reset
synchroniser and pass its fanout tree, so they will lose more than 2 ns once
the gates see the clock early. The lane channels placed at 49 to 51% density,
under the 65% at which the window slices would move.

The fix is in the RTL: registered decoded selects in the lanes, a pipelined
pool decision and registered context-RAM inputs in the manager, replicated
code and enable registers in the searcher, and a reset term for the gate
enables from a register beside the gates.

Not run: hold, the fast corner, the clock tree, global routing.
