Metal-only ECO stage, trial on a base with spares
=================================================

The next release keeps spare groups in its base layers, so a late fix can
be made by rewiring spares in metal and via layers alone. ``flow/eco_metal.tcl``
is that stage. It reads a routed and filled database, the slow-corner
libraries and ``constraints/func.sdc``, applies a change file, routes the
edited nets again and writes the database, a DEF and the netlist. It fails
on a missing input, a spare that is not in the spare list, a cell that is
added, removed, moved or resized, an input left open, a net with two
drivers or none, a routing or antenna violation, and it never removes fill.

.. list-table::
   :header-rows: 1

   * - variable
     - content
     - default
   * - ``ECO_BASE``
     - routed, filled database (``.odb``); its extraction is read as the
       slack before the change when ``NAME.slow.spef`` lies beside it
     - ``build/eco_metal/base/cedch.odb``
   * - ``ECO_SPARES``
     - spare list, CSV with the header ``instance,master,group,x,y,clock``
     - ``build/eco_metal/base/cedch_spares.csv``
   * - ``ECO_CHANGE``
     - change file of ``spare_connect``, ``spare_release``, ``net_create``,
       ``net_connect`` and ``net_disconnect``
     - none
   * - ``ECO_OUT``
     - ``cedch.odb``, ``cedch.def``, ``cedch.v``, the extraction, the
       router's DRC report and the endpoint slacks before and after
     - ``build/eco_metal/result``

Scratch base
------------

No routed database with spares exists yet, so we built one outside the
repository from a copy of the release's final database (279,770
instances, 168,008 of them fill). A scratch script replaced 12 fill cells
by three groups near (1381, 1160), (593, 1486) and (2299, 590) um, each
an ``sg13g2_tielo`` driving the inputs of two ``sg13g2_inv_2``, one
``sg13g2_nand2_2`` and one ``sg13g2_buf_4``. Six fill cells closed the
gaps, the gates got dont_touch and the tie nets were routed incrementally
(0 violations, 0 antenna violations, 13.5 minutes on 4 threads with the
extraction). The
script also wrote the spare list and extracted the base. Its slow-corner
reading was setup +0.063 ns and hold +0.106 ns, the same as the release
ECO's reading.

Trial change
------------

``tests/cases/eco_metal_trial.tcl`` is a throw-away change on nets with
over 3 ns of setup slack next to group ``g000``:

- ``spare_g000_buf4_0`` is put in front of ``_166560_/B``, the only load
  of ``_098144_``, which then drives the buffer alone;
- ``spare_g000_nand2_0`` takes its inputs from ``_098132_`` and
  ``_098155_`` and its output stays unloaded.

It was run on CPUs 8 to 11 with::

    make -f flow/eco_metal.mk eco-metal BACK_CPUS=8-11 BACK_THREADS=4 \
      ECO_BASE=<scratch>/base.odb ECO_SPARES=<scratch>/spares.csv \
      ECO_CHANGE=tests/cases/eco_metal_trial.tcl ECO_OUT=<scratch>/trial

The stage's own lines::

    eco_metal: 12 spares listed in 3 groups
    eco_metal: base slow setup 0.063, slow hold 0.106
    eco_metal: result slow setup 0.063, slow hold 0.106
    eco_metal: net _098144_, _166560_/B off, spare_g000_buf4_0/A on; 2 pins, 0.0056 pF
    eco_metal: net eco_trial_buffered, _166560_/B on, spare_g000_buf4_0/X on; 2 pins, 0.0162 pF
    eco_metal: net spare_g000_tie, spare_g000_nand2_0/A off, spare_g000_nand2_0/B off, spare_g000_buf4_0/A off; 3 pins, 0.0116 pF
    eco_metal: net _098132_, spare_g000_nand2_0/A on; 3 pins, 0.0165 pF
    eco_metal: net _098155_, spare_g000_nand2_0/B on; 3 pins, 0.015 pF
    eco_metal: 2 spares used, 5 pins rewired, 5 nets rerouted, 0 routing violations, 0 antenna violations, 279779 cells unchanged, slow setup 0.063 ns (base 0.063), slow hold 0.106 ns (base 0.106)

