Aventurine-CEDCH integration notes
==================================

``cedch`` is the common E-DCH access and collision-resolution receiver of one
sector, a flat hard block in IHP SG13G2 at 122.88 MHz with its ten SRAMs
inside. The chip places it three times, once per sector. It runs on three
asynchronous clocks and has one active-low reset for each. The link ports are
registered on both sides, and no combinational path joins two ports. What is
seen at the ports is specified in the Aventurine-CEDCH interface note, and the
floorplan and clocking in the Aventurine-CEDCH specification, section
Floorplan, clocking and budgets.

Figures that a run measures, such as insertion delay, IR drop, power and
slack, are not repeated here. They come from the run of record, which the
README's table of targets and results names and runs/ records. That table also
says what the run of record still misses at sign-off.

Abstract and pins
-----------------

The abstract is a block of 2,941.44 x 2,109.24 um. Its core of 2,921.28 x
2,086.56 um is set in by 10.08 um at the east and west edges and by 11.34 um at
the north and south edges. Metal1 to Metal5 are obstructed over the whole
outline. Signal pins sit on the outline, on Metal2 at the north and south edges
and on Metal3 at the east and west edges. The supply pins are TopMetal1 straps
(see Supply and IR drop below).

Positions are in the abstract's coordinates, from its lower-left corner. The
flow places each group's pins inside the span given here, and the abstract
gives the exact position of every pin.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layer
     - position (um)
   * - ``core_clk``, ``core_rst_n``
     - south
     - Metal2
     - x 1,470.72 (centre) and 1,490.88
   * - ``iq_clk``, ``iq_rst_n``
     - south
     - Metal2
     - x 365.28 and 384.96
   * - ``smp_valid``, ``smp_data[31:0]``
     - south
     - Metal2
     - x 160.08 to 570.08
   * - ``ai_*``, ``grant_*``, ``path_*``, ``maci_*``
     - east
     - Metal3
     - y 61.34 to 511.34
   * - ``apb_clk``, ``apb_rst_n``
     - north
     - Metal2
     - x 1,470.72 and 1,490.88
   * - ``apb_p*``, ``apb_irq``
     - north
     - Metal2
     - x 1,050.72 to 1,890.72
   * - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - west
     - Metal3
     - y 771.34 to 1,171.34
   * - ``VDD``, ``VSS``
     - over the block
     - TopMetal1
     - vertical straps

Clocks
------

Every register and SRAM in the block is clocked on the rising edge. In
functional mode the three clocks are asynchronous to one another, and every
crossing between them is resolved inside the block.

.. list-table::
   :header-rows: 1

   * - port
     - frequency
     - period (ns)
     - setup uncertainty (ns)
     - source
   * - ``core_clk``
     - 122.88 MHz
     - 8.138
     - 0.245
     - chip clock generator
   * - ``iq_clk``
     - 30.72 MHz
     - 32.552
     - 0.977
     - antenna interface of the sector
   * - ``apb_clk``
     - 50 MHz
     - 20.0
     - 0.6
     - control fabric

Hold uncertainty is 0.05 ns on every clock. The uncertainties must cover the
jitter of the clock that the chip delivers at each pin.

``core_clk`` enters at the centre of the south edge and drives one root buffer
beside the pin. From there a tree built by the flow (four region gates, taps,
chains and four buffer levels) reaches every flop and SRAM clock pin. The
chip's clock tree must deliver at the ``core_clk`` pin:

- 122.88 MHz, locked to the reference of ``iq_clk`` (see Sample stream)
- a drive at least as strong as ``sg13g2_buf_4``, which the constraints assume
  on every input, and a transition of at most 0.25 ns at the slow corner, the
  limit on every clock path inside
- an arrival early by the insertion delay of the block, so that the edge at
  its registers lines up with the chip registers that exchange link data with
  it

The block's insertion delay is given in the clock-tree report of the run of
record (runs/). The specification limits it to 3.0 ns for ``core_clk`` and
2.7 ns for ``iq_clk`` and ``apb_clk``. The Liberty models carry it as minimum
and maximum clock-tree-path arcs on each clock pin, so a chip tree builder can
take it as the pin's own latency.

