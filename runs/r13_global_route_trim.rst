r13: trims on global-route wires, tighter upper levels
======================================================

r13 was a third attempt at the ``core_clk`` window, from r11's placement
in a build folder of its own, with two changes to r11's flow:

- the level spans under each tap were tightened at the upper levels (500
  and 800 um for levels 3 and 4, against 800 and 2,000 um), so that the
  tap's top nets, several of them over their load limit on r11, stay short;
- after the first global route the taps were trimmed again on global-route
  wires (116 ``sg13g2_buf_4`` stages, made in the database), the design
  legalised and routed again from scratch, and repair run after that.

What it read at global route, against r11::

    r11, after repair      core_clk 1.787 2.767   window 0.980
    r13, before the trim   core_clk 1.788 2.841   window 1.052
    r13, after the trim    core_clk 1.931 2.995   window 1.063

The tighter spans added a level under some taps and lengthened the latest
path. The trims overshot: the stage was estimated at 0.12 ns, and on
global-route wires the early taps gained more than their shortfall, so the
latest sink moved 0.15 ns later while the spread inside the taps stayed.
Repair after the new global route then stopped with EST-0104 (inconsistent
parasitics state), as it had in r11's first trim attempt, so trims made in
the database and repair cannot share a session even across a full global
route.

The flow keeps r11's tree and global-route stage. r13 was not routed; its
changes are not in the repository.

Cause of the window, as far as read: the three runs agree that most of it
lies inside the taps of the peak search, the searcher and the lanes, where
one tap's sinks spread by up to 0.6 ns on global-route wires (0.73, 0.56
and 0.54 ns by region after routing on r11), and that placement estimates
do not see it. A tree whose upper nets are balanced in wire length from
each parent (an H-tree inside the tap), and a trim step that runs in a
session of its own on extracted or global-route parasitics, are what
remain to be tried.
