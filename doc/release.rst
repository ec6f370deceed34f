Aventurine-CEDCH releases
=========================

Release 2.2
-----------

Release 2.2 mends three defects of the 2.1 configuration crossing around
APB resets and lays out every layer again. The abstract is that of 1.x to
2.1, which the ``[frozen]`` section of sign-off holds against release 1.3.
The chip takes every view again.

Changes
~~~~~~~

- DR95: a set's identity has two bits, 0 for the default set sent at an APB
  release and 3 and 2 alternately for commits, and the core keeps a staged
  set through an APB reset. A set in flight at an APB reset therefore takes
  effect at the iq domain's next boundary in both domains, unless the
  default set reaches the iq domain first. In 2.1 one slot could run the
  committed P with another set in the core.
- DR96 and DR97: only a mark written while a set from the APB side is
  pending in the iq domain is flagged, so a timebase started on the default
  P writes its first mark unflagged and the core keeps its active set there.
  In 2.1 that mark, flagged with identity 0, could make a dropped set active
  in the core, or the default set a slot early.
- A COMMIT is launched only once the held set has gone out to every running
  domain, so after an APB reset the default set always precedes it.

Sign-off
~~~~~~~~

The run of record is r30 (``runs/r30_release_2_2.rst``). It was laid out in
the project checkout from synthesis at e5300ba, and one ``make signoff`` at
0d96f5d, from a clean checkout with ``--release`` and ``signoff/pending``
empty, gave both verdicts on that build::

    SIGNOFF PASS cedch: 31 passed; not applicable: rebuilt, levels, faults
    own-checks: 7 passed, 0 failed

Routed setup is +0.064 ns (func, slow) and hold +0.046 ns (shift, fast).
The static IR drop is 0.081% on VDD and 0.089% on VSS, within the block's
1% share. The final database holds 55.9% of the core in cells and SRAMs.
All seven own checks pass in that run, among them idle power at 14.0% of
the workload's standard-cell power and the spare cells within 198 um of
every cell.

Open in 2.2
~~~~~~~~~~~

- Setup is +0.064 ns at the slow corner from the slot mark to the MAC-i
  skid register, within 1% of the period, and so leaves little for a metal
  change. A slew at the slow corner stands 11 ps under its 2 ns limit.
- DR98: a set that reaches the core while the flagged mark of the set
  before it waits, cut by an APB reset in that wait which lasts past the
  iq domain's next boundary, runs one slot with the iq domain's P and the
  core's old set, as the interface note states. Its case stays open.
- DR73 and DR91 stay as stated in the interface note.
- After a COMMIT made while the iq domain is in reset, a further COMMIT
  completes only at the first flagged mark after the iq release.

Release 2.1
-----------

Release 2.1 mends six defects of the 2.0 RTL and lays out every layer
again. The abstract is that of 1.x and 2.0 (outline, macro placement, ports,
pins and pin order), which the ``[frozen]`` section of sign-off holds against
release 1.3. The chip takes every view again.

Changes
~~~~~~~

- DR87: after an iq reset the timebase starts at the first sample at edge 32
  or later whatever the state of the APB domain, on the default P and
  SLOT_OFFSET until a set arrives. In 2.0 an iq reset that ended inside an
  APB reset started the timebase off the radio frame.
- DR88: every DPCCH search job is compared with the stream and starts at its
  own start while the searcher is idle. In 2.0 only the oldest job was
  compared, and a job with an earlier start was dropped.
- DR84: a first MAC-i header is taken whatever the grant link does, and its
  grant request waits in a queue of 32 entries. The queue keeps the
  resource, and the E-RNTI is read back from the context RAM, so a waiting
  request reaches the grant link at the earliest four cycles after the one
  before it. In 2.0 a restart header behind a held first header could wait
  until its resource timed out.
- DR89: the iq domain acknowledges a set once the flagged mark of its
  boundary is written, and the core stages no set while such a mark waits.
  In 2.0 a COMMIT after an APB reset became active in the core one slot
  early.
- DR92: each commit carries an identity bit, which the iq domain writes into
  the flagged mark where it applies the set, and the core activates only the
  set that the mark names. A set that arrives while the staged one is not
  yet active waits in the APB domain. In the first layout of 2.1 (r28) a
  COMMIT right after a set applied at once after an iq reset could become
  active in the core one slot early.
