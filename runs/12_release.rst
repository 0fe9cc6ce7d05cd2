S9: release 1.1, power recovery
===============================

Release 1.1 puts the registers that hold their value most of the time behind
clock gates of their own, and lowers the power on the workload at the typical
corner from 59.1 mW (S5) to 41.5 mW, against a goal of at most 48 mW. The
function, cycle counts, clock, outline and every target of release 1.0 are
kept, and the locked testbench passes unchanged.

State: ``make signoff RELEASE=1 THREADS=4 RUN=S9`` in a fresh clone of commit
cd4124c, with an empty build folder and a bare environment (only ``PATH``, an
empty ``HOME`` and ``TERM``). The target rebuilt synthesis and every layout
stage to GDS, ran the sign-off command in full with its release bars, and then
the project's own checks, the hand-off and its read-back. The sign-off
ended in SIGNOFF PASS with the release bars, and the power goal of at most
48 mW held at 41.501 mW. The whole target took 81 minutes and ended with exit
status 0.

``runs/signoff.csv`` was renewed before S9 by ``--record`` in a run of its own
(G3) on the work-tree build of 13fe194, whose RTL, constraints and flow are
those of cd4124c. That run passed 25 checks; coverage, mutants, rtl, drc and
faults were left out of it. S9's final DEF is byte for byte G3's.

The first release run, S6 on d9d5399, was stopped during its sign-off, because
CI on the same commit failed the floorplan check. In that RTL every gated
register kept a load enable, so a multiplexer stood between each SRAM output
and its read register. The floorplan assigns the capture strips at the SRAM
pins to registers whose D takes a RAM output straight, so the read registers
were placed elsewhere: the check found no capture register and a covariance
channel density of 0.56 against at most 0.5 (G2's placement). Commit 1ca41d2
lets the SRAM read registers take the RAM outputs straight, behind their gates
alone. On that netlist the tree builder took an inverter for the root, so the
SRAM taps, which hang on tree nets that carry ``clk`` uninverted, found none,
and the tree stage stopped; 13fe194 gives the tree builder buffers only. The
floorplan check then passed again (288 capture registers at their pins,
channel density 0.24), and the SRAM read slack rose from +0.454 ns (G2) to
+1.725 ns (G3).

The second release run, S7 on d2f7502, built the same layout as G3 and passed
every check that it finished but one. The rtl check found no partner by name
for the lanes' tag stages, which hold equal values in all three lanes, and
then read 2,523 registers and 73 SRAM inputs as different, with 203 registers
of the final netlist (the tag stages and the cloned copies) without partner.
This is the failure of run S1, which the ``[[retimed]]`` entry for the
sequencer, the MAC array and the delta state had answered until release 1.0,
whose layout passed without it. The sign-off's equiv check (final netlist
against the synthesized one) and gatesim passed in S7. S7 was stopped after
its rtl verdict, and f0b8f3c restores the entry with its reason. A narrower
entry, with the MAC array alone, failed on G3's netlist in 266 s (run R1,
``signoff run --only rtl`` in a clone with that entry): the sequencer's
``bias_diagonal_value`` and its neighbours (146 registers) and 121 SRAM inputs
still differed, so the sequencer stays in the entry.

The third release run, S8 on f0b8f3c, passed 30 checks, rtl among them (236 of
27,553 compare points on random cycles), and failed only faults: the patch of
the one-stage feature pipe fault no longer applied to the gated feature pipe.
cd4124c rewrites that fault, which now takes the pipe's outputs from its first
stage; the bench then fails every run on it, feature among them. S9 repeats
S8 on cd4124c.

Verdict
-------

::

    PASS  power        4 of 4 items passed, 1859 s
            note: activity comes from a run without cell delays, so glitch power is left out
    PASS  rtl          7 of 7 items passed, 2274 s
            note: compared only with scan_en = 0, scan_mode = 0
            note: not a full proof: 236 of 27553 compare points rest on 20000 random cycles
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       4 of 4 items passed, 1192 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS kampen_ipu: 31 passed; not applicable: frozen, rebuilt, levels

Every check passed, the release bars with them. The goals check holds
``power_mw`` at 41.501 against its bound of 48 (the goal of
``signoff/kampen_ipu.toml``), and the outline and throughput goals as in
release 1.0.

Power of record
---------------

The sign-off's ``power_mw`` is the figure of record, and every lever below is
judged on it. The layout tool's own power engine reads about 11 mW less on the
same design and activity (S4, S5). The cause is the scan flop's Liberty, not
the activity. Pin CLK of ``sg13g2_sdfrbpq_1`` has seven internal-power tables
with ``when`` conditions (the holding states and every state with SCE high)
and one table without a condition. The layout tool charges the conditional
tables by their probability and the unconditional one only for the states
that no condition covers. The sign-off's engine adds the unconditional table
at full weight on top of the conditional ones, so every covered state is paid
for twice. D, SCD and SCE have the same pattern.

