A, W, P2 and S4: closure of exceptions, names, worst paths, sizing and power
============================================================================

State: run S3 (``07_clean_signoff.rst``) had signed off, and a review of its
hand-off found six places where the constraints, the sign-off configuration
or the documents claimed more, or showed less, than the runs supported. The
locked limits now also hold the frozen outline as goals. This record gives
each finding's cause, fix and figures. The layouts in between were built in
work trees with the committed flow (about three minutes to GDS at four
threads) and judged with the sign-off command's ``--only`` runs:

* A: the S3 sources with the array naming of synthesis changed (9350e13).
* W: A with the element naming of S3 again, for comparison.
* P2: packed register arrays (0b51edc) and the new constraints (99d047a).
* S4: P2 with loads counted through delay cells in cloning (63e417f). Its
  layout is the release layout: the clean checkout of S4 gave the same DEF,
  byte for byte, as the work tree.

Registers named for the rtl check
---------------------------------

S3 passed ``rtl`` only with a ``[[retimed]]`` entry over the whole
sequencer, MAC array and delta state, whose own reason said that synthesis
had kept those registers. The check pairs registers by name, and it found no
partner for bits of unpacked arrays. Synthesis named them by element
(``tag_pipe[1][4]``), the sign-off's RTL reader counts over the array
(``tag_pipe[9]``), and everything that they fed then rested on random runs.

Synthesis now counts over the array too (9350e13). That alone was not
enough. Rows of an unpacked array that only constant indexes reach are joined
into wider words by both readers, but not alike, so the lanes' coefficient and
hold registers and the sequencer's control pipes still had no partner. We
declared those eleven arrays packed (0b51edc), which gives each bit one name
in every reader. The function is unchanged: the bench, coverage and mutants
gave the same results on the new RTL (run P2, below).

===========  ===========================================  ================
Layout       rtl check, without ``[[retimed]]``           Time to verdict
===========  ===========================================  ================
W            FAIL, 486 RTL registers without partner       369 s
A            FAIL, 822 RTL registers without partner       247 s
P2           PASS, 7 of 7 items                            835 s
===========  ===========================================  ================

The entry is removed. Compare points that rest on random cycles, before and
after::

    S3 (with [[retimed]]):  377 of 27,472
    P2 (no entry):          378 of 27,540  stage_rows of the 7 multipliers 329,
                                           series_a and series_b 48, theta_fourth 1

All 378 are registers that synthesis restructured (the multipliers'
partial-product rows and the series terms), which the check proves over
random runs by design.

Two side effects followed. A register that drives a module output straight
now takes the output's name, so the second feature stage is
``feat_out_data`` and the held address and data are ``access_address`` and
``access_write_data``; the floorplan guide and the ``qualified`` crossing
entry follow (0b51edc). The new netlist also showed a loop in the clock
tree stage, where one SRAM clock tap had been hung on another tap's net; taps
are no longer candidates for each other (0b51edc).

Exceptions and what they cover
------------------------------

S3 reported 8 exceptions over 4,884 of 38,038 timed endpoints. The new
exception report (``make exception-report``) lists each exception's
endpoints by unit and pin. The sign-off counts an endpoint once for each
exception and mode, setup and hold apart: with the S3 constraints the
functional mode gave 934 and shift 3,950, which add up to 4,884.

The clock-to-clock bounds covered exactly what their reason names: the
handshake's registers (``request``, the held fields, the ``reg_clk`` reset
into ``u_port_reset_sync``, ``acknowledge`` and the read hold register). The
reset bound did not. In shift the scan bypass hands ``rst_n`` and
``reg_rst_n`` straight to every flop, so the bound there reached 1,512 reset
pins and three clock gates, far past the synchronizers that its reason names.
The reset bound now stands in the functional constraints alone, and the shift
mode holds both resets inactive by case analysis, as the tester does
(99d047a). A first attempt that timed the resets in shift as tester inputs
failed the sign-off by -7.28 ns, since a reset of one clock reaching flops of
the other fell under the clock-to-clock bound.

Excepted endpoints of S4 (``build/flow/reports/exceptions.txt``)::

    func   reg_clk to clk bound and hold false path   428 endpoints
           390 D u_register_file, 32 D u_register_port (read hold), 1 D each
           u_request_sync, u_port_reset_sync, u_window_control, 1 GATE each of
           the control, pending and shadow clock gates
    func   clk to reg_clk bound and hold false path    33 endpoints
           32 D u_register_port (reg_rdata), 1 D u_acknowledge_sync
    func   reset bound and hold false path              6 endpoints
           2 RESET_B u_reset_core, 2 RESET_B u_reset_reg, the A1 pins of the
           two bypass multiplexers
    shift  the two clock-to-clock bounds              427 + 33 endpoints
    Excepted endpoint checks: func 934 of 37,905, shift 920