``iq_clk`` and ``apb_clk`` have trees of the same structure from a root buffer
beside their pins. Both are delayed at the root until their latest sink is
within one buffer stage of the latest ``core_clk`` sink, so the three insertion
delays of an instance are close. This is done for scan shift, where one test
clock drives all three ports and the sample buffer's Gray pointers cross from
``iq_clk`` into ``core_clk``. The flow repairs hold on those crossings with
the three port edges aligned, so the chip must bring the test clock to the
three clock pins of an instance together, and any difference it leaves between
them must be checked in its own flat shift-mode timing.

Port budgets
------------

The outside delays below are the budgets of the block, as its constraints and
the locked limits set them. Sign-off counts each delay from the mean arrival
of its clock at the registers inside, not from the clock pin. Outside the
block the reference edge is therefore the edge at the clock pin plus the
insertion delay, and the chip budgets its wires against that edge. Chip timing
with the Liberty models needs no correction, because the models refer every arc
to the clock pin with the insertion included.

Every input is assumed to be driven by ``sg13g2_buf_4`` and every output to
load 10 fF. In functional mode the budgets are:

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - clock
     - min (ns)
     - max (ns)
   * - ``smp_valid``, ``smp_data``
     - in
     - ``iq_clk``
     - 1.0
     - 14.6
   * - ``ai_ready``, ``grant_ready``, ``path_ready``, ``maci_valid``,
       ``maci_data``
     - in
     - ``core_clk``
     - 0.0
     - 4.1
   * - ``ai_valid``, ``ai_data``, ``grant_valid``, ``grant_data``,
       ``path_valid``, ``path_data``, ``maci_ready``
     - out
     - ``core_clk``
     - 0.0
     - 3.7
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
       ``apb_pwdata``
     - in
     - ``apb_clk``
     - 0.0
     - 8.0
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``, ``apb_irq``
     - out
     - ``apb_clk``
     - 0.0
     - 8.0

In functional mode ``scan_in`` and ``scan_out`` are not timed, and ``scan_en``
and ``test_mode`` are held at 0 by case analysis, so the chip must hold both
low outside test. The three resets are asynchronous inputs. The block bounds
each from its port to its synchroniser by one period of the reset's own clock,
with no hold check.

In scan shift every port has 0.0 ns minimum and 10.0 ns maximum delay, input
and output, against the clock below.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
   * - ``scan_in[0]``, ``scan_out[0]``
     - ``iq_clk``
   * - ``scan_in[1]``, ``scan_out[1]``
     - ``apb_clk``
   * - ``scan_in[7:2]``, ``scan_out[7:2]``, ``scan_en``, ``test_mode``
     - ``core_clk``
   * - ``core_rst_n`` and the link ports
     - ``core_clk``
   * - ``iq_rst_n``, ``smp_valid``, ``smp_data``
     - ``iq_clk``
   * - ``apb_rst_n`` and the APB ports
     - ``apb_clk``

Hand-off views
--------------

``make views`` writes the views into build/views from the final database.
The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V,
-40 C), and a file for one corner carries its name (``slow_1p08V_125C``,
``typ_1p20V_25C`` or ``fast_1p32V_m40C``).

.. list-table::
   :header-rows: 1

   * - view
     - files
     - contents
   * - layout
     - ``cedch.gds``
     - the full layout with the SRAMs, as sign-off reads it
   * - abstract
     - ``cedch.lef``
     - outline, signal pins, supply straps, obstructions on Metal1 to Metal5
   * - netlists
     - ``cedch.v``, ``cedch.pg.v``
     - routed netlist without the physical-only cells (fill and decap), and
       the same with supply connections
   * - parasitics
     - ``cedch_<corner>.spef``
     - extracted at typical, with wire capacitance scaled by 1.12 for slow
       and 0.88 for fast, as sign-off extracts
   * - timing models
     - ``cedch_<corner>.lib``
     - Liberty model of the block in functional mode
   * - constraints
     - ``cedch_func.sdc``, ``cedch_shift.sdc``
     - the block's constraints of both modes as committed
   * - constraints after the tree
     - ``cedch_func_tree.sdc``, ``cedch_shift_tree.sdc``
     - the same, with each port delay written against a block register near
       the mean clock arrival at the slow corner

