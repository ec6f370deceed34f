Aventurine-CEDCH design review
==============================

The plan was reviewed before any design work by reviewers who had no part in
it and were given only the requirements and the plan. They worked concrete
cases through it and reported only faults they could show. The first round
found DR1 to DR11. A second round over the corrected plan found DR12 to DR17.
Every fix listed here is part of the specification. A third round, DR18 to
DR28, covers the rebuilt clock tree of the plan's clocking section. It was
given only the requirements and that section, and its fixes are listed with
what the flow does about each. A fourth round, DR29 to DR38, covers the
re-sized corner keep-outs and the spare cells of release 1.1. It was given
the requirements, the floorplan and clocking sections of the plan and the
reach measurement of r19, and ran no flow. It also worked four cases that
did not fail: slew on an 800 um trunk stage (about 0.11 ns), spare cells
beside the SRAMs (at most 194 um from a group), eight inputs on one tie cell
(the kit's fanout limit), and equivalence and idle power with the spares in.

A fifth round, DR39 to DR52, probes the RTL of release 1.1 for release 1.2.
It was given the interface note, the plan and the RTL, had no part in the
RTL or the bench, and worked concrete cases at limits, resets and mode
changes. Each case is a bench case, run on the RTL in the bench run named in
the last column. Two findings of its first ten cases led to three more
cases around the DPCCH searcher and an iq reset. The searcher fixes were then
given, with the requirements and the spare cells they use, to two more
reviewers before the metal-only change was routed (DR48 onwards).

A sixth round, DR53 to DR65, probes the RTL of release 1.2 for release 1.3.
It was given the interface note, the plan and the RTL, had no part in the
RTL, the bench or the fifth round, and worked eight cases: the core reset
alone and the APB reset alone in mid-traffic with a transfer held on each
east link and an access in the first cycle after each reset, each east link
held not ready for over a slot with the search queue full, a header and a
timeout release of the same resource in one cycle, header pairs for one
resource with a mismatching E-RNTI, and headers for resources not held. The
DR49 change was then given, with the requirements, the change file and the
spare cells it uses, to one more reviewer before it was routed (DR66
onwards).

A seventh round, DR73 to DR78, reviews the release 2.0 design of the header
pipeline, which fixes DR56, DR60 and DR62. It was given the requirements, the
plan and the interface note, read no RTL, testbench or model, and worked cases
around a slot mark, a waiting grant and the MAC-i port register. Cases that
did not fail were a single header taken in each cycle from five before a mark
to two after it, with POOL timeouts 0 to 3 and 255, a commit that changes
POOL at the mark, another resource timing out at the same mark, and resets
while a header waits. An eighth round, DR79 onwards, probes the 2.0 RTL of
the manager. It was given the interface note, the plan and the RTL, had no
part in them, and built each case it worked as a bench case: a first header
waiting for the grant link for over two slots with the search queue full
and more headers behind it, the pool head's grant still waiting, a core
reset and an APB reset while a header waits, and headers with and without
a mismatch in each cycle around their resource's release mark.

Release 2.1 mends five defects of the 2.0 RTL that a test from the interface
note, the plan and the integration notes found (DR84 and DR87 to DR90). Each
has a bench case that fails on the 2.0 RTL and passes on 2.1. It also mends
DR92 from the ninth round below, whose case fails on the first layout of 2.1. A ninth round,
DR91 to DR94, reviews the 2.1 changes. It was given the requirements, the
plan, the interface note, the integration notes and the changed RTL, had no
part in them, and worked cases in throw-away simulations: resets of one
domain at every phase and shorter than a clock period, commits near slot
boundaries and near the first sample, held APB resets over iq resets, the
grant queue at its bound, and the searcher queue's order, ties and wrap.
Cases that did not fail were reset pulses shorter than a period, the
shortest iq reset, a full buffer at a slot start, the grant queue bound,
and the searcher's order, ties and wrap.

Release 2.2 mends three defects of the 2.1 identity bit, which bench cases of
APB resets around commits found on the RTL of 2.1's second layout (DR95 to
DR97). Each has a bench case that fails on that RTL and passes on 2.2. DR98
was found by reasoning on the 2.2 RTL, and its case stays open.

