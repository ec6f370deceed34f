r28: the run of record of release 2.1
=====================================

r28 runs ``make signoff`` in a clean clone of 4efc798 whose build folder
began empty, on a new machine, 8 threads on cores 0 to 7, from 10:35 UTC.
Its RTL, constraints and flow scripts are those of r27 (the flow's inputs
are unchanged since b50c793). Every stage that r27 reached gave r27's
figures to the last digit, and the flow reached the final database at 12:34 and the views at
12:41. The final DEF has MD5 a4dc5fe277d7bd6bcf474ea60cf312a8 and the final
netlist 8440071670bb790f172d2a2510f315e7.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - r25 (2.0)
     - r28 (2.1)
   * - cells after synthesis, without buffers
     - 78,242
     - 81,656
   * - placed worst setup, slow, ideal clocks (bar 0 ns)
     - +0.070 ns, TNS 0
     - -0.016 ns, TNS -0.016 ns
   * - after the tree and its repair, slow setup and fast hold
     - -0.151 and +0.084 ns
     - -0.182 and +0.036 ns
   * - global route after repair, slow setup and fast hold (floor 0 ns)
     - +0.138 and +0.051 ns
     - +0.063 and +0.051 ns, no overflow
   * - detailed route, extracted, slow setup and fast hold
     - -0.117 and +0.031 ns
     - +0.156 and -0.000 ns
   * - slew and load stage
     - 65, 7 and 1 nets split in three rounds
     - 50 and 4 nets split in two rounds, 0 slew and 0 load pins left,
       setup +0.155 ns, fast hold +0.030 ns
   * - routed core_clk window, before and after the trim
     - 0.891 and 0.307 ns
     - 0.640 and 0.305 ns, latest sink 2.629 ns, 187 nets routed again
   * - routed ECO
     - 5 drivers stepped up, +0.154 ns on the stage's reading
     - no driver stepped up, 18 cells for hold, +0.272 ns, fast hold
       +0.031 ns
   * - shift-mode hold ECO
     - 62 cells, shift hold +0.050 ns fast
     - database unchanged, shift hold +0.029 ns fast (bar 0.02 ns)

The placed slack of -0.016 ns is one endpoint under the 0 ns bar of
placement with ideal clocks; the flow goes on from it, since the tree and
its repair set the slack that counts, and global route met its floor.

Spares were placed by the rules of 1.1: 88 groups, 1,320 cells with 176
flops and 352 tie cells (23,887 um2), the farthest cell 191 um from its
group on the placer's reading.

Sign-off
--------

The sign-off inside ``make signoff`` was given ``--release --record``, and
the command refused the pair at once::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The own checks then ran on the final database: five of seven passed, and
two failed::

    FAIL idle_power - verilator could not build the netlist bench, see build/checks/power/netlist.log
    FAIL utilization 56.7% (cells 2060792 um2, macros 1394648 um2), target 53%

Verilator 5.046 stopped with an internal error when it built the final
netlist with the 2.1 bench under the power window's trace::

    %Error: Internal Error: tb/cedch_tb.sv:1109:9: ../V3Localize.cpp:210: AstVarRef not under function
                                             : ... note: In instance 'power_window.bench'

Line 1109 is the 2.1 bench's forked ``apb_master_reads``. The same build
passed without the trace options, with the RTL in place of the netlist, and
with ``cedch_tb`` as the top; it failed with ``-fno-localize`` (a crash),
without ``--trace-depth`` and with the task's variable made static. It
passed with the bench's file left out of the trace by a Verilator
configuration file, and the netlist's idle run then closed its window.
The check was given that file (97f6e39, then 97a1e26, since Verilator 5.046
stopped at a comment line in the committed configuration file). Its
activity file was not read for coverage before the check was run again
(below). The idle-power check had not run on a 2.1 netlist before r28.

