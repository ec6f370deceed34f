Aventurine-CEDCH integration notes
==================================

``cedch`` is a flat hard block in IHP SG13G2 and is placed three times on the
chip, once per sector. It runs on three asynchronous clocks and has one reset
for each. The link ports are registered on both sides, and no combinational
path joins two ports. The outline, pin sides and macro placement are given in
the specification, section Floorplan, clocking and budgets.

No flow run of the block exists yet. Every figure below is a plan figure
unless it names a run, and the figures still to come from a run are marked
open.

Clocks
------

Every register and SRAM in the block is clocked on the rising edge.

.. list-table::
   :header-rows: 1

   * - port
     - die edge
     - frequency
     - period (ns)
     - setup uncertainty (ns)
     - source
   * - ``core_clk``
     - south, centre
     - 122.88 MHz
     - 8.138
     - 0.245
     - chip clock generator
   * - ``iq_clk``
     - south
     - 30.72 MHz
     - 32.552
     - 0.977
     - antenna interface, asynchronous to core_clk
   * - ``apb_clk``
     - north, centre
     - 50 MHz
     - 20.0
     - 0.6
     - control fabric, asynchronous to both

Hold uncertainty is 0.05 ns on every clock. In scan shift the 25 MHz test
clock drives all three clock ports in phase, with 1.2 ns of setup uncertainty.

Port timing
-----------

The chip must meet the outside delays below. Sign-off counts them from the
mean arrival of the port's clock at the block's registers, not from the clock
port. Outside the block, the clock edge that launches or captures a port
signal is therefore the port edge plus the block's insertion delay, and the
chip budgets its wires against that edge.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - clock
     - outside delay (ns)
     - left inside the block (ns)
   * - ``smp_valid``, ``smp_data``
     - south
     - iq_clk
     - input, 1.0 min, 14.6 max
     - 17.0 to the first register
   * - ``path_*``, ``ai_*``, ``grant_*``, ``maci_ready``
     - east, y 50 to 500
     - core_clk
     - output, 3.7
     - 4.2 from the register's clock
   * - ``maci_valid``, ``maci_data``, ``path_ready``, ``ai_ready``, ``grant_ready``
     - east, y 50 to 500
     - core_clk
     - input, 4.1
     - 3.8 to the register
   * - ``apb_p*``, ``apb_irq``
     - north, centre
     - apb_clk
     - 8.0 each way
     - 11.4 each way
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - west
     - test clock, shift only
     - 10.0 each way
     - 28.8 each way

Every input is assumed to be driven by ``sg13g2_buf_4`` and every output to
load 10 fF. In functional mode ``scan_out`` is not timed, and ``scan_en`` and
``test_mode`` are held at 0 by case analysis, so the chip must tie them low
outside test.

The block's insertion delays are open until the clock-tree run gives them.

.. list-table::
   :header-rows: 1

   * - clock
     - mean insertion at the port registers
     - plan
   * - core_clk
     - open
     - at most 2.8 ns
   * - iq_clk
     - open
     - below 1.5 ns
   * - apb_clk
     - open
     - below 1.5 ns

Resets
------

Each domain has its own active-low reset, asserted asynchronously. The release
is synchronised through two stages and then stretched, so a pulse of any width
is seen by the other domains. The release is counted in edges of the domain's
own clock, so that clock must run for the reset to end. ``test_mode`` bypasses
the synchronisers and stretches and must be low in functional mode.

.. list-table::
   :header-rows: 1

   * - reset
     - internal reset ends at edge
     - while asserted
     - effect of this reset alone
   * - ``core_rst_n``
     - 18 of core_clk
     - link valids and readies are low, and the sample port drops samples
     - resources go into guard time in order 0 to 31, counters, events and
       status are cleared, the buffer's read side is flushed and the slot in
       progress is lost. The committed configuration is sent again and takes
       effect at the next slot mark. The timebase keeps running.
   * - ``iq_rst_n``
     - 6 of iq_clk
     - samples are dropped
     - the buffer is flushed, the slot in progress is lost, and the timebase
       restarts at the first sample accepted at edge 32 or later
   * - ``apb_rst_n``
     - 10 of apb_clk
     - ``apb_pready`` is low
     - the registers return to their defaults and the default set (search off)
       takes effect at the next slot boundary. Core state, resources and
       counters are kept.