We rate a case serious when the block would give wrong results or miss a limit
in normal operation, moderate when it fails in a corner case or on a margin,
and rejected when the case does not fail.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 33 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR1
     - With P = 4,160 and L = 4,096 chips the readout ends at chip 4,288, after
       the next slot has started. The lag grows every slot until the buffer
       overflows. A link held not-ready for 1,000 chips, or L and P written
       separately and taken mixed, fails the same way.
     - serious
     - L and P are committed as one pair, and P < L + 192 chips is refused
       with PSLVERR. Results wait in a one-entry register and an overwritten
       result is dropped and counted, so no link stall reaches the lanes.
     - limits (P = L + 192, a write of P = L + 191, a link held not-ready for
       a whole slot)
   * - DR2
     - The slot timer counted the samples read. A 10 us iq reset lost 77
       samples and moved every later slot boundary by 77 half-chips. A core
       reset or an overflow moved it as well.
     - serious
     - The timebase is counted at the iq side, which marks the first sample of
       each slot. The core timer re-aligns to the mark.
     - reset_iq, reset_core, limits (forced overflow), each with a preamble at
       a known delay two slots later
   * - DR3
     - An APB reset after two writes left the request toggle unchanged. A core
       reset of an event toggle at 1 raised a false ``apb_irq``. Two
       mismatches in successive cycles cancelled. A copy at the slot boundary
       could take a half-written L (0x1400).
     - serious
     - One COMMIT write moves the set into staging registers under request and
       acknowledge, and writes are refused until it completes. Events are
       sticky bits cleared by a handshake. Each reset crosses as a level on
       which the receiver re-seeds its toggle copies.
     - reset_core, reset_iq and reset_apb after odd and even counts of writes
       and events, races
   * - DR4
     - Bank clock pins were planned 0.3 ns ahead of their lanes in a 2.4 to
       2.8 ns band. A bank at 2.1 ns against a searcher flop at 2.8 ns gives
       0.7 ns of skew.
     - serious
     - Every core_clk sink, SRAM clock pins included, falls in one window of
       at most 0.45 ns (0.35 ns planned). Useful skew stays inside it.
     - clock-tree check, sign-off timing
   * - DR5
     - The 256x64 context RAM has every pin on one edge, so R90 on the east
       edge turned its pins onto the die boundary. At y 1,081 to 1,865 its
       clock pin was 2.66 mm and its read registers 3.04 mm from the core_clk
       pin.
     - serious
     - R270 with pins facing west at y 525 to 1,310, and the link pins at
       y 50 to 500.
     - floorplan check, clock-tree check
   * - DR6
     - The lanes' clock stopped after accumulation. The banks and their read
       registers are on it, so the readout saw one stale word. A start sent by
       the manager could not set a register in the searcher's stopped region.
     - moderate
     - The lanes' busy terms cover fill, accumulation and readout. Starts
       between regions are held in busy registers on the ungated branch. An
       assertion checks that every SRAM access falls in an enabled cycle.
     - every bench run (assertion), workload
   * - DR7
     - Resource 5 times out while the decoder still holds a header of its
       user. It is given to a new user, and the old header is then recorded
       and granted. A header with no resource held kept ``maci_ready`` low for
       up to a slot.
     - moderate
     - Headers act only on allocated or active resources, and the rest are
       dropped and counted. A released resource keeps the APB guard time, and
       the least recently released is allocated first. A release wins over a
       header in the same cycle. A waiting header keeps the manager's clock
       running.
     - races (header in the timeout cycle), cases (header after a timeout,
       for a resource never allocated, with no resource held)
   * - DR8
     - A read pointer bounded by one iq period allows four core-side steps in
       flight. Steps 011, 010 and 110 with unequal bit delays can be sampled
       as 111, and a full buffer then overwrites an unread word.
     - moderate
     - Gray pointer bits are bounded by 8.138 ns in both directions.
     - sign-off timing (crossing bounds), limits (buffer filled and drained in
       bursts)
   * - DR9
     - The read registers are scan flops with 0.30 ns of setup, so the bank
       read slack is 0.6 ns and not 0.8 ns. One leaf net for the bank clock
       and 32 read registers has 33 sinks against the kit's fanout limit
       of 8.
     - moderate
     - The budget is 0.6 ns. The bank clock pin and its read registers share a
       parent buffer one level above the leaves.
     - sign-off timing, clock-tree check
   * - DR10
     - At the slow corner the banks need 1.03 ns of hold on B_DIN and 0.85 ns
       on the addresses, against about 0.4 ns of clock-to-output. Hold fixed
       at the fast corner alone fails at the slow one.
     - moderate
     - About 0.7 ns of delay is added on some 450 bank inputs, fixed at both
       corners and counted in the channel density.
     - sign-off timing (hold at both corners)
   * - DR11
     - The 3.7 ns east output budget was read against the core_clk port,
       leaving 1.4 ns inside the block.
     - rejected
     - Port budgets are counted from the mean clock arrival at the block's
       registers, so 4.2 ns stands. The integration notes state that
       reference and the insertion delay.
     - sign-off timing (port budgets)
   * - DR12
     - The AICH timing of TS 25.211 puts the acquisition indication at chip
       7,680 after the preamble, and the handset starts DPCCH only after it.
       A search started in the slot after the preamble ran before any DPCCH
       could be sent.
     - serious
     - A queue of four search jobs. Each starts at the preamble's slot start
       plus DPCCH_START.
     - workload, cases (full queue)
   * - DR13
     - A buffer address cannot identify a slot start, because a slot of 10,240
       samples is exactly 40 turns of the 256-word buffer. An address that
       moves is also unsafe to cross as a Gray code.
     - serious
     - The iq side holds a 9-bit mark address with a toggle raised one sample
       ahead. The core takes the mark only when its read pointer reaches that
       address.
     - workload, reset_iq, limits
   * - DR14
     - Fifteen access slots span two radio frames. A restart at a frame with
       an odd SFN puts every access slot half a slot off.
     - serious
     - The first sample after an iq reset must be the first of a frame with an
       even SFN, as the integration notes require.
     - reset_iq
   * - DR15
     - A core reset freed all 32 resources at once, so a late header of an old
       user could land on a resource just given to a new one.
     - moderate
     - A core reset puts every resource into guard time, in order 0 to 31.
     - reset_core
   * - DR16
     - A toggle and a reset level pass separate synchronisers, and a short
       reset can be missed, so a reset of one domain could fake an event in
       another.
     - serious
     - Each internal reset is stretched after its two synchroniser stages (core
       16, iq 4 and apb 8 cycles). Toggles pass three stages and reset levels
       two, so the level is seen first.
     - reset_core, reset_iq, reset_apb
   * - DR17
     - The slot period had no defined crossing to the iq-side counter, so the
       two domains could change P at different slot boundaries.
     - serious
     - P and SLOT_OFFSET go to the iq domain with the commit. P is applied at
       the next iq slot boundary and flagged on that slot's mark, and the core
       makes its staged set active on the flagged mark. Both are sent again
       after an iq reset.
     - races (commit in the last cycle before a boundary), reset_iq

