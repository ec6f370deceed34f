r10: a tree of our own, judged at global route
==============================================

r10 is the first run of the rebuilt flow: register arrays mapped to flops
before synthesis, port buffers, the electrical limits in both SDCs, timing
with sign-off's wire figures (20 ohm a cut, capacitance 1.12 and 0.88) from
placement on, and a clock tree built as a fixed structure with no tree
builder and no delay cell. It stopped by design at global route.

Cause
-----

On r09 the tree builder's leaf nets ran up to 700 um from their sinks,
because it places its leaf buffers at the ends of an H-tree and not at
their clusters. With sign-off's 20 ohm a cut those nets gave clock-pin
slews of up to 842 ps, and the routed tree came 0.7 to 1.2 ns later than
estimated. The delay cells that balanced taps and leaves hid this at the
tree stage.

The new tree splits each region into taps by k-means, builds four levels of
groups of at most eight under each tap, hangs every tap on a chain of
equal repeater count, and trims early taps with ``sg13g2_buf_4`` stages.
At placement it read::

    latency: core_clk sinks 15424  min 1.642  max 1.765  mean 1.700  spread 0.124
    latency: iq_clk   sinks   165  ...  max 1.739
    latency: apb_clk  sinks   528  ...  max 1.738
    tree: 0 clock nets above eight loads

After the tree, repair and shift-mode hold repair::

    cts: slow setup -0.217    cts: slow hold 0.137    cts: fast hold 0.058
    shift: slow hold -0.646 -> 0.137 (403 hold buffers)

At global route the same tree read::

    Clock core_clk   1.795   3.158 latency   1.363 skew
    Clock iq_clk     1.759   2.559 latency   0.800 skew
    groute: worst setup -0.303 ns before detailed routing

and the stage stopped at its floor of -0.3 ns.

What the global-route wires showed
----------------------------------

We listed every clock net's global-route length against its half-perimeter
(``report_wire_length -global_route`` on a copy of the stage):

.. list-table::
   :header-rows: 1

   * - nets
     - count
     - half-perimeter (mm)
     - global route (mm)
     - ratio
   * - leaves (level 1)
     - 2,029
     - 167.1
     - 382.6
     - 2.29
   * - level 2
     - 268
     - 62.1
     - 113.1
     - 1.82
   * - level 3
     - 52
     - 21.9
     - 33.2
     - 1.52
   * - trunks
     - 150
     - 56.0
     - 61.4
     - 1.10

The trunks routed close to their length. The leaves did not: a leaf group
cut by count alone spanned up to 870 um (90% under 103 um), across bank
rows, and the worst leaf and level-2 nets of the searcher's and the lanes'
taps ran three to four times their half-perimeter (``clk_peak3_l1_15_net``
451 um against 1,663 um). The latest sink (``u_dpcch_search.sum_q[9][11]``)
sat behind three such nets. Legalisation moved tree buffers little (median
6 um, worst 133 um).

Fix, taken into r11
-------------------

- Groups are cut at the widest gap and bounded in span at each level (100,
  300 and 800 um for levels 1 to 3), not by count alone.
- The taps are trimmed again on global-route wires, before repair there.
- The global-route floor is -0.4 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - r09
     - r10
   * - placed WNS, slow (ns)
     - -0.394 (platform figures)
     - -0.157 (sign-off's figures), TNS -0.311
   * - core_clk window at the tree stage (ns)
     - 0.34
     - 0.124
   * - core_clk window at global route (ns)
     - not measured
     - 1.363
   * - setup after global-route repair (ns)
     - no repair there (floor -1.5)
     - -0.303

Not run: detailed routing, the final stage and sign-off.
