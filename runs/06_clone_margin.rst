Clone margin and zero overflow
==============================

State: the flow files of commit d7c2454, build ``build/pd2``. The full sign-off run (S1) was made on the
layout before these two settings changed, so this layout has the project's reports but no sign-off run.

The clone check on the S1 layout found one copy over the limit::

    FAIL u_preintegrator.u_mac_array.g_lane[0].u_lane.tag_accumulate[2]$_DFF_PP0__copy4      25 loads
    2908 registers in the lanes and the sequencer, 1 over 24 loads

Cloning had filled each group to 23 loads plus the scan load, and later setup repair copied a gate behind
that copy. The groups now stop at 19 functional loads (``clone_group_loads``), which leaves room for such
copies. The same run took the global-route cuts to 0.2, 0.15, 0.05 and 0.05 (``02_global_route_overflow.rst``).

============================  ===============  ===============
Figure                        S1 layout        this layout
============================  ===============  ===============
registers cloned              36               36
copies                        159              184
worst loads after cloning     25               24
global-route edges over       1                0
router violations             0                0
antenna violations            0                0
cell area                     1,122,259 um2    1,136,390 um2
utilization                   0.564            0.569
tightest stage, exponential   not run          +1.521 ns
tightest stage, lanes 0 to 2  not run          +2.008, +1.942, +1.978 ns
SRAM clock lead (extracted)   not run          0.606 to 0.639 ns
============================  ===============  ===============

The stage slacks and the lead come from the flow's own extraction (``rcx_patterns.rules``), which reads the
tree about 0.6 ns shorter than placement estimates. Sign-off's timing, DRC and LVS were not run on this
layout, and neither was ``make equiv-final``.