Clock tree review
-----------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 33 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR18
     - In shift mode one test clock drives all three ports. With the iq and
       apb trees delayed to the core window, the Gray pointer from
       ``iq_clk`` into its ``core_clk`` synchroniser misses hold by about
       0.36 ns at the slow corner (early launch against late capture, and 5%
       derates on 2.5 ns of unshared tree), and the read pointer from
       ``core_clk`` into ``iq_clk`` by about 0.40 ns. The functional
       constraints cut hold between the clocks, so functional repair never
       sees these paths.
     - serious
     - The flow repairs hold against the shift constraints at both corners
       after the tree, on every crossing in both directions. The functional
       bounds of one destination period leave room for the added delay.
     - sign-off hold in shift mode
   * - DR19
     - A bank clock pin at the late end of the window and its write register
       at the early end need about 1.3 ns of hold delay on each input, and
       the bank read path loses the window from its 0.64 ns of slack.
     - moderate
     - Not adopted: bank clock pins are sinks of their tap like any register,
       so they sit inside the tap's spread (at most 0.1 ns at placement on
       r12, but up to 0.62 ns at global route), not
       across the whole window. Bank input hold is repaired at both corners.
     - sign-off setup and hold
   * - DR20
     - Chains that all run north first put 21 to 23 double-width chains into
       the 40 um spine and land repeaters on banks, up to 225 um from a row.
     - moderate
     - Chains to the west column and the east strip run along the south
       strip first, so only the lanes' chains use the spine. Repeaters are
       legalised before the tree is timed. Double-cut vias on trunk nets are
       not specified.
     - tree stage log (chain lengths), global-route clock wire report
   * - DR21
     - A trim buffer moved 250 to 450 um by legalisation drives the wire back
       to its tap, slowing that tap by 0.2 to 0.37 ns.
     - moderate
     - Trims are ``sg13g2_buf_4`` and are timed after legalisation, in three
       passes. They are not timed again on global-route wires.
     - tree stage log, own clock check on the final database
   * - DR22
     - The ungated branch has clusters far apart, and two groups by count
       join them across 2.2 mm, with 800 um branches under one tap.
     - moderate
     - Tap groups are split further while one spans more than 800 um, up to
       eight.
     - tree stage log (taps of the ungated branch)
   * - DR23
     - With a chain for every tap, two flops in different regions share only
       the port and the root buffer. The 5% derates on about 2 ns of
       unshared tree take about 0.2 ns of setup from cross-tap paths and 0.1
       ns of hold at the fast corner.
     - moderate
     - Not adopted: the tree stays at its natural insertion (about 1.7 ns at
       placement, not the plan's 2.8 ns), which keeps the unshared part
       short, and setup and hold are repaired with the derates applied.
     - sign-off setup and hold
   * - DR24
     - The tap and upper-level nets use the default rule on Metal3 to Metal5,
       and a detour on one of them moves its tap by 0.1 to 0.2 ns with no
       action after global route.
     - moderate
     - The tree is timed on global-route wires before detailed routing and
       the clock wires' routed lengths are listed. A re-trim at global route
       is not part of the flow.
     - global-route stage log, own clock check on the final database
   * - DR25
     - The stated reason against delay cells was that their delay moves more
       between corners than a buffer's. The library shows slow-to-fast ratios
       of 0.44 to 0.49 for both.
     - minor
     - The reason is corrected: a delay cell adds up to 0.8 ns that two
       communicating flops do not share, and the derates act on it.
     - plan
   * - DR26
     - Exactly four levels under every tap leave the tap and its top buffer
       driving one or two loads, about 0.3 ns of nearly idle insertion.
     - minor
     - Not adopted: equal depth keeps taps alike across corners, and the
       insertion stays well inside its limit.
     - own clock check
   * - DR27
     - The region driver's net, carrying the first 650 um of eight chains,
       reads about 274 fF at the slow corner, above the 0.25 pF limit.
     - minor
     - Every chain starts with a repeater beside its region driver.
     - sign-off electrical
   * - DR28
     - The section said the regions overlap over most of the die, against
       the floorplan, and planned ``iq_clk`` and ``apb_clk`` insertion below
       1.5 ns, against its own root delay.
     - minor
     - The section now says where the placed registers spread, and the
       table gives the iq and apb insertion as within one trim stage of
       ``core_clk``.
     - plan

Keep-out and spare cell review
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 33 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR29
     - The macro table, the strip list and the channel mouths still gave the
       planned 2,610 x 1,865 um outline (west banks at x 600, spine at 1,285,
       context RAM at 2,491), while the flow builds the frozen 2,921 x
       2,087 um one (755.0, 1,440.5 and 2,802.2).
     - serious
     - The sections are written again from the built floorplan, in core
       coordinates, with the clock pin's die coordinate called so.
     - plan, floorplan check of r20
   * - DR30
     - The reach took the sinks of a tap to lie 0.26 mm beyond its chain over
       26 taps. The measurement has 30 taps and ``clk_peak6_tap`` lies
       0.18 mm beyond. A 3.27 mm chain then fits a 3.45 mm reach, needs a
       fifth stage and gives 3.00 ns, with nothing left of the 0.1 ns.
     - serious
     - The reach is 3.2 + 0.18 = 3.38 mm, and the tree stage stops when a
       ``core_clk`` chain would need a fifth stage.
     - tree stage and clock-tree check of r20
   * - DR31
     - The derivation keeps the latest sink under 2.9 ns, while the clock
       tree table planned at most 2.8 ns.
     - moderate
     - The table's plan figure is 2.9 ns, the one the derivation uses.
     - plan, clock-tree check of r20
   * - DR32
     - 800 um stages lie beyond the fitted 71 to 612 um. A quadratic fit
       gives 0.10 ns more over four stages, and an 800 um stage loads its
       repeater with about 200 fF, so a stage that legalisation stretches
       by a third reaches the 225 fF at which the slew and load stage splits
       it.
     - moderate
     - Stated in the plan as extrapolation. The step stays at 800 um, since
       700 um would add a stage to every chain at the reach. A split trunk
       net gets its buffer from the slew and load stage and is balanced by
       the routed trim.
     - ``make reach`` and sign-off's electrical checks on r20
   * - DR33
     - The spine was said to be open to clock buffers, but it is a hard
       blockage, and the lanes' repeaters are legalised beside it into
       stages of 78 to 612 um.
     - moderate
     - The text says what the flow does. Moving the repeaters into the
       channels was not done for this release.
     - plan
   * - DR34
     - A spare flop took the clock of the nearest ``core_clk`` flop, so one
       in the east strip could sit on the searcher's gated clock while the
       manager logic it would join runs on another, and no spare sat on
       ``iq_clk`` or ``apb_clk``.
     - moderate
     - A spare flop takes the clock net used by most flops that its group
       serves, over all three clocks, and the spare list gives that net.
     - spare list of r20
   * - DR35
     - Full scan is planned, but the spare flops stand in no chain, so one
       that an ECO uses is neither controlled nor observed.
     - moderate
     - The scan section states the exception, and an ECO that uses a spare
       flop lists it as a flop outside scan.
     - plan, scan-shift check of r20 (scan flops only)
   * - DR36
     - The 200 um was measured in a straight line. On the 266 x 261 um grid
       a cell can be 264 um from a group in Manhattan distance.
     - minor
     - The plan says straight line and gives the Manhattan bound.
     - spare list of r20
   * - DR37
     - Only 2 of 83 groups got a second flop, since flops rarely pass a third
       of a group's cells, which left 85 spare flops for 16,103.
     - minor
     - Every group holds two flops.
     - spare stage of r20
   * - DR38
     - The old keep-outs were 19.1% of the core, not 18.7%. The chain text
       fixed the repeater count at three. The size section said the
       specification planned 64,000 cells, and the scan section kept the
       plan's 12,400 flops.
     - minor
     - Corrected. The claim that clock nets route on Metal3 to Metal5 stands,
       since global routing sets that range for them.
     - plan
   * - DR39
     - With ``test_mode`` high a core reset of two cycles between two
       ``apb_clk`` edges is never seen by the APB side, which then sends no
       configuration set, so the search stays off for good (case
       ``probe_bypass_core``).
     - moderate
     - The interface note states the resets in test mode: each at least three
       ``iq_clk`` periods, a core reset only inside the other two, and a
       reset of all three domains under these rules restores the block. The
       case keeps the short pulse unchecked and checks recovery under the
       rules.
     - bench run ``reset_core,...``
   * - DR40
     - With ``test_mode`` high the iq stretch is bypassed, so the first
       sample after an iq reset is taken at edge 26, not 32, and every delay
       reads one sample late (case ``probe_bypass_iq_apb``).
     - minor
     - The interface note states edge 26 in test mode, and the bench drives
       it.
     - bench run ``reset_iq,...``
   * - DR41
     - With ``test_mode`` high a header in the first cycle after a core reset
       that the APB side has not yet seen loses EVENTS[2], because the core
       takes a stale acknowledge for its status word (case
       ``probe_bypass_header``). A 13-cycle core reset alone also flagged a
       false overflow.
     - moderate
     - No logic change, since the crossings rely on the bypassed stretches.
       The rule that a core reset in test mode lies inside the other two
       covers it, and the case checks CNT_HEADER and EVENTS[2] under the
       rule.
     - bench run ``reset_core,...``
   * - DR42
     - No minimum reset pulse is stated for functional mode (case
       ``probe_reset_short``, one cycle on each port).
     - rejected
     - The case passes. The interface note states that one cycle of the
       domain's clock is enough.
     - bench run ``reset_apb,...``
   * - DR43
     - POOL timeout 0 is not defined (case ``probe_timeout``, timeouts 0, 1
       and 255).
     - minor
     - The interface note states that 0 acts as 1 and that 255 releases at
       the 255th boundary, as the RTL does.
     - bench run ``probe_timeout``
   * - DR44
     - An iq reset during a DPCCH search: the search ran on chips from before
       and after the reset and sent an empty path list for a transmitting
       user (case ``probe_iq_reset_search``).
     - serious
     - The searcher clears its collection and busy flag while ``smp_aligned``
       is low, and the plan says so. Made in metal on spares.
     - bench run ``reset_iq,...``
   * - DR45
     - An iq reset with a search job queued: the job kept its old slot
       number, blocked the searcher for six slots (up to 128 by reading),
       lost three path lists and refused a fourth user (case
       ``probe_iq_reset_queued``).
     - serious
     - The queue clears while ``smp_aligned`` is low. Made in metal on
       spares.
     - bench run ``reset_iq,...``
   * - DR46
     - A commit that changes the POOL timeout, with a resource due at the
       boundary where the set becomes active: the plan does not say which
       timeout decides (case ``probe_timeout_commit``).
     - minor
     - The interface note states the RTL's rule: the previous timeout decides
       that boundary. The case model follows it.
     - bench run ``stalls,...``
   * - DR47
     - A slot in readout at an iq reset: its result is allocated and
       indicated, but its job, pushed after the stream is aligned again,
       carried the old slot number and blocked the searcher (case
       ``probe_iq_reset_readout``; also the second reviewer's R1).
     - serious
     - A flag ``read_current`` in the slot timer, set at a readout's start
       and cleared while the stream is not aligned, and the queue also clears
       while it is low. The plan states that such a slot is not lost and its
       job is dropped. Made in metal with a spare flop.
     - bench run ``reset_iq,...``
   * - DR48
     - An iq reset one or two cycles after a search's last sample: with the
       DR44 fix the search was dropped but left ``chip_done`` or
       ``symbol_end`` and ``last_symbol_end`` at 1 behind the closed region
       gate, and the next job sent the dropped list and stopped its own
       search (review of the change, R2).
     - moderate
     - The three flops also clear while ``smp_aligned`` is low, and the plan
       states when a search still ends normally. Case
       ``probe_iq_reset_last_chip``, which from 2.1 on sends the pair's last
       sample early so that the flush, now on an ``iq_clk`` edge, falls two
       and three cycles after the last broadcast.
     - bench run ``reset_iq,...``
   * - DR49
     - A result held in the result register across an iq reset because the AI
       link is not ready until a later readout has started still pushes a job
       with an old slot number (reviews of the change, R1 and Q1). The job
       blocked the searcher for five slots, lost two path lists and sent an
       empty list for the old user (case ``probe_iq_reset_held_result``).
     - moderate
     - Fixed in 1.3. The result register carries a flag ``result_current``,
       loaded from ``read_current`` with the result and cleared while the
       stream is not aligned, and the searcher counts a job only when it is
       set. The user keeps its indication and resource and gets no path
       list. Made in metal with a spare flop (group 20) and seven gates.
     - bench run ``reset_iq,...``
   * - DR50
     - GUARD 0 with all 32 resources held, P = L + 192 at every LOG_L,
       SLOT_OFFSET = P - 1, a commit that shortens P past the slot counter,
       and CNT_HEADER at 0xFFFF with two headers in successive cycles (cases
       ``probe_pool_full``, ``probe_timing_edge``, ``probe_offset_max``,
       ``probe_shrink_period``, ``probe_counter_max``).
     - rejected
     - All pass. The reference model counted a detection with the pool empty
       wrongly and was fixed. CNT_RESULT, CNT_LOST and CNT_ALLOC were not
       driven to 0xFFFF, since they count at most once a slot.
     - bench runs ``queue,...``, ``limits,...``, ``races,...``
   * - DR51
     - The readout flag's term took ``peak_start`` straight from its flop
       over 767 um, about 0.12 pF more on a net that also runs to the peak
       search (review of the change, Q2).
     - moderate
     - A spare ``buf_4`` beside the flop (group 7) drives the run, so the
       flop's own loads are as before.
     - metal-only change, slack and electrical checks of sign-off
   * - DR52
     - The spare flop that holds ``read_current`` stands in no scan chain, so
       after a scan load its state is unknown and the queue bits capture
       unknown values whenever ``smp_aligned`` is high (review of the change,
       Q3).
     - minor
     - The integration notes list the flop as outside scan, with the logic it
       drives. Scan shift is unaffected, and its check covers the chains
       only.
     - integration notes
   * - DR53
     - A core reset in mid-traffic with a transfer held on each east link,
       and a MAC-i header in the first core cycle after it (case
       ``probe_core_reset_links``).
     - rejected
     - The case passes. The held transfers are lost, the header finds its
       resource free and is dropped and counted, and allocation resumes
       after the guard time.
     - bench run ``reset_core,...``
   * - DR54
     - An APB reset in mid-traffic with held links and a COMMIT as the first
       write after it: the COMMIT was accepted and stayed pending past the
       next slot boundary, against the one-slot rule of the interface note
       (case ``probe_apb_reset_links``).
     - minor
     - A gap of the specification. After an APB reset the defaults are sent
       first, and a COMMIT written before the iq domain applies them is
       applied one boundary later. The interface note (Configuration writes)
       and the plan now say so, as the RTL does.
     - bench run ``reset_apb,...``
   * - DR55
     - A result that meets both a full AI link and a full search queue was
       counted in CNT_ALLOC at once and not held for the link (case
       ``probe_ai_hold_queue_full``).
     - minor
     - A gap of the specification. The plan (Resource manager) now states
       that a result is judged when the manager first sees it, and only a
       result that can be allocated waits for the link, as the RTL does.
     - bench run ``queue,...``
   * - DR56
     - The grant link held for over a slot with a third first header waiting
       in the header pipeline: the busy pipeline stopped allocation and the
       path output, so a detection that found the queue full was allocated
       0.6 slot later instead of being counted (case
       ``probe_grant_hold_queue_full``).
     - moderate
     - Not fixed in 1.3, where the fix would have needed a hold mux on each of
       the 48 bits of ``ctx_word`` and the spare groups beside them held 29
       free gates. Fixed in 2.0. Stage 3 of the header pipeline lasts one
       cycle and makes every effect on the resource, and a grant request that
       finds the link full waits in a register of its own. The context RAM is
       reserved only for the four stages, so allocation and the path output go
       on during the wait and ``ctx_word`` needs no hold.
     - bench run ``queue,...``
   * - DR57
     - A path list held for over a slot with jobs queued: later jobs passed
       their start while the searcher was busy and were dropped with no list
       and no count (case ``probe_path_hold_queue_full``).
     - minor
     - A gap of the specification. The plan (DPCCH searcher) and the
       interface note (When requests meet) now state that the searcher holds
       one list at a time and that such a job is dropped uncounted.
     - bench run ``stalls,...``
   * - DR58
     - Headers for one resource in successive cycles, one with a mismatching
       E-RNTI, in three orders (case ``probe_header_pair_mismatch``).
     - rejected
     - The case passes. One grant is sent for each user, each mismatch sets
       its flag, and only matching headers restart the timeout.
     - bench run ``races,...``
   * - DR59
     - Headers for free resources, for resources in guard and for one just
       released (case ``probe_header_not_held``).
     - rejected
     - The case passes. Each is dropped and counted with ``maci_ready`` high.
     - bench run ``races,...``
   * - DR60
     - A header accepted one to four core cycles before the slot mark that
       releases its resource was dropped, counted and given no grant, and
       the resource was released (case ``probe_header_at_release``). Only a
       header in the release cycle itself may be dropped.
     - moderate
     - Not fixed in 1.3, where the fix would have taken nearly all 65 free
       gates of the spare groups beside the resource table. Fixed in 2.0. The
       resource of a header in stages 0 to 3 is kept out of the release at
       the mark, and stage 3 settles it as though the header had acted first.
       After a restart the timer stands at 1, and the resource is released in
       stage 3 after a mismatch or with a POOL timeout of 0 or 1 at the mark.
     - bench run ``races,...``
   * - DR61
     - An APB transfer whose setup phase falls in the last cycle of the APB
       internal reset completes with PRDATA 0 and PSLVERR 0 once
       ``apb_pready`` rises, so a write is lost. Found by reading; the bench
       treats any wait state as a failure and cannot show it.
     - minor
     - No logic change. The interface note admits an APB transfer only once
       ``apb_pready`` is high after the reset, and now states what a
       transfer started earlier returns.
     - none
   * - DR62
     - While a first header waits for the grant link, ``maci_ready`` falls,
       also for a following header that will be dropped. Found by reading,
       shown only as part of DR56.
     - minor
     - Fixed in 2.0 with DR56. A header for a resource that is not held is
       taken and dropped while the pipeline is busy or a grant request waits.
     - bench run ``queue,...`` (``probe_grant_hold_queue_full``)
   * - DR63
     - The case generator counts a running search as a queue entry, while
       the RTL counts only jobs not yet started. Found by reading; the two
       differ only when a result comes during a long search.
     - minor
     - The plan's DPCCH searcher section states that the searcher runs one
       job and holds four queued jobs. No case drives the difference.
     - none
   * - DR64
     - The ``*_ready`` inputs of the east links reach the link registers
       through logic and not through a port register. Found by reading.
     - minor
     - Timing only. Their input budget is constrained and signed off in both
       modes.
     - slack check of sign-off
   * - DR65
     - The model searches a job allocated before an APB reset with the set
       active at allocation, where the defaults are active when the search
       runs. Found by reading.
     - minor
     - The case builder of ``probe_apb_reset_links`` applies the defaults.
       The model itself is unchanged, and no other case allocates across an
       APB reset.
     - bench run ``reset_apb,...``
   * - DR66
     - The interface and integration notes, the plan and the README still
       stated the 1.2 behaviour of a held result and the ``ai_ready`` rule
       (review of the change, finding 1).
     - moderate
     - The notes state the 1.3 behaviour, and the ``ai_ready`` rule applies
       to 1.2 only.
     - bench run ``reset_iq,...``
   * - DR67
     - The new spare flop ``spare_g020_dfrbpq_1_0`` stands outside the scan
       chains and was not listed (finding 2).
     - minor
     - The integration notes list it with what it drives and what
       initialises it.
     - integration notes
   * - DR68
     - The new NAND took ``alloc_now`` ahead of its buffer, adding a 306 um
       branch that cost about 80 ps on the RAM and pool paths, and the XNOR
       that the change takes out of use still loaded ``alloc_now`` and the
       slot bit (findings 3 and 4).
     - minor
     - The XNOR's inputs are tied low on a spare tie net, and the NAND takes
       ``alloc_now`` from the buffer beside the count.
     - metal-only change, slack and electrical checks of sign-off
   * - DR69
     - The flag's flop is on ``clk_free5``, while the result register is on
       ``clk_free4`` and the queue count on ``clk_free6`` (finding 5).
     - minor
     - All three are ungated branches of ``core_clk`` from one root, and no
       spare flop shares a leaf net with either. The integration notes now
       ask for an ungated branch of the same clock, and sign-off times the
       paths in every mode and corner.
     - slack check of sign-off
   * - DR70
     - The change file chose the count's NOR by its cell name alone
       (finding 6).
     - minor
     - It now checks that the NOR's other input comes from the inverter on
       ``alloc_now`` through buffers.
     - the change stage
   * - DR71
     - Only the main held-result case is tested (finding 7).
     - minor
     - Three more cases: ``probe_iq_reset_result_flush`` (a result loaded
       in the flush cycle, the first cycle not aligned and the first aligned
       cycle), ``probe_ai_hold_current`` (a current result held over the next
       readout with no reset still gets its list) and
       ``probe_iq_reset_held_counters`` (counters during and after the hold).
       On altered copies of the RTL the first and third fail with the flag
       ignored or never cleared, and the second guards against a fix that
       drops too much.
     - bench runs ``reset_iq,...``, ``stalls,...``, ``symbols,...``
   * - DR72
     - The RTL is changed in place, with the base rebuilt from the
       repository's history, and not as a patch applied to a copy
       (finding 8).
     - minor
     - Kept as in 1.2, and listed as a weakness in the README.
     - none
   * - DR73
     - A header for a held resource waits in the MAC-i port register behind
       another one and is taken after a mark it came before. With POOL
       timeout 3, a mismatching header {6, 0x3333} sent in M - 2 behind a
       mismatch for resource 6 taken in M - 2 is dropped at M + 3 and sets
       no flag. A restart of resource 6 sent in M - 2 behind a header for
       resource 2 is dropped, and resource 6 is released.
     - moderate (the review rated it serious; we rate it as DR60, whose
       class it belongs to)
     - Not fixed. Headers stay ordered by the cycle in which the manager
       takes them. The second entry of the port register is not visible to
       the manager, and a header behind a waiting first header has no bound
       on its wait, so a header cannot carry a mark to its own stage 3 in
       every case. The interface note (MAC-i header link) now gives the take
       cycle, at most T + 5 behind one header and T + 9 behind two, and the
       row for two mismatching headers names the exception. The case needs
       headers for held resources less than five cycles apart at the mark
       that times one of them out.
     - none
   * - DR74
     - A grant request waiting in the pipeline registers held back every
       header for a held resource. A user sending a header with its recorded
       E-RNTI in every slot (resource 3, POOL timeout 2) timed out behind a
       waiting grant for resource 7, and its later headers were dropped.
     - serious
     - The waiting request moves to a register of its own (``grant_hold``).
       While it waits, only first headers are held back, and headers for
       active resources pass the pipeline as usual.
     - bench run ``queue,...`` in part (the request waiting), no case sends
       a header for an active resource behind it
   * - DR75
     - The interface note gave three outcomes for a header behind a waiting
       one. A header for a free resource queued behind a held-back header
       was said to be dropped at once with ``maci_ready`` high, and the
       grant-wait rule was stated twice.
     - moderate
     - MAC-i header link states the port register rule once, with headers
       in arrival order, and the rows of When requests meet refer to it.
     - none
   * - DR76
     - A grant request that waits for longer than the POOL timeout and guard
       time is sent after its resource has been allocated again, so two
       handsets can use one resource (``grant_ready`` low for 32 bench slots,
       POOL timeout 1, guard 0). The same held for a request in the grant
       link registers.
     - moderate
     - A resource is not allocated while its grant request waits in
       ``grant_hold`` or in either grant link register. The manager keeps a
       copy of the resource field of each link register, and the registered
       guard check of the pool head fails while the head has a request
       waiting, so the detection is counted in CNT_ALLOC.
     - none
   * - DR77
     - The register table of the header pipeline put ``grant_wait`` in
       ``en_mgr``, while the Clock regions table listed no such term.
     - minor
     - ``grant_wait``, ``grant_hold`` and the link copies need no manager
       clock during a wait, so ``grant_wait`` is left out of ``en_mgr``. The
       Clock regions table now lists the header pipeline.
     - gate assertion in every bench run
   * - DR78
     - The row for a header taken one to four cycles before a mark said that
       the resource stays held after a restart and also that it is released
       with a POOL timeout of 0 or 1.
     - minor
     - The row now says that the timer stands at 1 after a restart and that
       the resource is released only with a POOL timeout of 0 or 1 at the
       mark.
     - none
   * - DR79
     - A first header waits about 2.7 slots for the grant link with the
       search queue full, a second and a third header for its resource
       (matching and mismatching E-RNTI) follow it, then headers for another
       user and a free resource, and headers for active resources come while
       the request waits (case ``probe_grant_wait_first``).
     - rejected
     - The case passes. Allocation, the AI link, the path output and
       CNT_ALLOC go on, and headers are taken in the order that MAC-i header
       link gives. From 2.1 on every header is taken at once, and six
       grants (four in the block) leave in header order after the release.
     - bench run ``queue,...``
   * - DR80
     - The grant link held for 34 slots with POOL timeout 1 and guard 0, so
       that resource 0 returns to the pool head with its grant still waiting
       (case ``probe_grant_wait_pool_head``).
     - rejected
     - The case passes. Slots 34 and 35 are not allocated and are counted,
       and resource 0 is allocated again in slot 36. It is the first case
       that covers DR76. From 2.1 on all 32 first headers are taken at once
       and their grants (30 in the block) leave in order after the release.
     - bench run ``rollover,...``
   * - DR81
     - A core reset while a first header waits for the grant link, a second
       fills the port register and a third waits at the port (case
       ``probe_grant_wait_core_reset``).
     - minor
     - A gap of the specification. The waiting request and both headers in
       the port register are lost uncounted, and the third header is taken
       in the first cycle after the reset and dropped and counted. The
       interface note (Links) now states that a core reset empties every
       link register uncounted, as the RTL does. From 2.1 on the first
       headers are taken at once, the reset loses four grants (two in the
       link, two in the block) and two headers in the port register, and a
       fourth header waits through the reset and is dropped and counted.
     - bench run ``reset_core,...``
   * - DR82
     - A header with another E-RNTI taken in each cycle from five before to
       two after its resource's release mark, with another resource timing
       out at the same mark (case ``probe_header_mismatch_release``).
     - rejected
     - The case passes.
     - bench run ``races,...``
   * - DR83
     - Headers whose restart falls in the mark cycle or with the mark in
       flight, at POOL timeouts of 1 and 2, with commits that change POOL at
       the mark (case ``probe_header_restart_at_mark``).
     - rejected
     - The case passes.
     - bench run ``limits,...``
   * - DR84
     - A restart header queued behind a first header that is held back for
       a waiting grant request can wait without bound, so its resource can
       time out and the header is then dropped. With P = 512, POOL timeout 8
       and the grant link held, the user's resource is released with
       EVENTS[4] although its header came in time.
     - serious
     - Fixed in 2.1. A first header is taken whatever the grant link does,
       and its request waits in a queue of 32 entries in arrival order, one
       for each resource, so no header waits for the grant link.
     - case ``probe_grant_wait_restart``, bench run ``stalls,...``
   * - DR85
     - That a resource released in stage 3 joins the pool with the releases
       of its mark in index order was seen only in a trace of the probe,
       since such a resource reaches the pool head about 30 allocations
       later.
     - minor
     - No case at the ports checks the order.
     - none
   * - DR86
     - An APB reset of five ``apb_clk`` cycles while a first header waits at
       the head of the port register behind three waiting grant requests,
       with a COMMIT, a STATUS read and an ID read as the first transfers
       after it (case ``probe_grant_wait_apb_reset``).
     - rejected
     - The case passes. The core side keeps its resources, counters and
       waiting requests, grants leave in order once the link is ready, and
       the APB side returns to its defaults. From 2.1 on the first header is
       taken at once and five grants wait across the reset.
     - bench run ``reset_apb,...``
   * - DR87
     - The iq reset ends while the APB domain is in reset. The iq domain
       takes no sample until a set comes from the APB side, so sample 0 of
       the timebase is a sample just after the APB release, off the radio
       frame, and every preamble is missed or misread (power-up with the APB
       reset held, and an iq reset inside an APB reset in traffic).
     - serious
     - Fixed in 2.1. The iq domain runs on the default P and SLOT_OFFSET
       until a set arrives, and takes the first sample at edge 32 or later
       as sample 0 whatever the APB domain does.
     - cases ``probe_apb_held_power_up``, ``probe_apb_held_power_up_late``,
       ``probe_apb_held_iq_reset``, ``probe_apb_held_iq_reset_long``, bench
       runs ``stalls,...``, ``symbols,...`` and ``races,...``
   * - DR88
     - DPCCH jobs start only in queue order. With P = 900 a job for slot
       s + 2 at position 1,653 is queued before one for slot s + 2 at
       position 14 (after a commit of DPCCH_START). The stream passes
       position 14 with the searcher idle, and the second job is dropped
       without a path list. A job whose position lies past the end of a
       shortened slot holds the queue in the same way.
     - serious
     - Fixed in 2.1. Every queue entry is compared with the stream, and a
       job starts at its own start while the searcher is idle.
     - cases ``probe_search_start_order`` and ``probe_search_start_beyond``,
       bench run ``symbols,...``
   * - DR89
     - A COMMIT written after an APB reset, before the iq domain applies the
       defaults at the next boundary, reaches the core while that boundary's
       flagged mark waits to be taken (22 core cycles at P = L + 192). The
       mark then activates the COMMIT's set, so the core searches the
       5,120-chip default slot with it, one slot before the iq domain
       applies its P.
     - serious
     - Fixed in 2.1. The iq domain acknowledges a set once its flagged mark
       is written, and the core stages no set while a flagged mark waits.
     - cases ``probe_apb_reset_commit`` and ``probe_apb_reset_commit_late``,
       bench runs ``reset_core,...`` and ``stalls,...``
   * - DR90
     - A reset of one domain clears its port registers through their clear
       pins, so ``maci_ready``, the link valids and the APB response change
       at the reset's own time, on a path that neither sign-off nor the
       timing models time. A partner can see a transfer split.
     - serious
     - Fixed in 2.1. Each domain enters reset at an edge of its own clock
       through three retiming stages, and the port registers clear in their
       D logic, so every output changes only at a clock edge.
     - cases ``probe_core_reset_edge`` and ``probe_apb_reset_edge``, bench
       runs ``reset_core,...`` and ``reset_apb,...``
   * - DR91
     - An APB reset is held over an iq reset while a set with search on is
       active. The iq domain restarts on the default P, and the core keeps
       the set, so it searches 5,120-chip slots with that set until the
       default set takes effect after the APB release.
     - moderate
     - Not fixed in 2.1 or 2.2. The interface note (Clocks and resets)
       states that the core keeps its active set through an APB reset until
       the default set sent at the release takes effect. A fix would have the
       first mark of a timebase started on the defaults name the default set,
       so that the core activates it there.
     - case ``probe_apb_held_iq_reset_parity`` (three commits before the
       resets, and the restart's first mark unflagged), bench run
       ``reset_apb,...``
   * - DR92
     - After an iq reset alone, the re-sent set reaches the iq domain before
       its first sample and is acknowledged at once. A COMMIT launched 50 to
       180 ns before the first sample reaches the core before the first
       flagged mark, so one slot runs the new L with the old P and one more
       slot is lost.
     - minor
     - Fixed in 2.1. Each commit flips an identity bit that the iq domain
       writes into the flagged mark where it applies the set. The core
       activates a staged set only at a mark that names it, stages no newer
       set while its staged set is not yet active, and activates a waiting
       set straight from the APB domain when the mark names that one. The
       acknowledge at once stays, so a commit written before the stream
       starts still completes at once.
     - cases ``probe_commit_first_sample`` and ``probe_commit_in_iq_reset``,
       bench run ``reset_iq,...``
   * - DR93
     - An APB write whose setup phase lies in the first cycle after the APB
       domain's internal reset ends, with ``apb_pready`` still low, is
       served, where the interface note said it was lost. This holds for
       2.0 as well.
     - minor
     - The interface note (APB slave) now states it.
     - none
   * - DR94
     - A SLOT_OFFSET committed after sample 0 is not applied until the next
       iq reset, which only the integration notes said.
     - minor
     - The interface note (Clocks and resets) now states it.
     - none
   * - DR95
     - A COMMIT in flight at an APB reset released shortly before the iq
       domain's next boundary. The iq domain applies the set there, while the
       core has staged the default set sent at the release over it, so one
       slot runs the committed P with the core's active set (odd count of
       commits since the APB reset) or with the default set (even count).
     - moderate
     - Fixed in 2.2. A set's identity has two bits, 0 for the default set
       and 3 and 2 alternately for commits, and the core keeps a staged set
       through an APB reset. The default set waits until the next flagged
       mark, which names the set that the iq domain applied there.
     - case ``probe_apb_reset_commit_in_flight``, bench run
       ``reset_apb,...``
   * - DR96
     - A set that the core has staged and the iq domain holds for its next
       boundary, then an APB reset with an iq reset inside it. The first mark
       of the restarted timebase was flagged with the reset identity 0, which
       made the dropped set active in the core (even count).
     - moderate
     - Fixed in 2.2. Only a mark written while a set from the APB side is
       pending in the iq domain is flagged, so a timebase started on the
       default P writes its first mark unflagged.
     - case ``probe_apb_held_iq_reset_staged``, bench run ``symbols,...``
   * - DR97
     - An APB reset in a readout with an iq reset inside it, released while
       the readout still holds the first mark of the restarted timebase.
       That mark, flagged with identity 0, named the default set waiting on
       the APB side, which became active a slot early. The first slot of the
       new timebase searched nothing, and after power-up the default GUARD
       refused the detection read out over the reset.
     - moderate
     - Fixed in 2.2, as DR96.
     - case ``probe_apb_held_first_mark``, bench run ``stalls,...``
   * - DR98
     - A set that reaches the core while the flagged mark of the set before
       it waits, cut by an APB reset in that wait which lasts past the iq
       domain's next boundary. The iq domain applies the set's P there, and
       the core, which never staged the set, keeps its active set for that
       slot.
     - moderate
     - Not fixed in 2.2. The interface note (When requests meet) states it.
     - open case ``probe_apb_reset_unstaged_changed`` (``make open-cases``)
