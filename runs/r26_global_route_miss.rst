r26: release 2.1 RTL stopped at global route
=============================================

r26 is the first layout of the 2.1 RTL (commit c1b9dce), ``make final views``
in a clean clone with an empty build folder, 8 threads on cores 0-7. It
stopped at the global-route floor, so detailed routing was not started.

.. list-table::
   :header-rows: 1

   * - stage
     - r25 (2.0)
     - r26 (2.1)
   * - cells after synthesis, without buffers
     - 78,242
     - 81,731
   * - placed worst setup, slow, ideal clocks
     - +0.070 ns
     - -0.242 ns, TNS -0.480 ns
   * - after the tree and its repair, slow setup and fast hold
     - not recorded
     - -0.067 and +0.081 ns
   * - global route, before repair, first and second round
     - +0.138 ns after repair
     - -1.326, -0.159 and -0.122 ns, no overflow

The flow's own lines::

    groute2: slow setup -0.122
    groute: 0 slew, 5 load and 0 fanout violations after repair
    groute: worst setup -0.122 ns before detailed routing
    Error: groute.tcl, 111 groute: setup slack -0.122 ns at global route, detailed routing not started

The stage wrote no database on its miss, so the tree's database was timed
again with placement parasitics and propagated clocks. Its worst setup
endpoints at the slow corner::

    u_res_mgr.grant_queue[16][7]$_DFFE_PP_/D        -0.089
    u_res_mgr.grant_queue[16][4]$_DFFE_PP_/D        -0.087
    u_peak_search.best_energy[15][20]$_DFFE_PP_/D   -0.064
    u_dpcch_search.sort_level[12]$_SDFFCE_PP1P_/D   -0.062
    u_res_mgr.guard_passed$_DFF_PN0_/D              -0.055

The grant queue is new in 2.1. Its worst path runs from ``hdr_sel[12]``
through the 32-way OR that finds a first header (``hdr_first``, four gate
levels and 2.2 ns) into the write enable of all 672 entry flops, through a
fanout tree of ``buf_1`` cells. The other endpoints are logic that 2.0
already had.

Fix
---

- The entry at the queue's tail now loads in every header's stage 3, first
  header or not. The entry counts only once the tail moves on, and the tail
  entry is always free, so the enables are a register and the tail decode.
  The bench passes 17 of 17 with the change.
- The global-route stage lists its ten worst setup endpoints, and on a miss
  writes its database and the three worst full paths before it stops.

The cell area after the tree was 2.033 mm2 (the tool's figure, 56% of the
core), against 1.98 mm2 in r25's final database, because the 2.1 RTL adds
about 3,500 cells, most of them the grant queue. Not run on r26: detailed
routing and everything after it.
