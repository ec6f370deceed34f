Aventurine-CEDCH interface
==========================

This note gives what is seen at the ports and registers of ``cedch``. The
timing of each port against its clock is in the Aventurine-CEDCH integration notes, and the
behaviour behind the ports is in the Aventurine-CEDCH specification. Every rule that
a testbench needs is stated here once.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - function
   * - ``core_clk``
     - in
     - 122.88 MHz processing clock (32 cycles per chip)
   * - ``core_rst_n``
     - in
     - active-low reset of the core domain, asserted asynchronously
   * - ``iq_clk``
     - in
     - 30.72 MHz sample clock from the antenna interface, asynchronous
   * - ``iq_rst_n``
     - in
     - active-low reset of the sample domain
   * - ``apb_clk``
     - in
     - 50 MHz register clock, asynchronous
   * - ``apb_rst_n``
     - in
     - active-low reset of the register domain

A reset port clears a chain of stages at once, so a pulse of any length is
caught, and three stages on the domain's own clock retime the chain's end. The
domain therefore enters reset at an edge of its own clock: its internal reset
and its port outputs go low at the third rising edge after the port falls, or
at the fourth when the first retiming stage resolves late. Until that edge the
domain and its ports work normally, and a transfer completed at that edge is
lost with the rest of the state. The clock must run for a reset to take
effect, and every port output changes only at a rising edge of its own clock.

The release passes two synchroniser stages, a stretch that lets every other
domain see the reset, and the three retiming stages. The internal reset of a
domain ends at the rising edge of its clock given below, counted from the first
rising edge after the reset port rises. From the next edge on, the domain's
logic and its ports run.

.. list-table::
   :header-rows: 1

   * - domain
     - internal reset ends at edge
     - first accepted transfer
   * - core
     - 18 (2 stages, a stretch of 13 and 3 retiming stages)
     - ``maci_*`` and every ready and valid, once the port shows it
   * - iq
     - 6 (2 stages, a stretch of 1 and 3 retiming stages)
     - the first ``smp_valid`` sample at edge 32 or later
   * - apb
     - 10 (2 stages, a stretch of 5 and 3 retiming stages)
     - any APB transfer, once ``apb_pready`` is high

The sample port drops every sample up to edge 31 after an iq reset, so that
the APB side can send the committed P and SLOT_OFFSET again before the
timebase starts. The first sample at edge 32 or later is sample 0 of the
timebase in every case, also while the APB domain is in reset. A timebase that
starts before a set has arrived runs on the default P (5,120 chips) and
SLOT_OFFSET (0), which the APB side sends when its reset ends, and a set that
arrives after sample 0 is applied at the next slot boundary. SLOT_OFFSET acts
only at sample 0, so an offset that arrives later waits for the next iq reset.
The core keeps its active set through an APB reset, also when an iq reset
inside it restarts the timebase on the default P, until the default set sent
at the APB release takes effect.
In functional mode a reset pulse of one cycle of the domain's own clock has the
full effect of a long one.

Resets with ``test_mode`` high
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``test_mode`` high bypasses all three synchronisers, stretches and retiming
stages, so each domain's logic enters reset at once when its port falls and
leaves it at the port's release. The port outputs still clear only at a rising
edge of their clock while the port is low. The other domains then no longer
see a reset before the domain restarts, and the crossings lose the order that
the stretches keep in functional mode. With ``test_mode`` high the block works
normally after a reset only under these rules:

- every reset is held low for at least three ``iq_clk`` periods (97.7 ns), so
  that each domain's clock has an edge in it;
- ``core_rst_n`` is asserted only while ``iq_rst_n`` and ``apb_rst_n`` are
  low as well, because the core would otherwise restart ahead of the status and
  sample crossings;
- after the iq release the sample port drops every sample up to edge 25 and
  takes sample 0 of the timebase at edge 26 or later, since the stretch of four
  edges is bypassed too.

A reset that breaks the first or second rule can leave the configuration set,
EVENTS, the counters and the timebase wrong. A reset of all three domains under
the rules, followed by a commit, brings the block back to normal operation.
Scan shift holds the three resets high and is not affected.

Sample input (south edge, ``iq_clk``)
-------------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - function
   * - ``smp_valid``
     - 1
     - one half-chip sample on ``smp_data`` in this cycle
   * - ``smp_data``
     - 32
     - {antenna 1 Q, antenna 1 I, antenna 0 Q, antenna 0 I}, 8 bits each, two's complement

