S4: release run of commit aa68b84
==================================

State: ``make signoff RELEASE=1 THREADS=4 RUN=S4`` in a fresh clone of commit
aa68b84, with an empty build folder and a bare environment. The target
rebuilt synthesis and every layout stage to GDS, ran the sign-off command in
full with its release bars in both modes at the three corners, and then the
project's own checks, the hand-off and its read-back. The whole target took
74 minutes. Its layout is byte for byte the one built in the work tree for
``08_closure.rst``.

A first attempt on commit 6274373 stopped at once: the command does not
write the record in a release run (``SIGNOFF ERROR: CI and releases compare
figures with the record; write it in a run of your own``). A run of its own
on that layout renewed ``runs/signoff.csv`` with ``--record`` (bench,
placement, size, routing, slack, power, exceptions, constrained and goals),
and c9f1b87 committed it.

Verdict
-------

::

    PASS  faults       3 of 3 items passed, 1114 s
    PASS  record       19 of 19 items passed, 0 s
    FAIL  rtl          4 of 6 items passed, 2167 s
            fail registers: 1774 of 8517 registers' next states differ from the RTL
            fail macros: 97 of 1308 macro inputs differ from the RTL
            note: 18 registers of the RTL have no partner: u_preintegrator.u_sequencer.previous_column[2],
                  u_preintegrator.u_sequencer.previous_column[1], u_preintegrator.u_sequencer.group[1],
                  u_preintegrator.u_sequencer.diagonal_accel_pipe[0], ... and 13 more
            note: 173 registers of the final netlist have no partner (cloned copies)
    SIGNOFF FAIL kampen_ipu (not signed off): 30 passed; failed: rtl; not applicable: frozen, rebuilt, levels

Every other check passed, among them equiv (the final netlist against the
synthesized one, 6 of 6), gatesim, crossings, slack, drc and lvs. At a release
of this size the command leaves the kit's extra DRC rules out, and it did not
check density.

The 18 registers without a partner keep their names in the final netlist.
The same registers lost their partners in layout A, which also cloned
``u_sequencer.diagonal_write_now``, and kept them in P2, which did not and
otherwise holds the same netlist; there the check passed 7 of 7. The
function of the final netlist is proved three ways in this run: the sign-off's
equiv check against the synthesized netlist, and the project's job that
proves the RTL equal to the synthesized netlist, that to the placed one, and
that to the final one with its copies folded back, register by register. We
list the failure in ``signoff/pending`` as a fault of the check (``tool:``),
with that job standing in. With the row, a run without the release bars
ends SIGNOFF OPEN; with them, nothing may be open, so release 1.0 is not
signed off at the release bars.

Project checks
--------------

All passed after the sign-off command, and each failed on its bad case:

=====================================  =================================================
Check                                  S4
=====================================  =================================================
per-stage slack (sign-off SPEF)        exponential tightest +0.137 ns; lanes +0.117,
                                       +0.239, +0.201 ns; PASS
clone check                            0 of 2,912 registers over 24 loads, 36 registers
                                       into 163 copies; PASS
clock report                           clk skew 0.191 ns, SRAM clock pins 0.687 to
                                       0.847 ns early; PASS
utilization                            0.562; PASS
power by unit, clock gating, corners   59.327 mW summed by unit; 6,493 of 8,483 clk
                                       flops gated; 48.6 / 59.3 / 72.5 mW; PASS
exception and worst-path reports       written (``08_exceptions.txt``,
                                       ``08_worst_paths.txt``)
equivalence through folded copies      RTL = synthesized = placed = folded final,
                                       all EQUIVALENT
scan shift, final netlist              9 chains, 8,562 flops, 0 mismatches
four-state run                         13,128 clk and 4,792 reg_clk edges, PASS
hand-off and view check                15 files with manifest; VIEW CHECK PASS
=====================================  =================================================

Hand-off
--------

``build/flow/handoff`` holds the GDS, the LEF abstract, Liberty and SPEF at
the slow, typical and fast corners, the final netlist and its copy with
supply connections, the SDC of both modes, the per-stage slack report, the
cloned-register list and the scan chains, with ``MANIFEST.tsv`` (sha256 and
size of each file, commit aa68b84, clean, run S4). The view check read:

* LEF: 2,123.52 x 1,326.78 um, equal to the die; 506 signal pins, equal to
  the netlist's ports, on their planned edges (west 129, east 129, south 188,
  north 60); the feature bus in the neighbours' bit order, bit k of
  ``feat_in_data`` and ``feat_out_data`` at the same height, valid on top;
  obstructions on Metal1 to Metal5 and TopMetal1; VDD and VSS on TopMetal1
  only; nothing on TopMetal2.
* Liberty at each corner: the corner's voltage and temperature, a pin for
  each of the 506 ports, setup and hold on 278 inputs and clock-to-output on
  222 outputs, each against its own clock; ``scan_en`` and ``scan_mode``
  without arcs, since the functional mode holds them. At the slow corner the
  IMU, AXI4-Stream and feature inputs fit their budgets (view setup + budget
  + 0.22 ns within 7.30 ns), with 3.953, 1.749 and 3.749 ns to spare.
* Netlist: every scan port present, ``scan_en`` reaching the SCE pin of all
  8,562 scan flops and the ten clock gates (through up to 21 buffers), each
  ``scan_in`` reaching its chain's first flop and each ``scan_out`` driven by
  its last.

The GDS was not read back by the view check; drc and lvs of the sign-off read
it. The SPEF and Liberty views rest on the kit's one, nominal extraction
model.

Figures
-------

=============================  ==============================
Figure                         S4
=============================  ==============================
setup slack, func / shift      +0.117 / +1.770 ns
hold slack, fast / typ / slow  +0.072 / +0.147 / +0.251 ns
clock skew / latency / slew    0.217 ns / 1.591 ns / 62 ps
IR drop                        0.84% (10.1 mV)
power, workload, typical       59.3 mW
logic / placed cells           56,193 / 69,327
die                            2,123.52 x 1,326.78 um
window, lane cycles            101,940 cycles, 397 x 3 = 1,191
coverage, lines / branches     99.86% / 99.52%
mutants, all / control         93.3% / 95.0%
=============================  ==============================
