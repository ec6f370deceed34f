r03: placement of the pipelined RTL
===================================

The RTL of commit b49b7cb carries the fixes that r02 called for: registered
tap selects in the lanes, a pipelined manager decision, two-stage searcher
sums, a pipelined Hadamard butterfly and threshold compare in the peak search,
and a reset copy of fanout four for the gate enables. Synthesis gave 80,361
cells without buffers and 16,103 flops, and placement reached 52% with the
SRAMs (cell area 1.75 mm2).

::

   worst slack max -1.452
   tns max -74.889

The paths that r02 listed are gone, and a new one binds. 76 of the 82
failing endpoints start at ``u_smp_buffer.read_ptr`` and end in the slot
timer's phase and chip counters or at ``mark_taken``. The read pointer is
compared with the write pointer and with the mark address, the result
decides the pop in the slot timer, and the pop loads the pointer again, all
in one cycle. The placement puts the reader in the west column and the
timer in the south strip, so the compare drives two long wires (0.09 and
0.11 pF at single-strength gates, 1.0 and 1.7 ns).

::

   0.391 ^ u_smp_buffer.read_ptr[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_2)
   1.305 v wire22807/X (sg13g2_buf_8)
   2.347 ^ _148756_/Y (sg13g2_o21ai_1)
   5.703 v _148767_/Y (sg13g2_nand4_1)
   6.514 ^ _148867_/Y (sg13g2_nand3_1)
   8.963 ^ rebuffer23723/X (sg13g2_buf_1)    twenty buf_1 in series
   9.255 ^ u_smp_buffer.mark_taken$_DFFE_PN0P_/D
  -1.452   slack (VIOLATED)

Setup repair also strung twenty ``sg13g2_buf_1`` in series onto this path.
We tried, on the placed database, to take out every rebuffer chain of three
or more (60 cells) and repair again. Neither repair without buffering nor
repair with it closed the path.

.. list-table::
   :header-rows: 1

   * - trial on the r03 placement
     - worst slack (ns)
   * - as placed
     - -1.452
   * - chains removed, repair with buffering, legalised
     - -1.722
   * - chains removed, repair without buffering
     - -2.573
   * - chains removed, repair without footprint matching
     - -2.137

The fix is in the RTL. The reader's flags (fill level not zero, fill level
of two or more, read pointer at the mark address) are now registered from
the pointers' next values, with both outcomes of the pop computed ahead, so
the pop only selects one of two registered compares. The behaviour is the
same cycle by cycle, and the bench passes 15 of 15 runs. The other paths
left at r03 were ``u_lane[3]`` tap select to tap register (-0.657 ns), the
peak search's best-energy compare (-0.152 ns) and the searcher's list
output (-0.048 ns).

Not run: the clock tree, hold, global routing.
