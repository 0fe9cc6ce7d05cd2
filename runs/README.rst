Runs
====

One row per run of the flow. Slack is at the slow corner (slow_1p08V_125C)
with 5% OCV and 0.22 ns of setup uncertainty, in ns; hold is at the fast corner.
Area is the standard-cell area in um2. A record of each run that decided
something is beside this file.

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