The nominal rate is one sample in every four ``iq_clk`` cycles. Samples may come
in any cycle, but on average at most one in every 16 ``core_clk`` cycles. There
is no ready. A sample is dropped and counted as an overflow when the 256-sample
buffer is full, while the core domain is in reset, and while the iq domain is in
reset. The state of the APB domain does not change which sample is accepted.
The first sample accepted after an iq reset is sample 0 of the timebase.

Links (east edge, ``core_clk``)
-------------------------------

All links use valid and ready. A transfer takes place in a cycle in which both
are high. Once valid is high it stays high, with its data unchanged, until the
transfer. Outputs are driven from registers and inputs are registered at the
port. From the edge at which the core domain enters reset until it leaves
reset, every valid and ready output is low.
A core reset empties every link register, so a transfer that a link had
taken and not yet passed on (a header in the MAC-i port register, a grant
request waiting in the block) is lost and not counted.

.. list-table::
   :header-rows: 1

   * - link
     - direction
     - data
   * - ``ai_valid``, ``ai_ready``, ``ai_data[8:0]``
     - out
     - acquisition-indication request: {resource[4:0], signature[3:0]}
   * - ``grant_valid``, ``grant_ready``, ``grant_data[20:0]``
     - out
     - collision-resolution grant request: {resource[4:0], E-RNTI[15:0]}
   * - ``path_valid``, ``path_ready``, ``path_data[31:0]``
     - out
     - one path of a path list (fields below)
   * - ``maci_valid``, ``maci_ready``, ``maci_data[20:0]``
     - in
     - first field of a decoded MAC-i header: {resource[4:0], E-RNTI[15:0]}

``path_data`` fields:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31
     - last, high on the last entry of a path list
   * - 30
     - empty, high on the single entry of a list that found no path
   * - 29:25
     - resource
   * - 24
     - antenna
   * - 23:15
     - delay in half-chips from the slot start, two's complement
   * - 14:0
     - path energy, saturated

A path list holds antenna 0's paths and then antenna 1's, each in decreasing
energy before saturation, with the lower delay first on equal energy. It holds at most four paths
for each antenna. A list with no path is one entry with empty and last high and
the other fields zero except the resource.

An iq reset restarts the slot timebase, so a user whose search job was queued
or under way at the reset, or whose slot was in readout then, gets no path
list. Its AI has been sent, and its resource stays held until its timeout or
a header. A search whose last sample was broadcast at least three
``core_clk`` cycles before the flush still sends its list.

A detection whose result is still waiting for ``ai_ready`` at the reset is
indicated and allocated when the AI link takes it, and its user gets no path
list, because its search job belongs to the old timebase and is dropped.
Release 1.2 gave such a result, if taken after the first readout of the new
timebase had started, a search job with its old slot number, which held the
searcher until that number came round. With 1.2 the AI link must therefore
not be held not-ready from the assertion of ``iq_rst_n`` to the first slot
mark after it.

MAC-i header link
~~~~~~~~~~~~~~~~~

Headers pass a port register of two entries and are handled in arrival order.
The block takes the header at the head of the register in cycle A, and cycle A
orders it against slot marks and other headers. A header reaches the head in
the cycle after its transfer on ``maci`` (cycle T), or, if it entered behind
another header, in the cycle after that one is taken.

- A header for a resource that is not held, or that times out at a slot mark in
  cycle A, is taken as soon as it reaches the head. It is dropped and counted in
  cycle A.
- A header for a held resource is taken at the earliest five cycles after the
  header for a held resource before it (at its A + 5).

A header that cannot be taken holds back the ones behind it. With no header
ahead, A = T + 1. Behind one header for a held resource, A is at most T + 5,
and behind two at most T + 9, whatever the grant link does. A slot mark in any
cycle from T + 1 to A acts before the header. ``maci_ready`` falls in the cycle
after a second header enters the register while the first has not been taken,
so a header that is dropped never holds it low on its own.

.. list-table::
   :header-rows: 1

   * - cycle
     - header for a held resource
   * - A
     - taken
   * - A + 4
     - E-RNTI compared, timeout restarted or MISMATCH bit set, every effect on
       the resource made, the grant request of a first header handed to the
       grant link, or queued in the block behind older requests
   * - A + 5
     - ``grant_valid`` at the port at the earliest, and the next header for a
       held resource can be taken

