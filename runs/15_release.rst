S13: release 1.4, a 150 MHz grade as a timing ECO
=================================================

Release 1.4 signs off one layout at two speed grades, 137 MHz (``clk`` at
7.30 ns) and 150 MHz (6.667 ns). The layout is release 1.3's routed database
with a timing ECO: nine combinational cells resized on the paths that fail at
6.667 ns, and two buffers that keep the 137 MHz crossing bound at release
1.3's slack. No register, clock-tree cell or clock wire changed. The RTL gains
only assertions on the memory test's self-check field, and the 150 MHz grade
has its own constraints and configuration.

State: ``make signoff RELEASE=1 THREADS=4 RUN=S13 HANDOFF_COMMIT=c039ab9`` in
a fresh clone of commit c039ab9, with an empty build folder and a bare
environment (only ``PATH``, an empty ``HOME`` and ``TERM``), and no other
job on the machine once its sign-offs had started.

Both grades ended in SIGNOFF PASS with the release bars:

- ``SIGNOFF PASS kampen_ipu_137: 31 passed; not applicable: rebuilt,
  levels, faults``. Frozen 7 of 7 (2 cells added, 9 resized, 5 moved and
  named under ``except``, 40 nets rerouted), rtl 7 of 7 (378 of 29,676
  compare points on random cycles), equiv, bench 16 of 16, coverage (99.70%
  of lines, 98.91% of branches), mutants (93.3% of all, 100% in the control
  logic), goals 10 of 10 (42.129 mW against at most 48, memory test 5,895
  cycles against at most 8,000) and record 20 of 20 against R2's figures.
- ``SIGNOFF PASS kampen_ipu_150: 32 passed; not applicable: rebuilt,
  levels``. The same checks at 6.667 ns, with the sdc check 33 of 33 on the
  150 MHz constraints, goals 10 of 10 (46.109 mW with the bench clocked at
  6.667 ns), faults 1 of 1 (the self-check field loaded outside a start fails
  the ``registers`` run on the assertions) and record 20 of 20.

The project's own checks and their bad cases then passed on S13's build
(make's exit status 0, 142 minutes in all): at both grades the stage slack,
power by unit and at each corner, exception and worst-path reports; on the
1.4 database the clone check, clock and ``scan_en`` reports, utilization,
the hand-off views (20 files, the SDC of every mode for each grade, manifest
naming c039ab9, S13, the ECO and both grades) and their check, the picture,
the scan flush through the nine chains, the four-state runs on the RTL with
the assertions and on the netlist, the equivalence job, the capture test
(128 patterns, 36,864 bits, 0 mismatches, 358 nets seen at 0 and 1), the tap
check (562 of 562), the clock wire comparison with release 1.3 (0 of 1,645
changed), the released-DEF comparison and the grade timing of every mode at
every corner of both grades (no setup or hold miss). The sign-off's summary lines are in ``15_signoff.txt``.

Rebuild of releases 1.2 and 1.3
-------------------------------

``make`` rebuilt both final databases from the locked files and compared
their final DEFs with the released checksums before the ECO started: release
1.2 bb496ddc472b2f04ce1546bb01467abe58d42790c9d609ac5199d4dc58a9ba27 and
release 1.3 74d8c9ef30f5f6eead9d09700cf3d53d95430dda7cee586b9a42ae94094dbf79,
both ``OK`` in R2 and S13. ``make released-bad`` shows that the comparison
fails on a DEF with one coordinate changed. The ECO's final DEF,
5aa6644d9f6720acee855c75aa493276b784fab17197183257269f896086f993, is the same
in the work tree (F1), in R2 and in S13.

Release 1.3's layout at 150 MHz
-------------------------------

Before the ECO, ``eco/fast/timing.tcl`` timed release 1.3's final database
under the 150 MHz constraints on the sign-off's extraction of that layout,
every mode at every corner, one corner a session, in OpenROAD, the sign-off's
engine (``build/eco/fast/reports/start_timing``). Two endpoints failed, both
at the slow corner in func, as the trial sign-off timing had found:

=====================================================  =========  ========  ==================
Class of endpoint, func at the slow corner             Endpoints  Worst     Example
                                                       < 0.3 ns
=====================================================  =========  ========  ==================
memory-test self-check into a collar's ``test_fail``   2          -0.154    ``u_cov_ram_1``
covariance RAM write data (``A_DIN``)                  24         -0.016    ``u_cov_ram_0``
                                                                            ``A_DIN[45]``
sequencer from covariance RAM 0's read register        2          +0.064    ``factor_word[44]``
lane multipliers' first stage                          63         +0.125    lane 2
                                                                            ``stage_rows[83]``
other sequencer registers                              4          +0.160
sample RAM inputs other than data                      2          +0.160    gyro ``A_MEN``
stream data register                                   8          +0.166    ``m_axis_tdata[9]``
exponential pipeline                                   5          +0.202
delta-state operands, window control, lanes            11         +0.232
=====================================================  =========  ========  ==================

Hold is not affected by the period: +0.079 ns fast, +0.149 ns typical and
+0.265 ns slow in every mode, as in S12. Shift and capture at 40 ns keep
their setup (+0.770 ns at the slow corner in capture and shift, where the
crossing bound is now 6.667 ns).

The causes, read from the two failing paths:

- Self-check: ``test_flip_bit[1]`` fans out to six collars across the die. On
  the way into covariance RAM 1's comparator a ``nand2_1`` drives 0.102 pF
  (0.95 ns slew, 0.81 ns), the collar's ``nor2_1`` drives 0.123 pF (1.61 ns
  slew, 1.67 ns), and a ``nand2b_1`` 0.086 pF (0.79 ns). Weak gates on long
  wires, which release 1.2's repair left alone because the path had +0.5 ns at
  7.30 ns.
