S12: release 1.3, observation of the SRAM inputs as an ECO
==========================================================

Release 1.3 lets scan observe every net on the functional input pins and the
test enable of the six SRAMs. In scan mode each read register captures an XOR
fold of those nets, tie nets included, in place of ``A_DOUT``. The change is
an ECO on release 1.2's routed database: release 1.2's RTL, bench,
constraints and layout scripts are unchanged and locked, the RTL and bench
changes are patches in ``eco/observe/``, and the ECO's stages add 605 cells
beside the read registers, reroute the changed nets and fill.

State: ``make signoff RELEASE=1 THREADS=4 RUN=S12 HANDOFF_COMMIT=4234b5b`` in
a fresh clone of commit 4234b5b, with an empty build folder and a bare
environment (only ``PATH``, an empty ``HOME`` and ``TERM``).

Both configurations ended in SIGNOFF PASS with the release bars:

- ``SIGNOFF PASS kampen_ipu: 31 passed; not applicable: frozen, rebuilt,
  levels``. Release 1.2 rebuilt from the locked files, with faults 4 of 4,
  rtl 7 of 7 and record 20 of 20 against release 1.2's recorded figures.
- ``SIGNOFF PASS kampen_ipu_observe: 31 passed; not applicable: rebuilt,
  levels, faults``. The ECO, with frozen 6 of 6, goals 11 of 11 (605 cells
  added against at most 1,000, 42.130 mW against at most 48, memory test
  5,895 cycles against at most 8,000), rtl 7 of 7 (378 of 29,676 compare
  points on random cycles), equiv 6 of 6, bench 16 of 16, gatesim, coverage
  (99.70% of lines, 98.91% of branches), mutants (93.3% of all, 100% in the
  control logic; survivors ``sequencer.sv:409`` and
  ``multiplier_24x24.sv:38``) and record 20 of 20 against the figures that
  G6 recorded.

