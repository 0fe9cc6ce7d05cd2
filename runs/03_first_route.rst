First routed layout: port buffers missing
=========================================

State: work tree on commit 8c97abe, build ``build/pd``, first run to ``12_final`` (Metal5 carried only the
SRAM grids).

Detailed routing finished clean in 18 s on 8 threads (29,336 violations after the first pass, none after the
second), with 4,373,233 um of wire and 230 antenna jumpers. ``signoff run --only slack,electrical`` gave::

    FAIL  electrical   18 of 19 items passed, 250 s
            fail port_buffers: 319 ports meet logic with no buffer or pad between: feat_out_data[0], ...
    PASS  slack        39 of 39 items passed, 251 s
    figures: period_ns=7.3 setup_slack_ns=0.38253 hold_slack_ns=0.038448

The placement stage never buffered the ports, so the feature bus, stream and register port pins met their
flops directly. ``buffer_ports`` now runs at the start of the placement stage.

=====================  ==============  ==================================
Figure                 first route     full sign-off run (with buffers)
=====================  ==============  ==================================
setup slack            +0.383 ns       see ``05_full_signoff.rst``
hold slack             +0.038 ns       see ``05_full_signoff.rst``
ports without buffer   319             0
=====================  ==============  ==================================