- ``A_DIN[45]``: an ``a221oi_1`` drives the 16x inverter in front of the pin
  (0.899 ns slew, 0.82 ns). The inverter's input load, not the wire, is the
  cause, and the kit has no larger ``a221oi``.

The ECO
-------

``make eco-fast`` runs the stages of the specification (section Speed grades
(release 1.4)). The first sizing pass resized nine cells, five of which moved
one to four sites left into free sites. The second pass found no resize for
the two crossing-bound endpoints of the register port and buffered the
outputs of their ``nand4_1`` gates. The route stage rerouted 25 nets, with no
violation left after the second pass of the detailed route; both antenna
checks found none, so no diode was added.

======================================  =========  =========  ============  ============================
Cell                                    From       To         Placement     Fixed path and cause
======================================  =========  =========  ============  ============================
``u_cov_ram_1.u_collar._463_``          nand2b_1   nand2b_2   3 sites left  self-check, 0.086 pF
``load_slew3529``                       buf_2      buf_4      in place      self-check fan-out
``u_cov_ram_1.u_collar._491_``          inv_1      inv_2      1 site left   self-check, into ``test_fail``
``u_cov_ram_1.u_collar._345_``          nor2_1     nor2_2     2 sites left  self-check, 0.123 pF
``load_slew3286``                       buf_2      buf_4      in place      self-check fan-out
``u_cov_ram_0._1603_``                  inv_16     inv_4      in place      ``A_DIN[45]``, input load
``rebuffer7427``                        buf_1      buf_4      4 sites left  ``factor_word[44]``
``rebuffer6509``                        buf_1      buf_2      in place      lane 2 ``stage_rows[83]``
``remap11111``                          nand2_1    nand2_2    2 sites left  ``A_DIN[15]``
``eco_fast_buffer_0`` (new)             --         buf_4      new           137 MHz crossing bound,
                                                                            ``read_hold[18]``
``eco_fast_buffer_1`` (new)             --         buf_4      new           137 MHz crossing bound,
                                                                            ``read_hold[10]``
======================================  =========  =========  ============  ============================

(Collar and wrapper cells are under ``u_preintegrator``.) The second pass
came from the first build of the ECO without it. In that build the base
grade's worst shift and capture endpoint, the crossing bound into
``u_register_port.read_hold[18]``, read +1.4025 ns against S12's +1.4031 ns,
0.6 ps worse, although no cell on it had changed. The rerouted nets of the
self-check field cross the read multiplexer's long nets, whose extracted
ground capacitance rose by about 0.02 fF (31.94 to 31.96 fF on one). The
multiplexer's ``nand4_1`` gates take 1.3 ns into 57 fF and have no larger
size, so the pass buffers them.

