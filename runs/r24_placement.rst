r24 and r24b: the 2.0 RTL to placement
======================================

r24 and r24b run ``make signoff`` with ``--release`` on the 2.0 RTL of the
resource manager, each in a clean clone with an empty build folder, 8
threads on cores 0 to 7: r24 at b2de847, r24b at 09d7b55. Both were stopped
once placement had missed its bar, r24 in the clock-tree stage and r24b in
the tree repair, since every later stage would be run again on a new
placement.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r24a (1.3 RTL)
     - r24
     - r24b
   * - cells after synthesis, without buffers
     - 77,538
     - 78,220
     - 78,220
   * - placed worst setup, slow, ideal clocks
     - +0.055 ns
     - -0.284 ns
     - -0.013 ns
   * - placed TNS
     - 0
     - -0.343 ns
     - -0.027 ns

Cause
-----

On r24 the worst path ran from the pool head (``pool[0]``, named
``job_resource`` after the port it drives) through the 32-way mux of the
eight-bit timers and the guard compare into ``guard_passed``. The 2.0 RTL
adds three compares of the head with the grant requests to the same check,
and the head's fanout tree was left on ``buf_1`` cells by the
footprint-held repair::

    fanout18887/X (sg13g2_buf_1)   8 loads  0.192 pF  slew 1.200  delay 1.080
    fanout18886/X (sg13g2_buf_1)   8 loads  0.156 pF  slew 0.984  delay 1.115
    _202665_/Y   (sg13g2_nor4_2)   2 loads  0.096 pF  slew 1.295  delay 1.207
    guard_passed/D                                          slack -0.296

The same check in r24a's placement had +0.35 ns. A last repair pass that
may change footprints (09d7b55) resized eight cells and gave +0.012 ns when
run by hand on r24's database, but -0.013 ns in r24b's own stage, where the
guard check and the allocation decode of the head into the timers
(-0.008 ns) were still the worst paths.

Fix
---

The fix is in the RTL (5cae8c4). The manager keeps the head decoded in
``head_hot``, updated entry for entry with ``pool[0]``, gives each timer its
own guard compare, and selects one bit. The allocation decode uses
``head_hot`` as well. Cycle behaviour is unchanged, and the bench passes.
The footprint-free pass stays in the placement stage. r24c runs the flow on
this RTL.

Not run
-------

Neither run reached global route, so neither has routed or sign-off figures.