The sign-off's figures moved from 8 exceptions and 4,884 excepted endpoints
(S3) to 9 and 1,854 (P2 and S4).

Worst paths
-----------

``make worst-paths`` times the routed layout in OpenROAD on the sign-off's
own SPEF and lists the worst five paths of each group. Its slacks equal the
sign-off's on every endpoint. The S4 tables are in
``runs/08_worst_paths.txt``, an excerpt of the report. The worst of each
group at the slow corner in the functional mode, with the worst hold path at
the fast corner and the worst path in shift:

=====================  ======  ==========================================================  ======================
Group                  Slack   End point                                                   Stage
=====================  ======  ==========================================================  ======================
register to register   +0.117  ``g_lane[0].u_lane.u_multiplier.stage_rows[153]``           lane 0 operand
SRAM read              +1.843  ``u_ingress.accel_read[15]``                                exponential read
SRAM write             +0.233  ``u_cov_ram_0.u_sram/A_DIN[22]``                            lane write
input ports            +0.802  ``u_stream.m_axis_tdata[45]``, from ``m_axis_tready``       stream output register
output ports           +1.636  ``imu_ready``                                               IMU port
clock-crossing bounds  +1.770  ``u_register_file.shadow_parameters[286]``                  register file write
hold, fast corner      +0.072  ``stage_rows[135]/SCD``, multiplier 1, from ``scan_in[4]``  scan input
shift, slow corner     +1.770  the same path as the crossing bound                         register file write
=====================  ======  ==========================================================  ======================

The worst shift path in S3 (+1.548 ns) was the reset bound: a 7.3 ns
``set_max_delay`` from ``rst_n`` through the scan bypass to a flop's reset
pin, in a mode with a 40 ns period. That was the over-wide exception above.
With the resets held in shift, the worst shift path is under the ``reg_clk``
to ``clk`` bound of 7.3 ns, from the held address into the register file.
That bound is the functional one. In shift every flop takes its scan input,
so these paths carry nothing that is captured, and the bound only repeats
what the functional mode already holds.

The per-stage slack report had been timed without wires. It called the
layout tool's extraction, whose result reaches that tool's timer only through
a SPEF read back, and the report never read it back. On layout A its five
tightest endpoints read 0.15 to 0.24 ns better than the sign-off:

=========================================  ================  ========
Endpoint (``u_exponential``), layout A     per-stage report  sign-off
=========================================  ================  ========
``increment[92]``                          +0.098            -0.139
``series_b[17]``                           +0.164            -0.023
``jacobian[92]``                           +0.174            -0.053
``series_b[2]``                            +0.185            +0.033
``series_b[1]``                            +0.203            +0.052
=========================================  ================  ========

The S3 figures in the README (tightest stage +1.521 ns) were of that kind and
are withdrawn. The report now times the sign-off's slow-corner SPEF in
OpenROAD, so its five tightest endpoints equal the sign-off's to the last
digit (table at the end of ``runs/08_worst_paths.txt``). Layout A was not
signed off; it failed setup by 0.139 ns.

Sizing and the power grid
-------------------------

The specification (section Sizing) now takes the synthesized design as the
planned size, 56,193 cells without buffers and ties, with the cause of each
unit's difference from the 32,000 of the plan. Section Power grid derives the
grid from the measured power at each corner instead of the 40 mW estimate.
Nothing in the design changed for either.

Power by unit and clock gating
------------------------------

``make power-report`` sums the sign-off's per-instance power on the workload
by unit, and its sum must equal the sign-off's figure. S4, typical corner:

======================================  ======  ==========  ===========  =========  =====
Unit                                    Cells   Internal    Switching    Total      Share
======================================  ======  ==========  ===========  =========  =====
exponential                             18,626  0.685 mW    0.206 mW     0.894 mW   1.5%
delta state                             6,906   1.324 mW    0.228 mW     1.553 mW   2.6%
MAC lane 0                              5,579   5.158 mW    1.038 mW     6.197 mW   10.4%
MAC lane 1                              5,561   5.139 mW    1.068 mW     6.208 mW   10.5%
MAC lane 2                              5,536   5.113 mW    1.012 mW     6.126 mW   10.3%
sequencer and covariance hub            4,795   3.603 mW    0.745 mW     4.348 mW   7.3%
ingress                                 1,744   1.964 mW    0.001 mW     1.965 mW   3.3%
register port and file                  2,345   0.397 mW    0.000 mW     0.398 mW   0.7%
window control                          1,617   1.430 mW    0.012 mW     1.442 mW   2.4%
factor writer and stream master         2,227   2.583 mW    0.002 mW     2.586 mW   4.4%
feature pipe                            290     2.293 mW    0.461 mW     2.755 mW   4.6%
clock tree                              1,500   6.491 mW    6.861 mW     13.353 mW  22.5%
SRAMs                                   6       6.536 mW    0.009 mW     6.546 mW   11.0%
other (repair and port buffers mostly)  -       0.629 mW    4.324 mW     4.954 mW   8.4%
sum, equal to the sign-off's figure     -       43.344 mW   15.967 mW    59.327 mW  100%
======================================  ======  ==========  ===========  =========  =====

