SRAM clock taps out of reach
============================

State: work tree on commit 8c97abe with the clone and clock tree stages added, build ``build/pd``.

The first clock tree stage took the SRAM clock pins off the tree, built it, and hung each SRAM on a tree net
within 300 um of its clock pin. The stage check on the lead failed::

    Error: cts.tcl, 126 4 SRAM clock pins lie outside the lead of 0.5 to 1.0 ns
    u_factor_writer.u_factor_ram_0.u_sram              lead 0.195 ns
    u_ingress.u_sample_ram_accel.u_sram                lead -0.034 ns
    u_preintegrator.u_cov_ram_0.u_sram                 lead 0.915 ns

The covariance RAMs sit beside the trunk, where early tree nets are close. The corner RAMs see only leaf
nets within 300 um, which arrive at the register mean. We let the tap reach 1,400 um, put the tap buffer
(``sg13g2_buf_8``) halfway between the tree net and the pin, and correct each choice by the miss of the last
pass, before and after repair. A third fix followed in the next try: the arrival of every tree net is read
again in each pass, since repair moves the tree.

==========================  ==============  ==============
SRAM                        lead before     lead after
==========================  ==============  ==============
``u_factor_ram_0``          0.195 ns        0.770 ns
``u_factor_ram_1``          0.198 ns        0.707 ns
``u_sample_ram_accel``      -0.034 ns       0.865 ns
``u_sample_ram_gyro``       0.096 ns        0.749 ns
``u_cov_ram_0``             0.915 ns        0.751 ns
``u_cov_ram_1``             0.915 ns        0.780 ns
==========================  ==============  ==============

The leads are read at the slow corner on placement estimates. The routed clock report gives 0.61 to 0.64 ns
with the flow's extraction, so the window still holds, closer to its lower edge.
