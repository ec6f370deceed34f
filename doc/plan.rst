Aventurine-CEDCH specification
==============================

Aventurine-CEDCH is the common E-DCH access and collision-resolution receiver
of one sector of a WCDMA NodeB uplink. In every access slot it searches the
two antennas' samples for preambles, gives the strongest new handset one of 32
common E-DCH resources, finds that handset's DPCCH paths for the fingers, and
resolves collisions from the first decoded MAC-i header. It is one flat block,
``cedch``, in IHP SG13G2 at 122.88 MHz, with about 32,000 cells and ten SRAMs.
The ports and registers are specified in the Aventurine-CEDCH interface note.

Numbers used throughout
-----------------------

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - chip rate
     - 3.84 Mchip/s, 32 ``core_clk`` cycles per chip
   * - sample rate
     - two samples per chip, one every 16 ``core_clk`` cycles
   * - slot period P
     - APB, 5,120 chips by default
   * - coherent length L
     - 256 to 4,096 chips, a power of two, 4,096 by default
   * - delay span
     - 128 half-chips per antenna, 64 chips, 2.5 km of round trip
   * - lanes
     - 8, each covering 16 half-chip delays
   * - bank words
     - 16 phases x 2 antennas x 16 delays = 512 per lane
   * - resources
     - 32
   * - searcher hypotheses
     - 16 half-chip offsets x 2 antennas

Slot timebase
-------------

The timebase is the sample stream. The iq domain numbers each accepted sample
by its position in the slot, 0 to 2P - 1. Every valid sample counts, also one
that is dropped because the buffer is full or the core domain is in reset, so
only an iq reset moves the timebase. The first sample accepted after an iq
reset has position (2P - 2 SLOT_OFFSET) mod 2P, so the first slot starts
2 SLOT_OFFSET samples after it. The integration notes require that first sample
to be the first of a radio frame with an even SFN, because access slots repeat
every two frames.

For each slot the iq domain raises a mark: the 9-bit buffer address of the
slot's first sample, a toggle, an 8-bit slot sequence number and two flags,
one that says whether a new configuration starts with this slot and one that
says whether samples were dropped since the previous mark. The mark is raised
in the cycle in which the slot's first sample is written, and it is held stable
until the next mark, at least 448 chips later. The core domain takes a mark
only after its toggle changes, and only when its read pointer reaches that
address. The toggle passes three synchroniser stages and the write pointer four
and a decode register, so a mark is always seen before its sample can be read. The 9-bit address compare is
unambiguous because the buffer holds at most 256 samples.

A new configuration (interface note, section Configuration writes) reaches the iq domain
as P and SLOT_OFFSET. The iq domain applies P at its next slot boundary, sets
the new-configuration flag of that slot's mark, and acknowledges the set once
that mark is written. Until the first set after an iq reset arrives, the iq
domain runs on the defaults (P of 5,120 chips, SLOT_OFFSET 0), so the timebase
starts at the first sample at edge 32 or later whatever the APB domain does.
The core domain holds the whole set in staging registers and makes it active
when it takes a flagged mark. It does not stage a new set while a flagged mark
waits in the buffer, because that mark must activate the set whose P the iq
domain applied there. The core takes a mark tens of cycles after it is written
(22 at P = L + 192), and a set sent on the iq acknowledge cannot reach the
core sooner than the mark, since that acknowledge comes after the mark is
written and the set then passes the APB domain.

A set that the iq domain applies at once, before its first sample, is
acknowledged at once, so the next commit can reach the core before the first
mark while it reaches the iq domain after the first sample. Holding that
acknowledge until the first mark would leave a commit written before the
stream starts pending until the stream runs. Each set therefore carries a
two-bit identity, which the iq domain writes into the flagged mark where it
applies the set. The default set sent at an APB release has identity 0, and
commits alternate between 3 and 2, so no set from before an APB reset can be
taken for the default set after it. The core activates the staged set only
at a flagged mark that names it, and otherwise keeps its active set. While
the staged set is not yet active, a newer set is not staged and waits in the
APB domain, whose held set stays unchanged until the core acknowledges it. A
flagged mark that names the waiting set makes it active straight from there
and acknowledges it. A commit is launched only once the held set has gone out
to every running domain, so after an APB reset the default set always
precedes the next commit. The first mark after an iq reset therefore
activates exactly the set that the iq domain applied at once, and a commit
made during an iq reset and followed by another before the first sample
completes at the first mark at the latest.

Only a mark written while a set from the APB side is pending in the iq
domain is flagged. A timebase that starts on the default P because no set
has arrived writes its first mark unflagged, and the core keeps its active
set there. The core also keeps a staged set through an APB reset, because
the iq domain still applies a set that it holds for its next boundary. When
that set is not yet active, the default set sent at the release waits in
the APB domain until the next flagged mark, which names either the staged
set or the default set, so the slot from that boundary runs one set in both
domains. After a core reset, when the core has had no active set since the
reset, the staged set becomes active at the next mark, flagged or not.

Slot phases
-----------

The core domain runs each slot through these phases.

.. list-table::
   :header-rows: 1

   * - phase
     - length
     - work
   * - wait
     - until the mark sample
     - samples before the mark are read and discarded
   * - fill
     - 126 samples
     - the window takes samples 0 to 125 of the slot, with no bank access
   * - accumulate
     - L chips of 32 cycles
     - each lane makes 32 read-modify-writes per chip
   * - readout
     - 4,128 cycles
     - the peak search reads every accumulator once, and samples are read and discarded
   * - done
     - until the next mark
     - samples are read and discarded, the lanes' clock stops

A slot therefore needs 64 + L + 128 chips, and APB refuses P < L + 192. The
default pair (4,096, 5,120) leaves 832 chips free, and the bench pair (256, 512)
leaves 64. At P = L + 192 the readout ends a few cycles after the next mark has
been written. The reader then holds at the mark, and the fill catches up from
the buffer faster than real time, because it takes a sample in every cycle
that one is ready.