Grant requests leave on ``grant_valid`` in the order in which their first
headers were taken. ``grant_ready`` may be held low for any time. The block
queues the requests that the grant link cannot take, up to one for each
resource, and loses none except at a core reset. A queued request reaches the
grant link at the earliest four cycles after the one before it. A waiting
request delays nothing else: allocation, path lists, timeouts, releases and
every header go on as usual. The resource of a waiting request is not allocated again until
the request has left on ``grant_valid``.

Test ports (west edge)
----------------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - function
   * - ``test_mode``
     - 1
     - bypasses the reset synchronisers, 0 in functional mode
   * - ``scan_en``
     - 1
     - selects shift in every scan flop and opens every clock gate
   * - ``scan_in``
     - 8
     - chain inputs, chain 0 on ``iq_clk``, 1 on ``apb_clk``, 2 to 7 on ``core_clk``
   * - ``scan_out``
     - 8
     - chain outputs, tied low in the RTL, driven after scan insertion

APB slave (north edge, ``apb_clk``)
-----------------------------------

The ports are ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``,
``apb_pwdata[31:0]``, ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr`` and
``apb_irq``. The slave follows AMBA APB with no wait state. ``apb_pready`` is
high in every access phase once the APB domain is out of reset. While the APB
domain is in reset, ``apb_pready``, ``apb_pslverr`` and ``apb_irq`` are low and
``apb_prdata`` is 0. A transfer whose setup phase comes before ``apb_pready``
has risen ends when it rises with ``apb_prdata`` and ``apb_pslverr`` at 0, and
a write in it is lost, except that a transfer whose setup phase lies in the
first cycle after the internal reset ends is served. ``apb_prdata`` and ``apb_pslverr`` are valid in the
access phase. Addresses are byte addresses of 32-bit words, and bits 1:0 are
ignored. A read of an unmapped address returns 0 with ``apb_pslverr`` high, and
a write to one changes nothing and returns ``apb_pslverr`` high. A write to a
read-only register is ignored without an error, and COMMIT reads as 0. A
transfer whose setup phase finds ``apb_pready`` high is served. ``apb_irq`` is
the registered OR of the enabled bits of EVENTS.

