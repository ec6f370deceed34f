r20a: re-sized keep-outs and spare cells, judged at global route
================================================================

r20a is a trial of the release 1.1 floorplan through global routing, in a
build folder of its own (``make groute`` with ``FLOW_BUILD`` and
``BACK_BUILD`` under /var/cache, 8 threads on cores 0 to 7), from a copy
of the working tree before 11b04ea. It differs from 11b04ea in three
settings, all changed after it and before the run of record:

- clock reach 3.45 mm (11b04ea: 3.38 mm, after DR30);
- one spare flop a group (11b04ea: two, after DR37), and each spare flop
  on the clock net of its nearest ``core_clk`` flop (11b04ea: the net most
  flops of the group use, after DR34);
- global-route repair with ``-skip_last_gasp`` (11b04ea: without).

Cause
-----

The two top-corner keep-outs of r19 held every cell 2.5 mm (Manhattan)
from the ``core_clk`` pin. They covered 1.16 mm², and the cells and SRAMs
filled 64.6% of the rest at placement. The measured reach of the tree
(plan, Distance from the clock pin) allows 3.38 mm, which leaves only two
triangles with legs under 200 um. The placed worst path of r19 ran from
``u_smp_buffer.u_iq_live.stage[1]`` through three wire buffers of 0.29 to
0.64 ns each, and the next one ended on ``sg13g2_xnor2_1`` driving a long
wire at 1.18 ns, both on a crowded placement::

    r19  5_3_place   worst slack max -0.157   tns max -0.311

Fix
---

- Keep-outs from the derived reach (``clock_reach``), trunk step 800 um.
- Spare groups after global placement and the scan stitch (``flow/spares.tcl``).
- The second setup repair at placement without ``-skip_last_gasp``, up to
  ten passes, with a 0.05 ns margin, and setup repair at global route on
  the whole design (``-repair_tns 100``) with a 0.2 ns margin.

The floorplan change and the repair change were judged together, so this
trial does not tell how much each gave.

Result
------

::

    spares: 83 groups (83 on the 11x8 grid, 0 for coverage), farthest cell 188 um from its group
    spares: 1164 cells, 85 flops, 332 tie cells, 18592 um2, 1.10% of the standard-cell area
    worst slack max 0.049
    tns max 0.000
    trunk: repeaters per chain after the first core_clk 3 iq_clk 2 apb_clk 3
    cts: slow setup -0.234    cts: fast hold 0.095
    groute: worst setup 0.012 ns before detailed routing

.. list-table::
   :header-rows: 1

   * - figure
     - r19
     - r20a
   * - corner keep-outs
     - 1.16 mm²
     - 0.016 mm²
   * - open area (core less spine and keep-outs)
     - 4.873 mm²
     - 6.020 mm²
   * - cells and SRAMs at placement, over the core / over the open area
     - 51.7% / 64.6%
     - 52.0% / 52.6%
   * - placed worst slack, slow corner, ideal clocks
     - -0.157 ns (TNS -0.311)
     - +0.049 ns (TNS 0)
   * - longest ``core_clk`` chain, repeaters after the first
     - 2,213 um, 3
     - 2,765 um, 3
   * - setup and fast hold after the tree's repair
     - -0.159 and +0.093 ns
     - -0.234 and +0.095 ns
   * - setup and fast hold at global route, after repair
     - -0.269 and +0.050 ns
     - +0.012 and +0.025 ns
   * - spare cells, flops, tie cells, area
     - none
     - 1,164, 85, 332, 1.10%

On the placed database ``make spare-list`` found every spare unused, tied,
dont_touch and outside the chains, and no cell more than 193 um from a
group. Its bad case (one spare output loaded, one input off its tie) made
it fail. The floorplan check passed its scan rule once spare flops were
counted apart, and found 2 cells beyond 3.38 mm, as expected on a
database built for 3.45 mm.

Global-route setup stopped at +0.012 ns, short of the +0.1 ns we set
before detailed routing. Its worst paths at global route were a
``sg13g2_nand2_1`` driving 189 fF in 1.52 ns in front of
``u_dpcch_search.sort_level[13]`` and an ``sg13g2_o21ai_1`` at 1.04 ns of
slew in ``u_peak_search``, both single weak drivers that the skipped last
repair pass sizes. The run of record therefore repairs at global route
without ``-skip_last_gasp``. Nothing after global routing was run on r20a.