The pair of samples 126 and 127 enters the window with chip 0, as every
chip's pair does. During readout the reader goes on discarding samples up to
the next mark and holds there until the readout ends, because holding for the
whole readout would fill the buffer. When a mark is taken the core waits three
cycles, so that a flagged configuration is active, and then reads the mark
sample as position 0.

If the read pointer reaches a new mark while a slot is still in fill or
accumulate, or the core sees an iq reset then, that slot is lost and counted (CNT_LOST, EVENTS[6]) and the new
slot starts at the mark. With SEARCH_EN low every slot goes straight from the
mark to done, and the lanes, the peak search and their banks stay unclocked.

A slot whose readout is under way at an iq reset is not lost. Its readout
runs on, and its result is allocated and indicated as usual, but its DPCCH
search job is dropped without a path list, because its slot and position
belong to the old timebase.

Sample buffer
-------------

The buffer is an asynchronous FIFO over ``ram_2p_256x32`` with 9-bit Gray
pointers. Port A writes on ``iq_clk``, port B reads on ``core_clk``. The write
pointer crosses to the core through four stages and the read pointer to the iq
domain through three. The iq domain drops a sample that finds the buffer full,
counts an overflow event and drops every further sample until the next slot
start, which it writes and marks as usual. The core therefore sees a gap only
as a mark that comes early, and loses exactly the slot in progress.

The reader pops a sample when one is ready and the consumer takes it. In fill,
wait and done the consumer always takes it. In accumulate it takes two samples
per chip, at the chip's first and second cycles. Each popped sample is
broadcast to the DPCCH searcher with its slot sequence number and position.

Correlator lanes
----------------

The window is a chain of 8 x 16 sample registers, each holding both antennas.
New samples enter at lane 7's end and move towards lane 0, two per chip. At
chip m of the slot, lane j, tap k holds sample 2m + 16j + k, so delay
d = 16j + k of antenna a is the sample of the preamble's chip m received d
half-chips late.

The preamble code of TS 25.213 section 4.3.3 is
C(m) = S(m) x C_sig(m) x exp(j(pi/4 + pi m / 2)), where S is the long code
c_long,1,n with n = PRE_CODE and C_sig repeats a 16-chip signature. The lanes
remove S and the rotation and leave the signature to the peak search:
y = S(m) x (-j)^m x x, with x the sample. The constant exp(-j pi/4) is left out,
because only energies are used. For m mod 4 = 0, 1, 2, 3 the rotated sample
(I, Q) is (xI, xQ), (xQ, -xI), (-xI, -xQ) and (-xQ, xI), and S(m) = -1 negates
both. S comes from the x and y registers of TS 25.213 section 4.3.2.2, started
at x = n with bit 24 set and y all ones at chip 0 of every slot.

In cycle c of chip m (c = 0 to 31) every lane handles antenna a = c / 16 and
tap k = c mod 16, at bank address {m mod 16, a, k}. The address is 9 bits,
phase in bits 8:5, antenna in bit 4 and tap in bits 3:0. A bank word holds I in
bits 15:0 and Q in bits 31:16, both 16-bit two's complement. Each update adds
the 9-bit rotated sample and saturates to -32,768 and 32,767. In the first 16
chips of accumulation the old value is taken as zero, so no clear pass is
needed.

The read-modify-write is a four-stage pipeline: address to port A, the SRAM
output registered at its pins, the add, and the write through port B. An
address comes back only 16 chips later, so the pipeline needs no bypass.

Peak search
-----------

The readout visits delays d = 0 to 127 and, for each, antenna 0 and then
antenna 1, reading the 16 phases p = 0 to 15 of bank d / 16 at address
{p, a, d mod 16}. That is one read per cycle for 4,096 cycles.

For each delay and antenna it forms the 16-point Hadamard transform
H_s = sum over p of (-1)^popcount(s & p) x A_p for s = 0 to 15, with A_p the
complex accumulator. H_s is 20 bits wide. The energy is
e_s = (H_I >>> 4)^2 + (H_Q >>> 4)^2, with >>> an arithmetic shift. The antennas
are added, E_s(d) = e_s(0) + e_s(1), saturated to 32 bits unsigned. The
signature index s is the Sylvester Hadamard row; software maps it to the
signature numbering of TS 25.213 section 4.3.3.

For each signature the search keeps the largest E_s(d) and its delay, the lower
delay winning a tie. It sums all 2,048 values of E into a 43-bit total, whose
mean is the total shifted right by 11. A signature is detected when its best
energy is greater than (mean x THRESH) >> 4. The slot's result is the detected
signature with the largest best energy, the lower signature winning a tie. A
slot with no detection gives no result.

The default THRESH of 160 puts the threshold at ten times the mean. The two
antennas' energies of a noise-only cell follow a chi-square law with four
degrees of freedom, which exceeds ten times its mean with a probability of
21 exp(-20), about 4e-8, so a slot of 2,048 cells gives a false detection
about once in 11,000 slots. Four times the mean would pass about six cells in
every slot.

The result is written into a one-entry result register on the ungated clock,
so the manager can take it whenever its own clock runs. A result that finds the
register occupied is dropped and counted. Nothing downstream can stall the
lanes or the readout.

Resource manager
----------------

The manager takes one result per slot, so one new user is handed off per access
slot. It keeps the pool of 32 resources in release order (interface note,
section Resource pool) and a state for each: free, allocated or active.

- On a result, if the head of the pool is out of guard, has no grant request
  waiting (see Grant wait) and the search queue has room, it allocates that
  resource, records signature, delay and slot in the context RAM, sends an
  acquisition-indication request {resource, signature} and queues a search
  job. Otherwise the detection is counted in CNT_ALLOC.
- The job's DPCCH start is the preamble's slot start plus DPCCH_START. Its first
  window sample has position 2 x chips + delay - 8 in the slot whose sequence
  number is the preamble's plus the slots field. Software keeps
  4 <= chips <= P - 80, so that the position lies inside that slot.
- The search queue has four entries, and a running search holds none of
  them. Four are enough, since DPCCH starts up to three slots after
  the preamble with the default timing (TS 25.211 AICH timing, 7,680 chips to
  the indication and 4,096 chips of it, then DPCCH).