- DR90: each domain enters reset at the third or fourth edge of its own
  clock, and the port registers clear in their D logic, so every output
  changes only at a clock edge. In 2.0 a reset cleared the port registers at
  once, on an untimed path. The release edges are unchanged.
- The block's share of the 3% IR-drop limit is 1%, and sign-off holds it
  there (integration notes, Supply and IR drop).
- ``make signoff`` runs every own check after the sign-off and fails when
  one fails.
- Integration notes, Resets: at power-up every clock must run for four edges
  while all three resets are held, before the first reset is released.

Sign-off
~~~~~~~~

The run of record is r29 (``runs/r29_release_2_1.rst``). It was laid out in
the project checkout from synthesis at 167c6de with the flow scripts of
79ca2bc, and signed off on that build under the release bars with
``signoff/pending`` empty::

    SIGNOFF PASS cedch: 31 passed; not applicable: rebuilt, levels, faults

That was the second sign-off run, at b3eafb0. The one inside ``make
signoff`` at 00335b6 failed ``crossings`` alone, on entries that named the
2.1 netlist's flops, and the entries were corrected. Routed setup is
+0.059 ns (func, slow) and hold +0.037 ns (shift, fast). The static IR drop
is 0.096% on VDD and 0.091% on VSS, within the block's 1% share. The final
database holds 55.7% of the core in cells and SRAMs. All seven own checks
pass in that ``make signoff``, among them idle power at 13.5% of the
workload's standard-cell power. The sign-off and the own checks therefore
pass on the same build in two runs, and one ``make signoff`` that gives both
is still to be run.

Open in 2.1
~~~~~~~~~~~

- Setup is +0.059 ns at the slow corner from the ``path_ready`` port,
  within 1% of the period, and so leaves little for a metal change.
- DR73 and DR91 stay as stated in the interface note.
- After a COMMIT made while the iq domain is in reset, a further COMMIT
  completes only at the first flagged mark after the iq release.

Release 2.0
-----------