On the sign-off's extraction of the final layout (R2's parasitics, the same
layout that S13 rebuilds), every path that the ECO aimed at closed with
margin at 150 MHz, and the 137 MHz figures rose with them:

====================================================  ==========  ==========  ==========  ==========
Endpoint, func at the slow corner                     1.3, 137    1.3, 150    1.4, 137    1.4, 150
====================================================  ==========  ==========  ==========  ==========
``u_cov_ram_1.u_collar.test_fail`` (self-check)       +0.479      -0.154      +0.926      +0.293
``u_sample_ram_accel.u_collar.test_fail``             +0.854      +0.221      +0.878      +0.245
``u_cov_ram_0`` ``A_DIN[45]``                         +0.617      -0.016      +0.960      +0.327
``u_sequencer.factor_word[44]``                       +0.697      +0.064      +1.026      +0.393
lane 2 ``stage_rows[83]``                             +0.758      +0.125      +0.912      +0.279
``u_cov_ram_0`` ``A_DIN[15]``                         +0.773      +0.140      +0.820      +0.187
``u_cov_ram_0`` ``A_DIN[39]`` (no resize helped)      +0.769      +0.136      +0.768      +0.135
``u_register_port.read_hold[18]``, crossing bound     +1.403      +0.770      +2.295      +1.662
====================================================  ==========  ==========  ==========  ==========

(OpenROAD on the sign-off's SPEF, ``eco/fast/timing.tcl`` and a query of each
endpoint; the crossing bound reads the same in func and in capture.) The
worst endpoint is now ``A_DIN[39]`` at both grades, 1 ps below release 1.3 at
137 MHz, so the func figure of 137 MHz is set by it, not by the self-check.
Hold stayed at +0.079 ns fast, +0.149 ns typical and +0.265 ns slow in every
mode at both grades, as before.

Before and after
----------------

Release 1.3 is S12 at 137 MHz. Release 1.4 is R2 and S13, which build the
same final DEF; the figures are S13's sign-off and own reports.

==================================  ========================  ========================  ========================
Figure                              1.3 at 137 MHz (S12)      1.4 at 137 MHz            1.4 at 150 MHz
==================================  ========================  ========================  ========================
setup, func, slow                   +0.479 ns                 +0.768 ns                 +0.135 ns
setup, shift, slow                  +1.403 ns                 +1.712 ns                 +1.079 ns
setup, capture, slow                +1.403 ns                 +1.712 ns                 +1.079 ns
setup, func, typical / fast         +1.809 / +2.383 ns        +1.809 / +2.383 ns        +1.176 / +1.750 ns
hold, every mode, slow/typ/fast     +0.265 / +0.149 / +0.079  +0.265 / +0.149 / +0.079  +0.265 / +0.149 / +0.079
SRAM read, worst                    +1.697 ns                 +1.699 ns                 +1.066 ns
SRAM write, worst                   +0.617 ns                 +0.768 ns                 +0.135 ns
IMU input / output                  +3.089 / +1.679 ns        +3.089 / +1.679 ns        +2.456 / +1.046 ns
AXI4-Stream input / output          +0.799 / +2.261 ns        +0.798 / +2.261 ns        +0.165 / +1.628 ns
feature bus input / output          +2.515 / +2.414 ns        +2.515 / +2.414 ns        +1.882 / +1.781 ns
register port input / output        +9.211 / +10.413 ns       +9.211 / +10.413 ns       +9.211 / +10.413 ns
stage slack, exponential            +0.835 ns                 +0.835 ns                 +0.202 ns
stage slack, lanes 0, 1, 2          +0.811, +0.872, +0.758    +0.811, +0.872, +0.808    +0.178, +0.239, +0.175
power, workload, typical            42.130 mW                 42.129 mW                 46.109 mW
power, slow / fast corner           34.9 / 51.6 mW            34.9 / 51.6 mW            38.2 / 56.5 mW
IR drop, worst rail                 0.47% (5.6 mV)            0.47% (5.6 mV on VSS)     0.51% (6.2 mV on VSS)
cells added / resized / moved       605 / 0 / 0               2 / 9 / 5                 2 / 9 / 5
nets rerouted (frozen check)        1,578                     40                        40
clock nets changed                  0 of 1,645                0 of 1,645                0 of 1,645
==================================  ========================  ========================  ========================