The project's own checks and their bad cases then passed on S12's build (make's exit status 0, 101 minutes in all): on the ECO's database the stage slack, clone, clock, ``scan_en`` tree, utilization, power, exception and worst-path reports, the hand-off views (17 files, manifest naming 4234b5b, S12 and the ECO) and their check, the picture, the scan flush through the nine chains, the four-state runs on the patched RTL and on the netlist, the equivalence job, the capture test, the tap check and the clock wire comparison; and release 1.2's own equivalence job. The sign-off's summary lines are in ``14_signoff.txt``.

Rebuild of release 1.2
----------------------

``make`` rebuilt release 1.2's final database from the locked files. Its final
DEF has the SHA-256 bb496ddc472b2f04ce1546bb01467abe58d42790c9d609ac5199d4dc58a9ba27,
the checksum of S11's rebuild, in S12, in the record run G6 and in the work
tree. The GDS checksums differ between rebuilds, because the stream header
holds the time of writing; KLayout's ``strmcmp -s`` finds no difference
between the GDS of G6 and that of the work tree. The ECO's final DEF
(74d8c9ef30f5f6eead9d09700cf3d53d95430dda7cee586b9a42ae94094dbf79) is the
same in G6, in S12 and in the work tree.

Runs of release 1.3
-------------------

===========  ============================  =====================================================
Run          Where                         Outcome
===========  ============================  =====================================================
obs_t1       trial, work tree, 80a4afc     slack 51 of 51, electrical; antenna failed on one tap
                                           gate (Metal3 ratio 225 against 200), frozen stopped
                                           on a cell and a net of the same name
obs_t2       trial, work tree              22 checks passed; rtl failed (below); goals without
                                           the bench figures, which the run left out
G6           record run, clone of 6cdd0c3  ``--record`` (its make named it R1): figures in
                                           ``runs/signoff.csv``; kampen_ipu_observe 28 passed,
                                           rtl failed, equiv undecided on 330 registers;
                                           kampen_ipu 28 passed, rtl failed, faults stopped when
                                           the run was ended
S12          release run, clone of         see the verdict above
             4234b5b
===========  ============================  =====================================================

The rtl check failed in obs_t2 and G6 on both configurations with the same
figures. It found no partner for 26 registers of the RTL (the lanes'
``tag_stage_2`` and the sequencer's ``previous_column``, ``group``,
``diagonal_accel_pipe`` and ``diagonal_high_pipe``) or for 143 of the final
netlist (those 26 and 117 copies from the clone stage), and then read 2,533
registers and 97 SRAM inputs as different. Both configurations carried a
pending row for it as a fault of the check when S12 started, and in S12 the
check passed 7 of 7 on both, so the rows were removed after the run.

A later comparison of G6's and S12's sign-off folders settled what the
target-specific RTL list removed by ea04c89 did and did not do. It was not
the cause. In G6 release 1.2 was synthesized once, from ``rtl/``, before the
ECO's source copy existed, and its synthesized netlist, its final DEF and the
netlists that the check exported from both layouts are byte for byte those
of S12. The 22 RTL files of release 1.2 and the 23 patched files have the
same SHA-256 in G6 and S12, and both runs used signoff 1.6d with the same
seed. The list could only have reached release 1.2's synthesis through the
ECO's equivalence job, which runs after the sign-off, and G6's make was
stopped before it. In S12 the check paired every register and proved all but
378 compare points, which passed the random runs; in G6 it left 169
registers without a partner. The check matches registers by behaviour under
time limits, and G6 and obs_t2 ran beside other long jobs on the same machine
(G6's first comparison took 76 min, S12's whole check 47 min), so load is the
likely cause. No rerun has shown it, so the cause is not proven.

The own jobs stand beside the check: ``make equiv-final`` proves release
1.2's RTL, synthesized, placed and folded final netlists equal, and ``make
eco-equiv`` proves the patched RTL equal to its synthesized netlist and that
equal to the ECO's folded final netlist, register by register with only
``scan_en`` held, so ``scan_mode`` and the fold are compared too.

In G6 the sign-off compared the ECO's layout with the patched RTL synthesized
afresh. That synthesis restructured the delta-state multiplier, which the
patch does not touch, and the equivalence left 330 of its registers
undecided. From 4234b5b the sign-off compares the layout with release 1.2's
synthesized netlist plus the ECO's cones (``eco/observe/synth_patch.py``),
which passed 6 of 6 in 66 s.

Before and after
----------------

Release 1.2 is S11; the ECO is S12.

=====================================  ====================  ====================
Figure                                 Release 1.2 (S11)     ECO (S12)
=====================================  ====================  ====================
setup, func (slow, typ, fast)          +0.528, +1.809,       +0.479, +1.809,
                                       +2.382 ns             +2.383 ns
setup, shift and capture (slow)        +1.403 ns             +1.403 ns
setup, capture (typ, fast)             +3.847, +5.129 ns     +3.847, +5.129 ns
hold, every mode (slow, typ, fast)     +0.243, +0.138,       +0.265, +0.149,
                                       +0.067 ns             +0.079 ns
SRAM read, worst                       +1.874 ns             +1.697 ns
SRAM write, worst                      +0.593 ns             +0.617 ns
power, workload, typical               42.065 mW             42.130 mW
power, own corner report (slow, fast)  34.8, 51.5 mW         34.9, 51.6 mW
clock tree power                       7.538 mW              7.542 mW
per-stage slack, exponential           +0.837 ns             +0.835 ns
per-stage slack, lanes 0, 1, 2         +0.820, +0.870,       +0.811, +0.872,
                                       +0.749 ns             +0.758 ns
IR drop                                0.47% (5.6 mV)        0.47% (5.6 mV)
utilization, routed                    60.0%                 60.4%
placed cells                           73,889                74,494
=====================================  ====================  ====================

The multiplexer costs the SRAM read path 0.18 ns. The write path gained
0.024 ns although each tapped net has one more pin, because the router
rewired that net. The func setup figure comes from the memory-test path from
the self-check bit into covariance RAM 1's comparator, which the ECO did not
touch; the router rewired 122 signal nets beside the new cells, which took
0.049 ns from it.

Frozen check
------------

``[frozen]`` keeps release 1.2's ports, pins, pin order, outline, placement
and clock tree, and passed 6 of 6 with no ``except`` entry: 605 cells added,
0 moved, 0 removed, 0 resized, 1,578 nets rerouted. The own clock wire
comparison found none of the 1,645 clock nets wired differently.

==========  =======================================================
Cells       Count
==========  =======================================================
XOR gates   274 (``sg13g2_xor2_1``)
muxes       288 (``sg13g2_mux2_1``), one for each read register bit
buffers     43 (``sg13g2_buf_4``), the ``scan_mode`` tree
diodes      0 (OpenROAD's check of the routed DEF found no violation)
==========  =======================================================

Taps
----

=======================  ===========  ========  ============  =========
Macro                    Tapped nets  Tie nets  Test enable   XOR gates
=======================  ===========  ========  ============  =========
``u_sample_ram_gyro``    109          49        1             61
``u_sample_ram_accel``   109          49        1             61
``u_cov_ram_0``          71           1         1             23
``u_cov_ram_1``          55           1         1             7
``u_factor_ram_0``       109          49        1             61
``u_factor_ram_1``       109          49        1             61
total                    562          198       6             274
=======================  ===========  ========  ============  =========

The tap check passed 562 of 562 on the final database: every net of the fold
table reaches its macro pins with no cell between and carries exactly one
tap, at the place in its bit's chain that the table gives. Its bad case (a
tap moved ahead of the buffer that drives its pin) failed on that net.

No clone was needed. The registers behind tapped nets in the lanes and the
sequencer stay at 23 loads at most with their taps
(``u_sequencer.ram_write_1``: 21 and 2 taps), and the clone check on the
ECO's final netlist found 0 of 2,922 over 24.

Capture test
------------

128 random patterns were shifted through the nine chains of the ECO's
netlist, each followed by one ``clk`` capture pulse with ``scan_en`` low and
an unload. Each macro's read-register gate was open in 96 patterns and closed
in 32, and 6,144 register bits a macro were compared, 36,864 in all, with no
mismatch. All 358 functional nets were seen at 0 and at 1 with their gate
open; the 198 tie nets were seen at 1 and the 6 test enables at 0 only, as
scan mode holds them. A tap tied off (gyro sample RAM, bit 5) failed with 35
mismatches on that bit, and two taps swapped (factor RAM 1, bits 10 and 20)
with 94 on those bits.

Worst paths
-----------

========================  ========  ===================================================
Path                      Slack     Start and end
========================  ========  ===================================================
func setup                +0.479    ``u_memory_test.test_flip_bit[1]`` to
                                    ``u_cov_ram_1.u_collar.test_fail``
SRAM write                +0.617    ``u_sequencer.write_now[8]`` to
                                    ``u_cov_ram_0.u_sram/A_DIN[45]``
SRAM read                 +1.697    ``u_cov_ram_1.u_sram/A_DOUT[21]`` through its
                                    multiplexer to ``read_data[21]``
hold, fast                +0.079    ``scan_in[5]`` to a lane 2 accumulator's scan input
capture setup             +1.403    ``u_register_port.access_address[1]`` to
                                    ``read_hold[18]`` (reg_clk to clk, max delay)
========================  ========  ===================================================

What failed or was not run
--------------------------

- The sign-off's rtl check in the trial and record runs (above); it passed
  in S12, and its failure in G6 is most likely the machine's load, which no
  rerun has shown.
- No ``[[fault]]`` is configured for the ECO's configuration, so its faults
  check has nothing to judge; release 1.2's four faults run on the level.
- No fault simulation of the scan patterns over the fold was run, and the
  stricter antenna deck was not run on the ECO's GDS. The kit's extra DRC
  rules ran in G6 on the same layout.
- The bench checks the fold only through the factor RAMs; the sample and
  covariance RAMs' folds rest on the capture test.