Leakage is 0.015 mW in all. The same activity gives 48.6 mW at the slow
corner and 72.5 mW at the fast corner. The full tables, with the repair
buffers traced to the units whose signals they carry (the feature bus takes
2.3 mW of them), are in ``runs/08_power.txt``.

Clock gating (``build/flow/reports/clock_gating.txt``): of the 8,483 flops
of ``clk``, 6,493 (76.5%) sit behind one of ten gates, and all 79 of
``reg_clk`` run free. The enable duty over the workload:

============================================  =========  ===========
Gate                                          Registers  Enable duty
============================================  =========  ===========
``u_exponential.u_clock_gate``                1,848      4.74%
``u_delta_state.u_clock_gate``                1,035      16.45%
each lane's ``u_clock_gate``                  817        98.95%
``u_factor_writer.u_writer_gate``             100        0.49%
``u_register_file`` control, pending, shadow  51, 336,   0.01 to
                                              336        0.02%
``u_window_control.u_working_gate``           336        0.003%
============================================  =========  ===========

The exponential's gate is open 4.7% of the cycles, close to its 17 cycles of
397, and the exponential draws only 0.9 mW. The lanes' gates are open 98.9% of
the cycles, because the lanes work in most cycles of a sample, so the three
lanes draw 18.5 mW. The clock tree draws 13.4 mW, the SRAMs 6.5 mW, and 1,990
free-running flops of ``clk`` (sequencer 461, ingress 388, stream 319,
feature pipe 258, window control 250) make up most of the rest of the
sequential power. These figures are the basis for a later power recovery; no
RTL was changed for them.

The layout tool's own power report gives about 11 mW less on the same
activity, all of it flip-flop internal power. The scan flop's Liberty holds
state-dependent tables for its clock pin and a default table besides, and the
two tools weigh them differently. We did not settle which reading is right,
and the sign-off's higher figure is the one used for the grid.

Layout picture
--------------

``doc/layout.png`` is drawn by ``scripts/layout_picture.py`` from the routed
DEF: the standard cells coloured by unit, the macros labelled, the pins at the
edges, and no grid or wires. It shows the exponential spread over the south
and east between the sample RAMs, the three lanes west of the covariance
pair with the sequencer's select registers in the channel, the delta state
and the sequencer north of the pair, the register file to the east, and the
factor writer, the stream master and the feature stages along the north edge.
The old picture showed only the macros, the pins and the grid.

Clone check on P2
-----------------

P2 failed the project's clone check: ``u_sequencer.diagonal_write_now``
drove 44 loads. At the clone stage its loads sat behind a hold delay cell,
which the stage did not count as a repeater, and repair later turned the delay
cell into a buffer, which the check does count. Both now count through delay
cells (63e417f); S4 clones the register into three drivers, and the check
passes with 36 registers cloned into 163 copies. The worst setup slack fell
from +0.528 ns (P2) to +0.117 ns (S4) with the changed placement.

Figures
-------

=============================  ==================  ==================
Figure                         S3                  S4
=============================  ==================  ==================
setup slack, func, slow        +0.509 ns           +0.117 ns
setup slack, shift, slow       +1.548 ns           +1.770 ns
hold slack, fast / typ / slow  +0.062 / +0.122 /   +0.072 / +0.147 /
                               +0.219 ns           +0.251 ns
exceptions, excepted           8, 4,884            9, 1,854
endpoints
clock skew / latency           0.259 / 1.566 ns    0.217 / 1.591 ns
IR drop                        0.62% (7.5 mV)      0.84% (10.1 mV)
power, workload, typical       59.4 mW             59.3 mW
logic cells / placed cells     56,438 / 70,101     56,193 / 69,327
cell area                      1,136,390 um2       1,117,386 um2
routed utilization (own)       56.9%               56.2%
cloned registers / copies      36 / 184            36 / 163
rtl check                      PASS with           FAIL without
                               ``[[retimed]]``     ``[[retimed]]``
                                                   (P2: PASS)
=============================  ==================  ==================

Not run or open
---------------

* The stricter antenna deck of the closing notes ran once, on S3's GDS, and
  not on S4's.
* 378 of 27,540 compare points of the ``rtl`` check rest on random cycles.
* The cause of the 11 mW between the two power engines is not settled.
* On the S4 layout the sign-off's ``rtl`` check fails (``09_release.rst``).
  It passed on P2, whose netlist differs by one cloned register. The row in
  ``signoff/pending`` gives the reason, and the project's equivalence job
  stands in.