The split was measured on S5's layout with the sign-off's own activity and
parasitics (run P0, outside the repository):

==============================================  ========  ===============
Power engine and setting                        total mW  flop internal mW
==============================================  ========  ===============
sign-off report                                 59.126
sign-off engine, sign-off activity              59.122    27.711
layout tool, same inputs                        48.316    16.948
sign-off engine, every flop CLK at 2 per cycle  79.549    48.137
sign-off engine, gated pins left to propagate   59.169    27.742
sign-off engine, unconditional CLK table        49.219    17.807
confined to the uncovered states
==============================================  ========  ===============

Activity (candidate a) and the gated clock nets (candidate b) are ruled out:
both tools carry the same activity on every pin, and the gates pass their
enable duty on almost exactly (+0.047 mW). Confining the unconditional CLK
table to the uncovered states accounts for 9.9 mW of the 10.8 mW, the data
and scan pins for 0.64 mW and the Q arcs for 0.22 mW. For one held flop
(``u_ingress.accel_corrected[0]``, D = Q = 0 all along) the holding table
gives 10.638 fJ an edge and the unconditional table 10.816 fJ, so the layout
tool reads 2.91 uW and the sign-off 5.88 uW at 137 MHz. A flop whose clock is
stopped costs under 0.01 uW in both. The sign-off's figure therefore
overstates the flops by about 10.5 mW on S5, and less on release 1.1, where
fewer flops are clocked. The grid, sized on the higher figure, has that much
more margin.

Levers
------

Each step is a full build to GDS, judged by ``signoff run --only power`` in
a folder of its own. The steps are cumulative: runs V1 to V4 take the gated
RTL of aaefc07 for the units of their step and the steps before it, and the
release 1.0 RTL (249323a) for the rest; G2 has the RTL of d9d5399, with an
enable multiplexer in front of each SRAM read register, and G3 is the release.

==========  ==========================================================  ========  ======
Run         RTL                                                         power_mw  saving
==========  ==========================================================  ========  ======
S5          release 1.0                                                 59.126
V1          lanes: coefficient, hold, addend and result gates           50.075    9.051
V2          and each SRAM's read register, and the bias correction      46.424    3.651
V3          and the stream's FIFO and output data                       44.910    1.514
V4          and the feature pipe's second data stage                    43.430    1.480
G2          and the window control's gates and the IMU holding          42.233    1.197
            register
G3, S9      and the SRAM read registers without the multiplexers        41.501    0.732
==========  ==========================================================  ========  ======

G1, the first build of the whole gated RTL (aaefc07), read 42.328 mW with
+0.357 ns of setup and +0.039 ns of hold. The review of the gating plan then
split the window control's reintegration gate (its enable was high in 44% of
the workload) and added the IMU holding gate, which gave G2.

The lanes' holding registers give the most, as the plan's review expected.
The SRAM read step saves more than the 2.8 mW estimated, because the read and
correction registers of the ingress had switched with the RAM outputs and the
bias in every cycle. The redundant SRAM reads of the schedule (about 0.4 mW)
were not removed.

Power by unit and clock gating
------------------------------

From ``11_power.txt`` (S5) and ``12_power.txt`` (S9), typical corner, mW:

====================================  ======  ======
Unit                                  S5      S9
====================================  ======  ======
MAC lanes (three)                     18.503  12.318
clock tree                            13.246  7.179
SRAMs                                 6.546   6.546
sequencer and covariance hub          4.367   4.123
feature pipe                          2.752   2.151
factor writer and stream master       2.586   0.333
ingress                               1.966   0.607
delta state                           1.550   1.537
window control                        1.442   0.557
exponential                           0.895   0.887
register port and file                0.398   0.397
other (repair and port buffers)       4.874   4.867
total                                 59.126  41.501
====================================  ======  ======

Gated registers of ``clk`` rose from 6,493 of 8,483 (76.5%, 10 gates) to
7,610 of 8,486 (89.7%, 36 gates). The free ones are the sequencer's 459
schedule registers, the feature pipe's first stage (its only valid is the
input port), and control and valid flops. The clock tree draws 7.2 mW against
13.2 mW, because the leaf clusters behind a closed gate don't switch. Power at
the slow, typical and fast corners is 34.3, 41.5 and 50.8 mW
(``12_power.txt``, same activity).

Timing
------

From ``12_worst_paths.txt`` (sign-off SPEF, func at the slow corner unless
named):