- A MAC-i header acts only on an allocated or active resource. The first one
  records the E-RNTI, makes the resource active and sends a grant request
  {resource, E-RNTI}. Later ones either restart the timeout (same E-RNTI) or set
  the resource's mismatch flag (another E-RNTI). Every other header is dropped
  and counted.
- At every slot boundary each held resource's timeout advances, and a resource
  that reaches the POOL timeout is released to the tail of the pool, free but in
  guard. A header is ordered against a boundary by the cycle in which the
  manager takes it. A release wins over a header taken in the cycle of the slot
  mark, and a header taken before the mark acts first, also when it is still in
  the header pipeline at the mark (see Header pipeline).
- Resources that time out at one boundary enter the pool tail in index order,
  lowest first. A mismatch flag is cleared when its resource is allocated again.
- A result is judged when the manager first sees it. One that cannot be
  allocated, because the head of the pool is in guard or has a grant request
  waiting, or the search queue is full, is counted in CNT_ALLOC at once and
  frees the result register, even while the acquisition-indication link is
  full. Only a result that can be allocated waits in the register for the
  link, so a link held not-ready makes later results find the register
  occupied, and they are dropped and counted.

A resource released and allocated again is never handed to a late header of the
old user while the guard time is at least the decoder's latency, which the
integration notes require.

The context RAM (``ram_1p_256x64``) holds eight words per resource at address
{resource, word}: word 0 the state, E-RNTI, signature, delay and allocation
slot, words 1 to 4 the last path list, two paths a word.

Header pipeline
~~~~~~~~~~~~~~~

Headers leave the MAC-i link register in arrival order. A header is ordered
against slot marks and other headers by the cycle in which the manager takes it
from the head of that register. A header whose resource is not held, or times
out at a mark in that cycle, is judged and counted then and never enters the
pipeline. A header for a held resource passes four stages after that cycle:

- Stage 0 issues the read of word 0 from registers.
- Stage 1 is the RAM access.
- Stage 2 registers word 0 from the RAM pins into ``ctx_word``.
- Stage 3 compares the E-RNTI, writes word 0 back for a first header,
  restarts the timeout or sets the mismatch flag, and hands the grant request
  of a first header to the grant link.

Every effect on the resource is made in stage 3, which lasts one cycle, so
the grant link cannot delay any of them. Only one header is in the pipeline
at a time, and it reserves the context RAM for stages 0 and 3. Allocation, the
path output and pool pushes pause for the four stages and then go on. Word 0
is read in stage 1 and registered at the end of stage 2. The only other access
in those stages is a read for the grant queue, which reaches the RAM after
that read, so ``ctx_word`` needs no hold.

The manager takes a header for a held resource only while the pipeline is
empty, so such a header holds back the ones behind it for up to four cycles.
The interface note (MAC-i header link) gives the resulting take cycles, by
which slot marks are judged.

Grant wait
~~~~~~~~~~

When the grant link cannot take a first header's request in stage 3, the
request joins a queue of its own (``grant_queue``) behind the older ones, and
the link takes requests from the queue in order once it has room. The pipeline
is free again at once, so no header waits for the grant link. Headers,
allocation, the path output, the timeouts and the pool run as usual while
requests wait.

The queue holds only the resource of each request. Stage 3 has written the
E-RNTI into word 0 of the resource's context, and word 0 is written only by an
allocation or a first header, neither of which can reach a resource whose
request waits. The oldest request's E-RNTI is read back from there into
``grant_ernti`` in a cycle in which no other access uses the RAM, which every
header leaves free in stages 1 and 2, and the request is offered to the link
three cycles after the read is issued. A queued request therefore reaches the
link at the earliest four cycles after the one before it. A queue of 21-bit entries
would cost 512 more flops and their read mux, which the frozen outline cannot
take.

A grant request must never reach a new user of its resource. A resource whose
grant request still waits, in the queue or in either register of the grant
link, is therefore not allocated again. Each resource thus has at most one
request in the block and the link together, so 32 queue entries are always
enough. A mask of the resources in the queue (``grant_waiting``) and a copy of
the resource field of each grant link register make the registered guard check
of the pool head fail while the head has a request waiting. The detection is
then counted in CNT_ALLOC as for a head in guard.

The head is kept decoded (``head_hot``) beside ``pool[0]``, and each timer has
its own guard compare, so the check selects one bit and the allocation decode
needs no mux of the head. With the mux of the eight-bit timers by the head,
the check missed placed timing by 0.28 ns once the grant compares joined it.

Release of a header's resource
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A slot mark can come while a header is in stages 0 to 3. The header's own
resource is then kept out of the release at that mark, and stage 3 settles it
as though the header had acted before the mark:

- A header that restarts the timeout (a first header, or the recorded
  E-RNTI) keeps the resource with its timer at 1, because the mark counts
  after the restart.
- After a restart the resource is still released in stage 3 when the POOL
  timeout in force at the mark was 0 or 1, since a timer at 1 reaches it.
- A header with another E-RNTI sets the mismatch flag, and the resource is
  released in stage 3 if the mark would have released it.

A resource released in stage 3 joins the tail of the pool together with the
other releases of that mark, in index order, because the mark's own releases
are pushed only after stage 3. Allocation skips the cycle after such a release,
as it does after a release at the mark. The timer counts the mark as usual
while the header is in flight, and stage 3 overwrites it on a restart. Three
flops keep what the mark found for stage 3, since the POOL timeout of a new
configuration is active from the cycle after its mark.

