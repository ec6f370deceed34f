Aventurine-CEDCH releases
=========================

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

Each release is rebuilt by ``make signoff`` in a clean clone at its commit,
into an empty build folder: 1.0 at c7cc1b0, 1.1 at 31ea557 (or a4bf68f,
whose later commits add records only), and 1.2 at de7810c, which rebuilds
the 1.1 base itself from the clone's history (about four hours on 8
threads).
