S1: first full sign-off run
===========================

State: the RTL and flow of commit d7c2454 except two settings that d7c2454
changed after this layout was built (the clone group size and the global-route
capacity cuts, run ``06_clone_margin.rst``), built in ``build/pd`` with the
outline computed from the synthesized area (the 2,123.52 x 1,326.78 um that
d7c2454 then froze). ``signoff run signoff/kampen_ipu.toml -D flow=build/pd``
ran every check in both modes at the three corners.

Result
------

The verdict is SIGNOFF FAIL on two checks; all others pass::

    FAIL  rtl       2154 of 8399 registers' next states differ from the RTL:
                    u_factor_writer.busy, u_factor_writer.header_end_sample[0], ...
                    73 of 1308 macro inputs differ from the RTL: u_cov_ram_0.u_sram/A_DIN[0], ...
                    note: 486 registers of the RTL have no partner:
                    u_sequencer.tag_pipe[9], g_lane[1].u_lane.tag_stage_2[1], u_sequencer.hold_pipe[5], ...
    ERROR record    runs/signoff.csv has no row for kampen_ipu

==========================  ===============================
Figure                      Value
==========================  ===============================
setup slack, func, slow     +0.539 ns
setup slack, shift, slow    +1.429 ns
hold slack, fast            +0.074 ns
clock skew / latency        0.168 ns / 1.61 ns
IR drop                     0.65% (7.8 mV)
power, workload, typical    57.8 mW
router violations, DRC      0, 0
LVS, antennas               clean
logic cells                 56,438
utilization, routed         56.4%
wire length                 4,410,225 um
==========================  ===============================

Cause and next step
-------------------

The ``rtl`` check pairs registers of the final netlist with the RTL by name.
Synthesis merged 486 registers that hold equal values from reset on (the
sequencer's tag and hold pipes and the lanes' tag stages), so their loads read
a partner of another name, and every register downstream reads as different.
The netlist is not wrong: the equivalence job proves the RTL equal to the synthesized
netlist from both resets, and the sign-off ``equiv`` check proves the final
netlist equal to the synthesized one. The next run lists the modules whose
registers were merged under ``[[retimed]]``, so that what they feed rests on
the random runs, as the sign-off command expects for such netlists. The check
took 86 minutes to fail, which is most of the run's time.

Run S2 (``07_clean_signoff.rst``) showed the cause to be narrower than
written above. Synthesis kept the registers named there (the netlist holds
the sequencer's pipes and all three lanes' tag stages), but the check pairs
registers by name, and it found no partner for bits of unpacked
arrays, which the two sides name differently, nor for the lanes' tag stages,
which hold equal values. The ``[[retimed]]`` entry stands for that.

The ``record`` check needs ``runs/signoff.csv``, which a whole run with
``--record`` writes. This run was made without it.

Project reports
---------------

``make signoff`` stopped at the failed verdict before the project's own
reports, so they were run with ``make reports`` on a rebuild of d7c2454 with
the outline frozen (70,101 cells against 70,086 in S1). That layout carries the
two changed settings, so it is the layout of run 06, not S1's. All four pass::

    exponential  tightest    logic    1.521   (widest stage 2.291, read 1.731)
    lane_0       tightest    logic    2.008   (widest stage 2.542)
    lane_1       tightest    logic    1.942   (widest stage 2.234)
    lane_2       tightest    logic    1.978   (widest stage 2.243)
    STAGE SLACK PASS
    2933 registers in the lanes and the sequencer, 0 over 24 loads
    CLONE CHECK PASS
    clk  slow  registers 8504  skew 0.177 ns; SRAM clock pins 0.606 to 0.639 ns early
    CLOCK REPORT PASS
    utilization 0.569
    UTILIZATION PASS

These slacks come from the project's own routed timing script, which estimates
parasitics, not from the sign-off extraction.
