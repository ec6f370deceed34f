Aventurine-CEDCH release 1.1
============================

Release 1.1 is made from run r20 (``runs/r20_spares_keepouts.rst``) at
commit 31ea557: ``make signoff --record`` from a clean checkout into an
empty build folder ended there in ``SIGNOFF PASS cedch: 29 passed`` with
``signoff/pending`` empty. The commits after it add only records and
notes. The RTL (ec80deb), the outline, the modes, the constraints and every
target are those of 1.0.

Changes against 1.0
-------------------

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

Open
----

Listed in the README: ``make reach`` on r20, ``make check-views`` and the release run
(``signoff run signoff/cedch.toml --release``), which were not run for 1.1.

Release 1.0
-----------

Release 1.0 is commit c7cc1b0. It is rebuilt by ``make signoff``
in a clean checkout of that commit into an empty build folder.