* SRAM write +0.081 ns, the tightest path of the block: the write data into
  covariance RAM 0 from a copy of ``diagonal_write_now``, where a weak
  ``sg13g2_a21o_1`` that repair left drives 123 fF (0.77 ns) and the RAM's
  clock comes 0.73 ns ahead of the registers' mean. S5 had +0.508 ns here.
* Register to register +0.175 ns (exponential; S5 +0.423 ns).
* SRAM read +1.725 ns (S5 +1.841), input ports +0.403 ns (``m_axis_tready``
  into the output register; S5 +0.762), output ports +1.222 ns.
* Clock gate enables: every gate's enable path is listed. The tightest has
  +1.749 ns (lane 0 hold gate, from a copy of ``load_coefficients``), and the
  stream's data gate +4.617 ns.
* Hold +0.081 ns at the fast corner (S5 +0.063); shift setup +1.564 ns on the
  crossing bound.
* Per-stage slack: exponential tightest +0.175 ns, lanes +0.295, +0.195 and
  +0.411 ns, every stage within 1.5 ns of the tightest.
* Clock skew 0.313 ns at the sign-off (S5 0.219 ns), latency 1.734 ns. The
  tree builder balances the gated branches with the free ones only coarsely.

Extra DRC rules and the stricter antenna deck
---------------------------------------------

The release bars leave the kit's extra DRC rules out at this size. Run D2 read
G3's GDS and database with ``signoff run signoff/kampen_ipu.toml -j 4 --only
drc`` (no release bars, its own output folder): 862 KLayout rules, 0 markers,
the GDS held to the database (0 shapes missing, 0 cells differing), in 3,352 s.
The SRAMs are the kit's black boxes, and density was not checked. The stricter
copy of the kit's antenna deck from the sign-off command's closing notes ran
in KLayout on the same GDS (25 minutes, deck copied at run time outside the
repository): 0 violations in its 31 rule categories. S9's final DEF equals
G3's byte for byte, and the GDS is merged from it by the same script.

Checks
------

All passed after the sign-off command, and each failed on its bad case:

=====================================  =================================================
Check                                  S9
=====================================  =================================================
per-stage slack (sign-off SPEF)        exponential tightest +0.175 ns; lanes +0.295,
                                       +0.195, +0.411 ns; PASS
clone check                            0 of 2,911 registers over 24 loads, 36 registers
                                       into 162 copies; PASS
clock report                           clk skew 0.256 ns at the registers, SRAM clock
                                       pins 0.716 to 0.862 ns early; PASS
utilization                            0.563; PASS
power by unit, clock gating, corners   41.501 mW summed by unit, 36 gates, 89.7% of
                                       clk registers gated; 34.3 / 41.5 / 50.8 mW
                                       (slow / typical / fast); PASS
exception and worst-path reports       written (``12_worst_paths.txt``), with the enable
                                       path of every clock gate
equivalence through folded copies      RTL = synthesized = placed = folded final,
                                       all EQUIVALENT
scan shift, final netlist              9 chains, 8,565 flops, 0 mismatches
four-state run                         13,128 clk and 4,792 reg_clk edges, every control
                                       output and all 36 gate enables known; PASS
hand-off and view check                15 files with manifest; VIEW CHECK PASS
=====================================  =================================================

Coverage is 99.86% of lines and 98.92% of branches (S5: 99.52%). The
branches that are not reached are the else arms of load conditions behind a
gate, which the gate closes whenever the condition is false. Mutants: 28 of
30 and 19 of 20 caught, with the three equivalent survivors of release 1.0
(testbench notes). Faults: 4 of 4, the new stream fault caught by the stall
run's assertion ``valid_falls_after_last_word``.


Hand-off
--------

``build/flow/handoff`` holds the GDS, the LEF abstract, Liberty and SPEF at
the slow, typical and fast corners, each view written in a session with only
its own corner loaded, the final netlist and its copy with supply
connections, the SDC of both modes, the per-stage slack report, the
cloned-register list and the scan chains, with ``MANIFEST.tsv`` (sha256 and
size of each file, commit cd4124c, clean, run S9). The view check passed.

What failed or was not run
--------------------------

* Runs S6, S7 and S8 were stopped or failed as described above; S9 is the
  release run.
* The schedule's redundant SRAM reads were not removed (about 0.4 mW).
* Setup closes with +0.081 ns, against +0.423 ns in release 1.0; no further
  repair was tried on the covariance RAM write path.
* The rtl check rests on the ``[[retimed]]`` entry again, and 236 of its
  27,553 compare points on random cycles.
* Density rules were not run (no metal fill); the stricter antenna deck and
  the extra DRC rules were run outside ``make signoff`` (D2 and above).
* The power figures are the sign-off's, which overstate the scan flops' internal
  power (section Power of record).