Each model is a library of its own (``cedch_<corner>``) with one cell,
``cedch``, and is read in its own corner. The fast model rests on the SRAMs'
fast views, which the kit gives at -55 C.

The chip applies its usual 5% derates, ``-cell_delay`` and ``-net_delay``,
early 0.95 and late 1.05, to the block instance as to its own cells, and sets
no ``-cell_check`` derate on it. The setup and hold arcs of the models
already include the internal derates, while the clock-to-output arcs are
written underated, so the chip's ``-cell_delay`` derate adds the 5% to them
once.

The models cover functional mode only. Shift-mode timing of an instance, and of
the chip's paths to it in shift, is run flat, on ``cedch.v`` with its SPEF
and ``cedch_shift_tree.sdc``. Both constraint files written after the tree
refer to registers inside the block (``-reference_pin``), so they serve only
against the flat netlist. The committed constraints find that reference with
the sign-off command's SDC helper and read only where it is installed.

``make check-views`` compares the slow model with flat timing of the final
database, port group by port group, and holds the abstract to the database.

Supply and IR drop
------------------

VDD and VSS are vertical TopMetal1 straps, 2.2 um wide and 37.8 um apart,
alternating, so each net repeats every 75.6 um. They run the height of the core
and are the supply pins of the abstract. Inside, Metal1 rails reach TopMetal1
through stacked vias, and Metal5 straps over the banks pick up the SRAM
supplies. TopMetal2 is left free over the block for the chip grid, which must
land on every strap.

The specification allows a static IR drop of 3% per rail, from the chip's
supply to every cell. The drop of the chip grid down to the straps and the drop
inside the block add, so the limit is shared out between them:

- the block takes 1%, counted inside it from the TopMetal1 pins at the
  workload's power, and its sign-off holds it to that share;
- the chip grid takes the other 2%, measured to the block's straps.

The measured drop, and the power of the block at the workload and in idle,
come from the run of record.

Resets
------

Each domain has its own active-low reset. The port may fall at any time and a
pulse of any length is caught, but the domain enters reset at the third or
fourth rising edge of its own clock after the fall, and its port outputs change
only at that edge. The release is synchronised through two stages, stretched
so that the other domains see it, and retimed. Both are counted in edges of
the domain's own clock, so that clock must run for a reset to take effect and
to end. At power-up every clock must run for at least four edges while all
three resets are held, before the first reset is released, because a domain
whose clock has not run is not reset and the other domains read its state. No
path runs from a reset port to an output, so the chip times none.
``test_mode`` bypasses the synchronisers, stretches and retiming stages
(interface note, Resets with test_mode high).

.. list-table::
   :header-rows: 1

   * - reset
     - internal reset ends at edge
     - while asserted
     - effect of this reset alone
   * - ``core_rst_n``
     - 18 of ``core_clk``
     - link valids and readies are low, and the sample port drops samples
     - resources go into guard time in order 0 to 31, counters, events and
       status are cleared, the buffer's read side is flushed and the slot in
       progress is lost. The committed configuration is sent again and takes
       effect at the next slot mark. The timebase keeps running.
   * - ``iq_rst_n``
     - 6 of ``iq_clk``
     - samples are dropped
     - the buffer is flushed, the slot in progress is lost, and the timebase
       restarts at the first sample accepted at edge 32 or later, whatever
       the state of the APB domain. Every DPCCH
       search job, queued or running, is dropped without a path list. A slot
       in readout at the reset is not lost, and its AI is sent, but its
       job is dropped too.
   * - ``apb_rst_n``
     - 10 of ``apb_clk``
     - ``apb_pready``, ``apb_pslverr`` and ``apb_irq`` are low, and
       ``apb_prdata`` is 0
     - the registers return to their defaults and the default set (search off)
       takes effect at the next slot boundary. A COMMIT written before that
       boundary takes effect at the boundary after it. Core state, resources
       and counters are kept.