.. list-table::
   :header-rows: 1

   * - register
     - clock
     - function
   * - ``hdr_stage[3:0]``
     - ungated
     - one bit per stage, each set for one cycle
   * - ``hdr_busy``
     - ungated
     - the OR of the stages, registered on its own to keep the OR off the
       allocation path, part of ``en_mgr``
   * - ``hdr_marked``
     - manager
     - a slot mark came in stages 0 to 2 (a mark in stage 3 is used directly)
   * - ``hdr_overdue``
     - manager
     - that mark would have released the header's resource
   * - ``hdr_short``
     - manager
     - the POOL timeout in force at that mark was 0 or 1
   * - ``grant_wait``
     - ungated
     - the grant queue is not empty
   * - ``grant_queue[32]``
     - manager
     - resources of the waiting requests in arrival order, each loaded in
       stage 3
   * - ``grant_fetching[1:0]``, ``grant_fetched``
     - ungated
     - read of the oldest request's E-RNTI in flight, and its result held
   * - ``grant_ernti``
     - manager
     - E-RNTI of the oldest waiting request
   * - ``grant_head``, ``grant_tail``
     - ungated
     - oldest waiting request and next free entry
   * - ``grant_waiting[31:0]``
     - ungated
     - resources with a request in the queue
   * - ``grant_out_res``, ``grant_skid_res``
     - ungated
     - resource fields of the two grant link registers

The queue entries are written only in stage 3, and the pointers, the mask and
the copies of the grant link are on the ungated branch. The read of the E-RNTI
needs the manager clock for the RAM and ``grant_ernti``, and the request's
resource may already have been released, so ``grant_wait`` is part of
``en_mgr``.

DPCCH searcher
--------------

Every queued job is compared with the broadcast sample stream, and a job
starts when the stream reaches its own slot and position while the searcher is
idle, whatever its place in the queue. Of jobs with one start, the one queued
first starts. From then on the searcher keeps a 16-sample window for each antenna.
Chip i of the DPCCH, offset o (0 to 15), is the sample at the start position
plus 2i + o, so offset o stands for delay (preamble delay - 8 + o).

The DPCCH is spread by C_256,0 and scrambled by the complex long code of TS
25.213 section 4.3.2.2 with code number UL_CODE + resource, started at DPCCH
chip 0. With c1 = c_long,1,n(i) and v = (-1)^i x c_long,2,n(2 floor(i/2)) the
descrambled sample is I = c1 (xI + v xQ), Q = c1 (xQ - v xI). c_long,2,n is the
sum of x taps 4, 7 and 18 and y taps 4, 6 and 17 of the same registers.

All 32 hypotheses update in the cycle a chip completes. Each sums its chips
coherently over a symbol of 256 chips, I and Q 18 bits wide. At each symbol end
it adds (I >>> 4)^2 + (Q >>> 4)^2 to a 32-bit energy, saturating, and clears the
coherent sums. After N symbols (SEARCH[3:0] + 1) each antenna's up to four
offsets with the largest energy are picked, in decreasing energy and lower
offset first on a tie, among those whose energy >> 12, saturated to 15 bits, is
at least the path threshold. The manager writes the list into the context RAM
and sends it on the path link. A job that finds no path sends one empty entry.

The searcher runs one job at a time and holds one path list. It is busy from a
job's start until the last entry of the list has entered the path link, so a
list that waits for ``path_ready`` keeps it from starting another job. A queued
job whose start the stream passes while the searcher is busy is dropped without
a path list and is not counted. Its user has had the AI, and its resource stays
held until its timeout or a header. These jobs are dropped in the same way:

- a job whose start has already passed when it is queued;
- a job with the start of a job queued before it;
- a job whose position lies past the end of its slot, after a commit that
  shortened P, which holds its entry until the first sample of a later slot
  but delays no other job.

A slot 1 to 127 behind the stream's sequence number (mod 256) counts as passed,
and one 128 to 255 behind as still to come. The compares are registered, so the
searcher takes the stream one cycle late. A set that becomes active during a
search applies to it from then on, except UL_CODE, which is taken at the start.

An iq reset drops every queued job and stops a collection in progress, with no
list. The searcher clears its queue, its collection and its busy flag while
the stream is not aligned to the new timebase (``smp_aligned`` low), which
lasts from the flush to the first mark after the reset. A search ends
normally and sends its list only once its last chip has completed, that is,
when its last sample was broadcast at least three cycles before the flush. A
chip or symbol event still in flight is cleared with the collection, so the
gated region stops with none pending. The slot
timer keeps a flag (``read_current``) that is set at a readout's start and
cleared while the stream is not aligned, and the queue also clears while it is
low, so the job of a result whose readout started before the reset is dropped
as well. A result that waits for the AI link across the reset carries its own
flag (``result_current``), loaded from ``read_current`` with the result and
cleared while the stream is not aligned. The searcher counts a pushed job only
when that flag is set, so such a user is indicated and allocated when the link
takes it and gets no path list.

Configuration and status crossings
----------------------------------

- APB to core and APB to iq: the configuration set is held stable on the APB
  side. A commit flips a request toggle to each domain, which copies the set and
  returns an acknowledge toggle. The APB side refuses further configuration
  writes until every domain out of reset has acknowledged. After an APB reset
  it sends the default set (search off) to both domains, and after a core or an
  iq reset ends it sends the committed set to that domain again. These re-sends
  refuse no write, but a commit is sent only once they are acknowledged.
- Core to APB: events are sticky bits in the core. The core sends them with the
  counters and status in one held word under a request toggle, and clears the
  bits it sent when the acknowledge returns. Two events in successive cycles
  are therefore both delivered.
- Each domain's reset crosses to the others as a level through two stages, and
  every toggle through three. While a reset level is seen, the receiver loads
  its last-seen copy of each toggle from that domain with the toggle's reset
  value, so a reset alone neither fakes nor swallows an event.

Resets of one domain
--------------------

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - core
     - every resource is put into guard in the order 0 to 31, counters, events
       and status are cleared, link valids and readies are low, the read side of
       the buffer is flushed and the slot in progress is lost. The iq domain
       drops samples while it sees the core reset. The APB side sends the
       committed set again, which becomes active at the next mark
   * - iq
     - samples are dropped, the buffer is flushed, the timebase restarts at the
       first sample accepted after the reset (edge 32), and the slot in progress
       in the core is lost. Every DPCCH search job, queued or running, is
       dropped without a path list, because its slot and position belong to
       the old timebase. A slot in readout at the reset is not lost, and its
       result is allocated and indicated, but its job is dropped too
   * - apb
     - the registers return to their defaults and the default set (search off)
       is sent to the core and iq domains, where it takes effect at the next
       slot boundary. Core state, resources and counters are kept

