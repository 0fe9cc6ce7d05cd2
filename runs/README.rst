Runs
====

One row per run of the flow. Slack is at the slow corner (slow_1p08V_125C)
with 5% OCV and 0.22 ns of setup uncertainty, in ns; hold is at the fast corner.
Area is the standard-cell area in um2. A record of each run that decided
something is beside this file. ``signoff.csv`` holds the main figures of the
release layout, written by the sign-off command's ``--record`` in a run of
its own on that layout (a release run can't record), and later runs are
compared with it.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
   * - P1 (`p1_placement.rst`)
     - 8c97abe
     - placement and repair
     - +0.39
     - 0
     - -0.50 (ideal clocks)
     - not run
     - not run
     - 1,029,013
   * - R1 (`01_sram_clock_reach.rst`)
     - 8c97abe, work tree
     - clock tree
     - see record
     -
     -
     -
     -
     -
   * - R2 (`02_global_route_overflow.rst`)
     - 8c97abe, work tree
     - global route
     - see record
     -
     -
     - over capacity at the covariance RAMs, then 0
     -
     -
   * - R3 (`03_first_route.rst`)
     - 8c97abe, work tree
     - routed, timing sign-off only
     - +0.383
     - 0
     - +0.038
     - 0
     - 0
     -
   * - R4 (`04_core_metal5.rst`)
     - 8c97abe, work tree
     - power grid
     -
     -
     -
     -
     -
     -
   * - S1 (`05_full_signoff.rst`)
     - d7c2454
     - full sign-off
     - +0.539
     - 0
     - +0.074
     - 0
     - 0
     - 1,122,259
   * - R5 (`06_clone_margin.rst`)
     - d7c2454, build ``build/pd2``
     - routed, reports only
     - not run
     -
     -
     - 0
     - 0
     - 1,136,390
   * - S2 (`07_clean_signoff.rst`)
     - 2820714, clean checkout
     - GDS, full sign-off
     - +0.509
     - 0
     - +0.062
     - 0
     - 0
     - 1,136,390
   * - S3 (`07_clean_signoff.rst`)
     - fc2a588, clean checkout
     - GDS, full sign-off
     - +0.509
     - 0
     - +0.062
     - 0
     - 0
     - 1,136,390
   * - A (`08_closure.rst`)
     - 9350e13, work tree
     - GDS, rtl and timing checks
     - -0.139
     -
     - not run
     - 0
     - not run
     -
   * - W (`08_closure.rst`)
     - 9350e13 with element naming, work tree
     - GDS, rtl check only
     - not run
     -
     -
     - 0
     - not run
     -
   * - P2 (`08_closure.rst`)
     - 99d047a, work tree
     - GDS, sign-off without drc, lvs, gatesim, faults
     - +0.528
     - 0
     - +0.077
     - 0
     - not run
     - 1,121,300
   * - S4 (`08_closure.rst`, `09_release.rst`)
     - aa68b84, clean checkout, release bars
     - GDS, full sign-off
     - +0.117
     - 0
     - +0.072
     - 0
     - 0
     - 1,117,390
   * - T1 to T4 (`10_rtl_pairing.rst`)
     - aa68b84, S4's layout and its stages 8 to 10
     - rtl check only
     - not run
     -
     -
     -
     -
     -
   * - K, N (`10_rtl_pairing.rst`)
     - 3b9d411 with setup repair kept from rebuilding logic, work tree
     - GDS, rtl and slack checks
     - +0.486, +0.122
     -
     - +0.066, +0.061
     - 0
     - not run
     -
   * - V (`10_rtl_pairing.rst`)
     - 31215fd, work tree
     - GDS, rtl and slack checks
     - +0.423
     -
     - +0.063
     - 0
     - not run
     -
   * - S5 (`11_release.rst`)
     - 437a7df, clean checkout, release bars
     - GDS, full sign-off
     - +0.423
     - 0
     - +0.063
     - 0
     - 0
     - 1,116,154
   * - D1 (`11_release.rst`)
     - 437a7df, S5's GDS
     - drc with the kit's extra rules
     -
     -
     -
     -
     - 0
     -
   * - V1 to V4 (`12_release.rst`)
     - aaefc07 units in clones of 249323a
     - GDS, power only
     - see record
     -
     -
     -
     -
     -
   * - G1 (`12_release.rst`)
     - aaefc07, work tree
     - GDS, power, slack, clocks and electrical
     - +0.357
     - 0
     - +0.039
     -
     -
     -
   * - G2 (`12_release.rst`)
     - 499046f, work tree
     - GDS, sign-off without coverage, mutants, rtl, drc and faults; record written
     - +0.157
     - 0
     - +0.069
     - 0
     - 0
     - 1,131,242
   * - S6 (`12_release.rst`)
     - d9d5399, clean checkout, release bars
     - stopped during the sign-off: CI failed the floorplan check on the same commit
     -
     -
     -
     -
     -
     -
   * - G3 (`12_release.rst`)
     - 13fe194, work tree
     - GDS, sign-off without coverage, mutants, rtl, drc and faults; record written
     - +0.081
     - 0
     - +0.081
     - 0
     - 0
     - 1,117,961
   * - S7 (`12_release.rst`)
     - d2f7502, clean checkout, release bars
     - full sign-off, stopped after rtl failed (pairing of the lanes' tag stages)
     - +0.081
     - 0
     - +0.081
     - 0
     - 0
     - 1,117,961
   * - D2 (`12_release.rst`)
     - 13fe194, G3's GDS (geometry of S7 and S8)
     - drc with the kit's extra rules
     -
     -
     -
     -
     - 0
     -
   * - S8 (`12_release.rst`)
     - f0b8f3c, clean checkout, release bars
     - full sign-off: 30 passed, faults failed (a fault patch no longer applied)
     - +0.081
     - 0
     - +0.081
     - 0
     - 0
     - 1,117,961
   * - S9 (`12_release.rst`)
     - cd4124c, clean checkout, release bars
     - GDS, full sign-off
     - +0.081
     - 0
     - +0.081
     - 0
     - 0
     - 1,117,961
   * - I1 (`13_release.rst`)
     - 859b17d work tree
     - GDS, 12 sign-off groups
     - +0.493
     - -
     - +0.039 (capture, fast)
     - 0
     - -
     - -
   * - I2 (`13_release.rst`)
     - acdd450 work tree
     - GDS, 24 passed, slack failed (capture hold)
     - +0.380
     - -
     - -0.048 (capture, slow)
     - 0
     - -
     - -
   * - Q1 (`13_release.rst`)
     - I2's layout, no [[retimed]]
     - rtl check only, passed
     - 
     - 
     - 
     - 
     - 
     - 
   * - G4 (`13_release.rst`)
     - fbf4743 work tree
     - record run stopped: capture hold at fast
     - -
     - -
     - -0.017 (capture, fast)
     - 0
     - -
     - -
   * - Q2 (`13_release.rst`)
     - G4's layout, no [[retimed]]
     - rtl check only, passed
     - 
     - 
     - 
     - 
     - 
     - 
   * - G5 (`13_release.rst`)
     - f5fbf26 work tree, --record
     - GDS, 25 passed
     - +0.528
     - 0
     - +0.067
     - 0
     - 0
     - 1,221,971
   * - S10 (`13_release.rst`)
     - 995d7cc, clean checkout, release bars
     - 29 checks passed, stopped before faults and record ended
     - +0.528
     - 0
     - +0.067
     - 0
     - 0
     - 1,221,971
   * - D3 (`13_release.rst`)
     - f5fbf26 work tree, G5's GDS (geometry of S11)
     - drc with the kit's extra rules
     -
     -
     -
     -
     - 0
     -
   * - S11 (`13_release.rst`)
     - 995d7cc, clean checkout, release bars
     - GDS, full sign-off: SIGNOFF PASS, own checks passed
     - +0.528
     - 0
     - +0.067
     - 0
     - 0
     - 1,221,971
   * - obs_t1 (`14_release.rst`)
     - 80a4afc, work tree, trial
     - GDS, partial sign-off: slack 51 of 51; antenna and frozen failed
     - +0.480
     - 0
     - +0.079
     - 0
     - not run
     - 1,231,700
   * - obs_t2 (`14_release.rst`)
     - 514c2c0, work tree, trial
     - GDS, sign-off without the bench: 22 passed, rtl failed
     - +0.480
     - 0
     - +0.079
     - 0
     - 0
     - 1,231,700
   * - G6 (`14_release.rst`)
     - 6cdd0c3, clean clone, record run
     - GDS, full sign-off of both configurations with ``--record``: rtl failed on both, equiv undecided on the ECO
     - +0.479
     - 0
     - +0.079
     - 0
     - 0
     - 1,231,798
   * - S12 (`14_release.rst`)
     - 4234b5b, clean checkout, release bars
     - GDS, full sign-off of both configurations: SIGNOFF PASS, 31 passed each; own checks passed
     - +0.479
     - 0
     - +0.079
     - 0
     - 0
     - 1,231,798
   * - F1 (`15_release.rst`)
     - 8608c19, work tree, trial
     - 1.4 GDS, sign-off of both grades stopped (137 MHz killed out of memory); frozen, slack, bench, coverage, lvs passed; own checks on its files
     - +0.135 (150 MHz), +0.768 (137 MHz)
     - 0
     - +0.079
     - 0
     - 0
     - 1,231,838
   * - R2 (`15_release.rst`)
     - fb77417, clean clone, record run
     - 1.4 GDS, full sign-off of both grades with ``--record``: 30 and 29 passed, rtl failed on both; extra DRC rules passed
     - +0.135 (150 MHz), +0.768 (137 MHz)
     - 0
     - +0.079
     - 0
     - 0
     - 1,231,838
   * - S13 (`15_release.rst`)
     - c039ab9, clean checkout, release bars
     - 1.4 GDS, full sign-off of both grades: SIGNOFF PASS, 31 and 32 passed; own checks passed
     - +0.135 (150 MHz), +0.768 (137 MHz)
     - 0
     - +0.079
     - 0
     - 0
     - 1,231,838
   * - L1, L2 (`16_release.rst`)
     - f8c9423 with the ECO scripts, work tree, trials
     - 1.5 GDS, partial sign-offs: parasitics failed on nets named like their cells (L1), equiv failed on ``live_cut`` (L2); frozen, slack, electrical passed
     - +0.135 (150 MHz)
     - 0
     - +0.079
     - 0
     - not run
     - 1,231,985
   * - L3 (`16_release.rst`)
     - 4664c09 to f8f3deb, work tree, trial
     - 1.5 GDS, partial sign-offs: equiv, rtl, bench, coverage, mutants, faults, parasitics, power and ir passed; own checks passed
     - +0.135 (150 MHz)
     - 0
     - +0.079
     - 0
     - not run
     - 1,231,985
   * - S14 (`16_release.rst`)
     - 325f9bd, clean checkout, release bars
     - 1.5 GDS, full sign-off of both grades: SIGNOFF PASS, 31 and 32 passed; own checks passed
     - +0.135 (150 MHz), +0.768 (137 MHz)
     - 0
     - +0.079
     - 0
     - 0
     - 1,231,985
   * - R3 (`16_release.rst`)
     - 325f9bd, S14's clone and build, record run
     - 1.5 GDS, sign-off of both grades with ``--record`` beside S14's own checks: 150 MHz SIGNOFF PASS (31 passed, extra DRC rules passed), 137 MHz 29 passed, rtl failed; figures written to ``signoff.csv``
     - +0.135 (150 MHz), +0.768 (137 MHz)
     - 0
     - +0.079
     - 0
     - 0
     - 1,231,985
