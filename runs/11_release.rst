S5: release run of commit 437a7df
==================================

State: ``make signoff RELEASE=1 THREADS=4 RUN=S5`` in a fresh clone of commit
437a7df, with an empty build folder and a bare environment (only ``PATH``, an
empty ``HOME`` and ``TERM``). The target rebuilt synthesis and every layout
stage to GDS, ran the sign-off command in full with its release bars in both
modes at the three corners, and then the project's own checks, the hand-off
and its read-back. The whole target took 87 minutes and ended with exit
status 0.

The commit differs from S4's in the setup repair of the clock-tree and
global-route stages, which now swaps no pins and rebuilds no logic (31215fd,
record of T1 to T4, K, N and V), in ``runs/signoff.csv``, renewed by
``--record`` in a run of its own on the same layout (437a7df), and in the
pending list, which is empty. Its final netlist and DEF are byte for byte
those of run V and of the work-tree build from which the record was written.

Verdict
-------

::

    PASS  rtl          7 of 7 items passed, 2784 s
            note: compared only with scan_en = 0, scan_mode = 0
            note: not a full proof: 402 of 27546 compare points rest on 20000 random cycles
    PASS  faults       3 of 3 items passed, 1226 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS kampen_ipu: 31 passed; not applicable: frozen, rebuilt, levels

Every check passed, the release bars with them: lock, design, bench,
coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement,
macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics,
slack, clocks, electrical, sdc, constrained, exceptions, goals, faults and
record. ``frozen`` and ``rebuilt`` have nothing to judge, and ``levels`` has no
hardened block. At a release of this size the command leaves the kit's extra
DRC rules out, and it did not check density.

The rtl check rested 402 of its 27,546 compare points on random cycles
(multiplier rows and series terms that synthesis restructured); run V, on the
same netlist, rested 378. The check's notes do not say why the count
differs between the two runs.

Stricter antenna deck
---------------------

The stricter copy of the kit's antenna deck from the sign-off command's
closing notes (a driver that only a higher metal joins is not counted) ran in
KLayout on the GDS built in the work tree from 31215fd, which holds the same
geometry as S5's GDS (KLayout's layout comparison: same; the files differ
only in their time stamps). It took 35 minutes and reported 0 violations in
its 31 rule categories. The deck was copied at run time outside the
repository and is not part of ``make signoff``.

Extra DRC rules (run D1)
------------------------

The release bars leave the kit's extra DRC rules out at this size, so S5 ran
the main rules only. Run D1 read S5's own GDS and database in the same clone
with ``signoff run signoff/kampen_ipu.toml -j 4 --only drc`` (its own output
folder, no release bars), which runs the extra rules as well: 862 KLayout
rules, 0 markers, and the GDS held to the database (0 shapes missing, 0 cells
differing), in 3,288 s. The SRAMs are the kit's black boxes and are not
checked inside. Density was not checked in D1 either: the layout has filler
cells but no metal fill.

::

    PASS  drc          3 of 3 items passed, 3288 s
            pass deck: ran 862 KLayout rules
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist (the kit's)
            note: density was not checked
    figures: drc_violations=0

Project checks
--------------

All passed after the sign-off command, and each failed on its bad case:

=====================================  =================================================
Check                                  S5
=====================================  =================================================
per-stage slack (sign-off SPEF)        exponential tightest +0.423 ns; lanes +0.460,
                                       +0.614, +0.627 ns; PASS
clone check                            0 of 2,912 registers over 24 loads, 36 registers
                                       into 163 copies; PASS
clock report                           clk skew 0.191 ns at the registers, SRAM clock
                                       pins 0.684 to 0.846 ns early; PASS
utilization                            0.562; PASS
power by unit, clock gating, corners   59.126 mW summed by unit; 48.5 / 59.1 / 72.2 mW
                                       (slow / typical / fast); PASS
exception and worst-path reports       written (``11_worst_paths.txt``); the exception
                                       report is line for line S4's
                                       (``08_exceptions.txt``)
equivalence through folded copies      RTL = synthesized = placed = folded final,
                                       all EQUIVALENT
scan shift, final netlist              9 chains, 8,562 flops, 0 mismatches
four-state run                         13,128 clk and 4,792 reg_clk edges, PASS
hand-off and view check                15 files with manifest; VIEW CHECK PASS
=====================================  =================================================

Worst paths
-----------

From ``11_worst_paths.txt`` (sign-off SPEF, func at the slow corner unless
named): register to register +0.423 ns (exponential, multiplier product into
the Jacobian), SRAM read +1.841, SRAM write +0.508, input ports +0.762,
output ports +1.787, clock-crossing bounds +2.357; hold +0.063 ns at the fast
corner (``scan_in[4]`` into the scan input of a flop in the exponential).

Hand-off
--------

``build/flow/handoff`` holds the GDS, the LEF abstract, Liberty and SPEF at
the slow, typical and fast corners, each view written in a session with only
its own corner loaded, the final netlist and its copy with supply
connections, the SDC of both modes, the per-stage slack report, the
cloned-register list and the scan chains, with ``MANIFEST.tsv`` (sha256 and
size of each file, commit 437a7df, clean, run S5). The view check read the
same items as in S4 and passed; the IMU, AXI4-Stream and feature inputs fit
their budgets at the slow corner with 3.927, 1.827 and 3.733 ns to spare.

Figures
-------

=============================  ==============================
Figure                         S5
=============================  ==============================
setup slack, func / shift      +0.423 / +2.357 ns
hold slack, fast / typ / slow  +0.063 / +0.134 / +0.219 ns
clock skew / latency / slew    0.219 ns / 1.586 ns / 61 ps
IR drop                        0.84% (10.0 mV)
power, workload, typical       59.1 mW
logic / placed cells           56,193 / 68,861
die                            2,123.52 x 1,326.78 um
window, lane cycles            101,940 cycles, 397 x 3 = 1,191
coverage, lines / branches     99.86% / 99.52%
mutants, all / control         93.3% / 95.0%
=============================  ==============================