The reset port clears the synchroniser's stages at once, so a pulse of any
length has the full effect. Three stages without reset retime the last stage,
so the domain enters reset at the third or fourth edge of its own clock after
the port falls, and leaves it at the edge given in the interface note. The
registers that drive ports (the link controls, the APB response and
``apb_irq``) have no clear pin. They clear in their D logic while either of
the last two retiming stages is low, so every port output changes only on a
clock edge and no output has a path from a reset port. With ``test_mode``
high the stretches are bypassed, and the table holds only under
the rules of the interface note (Resets with test_mode high): every reset at
least three ``iq_clk`` periods long, a core reset only inside resets of the
other two domains, and the first sample after an iq reset at edge 26.

Clock regions
-------------

The core_clk port drives one root buffer. Its net has five sinks near the
port: four region gates (``sg13g2_slgcp_1`` in the ``clk_gate`` wrapper) and the
buffer of the ungated branch.

.. list-table::
   :header-rows: 1

   * - gate
     - region
     - enable
   * - ``u_gate_lanes``
     - ``corr_ctrl``, ``corr_lane`` x8 and the banks
     - fill, accumulate and readout of a searched slot
   * - ``u_gate_peak``
     - ``peak_search``
     - readout and its pipeline tail
   * - ``u_gate_search``
     - ``dpcch_search``
     - a job queued for the current slot, the cycle after a job's start
       sample, or a search in progress
   * - ``u_gate_mgr``
     - ``res_mgr`` and the context RAM
     - a resource held, a result waiting, a header waiting or in the header pipeline, a path list waiting, or a slot boundary

Each enable is a compare on the slot timer and an OR of busy registers, all on
the ungated branch, so the gate passes the clock the cycle after the timer
registers the enable. ``scan_en`` opens every gate through its SCE pin. Every
SRAM access is asserted in RTL to fall in a cycle in which its gate is enabled.

Floorplan, clocking and budgets
-------------------------------

The block's core is one flat rectangle of 2,921 x 2,087 um, fixed from the
first synthesis (see Size after synthesis), and the die adds 10 um on each side
for the pins. Positions in this section are from the core's origin unless
they are called die coordinates. The eight banks stand in
the middle as four rows of two, and each pair of rows faces a lane channel.
The sample buffer and the peak search fill the west column. The searcher, the
manager, the links and the context RAM fill the east strip. The clock root,
the region gates and the slot timer sit in a south strip just above the
``core_clk`` pin.

Die size
~~~~~~~~

We size the core from the cell estimate and from the SRAM outlines in the
kit's LEF views.

.. list-table::
   :header-rows: 1

   * - item
     - basis
     - area (mm²)
   * - standard cells with scan
     - 12,400 scan flops (``sg13g2_sdfrbpq_1``, 63.5 um²) and about 19,600
       other cells at 12.4 um² on average
     - 1.03
   * - clock tree and repair
     - 15% of the cells
     - 0.15
   * - banks
     - 8 x RM_IHPSG13_2P_512x32, 685.49 x 219.77 um
     - 1.205
   * - sample buffer
     - RM_IHPSG13_2P_256x32, 702.83 x 136.97 um
     - 0.096
   * - context RAM
     - RM_IHPSG13_1P_256x64, 784.48 x 118.78 um
     - 0.093
   * - placed total
     -
     - 2.58

At 53% utilization the core needs 2.58 / 0.53 = 4.87 mm². At 1.4:1 that gives
2,610 x 1,865 um, which is 4.868 mm² and 53.0%. Utilization counts placed
cells and macros over the core area. These are plan figures. The first
synthesis replaces the cell estimate, and the outline is frozen with the RTL.
If synthesis lands far from 32,000 cells, the size is corrected and the lane
count is kept.

Size after synthesis
~~~~~~~~~~~~~~~~~~~~

Synthesis landed far above the estimate, so the size was corrected. The
figures below are from the flow's synthesis of the RTL at run r03 (slow
corner, ABC buffers removed). Units are counted in a flat Yosys synthesis of
each unit alone.

.. list-table::
   :header-rows: 1

   * - item
     - plan
     - synthesis
   * - cells without buffers and ties
     - 32,000
     - 80,361
   * - flops (scan chains)
     - 12,400
     - 16,103
   * - ``dpcch_search``
     - 6,500
     - about 27,000
   * - standard-cell area with scan flops
     - 1.03 mm²
     - 1.69 mm²

The searcher carries most of the difference, because each of its 32
hypotheses holds two 18-bit sums for I and Q, their symbol-end copy, the
registered chip terms and a 32-bit energy. The synthesized netlist holds
about 2.5 times the 32,000 cells that the plan counted.

The outline was fixed from the first synthesis at 53% and 1.4:1 (2,921.28 x
2,086.56 um, 6.095 mm², with a die margin for the pins). The RTL of r03 would
size the core at 2,970 x 2,122 um. We keep the fixed outline, where placement
reaches 52% (run r03).

Macro placement
~~~~~~~~~~~~~~~

All three SRAM types have every signal and clock pin on the bottom edge of
their LEF, so the orientation sets the side the pins face. Bank n is
``u_lane[n].u_bank``, and positions are the lower-left corner of the placed
outline.

.. list-table::
   :header-rows: 1

   * - instance
     - orientation
     - lower left (um)
     - pins face
   * - banks 0 and 4
     - MX
     - 755.0, 151.2 and 1,480.8, 151.2
     - north, into channel AC
   * - banks 1 and 5
     - R0
     - 755.0, 672.8 and 1,480.8, 672.8
     - south, into channel AC
   * - banks 2 and 6
     - MX
     - 755.0, 895.9 and 1,480.8, 895.9
     - north, into channel BD
   * - banks 3 and 7
     - R0
     - 755.0, 1,417.5 and 1,480.8, 1,417.5
     - south, into channel BD
   * - ``u_smp_ram``
     - R90
     - 0, 0
     - east
   * - ``u_ctx_ram``
     - R270
     - 2,802.2, 525.0
     - west