and the router's::

    [INFO DRT-0267] cpu time = 00:18:55, elapsed time = 00:05:38, memory = 3489.38 (MB), peak = 3550.11 (MB)
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 00:10:26, elapsed time = 00:02:41, memory = 6795.78 (MB), peak = 6954.92 (MB)

The first line is pin access over the whole block, which the router
repeats however small the change. The stage took 640 s in all, with the
extraction and both timing reads.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - after the change
   * - routing violations
     - 0
     - 0
   * - antenna violations on the edited nets
     - 0
     - 0
   * - worst setup, slow corner (ns)
     - +0.063
     - +0.063
   * - worst hold, slow corner (ns)
     - +0.106
     - +0.106
   * - setup through ``_098144_`` and the buffer (ns)
     - +3.156
     - +3.157
   * - setup through ``_098132_`` (ns)
     - +4.255
     - +4.157
   * - setup through ``_098155_`` (ns)
     - +4.551
     - +4.466
   * - routed wire length (um)
     - 6,736,753
     - 6,736,824

The netlist shows the change (``sg13g2_buf_4 spare_g000_buf4_0
(.X(eco_trial_buffered), ...`` and ``_166560_`` with
``.B(eco_trial_buffered)``).

Cells were compared between the base's DEF and the result's by a short
scratch script (name, master, location, orientation and placement
status): no cell added, removed or changed, and only the four edited nets
and the new one have other wiring. The same script on the release's DEF
against the scratch base fails as it should (21 added, 12 removed,
``base layers: DIFFERENT``). ``signoff run <scratch toml> --only frozen``
with ``keep = ["base_layers"]`` works as a selection::

    PASS  frozen       1 of 1 items passed, 96 s
            pass base_layers: 0 changes
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=5

and fails on the release's database against the scratch base
(``fail base_layers: 33 changes``).

The endpoint slacks were compared before and after for the 2,000 worst
endpoints of each path group (5,631 setup, 5,439 hold). Hold is unchanged
within 0.5 ps. For setup, 32 endpoints gained over 0.5 ps and 31 lost 0.7
to 0.8 ps, all of them ``u_lane[*].write_data[*]`` with at least
0.474 ns left. Their paths touch no edited net, but they start at
``u_lane[0].zero_s``, whose net gained 0.3 fF (0.1350 to 0.1353 pF) from
the new wires beside it. So untouched paths can lose a little to
coupling, and the stage's endpoint tables must be read after every
change.

Checks that fail
----------------

Each stopped the stage before routing with exit 1, and make with
``Error 1``:

.. list-table::
   :header-rows: 1

   * - input
     - stage's line
   * - ``ECO_CHANGE`` unset
     - ``eco_metal: failed, ECO_CHANGE is not set``
   * - a tie cell used as a spare
     - ``eco_metal: failed, spare_g000_tie_0 is not in the spare list``
   * - a new ``sg13g2_buf_2`` made with odb
     - ``eco_metal: failed, 1 cells added, removed, moved or resized, and a metal-only change keeps every cell``
   * - ``net_disconnect _166560_ B`` alone
     - ``eco_metal: failed, input _166560_/B is left unconnected``
   * - a spare inverter's output on ``_098144_``
     - ``eco_metal: failed, net _098144_ has 2 drivers``
   * - spare list with the wrong master
     - ``eco_metal: failed, spare spare_g000_buf4_0 is sg13g2_buf_4 at (1389.12 1160.46) in the base, sg13g2_buf_8 at (1389.12 1160.46) in the list``

Not checked
-----------

- No input gave a routing violation, so the failure on violations and the
  list of fill cells under them have not been seen to work. The same
  holds for a router error in pin access.
- The scratch spares were put in over fill after routing. The flow's own
  groups are placed before detailed placement, share a tie cell among up
  to eight inputs and contain flops, whose clock pins no trial has
  rewired.
- Only the slow corner in functional mode was read. Hold at the fast
  corner and the shift mode were not timed.
- No GDS was written, and the DRC, LVS and antenna decks were not run on
  the result. Connectivity rests on the router's report alone.
- The change itself was not simulated or checked for equivalence.
- The trial's spare list had no clock column. The stage now wants the
  header that ``make spare-list`` writes (with ``clock``), and was not run
  again on a list of that form.
