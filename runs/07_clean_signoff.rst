S2 and S3: make signoff from a clean checkout
=============================================

State: ``make signoff RECORD=1 THREADS=4`` in a fresh clone of the repository, with an empty build
folder, at commit 2820714 (run S2) and at commit fc2a588 (run S3). Both rebuilt every stage from
synthesis to GDS and the hand-off views, ran the sign-off command in full in both modes at the three
corners, and then the project's own checks with their bad cases. The flow is the committed one, so the
layout is that of run R5 (``06_clone_margin.rst``), and both runs gave the same netlist and the same
figures.

Result of S2
------------

The verdict was SIGNOFF FAIL on one check. Every other check passed, and four had nothing to judge::

    FAIL  record       0 of 1 items passed
            fail pending/*: nothing fails under the pending row kampen_ipu:record: remove the row
            note: 17 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL kampen_ipu (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The run wrote ``runs/signoff.csv``, so the pending row for ``record`` was stale, and the command fails a
row under which nothing fails. The ``rtl`` check passed (7 of 7 items in 1,402 s of the run) with the
sequencer, the MAC array and the delta state under ``[[retimed]]``. In run S1 it had failed after 86
minutes, because it pairs registers by name and found no partner for 486 of them (bits of unpacked arrays,
and the lanes' equal tag stages). Of its 27,472 compare points, 377 rest on the random runs (the
exponential's series registers and the multipliers' partial-product rows).

We emptied the pending list (fc2a588) and ran again as S3.

Result of S3
------------

S3 gave the same DEF as S2 and R5, byte for byte, and the same figures (only the RTL simulation time
differs). The verdict::

    PASS  rtl          7 of 7 items passed, 4509 s
    PASS  mutants      2 of 2 items passed, 4719 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS kampen_ipu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``runs/signoff.csv`` is the file that S3 wrote with ``--record``, so later runs compare against it. The
whole target, sign-off and own checks, took 86 minutes and ended without error.

Figures
-------

=============================  ==================  ==================
Figure                         S1 (older layout)   S2 and S3
=============================  ==================  ==================
setup slack, func, slow        +0.539 ns           +0.509 ns
setup slack, shift, slow       +1.429 ns           +1.548 ns
hold slack, fast               +0.074 ns           +0.062 ns
hold slack, typical / slow     +0.144 / +0.241 ns  +0.122 / +0.219 ns
clock skew / latency           0.168 / 1.61 ns     0.259 / 1.566 ns
clock slew                     66 ps               64 ps
IR drop                        0.65% (7.8 mV)      0.62% (7.5 mV)
power, workload, typical       57.8 mW             59.4 mW
router violations, DRC         0, 0                0, 0
logic cells / placed cells     56,438 / 70,086     56,438 / 70,101
cell area                      1,122,259 um2       1,136,390 um2
utilization, routed            56.4%               56.9%
wire length                    4,410,225 um        4,407,482 um
mutants caught, all / control  93.3%, 95.0%        93.3%, 95.0%
coverage, lines / branches     99.9% / 99.5%       99.86% / 99.52%
=============================  ==================  ==================

The sign-off's skew counts the registers of the one level; the project's clock report gives 0.177 ns for
the registers of ``clk`` at the slow corner on the same layout, with the SRAM clock pins 0.606 to 0.639 ns
early.

Own checks
----------

After the sign-off command, S2 and S3 ran the project's checks on their own builds, with the same
results. The per-stage slack, clone, clock and utilization reports passed, with the figures of run 06,
and each failed on its bad case. The scan chains of the final netlist were traced from the netlist itself
(nine chains of 1,040 to 1,140 flops and one of 79, 8,583 flops in all, the 184 copies included) and
flushed with no mismatch; a wrong length gave 138 mismatches on chain 3, and a cut chain failed the trace.
The four-state run passed (13,128 ``clk`` and 4,792 ``reg_clk`` edges checked), and failed on the RTL
with the reset of ``m_axis_tlast`` taken out.

The equivalence job of commit 2820714 compared the synthesized netlist with the final one directly and
was again ``INCONCLUSIVE``, so S2's ``make signoff`` ended with an error after 95.5 minutes. Commits
ce84ae3 and 302f1c7 replaced that job. Each copy that cloning made is checked against its original (same
kind of scan flop, and D, CLK, RESET_B and SCE reaching the same nets through buffers, inverter pairs and
tie cells) and folded into it, and the folded final netlist is proved equal to the placed one register by
register. In S3 all 184 copies passed the check, and every job was EQUIVALENT: the RTL against the
synthesized netlist, that against the placed one, and the placed one against the folded final netlist.
The job failed on a placed netlist with one NAND turned into a NOR (NOT-EQUIVALENT), and the copy check
failed on a copy whose D was tied low.

Once, by hand, we also ran a stricter copy of the kit's antenna deck on the R5 GDS (the same layout), one that credits no
diode to a driver reached only through a higher metal. It found no violation in 33 minutes.

Not checked
-----------

The sign-off's ``levels``, ``rebuilt``, ``frozen`` and ``faults`` checks had nothing to judge (a flat block
with no hardened partition, no committed views, no ECO and no project fault), and ``record`` had no earlier
figures to compare in S3. The mutation run left three mutants alive, all three equivalent (testbench
notes, section Mutants that survive).