Bank rows snap up to the 3.78 um row grid, so the backs of rows 1 and 2 are
3.25 um apart. From south to north the core is split as follows:

- south strip, y 0 to 151
- bank row 0, y 151 to 371
- channel AC, y 371 to 673
- bank rows 1 and 2, y 673 to 1,116
- channel BD, y 1,116 to 1,418
- bank row 3, y 1,418 to 1,637
- north strip, y 1,637 to 2,087

From west to east it holds the west column (x 0 to 755), the west banks (755
to 1,440), the spine (1,440 to 1,481), the east banks (1,481 to 2,166) and the
east strip (2,166 to 2,921).

The sample buffer stands against the west edge in the south-west corner, at
x 0 to 137 and y 0 to 703, with its pins facing east. The sample pins are on
the south edge beside it, west of ``core_clk``. The peak search sits above the
buffer, next to the west mouths of both channels.

The context RAM stands against the east edge at y 525 to 1,309, pins facing
west, with the manager in front of them. The searcher and the link registers
fill the rest of the east strip, and the link pins are low on the east edge,
at y 50 to 500. The APB pins are at the centre of the north edge, above the APB
slave and the core side of the configuration.

Channels and spine
~~~~~~~~~~~~~~~~~~

Each channel is 300 um tall and holds four lanes. A lane sits in the half of
the channel along its own bank's pin edge, 685 x 150 um or 0.103 mm². Its read
registers are placed at the DOUT pins and its write registers at the DIN pins.
Lane order along the window chain follows the channels, so every hop but one
stays inside a channel and the remaining hop runs along the spine.

The density of a lane half-channel is derived as follows (plan figure):

- the 512 window flops take 0.033 mm²
- the other cells of the lane's 1,900 add about 0.017 mm², which gives 48%
- 15% for the tree and repair and one hold delay cell (``sg13g2_dlygate4sd3_1``,
  16.3 um²) on each of about 56 bank inputs bring it to about 57%

If a channel's density exceeds 65% after placement, the window slices move to
the channel mouths.

The spine is the 40 um gap between the west and east banks. It is a placement
blockage for every cell, and carries the wires of the lanes' clock trunk and
of the sample chain from the south strip to both channels. The trunk
repeaters of the lanes' chains are created on the spine and legalised to
the nearest free sites beside it, so those chains are not spaced evenly
(r19 stages of 78 to 612 um). At 0.48 um pitch it offers
82 vertical tracks on each of Metal2 and Metal4.

The banks block Metal1 to Metal4. A signal that crosses a bank row uses the
spine, a channel mouth at x 755 or x 2,166, or Metal5, which over the banks is
shared with the power grid. Signals route on Metal1 to Metal5 only.

Distance from the clock pin
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reach of the ``core_clk`` tree decides how far a sink may lie from the
``core_clk`` pin (x 1,471 on the south edge). We measured it on the final
database of r19 with sign-off's slow-corner parasitics (``make reach``, table
in runs/r19_clock_reach.txt, 30 taps):

- A trunk stage, one ``sg13g2_buf_16`` repeater and its wire on the trunk
  rule, takes 0.104 ns plus 0.141 ns per mm of Manhattan length. This is a
  least-squares fit over 90 stages of 71 to 612 um, with a largest residual
  of 0.038 ns.
- The rest does not grow with distance. It is 0.62 ns from the port to a
  gated chain's first repeater (root buffer, gate, region driver) and 0.72
  to 1.21 ns from a tap to its latest sink, through four or five levels.
- The trims lift every tap to the latest one. The latest sink read
  2.742 ns, where the latest tap without its trim stages would have read
  2.554 ns, so trims and the routed spread add 0.19 ns.

Every chain of ``core_clk`` has the same number of stages n, set by the
longest chain L at one repeater every trunk step. The latest sink is then
about

   0.62 + 0.104 n + 0.141 L + 1.21 + 0.19 ns

which gives 2.75 ns for r19 (L = 2.23 mm, n = 4), against 2.742 ns read. To
keep 0.1 ns below the 3.0 ns insertion target the sum must stay under
2.9 ns, which is the plan figure in the table under Clock tree. With four
stages that holds up to L = 3.29 mm, and a fifth stage would cut the limit
to 2.55 mm. We therefore set the trunk step to 800 um, which keeps four
stages up to L = 3.2 mm, and the tree stage stops if any ``core_clk`` chain
would need a fifth. The sinks of a tap lie at least 0.18 mm beyond its
chain (``clk_peak6_tap``, 677 um of chain for sinks 858 um out), so the
reach is 3.2 + 0.18 = 3.38 mm.

Two parts of this are extrapolated. Stages of up to 800 um lie beyond the
fitted 71 to 612 um, and a quadratic fit to the same stages gives 0.025 ns
more per 800 um stage than the line, or 0.10 ns over four. An 800 um stage
also loads its repeater with about 200 fF against the 225 fF at which the
slew and load stage splits a net. Both are judged on the routed database of
r20 by ``make reach`` and by sign-off's electrical checks.

The farthest point of the core is 3.56 mm from the pin. Only two corner
triangles with legs of about 180 um lie beyond the reach, and they stay
blocked in 40 um steps. The 2.5 mm keep-outs that they replace covered
1.16 mm² (19.1% of the core), and the open area, the core less the spine and
the keep-outs, grows from 4.873 to about 6.0 mm². No placement region was
needed to hold clocked cells inside the reach, because what remains beyond
it is too small to hold logic of its own.

Spare cells
~~~~~~~~~~~

Spare gates sit in the base layers so that a later fix can be made in metal
alone. They are placed after global placement and the scan stitch, in
groups on a regular grid over the core (11 x 8 points, 266 x 261 um apart).
A point that falls on an SRAM, within 20 um of one, on the spine or in a
corner keep-out moves to the nearest free patch within 300 um, or is
dropped. A further group is added at any cell that is then more than
200 um in a straight line from every group. Cells that global placement
left over an SRAM are not counted there, since legalisation moves them to
its edge. The grid covers the core within 186 um in a straight line, but a
cell can be up to 264 um away in Manhattan distance, which is what an ECO
wire runs. ``make spare-list`` measures it again on the final database.

