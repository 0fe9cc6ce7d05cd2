S14: release 1.5, the LIVE_ENABLE cut as a functional ECO
=========================================================

Release 1.5 mends two faults of release 1.4's RTL on release 1.4's routed
database: a write of ``LIVE_ENABLE`` = 0 that was lost when the enable was set
again before the live run closed, and the exponential's latency assertion,
which fired after a core reset of the minimum length. Both grades are signed
off on the one database with the configurations of release 1.4.

State: ``make signoff RELEASE=1 THREADS=4 RUN=S14 HANDOFF_COMMIT=325f9bd`` in
a fresh clone of commit 325f9bd, with an empty build folder and a bare
environment (only ``PATH``, an empty ``HOME`` and ``TERM``). No other job ran
on the machine during its rebuild and its two sign-offs; the record run R3
started in the same clone while its own checks ran. The whole target took 79
minutes and ended with make's exit status 0.

Both grades ended in SIGNOFF PASS with the release bars:

- ``SIGNOFF PASS kampen_ipu_137: 31 passed; not applicable: rebuilt,
  levels, faults``. Frozen 7 of 7 (9 cells added, 0 moved, removed or
  resized, 27 nets rerouted; the two ``except`` entries used), rtl 7 of 7
  (9,230 of 9,608 registers proved, 378 of 29,679 compare points on random
  cycles, 0 differences in 64 random runs), equiv 6 of 6, bench 16 of 16,
  coverage (99.70% of lines, 98.92% of branches), mutants (93.3% of all,
  100% in the control logic), gatesim 24 of 24, goals 10 of 10 (42.143 mW
  against at most 48) and record 20 of 20 against R2's figures of release
  1.4.
- ``SIGNOFF PASS kampen_ipu_150: 32 passed; not applicable: rebuilt,
  levels``. The same checks at 6.667 ns, with faults 1 of 1 and 46.124 mW.

Setup at the slow corner: +0.768 ns in func, +1.712 in shift and capture at
137 MHz; +0.135, +1.079 and +1.079 at 150 MHz. Hold +0.265, +0.149 and
+0.079 ns at the slow, typical and fast corners in every mode at both
grades. These equal S13's to the picosecond: the worst paths are far from the
window control. IR drop 0.47% (5.6 mV) and 0.51% (6.2 mV) on VSS. The
summary lines are in ``16_signoff.txt``, the worst paths in
``16_worst_paths.txt`` and the power by unit and corner in ``16_power.txt``.

The project's own checks and their bad cases then passed on S14's build: at
both grades the stage slack (tightest +0.835 ns and +0.202 ns), power by unit
and at each corner, the exception and worst-path reports; on the 1.5
database the clone check, clock report (register skew 0.195 ns at the slow
corner), ``scan_en`` report (9,359 pins, at most 2.804 ns at the slow
corner), utilization (60.4%), the hand-off views (20 files with the
manifest, naming 325f9bd, S14, the ECO and both grades) and their check, the
picture, the scan flush through the nine chains (chain 2 now 1,136 flops, 0
mismatches), the four-state runs on the patched RTL and on the netlist, the
equivalence job (the patched RTL equal to its fresh synthesis and that to
the folded final netlist; the bad case, one gate changed, ends without a
pass), the capture test (128 patterns, 36,864 bits, 0 mismatches, 358 nets
seen at 0 and 1), the tap check (562 of 562), the clock wire comparison with
release 1.4 (1,645 clock nets, the allowed branch changed and the new leaf
added), the released-DEF comparisons of releases 1.2 to 1.4 and the grade
timing of every mode at every corner of both grades (no setup or hold
miss).

The faults
----------

``LIVE_ENABLE`` = 0. The window control closed the live run only in
``WINDOW_IDLE``, at a sample boundary in ``WINDOW_RUN`` or while a
reintegration held the engine, and only if ``LIVE_ENABLE`` still read 0 at
that moment (``live_close = live_open & ~live_enable & (discard |
(state == WINDOW_IDLE) | current_reint)``). Nothing recorded the write of 0.
In ``WINDOW_DRAIN``, ``FACTOR_WAIT`` and ``FACTOR_PACK``, and in
``WINDOW_RUN`` before the boundary, ``live_open`` stayed 1, so
``live_protect`` kept the ring from ``live_first`` on and held the IMU port
while integration was off, and the packed factor loaded ``live_first`` with
the sample after it. An enable before the run closed then started the next
window there, from samples that had arrived while integration was off. The
bench phases of the release reproduce the three cases of the fault on the
RTL of release 1.4:

- all four slots full and a fifth window waiting: the port took 239 of 300
  samples offered with ``LIVE_ENABLE`` at 0, and the first window after the
  enable ended at sample 57 where 372 was due (stall);
- cleared while a window's second sample was in the engine and set again 30
  cycles later: the window 0..3 where 2..5 was due (windows);
- cleared after a window's last sample, two samples taken, set again: 4..7
  where 6..9 was due (corners).

The latency assertion. ``$past(sample_read, 17) |-> increment_valid`` under
``disable iff (!rst_n)`` masks only the cycles in which the synchronized core
reset is low. At 7.30 ns a core reset of exactly 100 ns keeps it low for
about 15 cycles, so a read made just before the reset is checked 17 cycles
later against a pipeline that the reset has cleared. The new reset_core phase
asserts such a reset in each of six cycles from a sample's transfer; on
release 1.4's RTL the assertion fired at two of the offsets, in the simulator
and in Verilator.

The mend
--------

``eco/live/rtl.patch``: ``live_open`` falls in the cycle after
``LIVE_ENABLE`` reads 0 in every state, and a new register ``live_cut`` marks
a live window still in flight as cut from the run (specification, section
LIVE_ENABLE cut (release 1.5)). The latency assertion checks a read only if
the reset stayed inactive at every edge since it; no logic is added for it.
No other assertion looks back further than the shortest core reset.

``eco/live/tb.patch`` adds the final phases of the bench description (tb
README, section LIVE_ENABLE set again and a reset after a read). On the RTL
before the patch each changed run fails, in the simulator and in Verilator;
with it all twelve runs pass, in about 16 s in Verilator against 13 s before.

The ECO
-------

The logic change is small enough to add by hand. From release 1.4's
synthesized and routed netlists, the new next states reduce to existing nets:
``live_open``'s is its old next state ANDed with ``LIVE_ENABLE``;
``live_cut``'s is the old one of ``live_open`` with ``LIVE_ENABLE`` at 0 and
``live_cut | (live_open & ~LIVE_ENABLE)`` in place of ``live_open``, which the
existing nets of the discard and of ``~(current_reint | WINDOW_IDLE)`` give;
the stop term of the sample reads takes ``LIVE_ENABLE & ~live_cut``; ``live_first``'s
gate takes ``FACTOR_PACK & ~live_cut``; the memory test's block takes
``live_open | live_cut``. The RTL patch is written to those functions, and
the sign-off's rtl check compares them register by register.

``make eco-live`` copies release 1.4's final database, after ``make`` has
compared its DEF with the released checksum (5aa6644d…), and runs three
stages in about a minute (``eco/live/cells.tcl``, ``route.tcl``,
``final.tcl``):