The resets may be asserted and released in any order, and each may be pulsed
alone at any time. At power-up we recommend this order:

#. Release ``apb_rst_n``, write the configuration and COMMIT. The commit is
   held for the domains still in reset and sent as each reset ends.
#. Release ``core_rst_n``.
#. Release ``iq_rst_n`` and start the sample stream as described below.

The core must be out of reset when the stream starts, because samples are
dropped while it is in reset and the timebase would then start late. The APB
domain may still be in reset. The slots then run from sample 0 at the default
period of 5,120 chips, the default set takes effect at the first boundary
after the APB release, and a COMMIT written after the release at the boundary
after that. SLOT_OFFSET acts only at an iq reset, so the grid stays on sample
0 until the next one.

The AI and grant links may be held not-ready for any time, also across an iq
reset. Requests wait in the block and nothing else stops (interface note,
Links and MAC-i header link).

In functional mode a pulse of one cycle of the domain's own clock is enough.
With ``test_mode`` high the chip's test controller must keep to the rules of
the interface note (Resets with test_mode high), because the stretches that
order the domains' releases are bypassed:

- hold every reset low for at least 97.7 ns (three ``iq_clk`` periods);
- assert ``core_rst_n`` only while ``iq_rst_n`` and ``apb_rst_n`` are low too;
- expect the first sample after an iq release at edge 26, not 32.

A reset in test mode that breaks the first two rules is cleared by a reset of
all three domains under them and a commit. Scan shift holds the three resets
high and needs none of this.

Sample stream
-------------

The block takes the first sample accepted after an iq reset as sample 0 of the
timebase, whatever the state of the APB domain, and the first access slot
starts SLOT_OFFSET chips later. After the reset the antenna interface must keep
``smp_valid`` low until the start of a radio frame with an even SFN, at
``iq_clk`` edge 32 or later, and send the first sample of that frame first.
Fifteen access slots span exactly two frames, so a start at an odd SFN puts
every access slot half a slot off.

The nominal stream is one sample per four ``iq_clk`` cycles, two samples per
chip. Samples may come in any cycle, but on average at most one per 16
``core_clk`` cycles. The lanes consume samples at exactly the chip rate
measured on ``core_clk``, so ``iq_clk`` and ``core_clk`` must come from one
frequency reference. The 256-sample buffer absorbs bursts and phase wander. A
sample that finds it full is dropped, sets EVENTS[5] and costs the slot in
progress.

Software settings
-----------------

The guard time must be at least the decoder's latency, from the end of a
handset's transmission on the air to the arrival of its last header on
``maci``. It is set in slots in POOL[7:0] and lasts GUARD x P / 3.84 Mchip/s,
so the default of 8 slots at P = 5,120 chips covers a latency of up to
10.7 ms. After a core reset no resource is allocated for GUARD slots.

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

Scan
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
     - ``core_clk``, ``iq_clk`` and ``apb_clk`` as above
   * - shift
     - 1
     - 1
     - the 25 MHz test clock on all three clock ports

The block has eight scan chains, from ``scan_in[n]`` to ``scan_out[n]``.

.. list-table::
   :header-rows: 1

   * - chain
     - shifts on
     - holds
   * - 0
     - ``iq_clk``
     - every ``iq_clk`` flop
   * - 1
     - ``apb_clk``
     - every ``apb_clk`` flop
   * - 2 to 7
     - ``core_clk``
     - the ``core_clk`` flops, balanced

No chain changes clock domain, so the block holds no lockup latch. In shift
``scan_en`` opens every region gate, and ``test_mode`` passes each reset
straight from its port, so the chip holds the three resets high while it
shifts. A chip that joins chains of several instances must join only chains of
the same clock. The chain lengths are those of the run of record. Capture is
not a constrained mode of the block.

