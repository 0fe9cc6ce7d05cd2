S11: release 1.2, production test
=================================

Release 1.2 makes the block testable in production: a built-in memory test of
the six SRAMs, a signed-off scan capture mode with a planned ``scan_en``
tree, a scan flop behind every clock gate, and hand-off views at the RC that
the sign-off times at each corner. The function, cycle counts, clock, outline,
the power goal of at most 48 mW and every target of release 1.1 are kept, and
every run, check and expected value of the 1.1 testbench stays.

State: ``make signoff RELEASE=1 THREADS=4 RUN=S11 HANDOFF_COMMIT=995d7cc`` in
a fresh clone of commit 995d7cc, with an empty build folder and a bare
environment (only ``PATH``, an empty ``HOME`` and ``TERM``), 114 minutes in
all. It ended in ``SIGNOFF PASS kampen_ipu: 31 passed; not applicable:
frozen, rebuilt, levels``, with the release bars: lock, design, size,
structure, placement, grid, antenna, macros, equiv, crossings, coverage, lvs,
parasitics, electrical, corners, slack (51 of 51, the capture mode at every
corner), bench (16 of 16), power, drc, routing, constrained, exceptions,
clocks, sdc, ir, gatesim, rtl (7 of 7 with no ``[[retimed]]`` entry, 378 of
29,676 compare points on random cycles), mutants, goals (10 of 10), faults (4
of 4, 2,052 s) and record (20 of 20 against ``runs/signoff.csv``). The
project's own checks and their bad cases then passed on S11's build (make's
exit status 0), and the hand-off was written there. S11's final DEF is byte
for byte that of G5 and S10, so the figures below, which G5 first gave, are
S11's too; where a figure comes from an own report, the report was read on
S11's build. The mutants left three survivors: ``sequencer.sv:409`` and
``multiplier_24x24.sv:38`` (as in release 1.1) and ``factor_writer.sv:179``
(factor RAM 0's enable stuck at 1, caught only by an RTL assertion). The
sign-off's summary lines are in ``13_signoff.txt``.

S10, the first release run of the same commit, passed the 29 checks that it
finished and was stopped with the end of a working session before its faults
and record checks ended, so it has no verdict. A first attempt of S10 in a
clone outside the workspace was stopped after ten minutes, because the lock
comparison had nothing to read there.

``runs/signoff.csv`` was renewed before S10 by ``--record`` in a run of its
own (G5) on the work-tree build of f5fbf26, whose RTL, constraints and flow
are those of the release commit. G5 left out coverage, mutants, rtl, drc and
faults. It passed 25 checks, goals 10 of 10 among them (memory test 5,895 cycles against at most 8,000, power 42.065 mW against at most 48).

Memory test
-----------

The bench's registers run, at RTL and on both netlists of the sign-off:

=====================================  ==========================================
Case                                   Result
=====================================  ==========================================
healthy test                           5,895 cycles (43.0 us), no fail bit,
                                       signature 0xA44E0E29 as the model gives
sample waiting at the start (stall)    5,896 cycles
self-checks, one per macro             macros 0 to 5 in steps 1, 3, 5, 9, 10 and
                                       12 each fail first at the model's
                                       address, step and operation, with the
                                       healthy signature
self-checks that flip nothing          macro 6, bit 48, steps 0, 6 and 13 pass
=====================================  ==========================================

The other cases (refusals, findings 27 to 29, resets in mid-test, traffic
during a test) are listed with their runs in the design review table and the
testbench notes. The bench's memory-test goal is at most 8,000 cycles.

Capture mode
------------

Worst slack in ns, S11 (the sign-off's slack check):

=========  ==========  ========  ==========  ========
Corner     func setup  func hold capture     capture
                                 setup       hold
=========  ==========  ========  ==========  ========
slow       +0.528      +0.243    +1.403      +0.243
typical    +1.809      +0.138    +3.847      +0.138
fast       +2.382      +0.067    +5.129      +0.067
=========  ==========  ========  ==========  ========

The capture setup's worst path is a crossing bound between the clocks; the
worst hold in capture is a functional path, the same as in func. The
exception report counts 704 of 28,997 timed endpoints excepted in capture.

The first integration builds missed capture hold from ``scan_en`` to the SCE
of late-clocked flops: I2 by 0.048 ns at the slow corner, and G4, with a
``sg13g2_dlygate4sd2_1`` ahead of the tree's root, still by 0.017 ns at 30
pins at the fast corner. ``scan_en`` launches from the mean arrival of either
clock, and ``reg_clk``'s short tree puts that launch about 0.7 ns ahead of
``clk``'s at the fast corner. f5fbf26 takes a ``sg13g2_dlygate4sd3_1``.

The ``scan_en`` tree is 6 cells deep to all 9,358 SCE pins (the floorplan
check), 1,341 cells, and its insertion from the port is (own scan enable
report on the release layout):

=======  ==============  ==============
Corner   Earliest (ns)   Latest (ns)
=======  ==============  ==============
slow     1.697           2.790
typical  1.116           1.895
fast     0.776           1.360
=======  ==============  ==============

Release 1.1's tree, built by repair, was up to 21 buffers deep.

Power
-----

Power of record (the sign-off's power_mw, typical corner, workload): 41.501
mW in S9 and 42.065 mW in S11, against the goal of at most 48 mW. The clock
tree draws 7.538 mW (7.179 in S9): the 43 observation flops and the collars'
gates add sinks, and the controller and collars behind their closed gates
draw 0.006 mW. Slow and fast corners: 34.8 and 51.5 mW (own power report).
Of the clk registers 90.5% are gated (43 gates), against 89.7% in S9.

Cells added
-----------

Synthesis gives 60,869 cells without buffers and ties (56,750 in S9) and
64,081 with them. The memory-test controller has 916 logic cells and 429
registers, the six collars with their ``read_done`` flops 1,561 and 276, the
observation flops 43 and the register file's new registers 39 and 26. The
layout adds the ``scan_en`` tree's 1,341 cells. Placed cells: 73,889 (69,315 in S9), at 60.0% utilization (56.3%).

SRAM write path
---------------

S9's tightest path ended at covariance RAM 0's write data (+0.081 ns), through
an ``sg13g2_a21o_1`` on 123 fF. The clock-tree stage had left it as an
``a21o_2``; the setup repair at global route then sized 967 cells down on
paths that its estimates showed with slack, this one among them, while the
sign-off's slow corner takes 12% more wire capacitance. That repair no longer
sizes cells down and keeps 0.2 ns in hand. On the release 1.1 netlist with the
new flow the path's gate stayed an ``a21o_2`` (147 fF, +0.561 ns) and the
worst SRAM write became +0.322 ns. On the release layout (S11) the worst SRAM write is +0.593 ns, into
covariance RAM 0's ``A_DIN[45]`` from the sequencer's ``write_now``, and the
worst SRAM read +1.874 ns.

Worst paths
-----------

S11, own worst-path report on the sign-off's parasitics, slow corner (the
whole report is in ``13_worst_paths.txt``, the power reports in
``13_power.txt``):

=========================  =======  ==================================================
Kind                       Slack    Path
=========================  =======  ==================================================
register to register       +0.528   self-check bit to covariance RAM 1's collar
                                    ``test_fail``
functional register        +0.686   covariance RAM 0's read register to the
                                    sequencer's ``factor_word``
SRAM write                 +0.593   ``write_now`` to covariance RAM 0 ``A_DIN[45]``
SRAM read                  +1.874   accelerometer RAM to its read register
hold (fast)                +0.067   ``hold_data`` to the accelerometer RAM's ``A_DIN``
=========================  =======  ==================================================

Per-stage slack: exponential +0.837 ns, lanes +0.820, +0.870 and +0.749 ns.
Clone check: 34 registers into 158 copies, 0 of 2,922 over 24 loads. Clock:
skew 0.218 ns, latency 1.751 ns, slew 65 ps, SRAM clock pins 0.748 to 0.820
ns ahead of the register mean.

Extra DRC rules and the stricter antenna deck
---------------------------------------------

The release bars leave the kit's extra DRC rules out at this size. Run D3 read
G5's GDS and database with a copy of the sign-off configuration that turns
the extra rules on, ``--only drc`` and its own output folder (no release
bars): 862 KLayout rules, 0 markers, the GDS held to the database (0 shapes
missing, 0 cells differing), in 4,226 s. S11's GDS holds the same geometry as
G5's: KLayout's ``strmcmp -s`` found no difference (exit status 0), and
returned 1 against release 1.1's GDS. The SRAMs are the kit's black boxes,
and density was not checked.

The stricter copy of the kit's antenna deck from the sign-off command's
closing notes ran in KLayout on S11's own GDS (28 minutes, one thread, deck
copied at run time outside the repository): 0 markers in its 31 rule
categories.

Hand-off
--------

S11's ``build/flow/handoff`` holds the GDS, the LEF abstract, Liberty and SPEF
at the slow (maximum RC), typical (nominal) and fast (minimum RC) corners, the
final netlist and its copy with supply connections, the SDC of the func,
shift and capture modes, the per-stage slack report, the cloned-register list
and the scan chains: 16 files. The view check passed, and failed on its bad
views. ``make signoff`` wrote ``MANIFEST.tsv`` with the commit as given
(``HANDOFF_COMMIT``); the manifest script was then run again in the clean
clone without it and names commit 995d7cc (clean) and run S11, with the same
size and sha256 for each file.

Register equivalence
--------------------

The ``[[retimed]]`` entry of release 1.1 was dropped, because its reason no
longer holds: the rtl check pairs every register by name on this layout.
Run Q1 (``signoff --only rtl`` on I2's layout, with a copy of the
configuration without the entry) and Q2 (the same on G4's layout) passed 7 of
7 items. S10's and S11's rtl checks passed without the entry too, so the
entry's written reason does not hold on the release layout and the entry
stays out.

What failed or was not run
--------------------------

* I1, the first integration build, had the SRAM test clocks on register
  leaves and collars drawn up to 1 mm towards the controller; acdd450 fixes
  both. I2's first attempt with collar guides failed legalization where the
  covariance pair's strips overlap, and those two collars are left to the
  placer.
* G4 was stopped after its slack check failed (capture hold at the fast
  corner).
* A first run of the stricter antenna deck on G5's GDS lost its report to a
  relative path, and a second was stopped with the end of a working session;
  the deck was then run on S11's GDS (section above).
* The power-by-unit report lists the memory-test controller (0.006 mW) and
  the ``scan_en`` tree (0.001 mW) as unassigned cells under "other", not as
  units of their own.
* Density rules were not run (no metal fill).
* No fault simulation of the functional SRAM pattern (design review finding
  32), and the checkerboard stays logical (finding 37).
* S10 was stopped before its faults and record checks ended (section
  State). The faults check passed 4 of 4 in F1 (I2's work tree, 4,361 s) and
  in S11 (2,052 s).