Release 2.0 is a revision of every layer that fixes two defects of the
resource manager, which the spare cells of 1.x could not carry. It keeps
the block's abstract: the outline, macro placement, ports, pins and pin
order, power grid, clock structure, modes, constraints and every target
are those of 1.x. The chip takes every view again (netlists, timing
models, parasitics, constraints with the tree's latencies and GDS). The
outline and pins of the LEF abstract are unchanged, which the ``[frozen]``
section of sign-off holds against release 1.3.

Changes
~~~~~~~

- DR56 and DR62 (case ``probe_grant_hold_queue_full``): a first header
  whose grant request finds the grant link full no longer holds the header
  pipeline. Stage 3 lasts one cycle and makes every effect on the
  resource, and the request waits in a register of its own
  (``grant_hold``). Allocation, the path output, timeouts and headers for
  active resources go on, only first headers are held back, and
  ``maci_ready`` no longer falls for a header that is dropped.
- DR60 (case ``probe_header_at_release``): a slot mark that falls while a
  header is in the pipeline keeps the header's resource out of that
  release, and stage 3 settles it as though the header had come first.
  Only a header taken in the mark's own cycle is dropped.
- DR76, from the review of that design: a resource whose grant request
  still waits, in the manager or in the grant link, is not allocated again.
- The pool head is kept decoded beside ``pool[0]``, so that the guard check
  selects one bit (placement of r24 and r24b, ``runs/r24_placement.rst``).
- The 1.2 and 1.3 changes (the searcher after an iq reset, DR44 to DR49)
  are carried by the RTL. Their change files and the rebuild of the release
  before have left the tree, since every layer is laid out again.
- Flow: a second repair round at global route below +0.1 ns, with detailed
  routing started only at +0.1 ns (``runs/r24a_global_route.rst``), and a
  last footprint-free repair pass at placement.

The design of the change was reviewed before the RTL was written (DR73 to
DR78), and a probe of the changed RTL built six bench cases, all passing
(DR79 to DR86). ``make open-cases`` finds no open case.

Sign-off
~~~~~~~~

``make signoff`` builds the whole flow from synthesis, the views and the
sign-off. Its ``[frozen]`` section keeps ports, pins, pin order and outline
against ``signoff/cedch_1_3_frozen.def``, the rows, SRAMs and pins of r23's
routed DEF (MD5 27d7feb0a3f8129bdec71a5c55507a14), written by
``scripts/frozen_extract.py``, which refuses a DEF of another MD5. The
extract was taken in place of a rebuild of 1.3 beside the 2.0 run.
``equiv`` compares with the 2.0 RTL resynthesised by the flow, and ``rtl``
with the 2.0 RTL.

Release 2.0 is commit e612c10. Its run of record r25
(``runs/r25_release_2_0.rst``) ran ``make signoff SIGNOFF="signoff run
signoff/cedch.toml --release"`` there, in a clean clone whose build folder
began empty. The frozen start was the committed extract of 1.3's DEF; 1.3
was not rebuilt beside it. The flow's result is byte-identical to that of
the trial r24c at 5cae8c4. The first sign-off failed ``rtl``, which it had
passed in r24c on the same netlist and RTL: the check read the RTL a second
way and left 1,826 registers unmatched. The same command was run again on
the same build, alone on the machine, and ended in::

    SIGNOFF PASS cedch: 31 passed; not applicable: rebuilt, levels, faults

``frozen`` passed 4 of 4 against 1.3, and the LEF abstract is
byte-identical to r23's. Margins against 1.3 are in
``runs/r25_margins.txt``, with each figure worse by more than 20 ps named
in the run record. The trial runs before it were r24a (the 2.0 flow on the
1.3 RTL to global route), r24 and r24b (placement missed on the pool head's
guard check) and r24c (``runs/r24c_release_2_0_trial.rst``). Commits after
e612c10 add records and notes.

Open in 2.0
~~~~~~~~~~~

- DR73: a header queued in the MAC-i port register behind another one is
  ordered against a slot mark by the cycle in which it is taken, at most
  five cycles after its transfer behind one header and nine behind two, so
  it can lose to a mark that came after its transfer.
- DR84: a restart header queued behind a first header that is held back for
  a waiting grant request has no bound on its wait, so its resource can
  time out.
- Two pins stand within 2% of their limits at the slow corner: a slew of
  1.956 ns against 2.0 ns and a clock tap's load of 245.6 fF against 250 fF
  (run record of r25).
- DR72 stays listed for 1.2 and 1.3, whose RTL was changed in place. A
  metal-only change on the 2.0 base is made as the flow's specification
  gives: a script on the routed database through ``make eco-metal``, its
  RTL and test change as a patch in ``eco/`` that make applies to a copy,
  and a sign-off configuration of its own with the same limits and a
  ``[frozen]`` table.

Release 1.3
-----------

Release 1.3 is a second metal-only change, routed on the result of release
1.2 and so on the base layers of release 1.1. It fixes a result held in the
result register across an iq reset (design review, DR49). Such a result,
taken after the new timebase's first readout had started, pushed a search
job with an old slot number, which blocked the searcher for five slots, lost
two path lists and sent an empty list for the held user (case
``probe_iq_reset_held_result``, which failed on the 1.2 RTL).

The RTL fix (ef7ee76) carries a flag ``result_current`` with the result
register. It is loaded from the slot timer's ``read_current`` when the
register loads and cleared while the stream is not aligned, and the searcher
counts a pushed job only when it is set. The held user keeps its indication
and resource and gets no path list. The same change is made in metal on
eight spare cells by ``flow/changes/result_current.tcl``:

.. list-table::
   :header-rows: 1

   * - group
     - spares
     - use
   * - 10
     - ``buf_4``
     - carries ``read_current`` to group 20
   * - 20
     - ``dfrbpq_1``, ``mux2_1``, ``nand2_2``, ``inv_2``
     - the flag and its D input, beside the result register
   * - 21
     - ``nand2_2``, ``xor2_1``, ``nor2_2``
     - the counted push into the three ``queue_count`` flops

The XNOR that fed bit 0 of the count is tied low on a spare tie net. The
flag's flop stands outside the scan chains (integration notes, Spare cells).

A probe of the 1.2 RTL (DR53 to DR65) worked eight cases of single-domain
resets with held links, long link holds with the search queue full and
header races. Three pass. Three showed gaps of the specification, which the
plan and the interface note now settle as the RTL behaves: a COMMIT written
just after an APB reset is applied one boundary later (DR54), a result that
cannot be allocated is counted at once even while the AI link is full
(DR55), and a job passed while a path list waits is dropped uncounted
(DR57). Two are defects of the RTL that the spare cells near the logic
cannot carry (DR56 and DR60, below). The idle run's test-mode tail now keeps
to the test-mode reset rules.

``make signoff`` at the release commit takes 1.2's commit (de7810c) from the
repository's history into ``build/prev/tree``. Its own make rebuilds the 1.1
base from a4bf68f and routes 1.2's change, and the rebuilt 1.2 DEF and
netlist must equal r22's (MD5). The 1.3 change is then routed on that
result with 1.2's spare list, and the result is signed off with
``[frozen]`` against the 1.1 base.

Sign-off
~~~~~~~~

Release 1.3 is commit 827d43d. Its run of record r23
(``runs/r23_release_1_3.rst``) is ``make signoff`` with ``--release`` at that
commit in a clean clone whose build folder began empty::

    SIGNOFF PASS cedch: 31 passed; not applicable: rebuilt, levels, faults

The clone rebuilt 1.2 and the 1.1 base before it was moved to the release
commit, with the commands that ``make prev`` runs, and ``make signoff`` found
those stages up to date. The rebuilt 1.1 base and 1.2 result are identical
to r22's (MD5), and the routed change is identical to that of the trial
r23a (``runs/r23a_metal_eco.rst``). ``frozen`` passes against the 1.1 base
with no cell added, removed, resized or moved, and 75 nets rerouted (52 in
1.2). Against 1.2 no margin is worse by more than 1 ps, the most being
recovery on the core reset tree that now also resets the new spare flop, and
hold, slew, load, fanout and IR drop are unchanged (``runs/r23_margins.txt``).
``make check-views`` and the own checks (clock tree, idle power at 13.9%,
scan shift, four-state reset, floorplan, spare list) pass on the result.
Commits after 827d43d add records and notes.

Open in 1.3
~~~~~~~~~~~

- DR56: with the grant link held for over a slot, a first header waiting for
  it keeps the header pipeline busy, which stops allocation and the path
  output (case ``probe_grant_hold_queue_full``). The fix needs a hold mux on
  each of the 48 bits of ``ctx_word`` that the header compares and writes
  back. The spare groups beside those flops (21, 32 and 43) hold 29 free
  gates after 1.3.
- DR60: a header accepted one to four core cycles before the slot mark that
  releases its resource is dropped (case ``probe_header_at_release``). The
  fix puts a gate with its own decoded resource line on the release term of
  each of the 32 resources, about 64 gates and a flop, where the groups
  beside the resource table (41, 42, 43, 53 and 54) hold 65 free gates.

Both are left to the next release that changes the base layers. Their cases
fail on the RTL and are played by ``make open-cases``.

Release 1.2
-----------

Release 1.2 is a metal-only change on the base layers of release 1.1. A
probe of the 1.1 RTL at limits, resets and mode changes found three
defects of the DPCCH searcher after an iq reset, all in functional mode,
and a review of the fix found a fourth (design review, DR44, DR45, DR47 and
DR48). Each has a failing bench case:

- ``probe_iq_reset_search``: a search running at the reset ran on chips from
  both timebases and sent an empty path list for a transmitting user;
- ``probe_iq_reset_queued``: a job queued before the reset kept its old slot
  number and blocked the searcher for up to 128 slots, losing later users'
  lists and refusing detections;
- ``probe_iq_reset_readout``: a slot in readout at the reset pushed such a
  job after the stream was aligned again;
- ``probe_iq_reset_last_chip``: with the first fix alone, a reset one or two
  cycles after a search's last sample left a chip event behind the closed
  region gate, and the next job sent the dropped list under its own
  resource.

The RTL fix (b2b6e13 and the two commits before it, with 3cd76cc for equivalence) clears the searcher's
queue, collection, busy flag and chip events while the stream is not
aligned, and adds a slot-timer flag ``read_current`` that drops the job of a
readout that ran across the reset. The same change is made in metal on 21
spare cells in groups 7, 10, 21, 29, 30, 32 and 52, one of them the spare
flop that holds ``read_current`` (integration notes, Spare cells), by
``flow/changes/search_iq_reset.tcl``. The other test-mode and limit cases of
the probe are specification gaps, which the interface note and the plan now
settle with no logic change (DR39 to DR43, DR46).

``make signoff`` at the release commit rebuilds the 1.1 base layers from
a4bf68f in ``build/base/tree``, synthesises the 1.2 RTL as the reference of
equivalence, routes the change on the base and signs off the result with a
``[frozen]`` section that keeps the base layers, placement, clock tree,
ports, pins, pin order and outline of the base.

Sign-off
~~~~~~~~

Release 1.2 is commit de7810c. Its run of record r22
(``runs/r22_release_1_2.rst``) is ``make signoff`` with ``--release`` from
a clean clone of that commit into an empty build folder::

    SIGNOFF PASS cedch: 31 passed; not applicable: rebuilt, levels, faults

The rebuilt base is identical to 1.1's (r20 and r21), and the routed change
is identical to that of the trial r22a (``runs/r22a_metal_eco.rst``).
``frozen`` passes with no cell added, removed, resized or moved, and 52
nets rerouted. Against 1.1 the change costs 1 ps of functional setup (+0.170
ns at the slow corner), 18 ps of shift setup, and no hold, slew, load,
fanout or IR drop (``runs/r22_margins.txt``). ``make check-views`` and the
own checks (clock tree, idle power, scan shift, four-state reset,
floorplan, spare list) pass on the result. Commits after de7810c add
records, notes, the comparison script and an open case outside the
sign-off bench.

Open in 1.2
~~~~~~~~~~~

- DR49: a result that waits for ``ai_ready`` across an iq reset and is taken
  after the first readout of the new timebase still pushes a job from the
  old timebase. Its case ``probe_iq_reset_held_result`` fails on the 1.2 RTL
  (``make open-cases``). The chip avoids it by keeping ``ai_ready`` high
  from an iq reset to the next slot mark (integration notes, Resets). The
  fix needs one more flop on the ungated ``core_clk`` and three gates near
  the result register. Spare groups 10 and 20, about 100 to 135 um from the
  result register, each still hold a free flop on an ungated branch and
  free gates (``runs/r22_spares.csv``), but the change was not written or
  routed, and it is left to the next release.

Release 1.1
-----------

Release 1.1 is made from run r20 (``runs/r20_spares_keepouts.rst``) at
commit 31ea557: ``make signoff --record`` from a clean checkout into an
empty build folder ended there in ``SIGNOFF PASS cedch: 29 passed`` with
``signoff/pending`` empty. The commits after it add only records and
notes. The RTL (ec80deb), the outline, the modes, the constraints and every
target are those of 1.0.

Changes against 1.0
~~~~~~~~~~~~~~~~~~~

- The top-corner keep-outs are re-sized from the clock reach measured on
  r19 (3.38 mm, plan section Distance from the clock pin), from 1.16 mm² to
  0.039 mm², with a trunk step of 800 um and a tree stage that stops past
  three repeaters.
- Spare cells: 88 groups of gates, two flops and tie cells on an
  11 x 8 grid, listed by ``make spare-list`` (``runs/r20_spares.csv``), and
  a metal-only ECO stage, ``make eco-metal`` (integration notes, Spare
  cells).
- Fuller setup repair at placement and global route. Placed slack is
  +0.044 ns and global-route setup +0.147 ns.
- The final stage reroutes any net that the extraction reads as split.

Open in 1.1
~~~~~~~~~~~

The release run, ``make check-views`` and ``make reach`` were run on r21, a
rebuild of a4bf68f with the same final database, and passed
(``runs/r21_release_bars.rst``).

Release 1.0
-----------

Release 1.0 is commit c7cc1b0. It is rebuilt by ``make signoff``
in a clean checkout of that commit into an empty build folder.

Rebuilding
----------

Release 2.0 is rebuilt by ``make signoff`` in a clean clone at its commit,
e612c10, into an empty build folder. Releases 1.x need the repository's history,
since 1.2 and 1.3 rebuild the release before from it. Each is taken from
its commit into a folder of its own and built there by its own make, with
``GIT_DIR`` pointing at a clone's history::

    git archive COMMIT | tar -x -C DIR
    GIT_DIR=$(git rev-parse --absolute-git-dir) make -C DIR signoff

The commits are 827d43d for 1.3 (which rebuilds 1.2 and through it 1.1,
about four hours on 8 threads before its own change), de7810c for 1.2
(which rebuilds 1.1), 31ea557 for 1.1 (or a4bf68f, whose later commits add
records only) and c7cc1b0 for 1.0. The change files of 1.2 and 1.3
(``flow/changes``) and the rebuild of the release before (``flow/base.mk``)
are found only in those commits.