Every group holds a base mix and two gates chosen for the logic around it:

.. list-table::
   :header-rows: 1

   * - cells
     - count
   * - ``sg13g2_inv_2``
     - 2
   * - ``sg13g2_nand2_2``, ``sg13g2_nor2_2``
     - 2 each
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_mux2_1``,
       ``sg13g2_xor2_1``, ``sg13g2_buf_4``
     - 1 each
   * - ``sg13g2_dfrbpq_1``
     - 2
   * - the two commonest of NAND2, NOR2, AOI21, OAI21, MUX2 and XOR2 among
       the cells nearer to this group than to any other
     - 1 each
   * - ``sg13g2_tielo``
     - one for every eight inputs, the kit's fanout limit

Every input is tied low, outputs are left open, and the gates, tie cells
and tie nets are dont_touch, so no repair step sizes, moves or removes them.
A spare flop is held in reset by its tied RESET_B. Its clock pin joins the
clock net that most flops served by its group use (any of the three
clocks, gated or not), before the tree is built, so it is a sink of that
region's tree and counts in its insertion window. An ECO then rewires only
D, RESET_B and Q, and must use a spare flop on the same clock net as the
logic it joins. The spare list gives that net. Spare flops are not
dont_touch, since the tree stages must be free to move their clock pins,
and they are plain ``sg13g2_dfrbpq_1``, which the scan stitch never picks
up, so no spare stands in a chain.

Two flops a group give 176 spare flops for 16,103 (about 1%), so a
multi-bit fix of up to eight bits finds its flops within four neighbouring
groups. On the placed trial r20a the stage placed 88 groups, 1,320 spare
cells (176 flops) and 352 tie cells, 23,900 um² or 1.4% of the
standard-cell area, above the usual 1% because of the second flop. The
figures of the run of record are in the integration notes.

The flow lists every spare with its group, master, place and clock in a
generated file (``make spare-list``), which the metal-only ECO stage reads
to find the cells it may use. The same target checks that every spare is
unused, tied, dont_touch where a gate, clocked where a flop, outside the
scan chains and within 200 um of every cell.

Clock tree
~~~~~~~~~~

The ``core_clk`` port drives one root buffer (``sg13g2_buf_16``). Its net
has five sinks placed within 150 um of the port: ``u_gate_lanes``,
``u_gate_peak``, ``u_gate_search``, ``u_gate_mgr`` and the buffer that starts
the ungated branch. Each gate drives one ``sg13g2_buf_16`` beside it, the
region driver. We build the whole tree ourselves, as a fixed structure, and
use the tree builder for nothing:

- Each region's sinks (flops and SRAM clock pins) are split into compact
  groups by k-means on their positions, about 700 sinks to a group, and more
  groups while one spans more than 800 um, up to eight. Every group gets a
  tap (``sg13g2_buf_16``) at its centre. In the placed design the searcher's
  and the peak search's registers spread well beyond their strips, and the
  ungated branch has clusters in the south-west, the south centre and the
  east, so most regions have taps far apart.
- Below a tap, the sinks are split at the widest gap along the longer side
  of their box into groups of at most eight that span at most 100 um, and
  each group gets a buffer at its centre. The buffers are grouped the same
  way, level by level (at most 300 um at level 2 and 800 um at level 3),
  for four levels, and a fifth where more than eight groups remain
  (``sg13g2_buf_8`` at the three lower levels, ``sg13g2_buf_16`` above).
  A group is also cut while its net, estimated as a spanning tree from the
  buffer at its centre, would load the buffer beyond 190 fF at the slow
  corner, against the 250 fF load limit. Each buffer goes to the nearest
  free point of a row before the next level is grouped, so that no level is
  grouped from a place on an SRAM that legalisation would change. Every net
  keeps the kit's fanout limit of 8, and every leaf net stays within its
  group of nearby sinks.
- Each tap hangs on a chain of its own from the region driver. The chain
  starts with a repeater beside the driver, so the driver's net stays short,
  and then has the same number of repeaters on every chain of the clock,
  spaced evenly along its length. The count follows the longest chain at
  one repeater every 800 um, as derived under Distance from the clock pin. Chains to taps above the banks run
  north up the spine and then along the tap's channel. Chains to the west
  column and the east strip run along the south strip first, so only the
  lanes' chains use the spine. Every ``core_clk`` sink therefore sits behind
  the same cells: root buffer, gate or ungated buffer, region driver, the
  repeaters, tap and its levels. Near taps differ from far ones only by
  wire.
- What the wire leaves between taps is trimmed with ``sg13g2_buf_4`` stages
  (about 0.12 ns each at the slow corner) in front of the early taps,
  aligning their latest sinks at placement. After detailed routing the tree
  is trimmed again on the extracted wires, in a stage of its own: early taps
  and, level by level below them, early subtrees get ``sg13g2_buf_4``
  stages in front (about 0.15 ns each there), each aligned to the latest
  sink of its parent, and only the nets whose pins changed are routed
  again. Placement and global-route estimates do not show the spread inside
  the taps that routing gives (0.18 ns at placement, 0.82 ns routed before
  this trim on r14), so the routed wires are where it is balanced. No delay cell is used in the clock network,
  because each would add up to 0.8 ns of delay that two communicating flops
  do not share, and the 5% derates act on it from both sides.
- The root net, the region drivers' nets and the chain nets take a
  non-default rule of double width and spacing on Metal4 and Metal5. All
  clock nets route on Metal3 to Metal5.
- ``iq_clk`` and ``apb_clk`` get the same structure from a root buffer
  beside their port. In shift mode one test clock drives all three ports and
  the Gray pointers cross from ``iq_clk`` into ``core_clk``, so both trees
  are delayed at their roots by ``sg13g2_buf_4`` stages until their latest
  sink is within one stage of the latest ``core_clk`` sink, and never past
  2.7 ns. What remains on the crossings, in both directions, is repaired for
  hold against the shift constraints at both corners, because the functional
  constraints cut hold between the clocks.