The ports are the worst path from or to each port group in func at the slow
corner. The block's shares at 150 MHz (IMU 3.55 ns, AXI4-Stream 2.80 ns,
feature bus 3.15 ns) are all met, the stream's ``m_axis_tready`` with the
least margin. The power ratio of the grades is 46.109/42.129 = 1.094,
against 150/137 = 1.095. The frozen check counts 40 nets rerouted: the 25
that the route stage rerouted and the neighbours that the router touched.

Worst paths at 150 MHz
----------------------

From the own worst-path report at 150 MHz (``runs/15_worst_paths.txt``), func
at the slow corner:

- Register to register: +0.160 ns, covariance RAM 0's read register into
  the sequencer's ``bias_diagonal_value[18]``; then the lanes' operand
  select into the multiplier's first stage, +0.175 to +0.180 ns.
- SRAM write: +0.135 ns, ``write_now[8]`` into covariance RAM 0's
  ``A_DIN[39]``. The register drives 0.23 pF and the write data is selected,
  noise-added and saturated in the write cycle, which has 0.85 ns of SRAM
  setup with the RAM clock 0.74 ns early.
- SRAM read: +1.066 ns, covariance RAM 1's ``A_DOUT[21]`` into its read
  register through release 1.3's multiplexer.
- Input ports: +0.165 ns, ``m_axis_tready`` into the stream's data register.
- Output ports: +1.046 ns, ``imu_ready``.
- Clock-crossing bounds: +1.079 ns, ``access_address[1]`` into the register
  file's ``reint_end[20]`` (6.667 ns bound).

What failed or was not run
--------------------------

- The sign-off's rtl check failed in the record run R2 on both grades, with
  the figures of G6 and obs_t2 (no partner for 26 registers of the RTL and
  143 of the netlist, 2,533 registers and 97 SRAM inputs read as different).
  R2 ran beside the trial F1, a CI run and the stricter antenna deck, and
  its 150 MHz sign-off process shared the machine with three others for an
  hour. S13, run alone, passed it 7 of 7 on both grades
  on the same RTL and final DEF, which again points at load.
- The trial F1 (work tree at 8608c19, the same final DEF) lost its 137 MHz
  sign-off to the kernel's out-of-memory killer when four sign-offs ran at
  once, and was then stopped; its own checks ran on what it had written, and
  failed only where they need the sign-off's ``report.json`` (power) and on
  a Makefile fault in the 150 MHz exception report, which 8c2e9de fixed. The
  power reports of both grades then passed on R2's sign-off files.
- No two-cycle exception is used, so the exception report holds none for the
  self-check field. Its assertions were checked by the bench and the planted
  fault only; no formal proof was run, and nothing ties the six collars'
  compare stages to the controller's ``read_line[3]`` but their
  construction.
- The sizing decides on the router's timer, which reads the self-check paths
  up to 0.153 ns lower than the sign-off's engine. The results above are the
  sign-off engine's.
- The 137 MHz configuration lists no ``[[fault]]``, because its design is the
  150 MHz one; its faults check is not applicable. The 150 MHz fault passed
  (the ``registers`` run fails on the assertions).
- Density rules were not run (no metal fill). The kit's extra DRC rules ran
  in R2 on both configurations (drc 3 of 3 each), and the stricter antenna
  deck ran in KLayout on the 1.4 GDS (final DEF 5aa6644d…, 32 minutes, one
  thread, deck copied at run time outside the repository): 0 markers in its
  31 rule categories.
- Two mutants survive, as in release 1.3 (``sequencer.sv:409``,
  ``multiplier_24x24.sv:38``); the RTL's new lines are assertions only.
- Hold delay cells were kept out of the sizing by rule; hold was judged after
  the route only.
