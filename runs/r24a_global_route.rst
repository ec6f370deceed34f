r24a: the 2.0 flow on the 1.3 RTL, to global route
==================================================

r24a runs the flow of release 2.0 (every layer laid out again on the 1.x
floorplan) from synthesis on the 1.3 RTL at 994c635, in a clean clone with
an empty build folder, 8 threads on cores 0 to 7. It is a trial of the
flow while the 2.0 RTL was written, judged at global route. It
judges whether a new placement of the same floorplan reaches the targets
that the 1.1 base met.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - 1.1 base (r22, rebuilt in r23)
     - r24a
   * - cells after synthesis, without buffers
     - 77,622 (1.1 RTL)
     - 77,538 (1.3 RTL)
   * - placed worst setup, slow, ideal clocks
     - +0.044 ns
     - +0.055 ns
   * - after the tree, slow setup and fast hold
     - -0.120 and +0.092 ns
     - -0.119 and +0.084 ns
   * - global route after repair, slow setup and fast hold
     - +0.147 and +0.056 ns
     - -0.006 and +0.051 ns
   * - after a second repair round
     - not run
     - +0.161 and +0.051 ns
   * - global-route overflow
     - 0
     - 0

Spares were placed by the rules of 1.1: 88 groups, 1,320 cells with 176
flops, the farthest cell 191 um from its group.

Cause and fix
-------------

After the one repair round of the global-route stage, the worst path ran
from a peak-search stage-0 line register to its output register. An
``a21oi_2`` drove a 165 fF wire with a 1.085 ns slew (0.816 ns of the
path), behind a 0.337 ns launch-to-capture clock difference::

    _178842_/Y (sg13g2_a21oi_2)   0.165 pF  slew 1.085  delay 0.816
    wire28666/X (sg13g2_buf_16)   0.149 pF  slew 0.113  delay 0.536
    slack -0.033 (VIOLATED)

The repair had reached +0.003 ns on its own wires, and detailed placement
and the incremental route then moved them. A second round of the same
repair on the new wires, run by hand on the stage's database (cores 10 to
14), gave +0.190 ns. The stage now runs that round whenever setup is below
+0.1 ns, and detailed routing starts only at +0.1 ns (8c4147a). The stage
rerun with it in r24a gave +0.161 ns with no overflow.

Not run
-------

Detailed routing and the later stages did not finish on the 1.3 RTL: the
run was stopped in detailed routing once the 2.0 RTL was committed, and its
cores went to r24. Hold, slew and load were read only as the stage's
repair reports them (4 load pins over the repair's margin, none over the
limit checked here).