Register map
------------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x0CED_C001
     - block identifier
   * - 0x004
     - CTRL
     - RW, config
     - 0
     - [0] SEARCH_EN, preamble search on
   * - 0x008
     - TIMING
     - RW, config
     - 0x0004_1400
     - [15:0] P, the slot period in chips; [18:16] LOG_L, the coherent length L = 256 << LOG_L
   * - 0x00C
     - SLOT_OFFSET
     - RW, config
     - 0
     - [15:0] chips from the first sample after an iq reset to the first slot start
   * - 0x010
     - PRE_CODE
     - RW, config
     - 0
     - [12:0] preamble scrambling code number n
   * - 0x014
     - THRESH
     - RW, config
     - 160
     - [7:0] detection threshold, in sixteenths of the mean energy
   * - 0x018
     - DPCCH_START
     - RW, config
     - 0x0002_0600
     - [15:0] chips and [19:16] slots from the preamble's slot start to the DPCCH start
   * - 0x01C
     - SEARCH
     - RW, config
     - 0x0040_0007
     - [3:0] symbols of energy accumulation minus one; [30:16] path threshold
   * - 0x020
     - UL_CODE
     - RW, config
     - 0
     - [23:0] uplink scrambling code number of resource 0, resource r uses this plus r, modulo 2^24
   * - 0x024
     - POOL
     - RW, config
     - 0x0000_6408
     - [7:0] guard time in slots; [15:8] release timeout in slots
   * - 0x030
     - COMMIT
     - WO
     - ~
     - a write of any value sends the configuration to the core and iq domains
   * - 0x034
     - STATUS
     - RO
     - 0
     - [0] commit pending; [1] core domain in reset; [2] iq domain in reset; [13:8] resources held
   * - 0x038
     - EVENTS
     - W1C
     - 0
     - sticky events, listed below
   * - 0x03C
     - IRQ_EN
     - RW
     - 0
     - [8:0] enables of EVENTS into ``apb_irq``
   * - 0x040
     - CNT_HEADER
     - RO
     - 0
     - [15:0] MAC-i headers dropped
   * - 0x044
     - CNT_RESULT
     - RO
     - 0
     - [15:0] slot results dropped because the result register was occupied
   * - 0x048
     - CNT_LOST
     - RO
     - 0
     - [15:0] slots lost to overflow, resets or a late mark
   * - 0x04C
     - CNT_ALLOC
     - RO
     - 0
     - [15:0] detections not allocated (no resource out of guard, the pool head's grant request waiting, or the search queue full)
   * - 0x050
     - MISMATCH
     - RO
     - 0
     - [31:0] mismatch flag of each resource
   * - 0x054
     - LAST_DET
     - RO
     - 0
     - [31] valid; [19:16] signature; [14:8] delay; [4:0] resource of the last allocation
   * - 0x058
     - ACC_UPDATES
     - RO
     - 0
     - [31:0] bank updates of all lanes in the last completed accumulation
   * - 0x05C
     - ACC_CYCLES
     - RO
     - 0
     - [31:0] core cycles from the first to the last of those updates, both counted

Bits outside the fields read as 0.

EVENTS bits: [0] allocation made, [1] slot result dropped, [2] header dropped,
[3] E-RNTI mismatch, [4] resource released on timeout, [5] sample overflow,
[6] slot lost, [7] detection not allocated, [8] commit done. An overflow sets
EVENTS[5] when the core takes the next slot mark.

Counters are 16 bits wide, saturate at 0xFFFF, are kept in the core domain and
are cleared by a core reset only. While the APB domain sees the core domain in reset, these
copies read 0. STATUS[13:8], the counters, MISMATCH,
LAST_DET, ACC_UPDATES and ACC_CYCLES are copies of core-domain values, refreshed at least every 16
``apb_clk`` cycles while both domains are out of reset.

Configuration writes
--------------------

The registers marked config form the configuration set. They are written on
the APB side and take effect only through COMMIT.

- A write to TIMING with P < L + 192 or LOG_L > 4 is refused with PSLVERR, and
  TIMING keeps its old pair. P and L always change together.
- A write to SLOT_OFFSET of P or more (P of TIMING) is refused with PSLVERR. A
  TIMING write does not check SLOT_OFFSET, and a COMMIT with SLOT_OFFSET at or
  above P is not allowed.
- A write to COMMIT copies the set towards the core and iq domains and sets
  STATUS[0]. STATUS[0] clears, and EVENTS[8] is set, when the core domain has
  staged the set and the iq domain has applied it, each unless it is in reset.
  The iq domain applies a set at its next slot boundary, or at once while it
  has accepted no sample since its reset. A commit therefore stays pending for
  up to one slot, except after an APB reset (below), so two commits can never
  meet at one boundary.
- While STATUS[0] is high every write to a config register or to COMMIT is
  refused with PSLVERR and changes nothing. Reads are served.
- After an APB reset the default set is sent to the core and iq domains without
  setting STATUS[0] or EVENTS[8], so writes are accepted meanwhile. A COMMIT
  written before the iq domain has applied the defaults at a slot boundary
  sets STATUS[0] but is sent only then, and it is applied at the slot boundary
  after that. The slot from that boundary runs the default set (search off) in
  both domains. STATUS[0] can therefore stay high for the rest of the slot in
  progress at the reset and one slot at the default period, and for one slot
  more when a set in flight at the reset takes effect first (below).
- The iq domain applies P at its next slot boundary and flags that slot's mark.
  It counts the set as applied once that mark is written to the sample buffer.
  The core takes the set into staging registers when it arrives and makes it
  active at the flagged mark, so the pair (L, P) changes at one slot boundary in
  both domains. A set that arrives while a flagged mark waits in the buffer
  (written and not yet taken by the core) is staged only after the core has
  taken that mark, which then activates the set before it. A commit in the
  last cycle before a slot boundary takes effect one slot later at most.
- An APB reset does not withdraw a set that the iq domain holds for its next
  slot boundary, and the core keeps that set staged through the reset. The
  default set sent at the release is staged in the core only after the next
  flagged mark, which activates the set that the iq domain applied there. The
  slot from that boundary therefore runs the committed set in both domains
  when the default set reaches the iq domain after the boundary, and the
  default set in both domains when it arrives before. The default set
  reaches the iq domain about 0.4 us after ``apb_rst_n`` rises (ten
  ``apb_clk`` edges of internal reset, three more to send it and four
  ``iq_clk`` edges to load it). In the first case the
  default set takes effect at the following boundary. An iq reset drops the
  set that the iq domain holds, and the core then keeps its active set until
  the default set takes effect.
- A set applied at once by the iq domain is active from sample 0 in both
  domains, also when the next commit reaches the core first. A timebase that
  starts on the default P with no set applied flags no mark, so the core
  keeps its active set there. After a commit made while the iq domain is in
  reset, the core stages a further commit only at the first flagged mark
  after the iq release, so that commit keeps STATUS[0] high until then.
- After a core reset, until a set is active, the staged set becomes active at
  the next mark, flagged or not.
- Software may set SEARCH_EN in the same commit as the other fields.

When requests meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a MAC-i header taken in the cycle of the slot mark that releases its
       resource (cycle A, see MAC-i header link)
     - the release wins, the header is dropped and counted, EVENTS[2]
   * - a MAC-i header taken one to four core cycles before a slot mark
     - the header acts first. After a restart the mark counts one boundary,
       so the timeout stands at one slot, and the resource is released at
       A + 4 only if the POOL timeout in force at the mark is 0 or 1. After a
       header with another E-RNTI the resource is released at A + 4 if the
       mark times it out. A resource released at A + 4 joins the pool with
       that mark's releases, in index order
   * - a MAC-i header for a free resource, or one in guard time, or with no resource held
     - dropped and counted in CNT_HEADER, EVENTS[2]. ``maci_ready`` stays high
       unless a header for a held resource waits ahead of it
   * - a first header while the grant link has no room
     - taken as usual, and its grant request waits in the block behind older
       ones and is sent in order
   * - a detection while the grant request of the pool head still waits, in
       the block or in the grant link
     - not allocated, counted in CNT_ALLOC and EVENTS[7], as for a head in
       guard
   * - the first header for an allocated resource
     - E-RNTI recorded, one grant request {resource, E-RNTI}, timeout restarted
   * - a later header with the recorded E-RNTI
     - timeout restarted, no grant
   * - a later header with another E-RNTI
     - MISMATCH bit of the resource set, EVENTS[3], no grant, timer unchanged
   * - two mismatching headers in successive cycles
     - both are taken, each sets EVENTS[3] once, neither is lost, unless a
       slot mark that releases the resource comes before the second is taken
   * - two headers in successive cycles for one resource
     - handled in arrival order
   * - a slot result while the result register is still occupied
     - the new result is dropped and counted in CNT_RESULT, EVENTS[1]
   * - a link output held not-ready
     - its requests wait in the link, nothing upstream of the result register stalls
   * - the path link held not-ready with more than two entries of a path list to send, past the DPCCH start of a queued job
     - the link takes two entries and the searcher holds the rest, so that job is dropped with no path list and is not counted
   * - DPCCH search jobs queued out of the order of their starts
     - each job starts at its own start if the searcher is idle then
   * - two DPCCH search jobs with one start
     - the job queued first is searched, and the other gets no path list
   * - a DPCCH search job whose start lies past the end of its slot, after a
       commit that shortened P
     - dropped with no path list at the next slot, and no other job waits for
       it
   * - a set that reaches the core while a flagged mark of the set before it
       waits in the sample buffer
     - staged after that mark is taken, and active at the boundary where the
       iq domain applies its P
   * - a commit write in the last cycle before a slot boundary
     - the set becomes active at the next flagged mark, never part-way through a slot
   * - an APB reset that comes while a set waits in the core for the flagged
       mark of the set before it, and lasts past the iq domain's next slot
       boundary
     - the core never stages the set, while the iq domain applies its P at
       that boundary, so the slot from there runs the set's P with the core's
       active set. The default set then takes effect at one boundary in both
       domains
   * - an APB access while the core or iq domain is in reset
     - served; a COMMIT is held for the domain in reset and sent when its reset ends
   * - two events of one kind in successive core cycles
     - both reach EVENTS, which is sticky, and the counters count both
   * - a release and an allocation of resources in one slot
     - the release is done first and the released resource goes to the tail of the pool

Resource pool
-------------

The 32 resources form a queue in release order. A resource released in slot s
can be allocated again at slot s + GUARD at the earliest. Allocation takes the
head of the queue, which is the least recently released resource, and only if
its guard time has passed. After a core reset the queue holds resources 0 to 31
in that order, all released at the reset, so none is allocated for GUARD slots.
The guard is judged with the GUARD active when the result is judged.

A resource is held from its allocation until its timeout release. The timeout
counts slot boundaries, restarts at the allocation and at each header with the
recorded E-RNTI, and releases the resource when the count is at or above the
POOL timeout. A
timeout of 0 acts as a timeout of 1, so the resource is released at the first
boundary after its allocation. The count saturates at 255, and a timeout of 255
releases the resource at the 255th boundary. At the slot boundary where a committed set
becomes active, releases are still judged with the previous POOL timeout, and
the new timeout applies from the next boundary on.
