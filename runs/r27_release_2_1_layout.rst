r27: first routed layout of release 2.1
========================================

r27 is ``make final views`` in a clean clone with an empty build folder,
8 threads on cores 0-7. It began at 2c4b27b, the 2.1 RTL with the grant
queue's write taken off the first-header decode (``runs/r26_global_route_miss.rst``),
and stopped at the global-route floor at +0.063 ns. The floor was then set to
0 ns (b50c793), and ``make final views`` in the same clone rebuilt only the
global route and the stages after it, since every earlier stage's inputs
were unchanged in content.

.. list-table::
   :header-rows: 1

   * - stage
     - r25 (2.0)
     - r26 (2.1)
     - r27 (2.1)
   * - cells after synthesis, without buffers
     - 78,242
     - 81,731
     - 81,656
   * - placed worst setup, slow, ideal clocks
     - +0.070 ns
     - -0.242 ns
     - -0.016 ns, TNS -0.016 ns
   * - after the tree and its repair, slow setup and fast hold
     - not recorded
     - -0.067 and +0.081 ns
     - -0.182 and +0.036 ns
   * - global route after repair, first and second round
     - +0.138 ns
     - -0.159 and -0.122 ns
     - +0.063 and +0.063 ns, no overflow
   * - detailed route, extracted, slow setup and fast hold
     - -0.117 and +0.031 ns (r24c)
     - not run
     - +0.156 and -0.000 ns

Global route
------------

The second repair round at global route moved nothing. Its worst endpoint
was ``u_cfg_cdc.status_word[202]``, on a 2.0 path from the POOL timeout
(``cfg_timeout``) through the timeout compare and the count of held
resources into the held status word, where a ``sg13g2_nand4_1`` drives a
50 fF wire at a slew of 0.93 ns::

    u_cfg_cdc.status_word[202]$_DFFE_PN0P_/D   9.484   9.421   0.063 (MET)
    u_lane[5].bank_word[9]$_DFF_P_/D           9.518   9.428   0.090 (MET)
    u_lane[5].bank_word[5]$_DFF_P_/D           9.518   9.419   0.099 (MET)

Setup was met at global route with no overflow, so detailed routing was
started with the floor at 0 ns. Detailed routing gained 0.09 ns here, where
r24c lost 0.26 ns.

Utilization
-----------

The routed database holds 2.058 mm2 of cells, before the slew and load
stage and the routed ECO add theirs::

    FAIL utilization 56.6% (cells 2057695 um2, macros 1394648 um2), target 53%

The floorplan check allows 53% +3 points on the final database, and r25
ended at 55.3%. The 2.1 RTL adds about 3,400 cells, most of them the grant
queue's 672 flops with their write and read logic, so the final database
will stand over that bound. No area was recovered in this run.

Not run
-------

The slew and load stage split 50 nets with 54 buffers in its first round
and the 4 pins left over its 0.225 pF floor in its second, and ended with no
slew or load violation on the extracted wires, at slow setup +0.155 ns and
fast hold +0.030 ns::

    eco_elec: extracted wires after round 2: 0 slew and 0 load violations
    elec: slow setup 0.155
    elec: fast hold 0.030

The run was stopped in the clock trim stage that follows. The clock trim, the
routed ECO, the shift-mode ECO, the final database, the views, the own checks
and the sign-off were not run on r27.

On r27's synthesized netlist the four-state check, which judges the outputs
after four clock edges in reset under the 2.1 rule, passes (10,066 core
cycles), and its bad case, the ``ai_valid`` flop looping its own output,
fails as it must (10,067 bad samples).

Resumed and lost
----------------

r27 was resumed at 4efc798, in the same clone and build folder, as the run
of record of release 2.1: ``make signoff`` with ``--release --record``,
which rebuilt only the clock trim and the stages after it, since every
earlier stage's inputs were unchanged in content (only documents and the
four-state bad case changed since b50c793). The machine was stopped while
the trim routed, and the build folder did not survive it, so r27 has no
final database, views, own checks or sign-off. Release 2.1 is laid out again
from an empty build folder as r28, at the same commit.