Spare cells
-----------

The base layers hold spare gates for fixes made in metal alone. They stand
in groups on an 11 x 8 grid over the core, 266 x 261 um apart, with groups
that fall on an SRAM or the spine moved to the nearest free rows. No
standard cell is more than 200 um in a straight line from a group, as the
spare list of the run of record measures it.

.. list-table::
   :header-rows: 1

   * - cells of one group
     - count
   * - ``sg13g2_inv_2``, ``sg13g2_nand2_2``, ``sg13g2_nor2_2``
     - 2 each
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_mux2_1``,
       ``sg13g2_xor2_1``, ``sg13g2_buf_4``
     - 1 each
   * - ``sg13g2_dfrbpq_1``, held in reset and clocked
     - 2
   * - two more of NAND2, NOR2, AOI21, OAI21, MUX2 or XOR2, after the logic
       around the group
     - 1 each
   * - ``sg13g2_tielo``, one for every eight spare inputs
     - 4 or 5

Spare cells are named ``spare_g<group>_<cell>_<n>`` (for example
``spare_g012_nand2_2_0``), and their tie cells ``spare_g<group>_tie_<n>``.
Every input is on a tie net, every output is open, and the gates, tie cells
and tie nets are dont_touch. A spare flop's clock pin is already a sink of
the tree, on the clock net that most flops around it use. ``make
spare-list`` writes the list of every spare with its master, group, origin
and clock net (runs/r28_spares.csv holds the list of the run of record).

A metal-only ECO is made with ``make eco-metal`` on the routed database. The
change is a Tcl file of ``spare_connect``, ``spare_release``,
``net_connect`` and ``net_disconnect`` commands that name spares from the
list. The stage checks that no cell is added, moved or resized, takes the
used pins off their tie nets, routes only the nets whose pins changed,
keeps the fill, and writes the database, DEF and netlist. A spare flop may
join only logic on an ungated branch of its own clock (the spare list names
each flop's leaf net), and one put to use stands outside the scan chains. The stage also checks that the extraction reads every net in
one piece and streams the GDS. An ECO made with it is signed off again in
full, with [frozen] holding the base layers, placement, clock tree, ports,
pins and outline of the base.

Release 2.0 places the spares again over its new base, by the same rules,
and uses none of them. Every one of its 176 spare flops stands outside the
scan chains, with its reset pin on a tie-low net, so it holds 0 through
shift and capture and needs no initialisation after a scan load, and it
drives no logic. The spare list of the run of record lists each with its
leaf clock net. A flop that a later metal-only change puts to use is taken
off its tie and listed here with what it drives and what initialises it.

Keep-out
--------

The block keeps its own cells inside its core, 10.08 um (21 sites) from the
east and west edges and 11.34 um (three rows) from the north and south edges.
That margin carries only the pin wires, on Metal3 to the east and west and on
Metal2 to the north and south. The chip leaves a halo of the same size outside
every instance, with no cell or macro within 10.08 um of the east and west
edges or 11.34 um of the north and south edges, so that its router reaches
each pin on the pin's own layer.

Over the block the chip may route on TopMetal2 only. Metal1 to Metal5 are
obstructed, and TopMetal1 holds the supply straps. The abstract leaves
TopMetal1 unobstructed between the straps, for the chip grid to land on them,
and the chip must therefore keep its signal routing off TopMetal1 over the
block.

Three instances
---------------

The three instances are the same block, and nothing inside differs between
them, so one set of views serves all three. Each sector has its own ports:

- ``iq_clk``, ``iq_rst_n`` and the sample stream from its own antenna interface
- its own APB select, ``apb_rst_n`` and ``apb_irq``
- links to its own fingers, downlink encoders and decoder
- ``core_clk`` and ``core_rst_n`` at its own pins
- its own eight scan chains

The chip's tree delivers ``core_clk`` to each instance as described under
Clocks, and the block's 1% IR share applies to each instance at its own
power. In flat chip timing every instance takes the same netlist, and its
parasitics are read with ``read_spef -path`` and the instance name.