- ``1_cells`` removes the fill and adds the register and seven gates of
  ``eco/live/cells.tsv`` on free sites next to the cells they join. The
  register takes ``net4772`` for its reset and ``scan_enable_2_53`` for its
  scan enable, the nearest nets of ``live_open``'s trees with a load to spare,
  and follows ``live_open`` in chain 2 ahead of the chain's hold buffer
  ``hold17985``. Every leaf of the clock tree drives eight registers, so it
  gets a leaf buffer of its own, ``eco_live_clock_leaf`` (``sg13g2_buf_4``,
  the size of its neighbour's), on the branch net ``clknet_8_0__f_clk``,
  which then drives five buffers.
- ``2_route`` reroutes the 19 nets on the new cells' pins, the branch net and
  the reset and scan enable nets among them. The sign-off counts 27 rerouted
  nets: the detailed router also reworked 8 signal nets near the new cells.
- ``3_final`` finds no antenna violation, so it adds no diode, and fills.

The final DEF is aa773bb54be4333390443673bc334d41702edb4475896fe6513091b651968432
in the work tree and in S14. Chain 2 holds 1,136 flops, and 74,505 cells are
placed.

Trials on the work tree
-----------------------

Each trial ran the sign-off command with ``--only`` into a folder of its own
on the work tree's ECO build.

- L1, nets named like the cells that drive them, the memory test's inverted
  end taken from buffer ``_4035_``: the 150 MHz parasitics failed (6 of
  75,033 loaded nets without parasitics, all of them new nets named like
  their cells) and the 137 MHz equiv check stopped in the netlist reader on a
  cell and a net of one name; electrical, slack (51 of 51), structure and
  crossings passed. New nets now carry ``_net``.
- L2, renamed: at 150 MHz placement, antenna, frozen (7 of 7, the two
  ``except`` entries used), electrical, parasitics and slack (51 of 51,
  +0.1348 ns setup in func at the slow corner, +0.0786 ns hold at the fast)
  passed; the run was stopped in its clocks and routing checks to rebuild.
  At 137 MHz structure (6 of 6) and crossings (11 of 11) passed and equiv
  failed: ``u_window_control.live_cut``'s next state differed from the
  patched synthesized netlist. In release 1.4's routed netlist the repair
  had rebuffered the memory test's end, and ``_4035_`` buffers the plain end
  where the synthesized netlist's buffers the inverted one. The table now
  takes the inverter ``_4034_``, which both keep.
- L3, the committed table: equiv 6 of 6 and rtl 7 of 7 (378 of 29,679
  compare points on random cycles) at 137 MHz; design, bench 16 of 16,
  coverage (99.70% of lines, 98.92% of branches), mutants (93.3% of all,
  100% in the control logic, the two survivors of release 1.4) and faults
  1 of 1 at 150 MHz. The own equivalence job proved the patched RTL equal to
  its fresh synthesis and that to the folded final netlist. Parasitics, power
  and IR of both grades into the views' folders (42.143 and 46.124 mW, 0.47%
  and 0.51%), then ``make live-checks`` on the work tree: exit 0 in 28
  minutes.

CI (``.ci/run`` in a clean clone with an empty HOME) failed on 9893996: its
lock check found release 1.3's clock wire comparison changed, which is a
locked file. The comparison of release 1.5 became a script of its own, and
CI passed on f8f3deb in 12 minutes 54 seconds.

Stricter antenna deck
---------------------

The stricter copy of the kit's antenna deck from the sign-off command's
closing notes ran in KLayout on S14's GDS (final DEF aa773bb5…, one thread,
18 minutes): 0 markers in its 31 rule categories.

Record run R3
-------------

``signoff run signoff/kampen_ipu_137.toml --record`` and the same for
``kampen_ipu_150.toml``, side by side in S14's clone and build with the
variables of ``make signoff`` and folders of their own, in the same bare
environment. R3 started while S14's own checks were still running. Each run
wrote its grade's rows to ``runs/signoff.csv``: against R2's figures of
release 1.4, 8 more synthesized cells, 8 more timed endpoints, cell area and
wire length up by 0.01%, power 42.143 and 46.124 mW, hold +0.078642 ns,
setup unchanged.

- ``SIGNOFF PASS kampen_ipu_150: 31 passed; not applicable: rebuilt,
  levels, record``, with the kit's extra DRC rules (drc 3 of 3; a run
  without the release bars includes them).
- ``SIGNOFF FAIL kampen_ipu_137: 29 passed; failed: rtl``. The rtl check
  found 2,536 of 9,216 registers' next states and 97 macro inputs different,
  with 41 registers of the RTL and 182 of the netlist unpartnered, where S14
  proved 9,230 of 9,608 registers on byte-identical inputs an hour earlier.
  These are the figures of the earlier failures under load (obs_t2, G6, R2:
  2,533 registers, 26 unpartnered). Its drc with the extra rules passed.

Both R3 runs started beside S14's own checks, and the 150 MHz one passed rtl
7 of 7. The failure joins the three before it: each failing run had heavy
jobs beside it besides the other grade's sign-off, and the release runs, in
which the two grades' sign-offs ran with nothing else, passed on the same
files. That is still an observation, not a proof.

What stays open
---------------

- The reset_core phase fails on release 1.4's RTL only through the latency
  assertion; on a netlist it cannot tell the two apart.
- The cells' sources are pins inside release 1.4's logic; that they carry
  the same functions in the synthesized and routed netlists rests on the
  sign-off's equiv and rtl checks (L2 found one that did not).
- The new register's scan enable is 5 cells deep, one less than every other,
  and its clock leaf is its own; the figures stay within their targets.
- No mutant of S14's draw lies in the new logic; one probe by hand (the
  memory test's block without ``live_cut``) fails the windows run.
- The rtl check failed in R3's 137 MHz run, beside other jobs, on the files
  that S14 passed alone (section Record run R3).