The record was then renewed in a run of its own on the same build, ``signoff run
signoff/cedch.toml --record --only lock,design,bench,size,placement,routing,power,ir,slack,constrained,exceptions,goals``,
which wrote the 18 figures of ``runs/signoff.csv`` (c428371): 81,656 cells
after synthesis, 2.061 mm2 of cells, setup +0.272 ns, hold +0.001 ns, power
131.28 mW, 74,338 timed endpoints and 7.06 m of wire.

The first release sign-off, ``make signoff SIGNOFF="signoff run
signoff/cedch.toml --release"`` at 97f6e39, failed ``crossings``::

    FAIL  crossings    9 of 11 items passed, 369 s
        fail unlisted/func: 1 crossings with no [[crossing]] entry: u_smp_buffer.read_ptr[8] (core_clk) to u_smp_buffer.g_ptr_sync[8].u_read_sync.stage[0] (iq_clk).
        fail synchroniser/u_smp_buffer.write_gray: u_smp_buffer.write_ptr[8]: matches no crossing that an earlier entry has not taken

A Gray code's top bit equals its pointer's, so synthesis keeps one flop for
both. On the 2.0 RTL it kept the write side's under the name
``write_ptr[8]``, which the crossing entry named; on the 2.1 RTL it keeps
``write_gray[8]`` on the write side and merges the read side's Gray bit into
``read_ptr[8]``. The entry now names ``read_ptr[8]`` (097d0af), and the run
was stopped after 6 minutes, since its verdict could only be a fail.

The second release sign-off, at 097d0af, passed ``crossings`` and failed
``gatesim`` alone::

    FAIL  gatesim      0 of 24 items passed, 2487 s
        fail synth/test=idle: fails from seed2, ones: BENCH FAIL idle 20.345 ns sample 0: unexpected grant transfer 0019bdf3
    SIGNOFF FAIL cedch (not signed off): 30 passed; failed: gatesim; not applicable: rebuilt, levels, faults

Every run from seed 2 and from all ones failed at 20.345 ns, the third
``core_clk`` edge after time zero, and seeds 1 and 3 passed. The bench
counts time zero as a fall of ``core_rst_n`` and, at the two edges after a
fall before the reset shows at the ports, takes a link transfer as real,
since one may still complete after a fall in traffic. At power-up the port
registers hold what the gate simulation's random start gave them until the
reset reaches them: the retiming flops of the reset synchroniser have no
reset, so the port clear falls after the second edge and the registers
clear at the third (integration notes, Resets: the outputs are not defined
before four edges at power-up). With ``grant_ready`` high the bench took the
random ``grant_valid`` as a transfer and compared it with the first
expected grant, and each later grant of the case then stood one place off
in the expected queue. In RTL simulation every register starts at 0, so the
bench never saw it; gate simulation had not run on a 2.1 netlist before
r28. The bench now judges no transfer at those edges after the time-zero
fall (97a1e26); after a later fall it still does. With that bench all 48
runs of the synthesized netlist (12 runs from seeds 1 to 3 and all ones)
passed, rebuilt from the sign-off's own build and run commands.

The third release sign-off, at 97a1e26 on the same build, with nothing
else on the machine, from 14:19 to 15:12 UTC::

    SIGNOFF PASS cedch: 31 passed; not applicable: rebuilt, levels, faults

- ``frozen`` 4 of 4 against release 1.3's ports, pins, pin order and
  outline; ``equiv`` 6 of 6 (237 s) and ``rtl`` 6 of 6 (2,604 s), with
  16,887 registers' next states proved equal to the RTL;
- bench 17 of 17 (its runs took 145 s in all), coverage 99.3% of lines and
  97.9% of branches, gate simulation 24 of 24 (2,798 s) from seeds 1 to 3
  and all ones on both netlists;
- mutants 96.7% (29 of 30) and 85.0% of the control mutants (17 of 20),
  survivors 21, 104, 108 and 110, the four listed in the README;