The resets may be asserted and released in any order, and each may be pulsed
alone at any time. At power-up we recommend this order:

#. Release ``apb_rst_n``, write the configuration and COMMIT. The commit is
   held for the domains still in reset and sent as each reset ends.
#. Release ``core_rst_n``.
#. Release ``iq_rst_n`` and start the sample stream as described below.

The core must be out of reset when the stream starts, because samples are
dropped while it is in reset and the timebase would then start late.

Timebase after an iq reset
--------------------------

The block takes the first sample accepted after an iq reset as sample 0 of
the timebase, and the first access slot starts SLOT_OFFSET chips later. After
the reset the antenna interface must keep ``smp_valid`` low until the start of
a radio frame with an even SFN, at iq_clk edge 32 or later, and send the first
sample of that frame first. Fifteen access slots span exactly two frames, so a
start at an odd SFN puts every access slot half a slot off.

Sample rate
-----------

The nominal stream is one sample per four iq_clk cycles, two samples per chip.
Samples may come in any cycle, but on average at most one per 16 core_clk
cycles. The lanes consume samples at exactly the chip rate measured on
core_clk, so iq_clk and core_clk must come from one frequency reference. The
256-sample buffer absorbs bursts and phase wander. A sample that finds it full
is dropped, sets EVENTS[5] and costs the slot in progress.

Software settings
-----------------

The guard time must be at least the decoder's latency, from the end of a
handset's transmission on the air to the arrival of its last header on
``maci``. It is set in slots in POOL[7:0] and lasts GUARD x P / 3.84 Mchip/s,
so the default of 8 slots at P = 5,120 chips covers a latency of up to
10.6 ms. After a core reset no resource is allocated for GUARD slots.

DPCCH_START gives the distance from the preamble's slot start to the start of
its DPCCH, as slots of P and remaining chips. The chips field must lie between
4 and P - 80. With the AICH timing of TS 25.211, section 7.3, the indication
starts 7,680 chips after the preamble (AICH_Transmission_Timing 0) and lasts
4,096 chips, and DPCCH follows it.

.. list-table::
   :header-rows: 1

   * - AICH_Transmission_Timing
     - DPCCH start (chips)
     - DPCCH_START at P = 5,120
   * - 0
     - 7,680 + 4,096 = 11,776
     - 0x0002_0600 (reset value)
   * - 1
     - 12,800 + 4,096 = 16,896
     - 0x0003_0600

Test
----

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks
   * - functional
     - 0
     - 0
     - core_clk, iq_clk and apb_clk as above
   * - shift
     - 1
     - 1
     - the 25 MHz test clock on all three clock ports

The block has eight scan chains on ``scan_in[7:0]`` and ``scan_out[7:0]``.
Chain 0 holds the iq_clk flops, chain 1 the apb_clk flops and chains 2 to 7 the
core_clk flops. No chain changes clock domain, so the chains contain no lockup
latch, and ``scan_en`` opens every clock gate during shift. Capture is not a
constrained mode of the block.

Power
-----

VDD and VSS are vertical TopMetal1 straps, which are the block's supply pins.
TopMetal2 is left free over the block for the chip grid, which must connect to
every strap. Signals use Metal1 to Metal5 only.

The specification allows a static IR drop of 3% per rail from the supply to
any cell. In the chip the drop of the chip grid down to these pins and the
block's own drop add, so the 3% must be shared out between the two levels. The
block's share is measured from its TopMetal1 pins at the workload's power and
is open until the sign-off run gives it. The chip grid gets the rest.

Hand-off views
--------------

The Makefile builds these views from the routed database of the block.

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - the full layout, SRAMs included
   * - LEF
     - outline, pins, supply straps and routing obstructions
   * - Liberty
     - timing of the ports at the slow and fast corners
   * - netlist
     - Verilog netlist after scan insertion and routing
   * - SPEF
     - parasitics extracted at the slow and fast corners
   * - SDC
     - functional and shift constraints, one file per mode