All ``core_clk`` sinks, SRAM clock pins included, fall in one insertion window
of at most 0.45 ns. The tree is timed with sign-off's wire figures (20 ohm a
cut, capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one)
at placement, again on global-route wires before detailed routing, and on the
extracted wires of the routed database. The estimates' layer capacitances are
fitted to the extraction of a routed database of this block (Metal5 carries
about twice the platform's figure), so that repair at global route sees long
nets at their routed load.

Before the routed trim, one stage mends slew and load on the extracted
wires: a net over 225 fF (the load limit less a tenth, for the fill that
sign-off's extraction adds) gets a chain of buffers spread along its routed
path, its antenna diodes going with the group of their nearest load, and a
clock net over it has its loads split into two equal groups behind a
buffer each. The stage runs in rounds, each routed and extracted, until no
pin is over 225 fF. The trim comes after it, so that it balances the split
clock nets with the rest of the tree, and the setup ECO then sizes on the
trim's extraction. A driver still over the slew limit after the ECO steps
up one size, or, with no larger size in the kit, gets an ``sg13g2_buf_4``
beside it in front of all its loads.

.. list-table::
   :header-rows: 1

   * - target at the slow corner
     - limit (ns)
     - plan (ns)
   * - ``core_clk`` insertion, flops and SRAM clock pins
     - 3.0
     - at most 2.9
   * - ``core_clk`` skew, flops and SRAM clock pins
     - 0.5
     - window of 0.35, never above 0.45
   * - region gate clock pin, from the port
     - 0.8
     - 0.5
   * - ``iq_clk`` and ``apb_clk`` insertion
     - 2.7
     - within 0.12 of the latest ``core_clk`` sink
   * - ``iq_clk`` and ``apb_clk`` skew
     - 0.5
     - 0.2

Gate enables
~~~~~~~~~~~~

A gate's enable is the slot-timer compare for the region's start OR the
region's busy registers. Both launch from leaf flops on the ungated branch at
up to 2.8 ns and are captured by a gate that sees the next edge at
8.138 + 0.5 ns. The enable has one full cycle, with no exception:

8.138 + 0.5 - 2.8 - 0.245 (uncertainty) - 0.5 (gate setup) = 5.1 ns

This is left for clock-to-output, the compare, the OR and the wire, so the
slot timer sits beside the gates in the south strip. The budget shrinks one
for one if a gate sees the clock earlier than 0.5 ns.

Timing budgets
~~~~~~~~~~~~~~

All figures are at the slow corner (1.08 V, 125 C). The two bank rows rest on
the kit's abstract Liberty models of the SRAM and are estimates.

.. list-table::
   :header-rows: 1

   * - path
     - derivation
     - budget (ns)
   * - bank read (estimate)
     - 8.138 - 6.95 (6.62 clock to DOUT with 5% derate) - 0.245 - 0.30
       (scan register setup)
     - 0.64 of slack, before OCV on the leaves
   * - bank input hold (estimate)
     - B_DIN needs 1.03 and the addresses 0.85 against about 0.4 of clock to
       output
     - about 0.7 added on some 450 inputs (56 per bank)
   * - sample input
     - 32.552 - 14.6 - 0.977
     - 17.0 to the first register
   * - east outputs
     - 8.138 - 3.7 - 0.245
     - 4.2 from the register's clock
   * - east inputs
     - 8.138 - 4.1 - 0.245
     - 3.8 to the register
   * - APB
     - 20 - 8 - 0.6
     - 11.4 each way
   * - scan ports in shift
     - 40 - 10 - 1.2
     - 28.8 each way
   * - Gray pointer bits
     - set_max_delay in both directions
     - 8.138
   * - other crossings
     - set_max_delay
     - one destination period

Port budgets count from the mean clock arrival at the block's registers. The
SRAM input hold binds at the slow corner, where the fast corner needs only
about 0.3 ns, so hold is repaired at both corners. The delay cells are counted
in the channel density above.

Placed timing at the slow corner, with scan flops, gates, OCV and uncertainty
included, must be within 0.4 ns (5% of the period) before routing starts. Long
paths are cut in the RTL rather than left to repair.

Power
~~~~~

The grid uses Metal1 rails, horizontal Metal5 straps over the cells and over
the SRAMs, where they cross the macros' Metal4 supply pins, and vertical
TopMetal1 straps, which are the block's supply pins. TopMetal2 is left to the
chip.

Static IR drop must stay within 3% per rail (VDD and VSS) from the chip's
supply to every cell. The chip grid's drop and the block's add, so the
integration notes share the limit out: the block takes 1% at the workload's
power, fed from the TopMetal1 pins, and the chip grid the other 2%.

Idle standard-cell power, with search off for a whole frame and no resource
held, must be at most 15% of full load. In idle all four regions are gated,
so only the root, the ungated branch, ``iq_clk`` and ``apb_clk`` toggle. That
leaves about 3,800 of the 32,000 cells clocked (top, sample buffer, slot timer,
crossings, links and APB slave), a plan figure. The result is measured on the
final netlist with the activity of the ``idle`` run.

Scan
~~~~

Full scan uses eight chains. Chain 0 holds the ``iq_clk`` flops, chain 1 the
``apb_clk`` flops, and chains 2 to 7 the ``core_clk`` flops, balanced. With
16,103 flops after synthesis, a core chain holds about 2,570, so one load at
25 MHz takes about 103 us. The spare flops are plain ``sg13g2_dfrbpq_1`` and
stand in no chain (see Spare cells). A spare flop that an ECO puts to use is
then neither controlled nor observed by scan, and the ECO lists it so.

- No chain changes clock domain, so no lockup latch is needed.
- No chain ends on the first stage of a synchroniser.
- In shift, ``scan_en`` opens every region gate through its SCE pin and
  ``test_mode`` bypasses the reset synchronisers.
- The scan ports are declared in the RTL with ``scan_out`` tied low until
  insertion, and sit on the west edge.
- A shift simulation flushes every chain on the final netlist.