- drc and lvs clean (367,047 instances, 119,467 nets), antenna, grid;
- ir: 0.101% (1.21 mV) on VDD and 0.091% on VSS, under the 1% goal;
- power 131.28 mW on the workload at typical, of which the clock 47.49 mW;
- clock-pin slew at typical 41.7 ps at most (limit 150 ps); port skew
  0.231 ns at most, on iq_clk in the shift mode at slow;
- ``record`` 20 of 20 against the renewed record, and ``goals`` 6 of 6.

Timing at sign-off, worst item of each kind:

.. list-table::
   :header-rows: 1

   * - check
     - func
     - shift
   * - setup, slow
     - +0.272 ns (``u_dpcch_search.queue_valid[0]`` to ``u_res_mgr.ram_data[16]``)
     - +20.542 ns
   * - hold, fast
     - +0.031 ns (``u_peak_search`` line register to ``u_lane[7].zero_r`` scan input)
     - +0.001 ns (``scan_in[5]`` to ``u_peak_search.g_stage[3].line_q[0][15]``)
   * - output hold, fast
     - +0.254 ns
     - +0.254 ns
   * - removal, fast
     - +0.593 ns
     - +0.166 ns
   * - slew, slow
     - 1.992 ns of 2.0 ns at ``_187168_/B1``
     - the same

The shift-mode hold of +0.001 ns is on the path from the ``scan_in[5]``
port, which the flow's shift-mode stage does not read (it read +0.029 ns
and changed nothing). It is met, with no margin left for a metal change.

The margins against r25 were not compared item by item
(``scripts/compare_signoff.py``), since r25's report did not survive the
change of machine.

Own checks
----------

``make signoff`` ran the own checks after the sign-off on the final
database and netlist. Five of seven passed, two failed, and the target
exited with an error::

    PASS clock_tree core_clk 2.629/0.305, iq_clk 2.180/0.333, apb_clk 2.342/0.121, gates 0.185 ns
    FAIL idle_power - only 0.8% of pins have activity from the run in the idle run, see build/checks/power/power_idle.log
    PASS scan_shift 16910 flops on 8 chains, longest 2704, every chain shifted its pattern at 40 ns
    FOUR-STATE PASS
    FAIL utilization 56.7% (cells 2060792 um2, macros 1394648 um2), target 53%
    PASS spares 88 groups, 0 cells beyond 200 um of a group, farthest 192 um (output16919)
    PASS views link core_clk: ... worst difference 0.037 ns at maci_data[20] hold, limit 0.163 ns
    own-checks: 5 passed, 2 failed

The clock tree is in ``runs/r28_clock_tree.txt`` and the spare list in
``runs/r28_spares.csv``. Every other rule of the floorplan check passed.

Idle power is not measured for 2.1. The configuration that gets the
netlist bench through Verilator leaves the bench's file out of the trace,
and with it the nets of the block's top level: the activity file of the
idle run holds the SRAMs' pins and the cells' instances but no net of the
block itself. Keeping the ``dut`` instance lines in the trace, leaving out
only the forked task's lines, or keeping the block from being inlined gave
the internal error again or no more nets, and ``-fno-inline`` gave the
error too. With ``-O0`` and the whole bench traced, Verilator wrote the
model's C++ (1,064 files, 1.1 GB), but that was not compiled to the end
in this run, so the idle-power check stays a miss on 2.1.

Utilization is 56.7% on the final database, over the 56% that the check
allows (53% and 3 points). The 2.1 RTL adds about 3,400 cells inside the
frozen outline, which already stands at the specification's largest die.
Cells would have to shrink by about 42,000 um2 to pass. On r27's shift-mode
database ``repair_timing -setup -recover_power 100`` resized 1,365 cells and
recovered 5,600 um2 with the worst setup unchanged at -0.218 ns on
placement parasitics, and on the routed database the same step crashed in
the global router, so downsizing was not taken further.
