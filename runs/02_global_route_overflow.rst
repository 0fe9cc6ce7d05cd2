Global route overflow at the covariance RAMs
=============================================

State: work tree on commit 8c97abe, build ``build/pd``, after the clock tree stage passed.

With the capacity cuts of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above, global routing ended with edges over
their adjusted capacity::

    [INFO GRT-9010] 8 gcell edges exceed the adjusted capacity by 8 tracks; all have free tracks.
    comment: capacity:17 usage:19 congestion:2
    bbox = (756.0000, 849.6000) - (763.2000, 856.8000)

The congestion report puts every edge at the outer corners of ``u_cov_ram_1`` and ``u_cov_ram_0``, where
the lane wiring turns round the SRAMs into the channel, and two near the sequencer guide. Physical tracks
were free, so the cuts were the cause. We judged the cuts at global route alone (3 s a try):

=====================================  ================
Metal2, Metal3, Metal4, Metal5 cuts    edges over
=====================================  ================
0.65, 0.5, 0.15, 0.15                  8
0.6, 0.4, 0.15, 0.15                   7
0.5, 0.35, 0.1, 0.1                    4
0.4, 0.3, 0.1, 0.1                     3
0.3, 0.2, 0.05, 0.05                   0 (1 after repair)
0.2, 0.15, 0.05, 0.05                  0, and 0 after repair
=====================================  ================

The full sign-off run (``05_full_signoff.rst``) used 0.3, 0.2, 0.05, 0.05 and went into detailed routing
with one edge over by one track after the repair's incremental route. That breaks our rule of zero overflow
before detailed routing, although the route came out clean. The next layout (``06_clone_margin.rst``) uses
0.2, 0.15, 0.05, 0.05 and has no edge over after repair. Detailed routing still took under half a minute
with no violation left.
