Kampen-IPU integration notes
============================

Kampen-IPU is delivered as one flat hard block, ``kampen_ipu``, on IHP SG13G2.
It is 2,123.52 x 1,326.78 um, runs its core clock ``clk`` at 137 MHz, or at
150 MHz in the fast grade of release 1.4, and its register port clock
``reg_clk`` at 50 MHz, and is fed through the TopMetal1 straps. The chip owns TopMetal2 over the block. What the block does at its
ports is specified in the interface specification.

Instancing and views
--------------------

The block is instanced by its Verilog module ``kampen_ipu``, with the ports
of the interface specification (section Ports). The LEF macro is ``CLASS BLOCK``
with its origin at the lower left corner. It must be placed unrotated and
unmirrored (R0), because the pin plan puts the camera front end to the west,
the vision engine to the east, the IMU and the register port to the south and
the solver to the north.

``make handoff`` collects the views into one folder (``build/flow/handoff``)
and writes ``MANIFEST.tsv`` beside them, with the size, SHA-256 and content of
every file, the commit that made them and the run's name
(``make handoff RUN=NAME``).
``make check-views`` reads the folder back and checks it (see Checks of the
views below).

Release 1.5's views come from the final database of its ECO, release 1.4's
routed database with the window control's new register, seven gates and a
clock leaf buffer added (specification, section LIVE_ENABLE cut (release
1.5)). One database serves both speed grades (section Speed grades).
``make live-checks`` builds the views by the same rules into
``build/eco/live/flow/handoff``, and the manifest names the ECO, both grades
and their sign-off configurations. The pins, outline and the placement of
every earlier cell are release 1.2's to 1.4's, so the LEF and the pin plan
below are unchanged. Releases 1.3 and 1.4 took their views from their own
ECOs' databases in the same way (``build/eco/observe/flow/handoff``,
``build/eco/fast/flow/handoff``).

================================  ==================================================
File                              Use
================================  ==================================================
``kampen_ipu.gds``                chip GDS merge, DRC and LVS
``kampen_ipu.lef``                chip floorplan, placement and routing (abstract)
``kampen_ipu_slow.lib``           chip synthesis and setup timing, slow_1p08V_125C
``kampen_ipu_typ.lib``            timing at typ_1p20V_25C
``kampen_ipu_fast.lib``           hold timing, fast_1p32V_m40C
``kampen_ipu.v``                  flat timing with the SPEF, gate-level simulation
``kampen_ipu_power.v``            the same netlist with supply connections, for LVS
``kampen_ipu_CORNER.spef``        parasitics of the routed block, one file a corner,
                                  with that corner's RC
``kampen_ipu_func_137.sdc``       the block's constraints in the functional mode,
                                  137 MHz grade
``kampen_ipu_shift_137.sdc``      the block's constraints in scan shift, 137 MHz
                                  grade
``kampen_ipu_capture_137.sdc``    the block's constraints in scan capture, 137 MHz
                                  grade
``kampen_ipu_func_150.sdc``       the functional mode of the 150 MHz grade
``kampen_ipu_shift_150.sdc``      scan shift of the 150 MHz grade
``kampen_ipu_capture_150.sdc``    scan capture of the 150 MHz grade
``stage_slack.txt``               routed per-stage slack of the exponential pipeline
                                  and every MAC lane, slow corner
``clone_check.txt``               the registers cloned from placed timing, each with
                                  its copies and the loads of each
``scan_chains.txt``               the nine scan chains of the final netlist
================================  ==================================================

Each Liberty view is written in a session of its own corner, from the
functional constraints without their ``set_driving_cell`` lines, so its arcs
hold the block alone and the chip's own drivers are timed by the chip. The
views carry the clock tree's insertion delay (``min_clock_tree_path`` and
``max_clock_tree_path`` on ``clk`` and ``reg_clk``).

The six SDC files are written back by the layout tool from a session that
reads the mode's own constraints on the routed block after its parasitics.
We write them rather than copy the project's constraint files, because those
files source the sign-off tool's SDC procedures and resolve the port budgets
against this layout's clock tree when they are read. The written files hold
the result (every ``-reference_pin`` named), so they can be read without those
procedures or the tree. The reasons for the exceptions that they contain are in the
specification (section Timing budgets) and in the project's constraint files.

Each corner's SPEF holds the RC that the sign-off times at that corner:
the nominal extraction with its capacitance scaled by 1.12 at the slow corner
and by 0.88 at the fast one, and the resistance kept. These are the mean
ratios of the kit's maximum and minimum extraction rules to its nominal ones.
Each corner's Liberty view is written from its own SPEF. The SPEF of the
nominal corner equals the sign-off's own parasitics of the same layout.

Supply
------

The block has one supply, ``VDD`` and ``VSS``, at 1.08 V, 1.20 V and 1.32 V at
the three corners. The SRAMs' ``VDD!``, ``VDDARRAY!`` and ``VSS!`` are tied to
it inside the block. The supply pins are the TopMetal1 straps, which run the
full height of the block and are fed from the chip's TopMetal2.

==========  =========  ==========  =========  ================================
Net         Straps     Width       Pitch      Strap centres
==========  =========  ==========  =========  ================================
``VDD``     21         2.2 um      100.8 um   x = 85.68 + 100.8 k um, k = 0-20
``VSS``     21         2.2 um      100.8 um   x = 35.28 + 100.8 k um, k = 0-20
==========  =========  ==========  =========  ================================

The static drop analysis of the sign-off fed every strap at both of its ends,
at y = 5.0 um and y = 1,321.78 um, and nowhere else. These are the fewest feed
points that a chip grid on TopMetal2 can give, so the chip must connect every
strap at least at both ends. More connections along a strap only lower the
drop. The block's drop limit is 3% per rail. The chip's own grid drop adds to
the block's, so the chip's budget for its grid must leave room for it.

Power on the workload (the testbench's sustained 256-sample reintegration), at
the signed-off period, with the same activity at every corner (release 1.1,
run S9):

==============  ==========  =========  ============================
Corner          Supply      Power      Drop, worst
==============  ==========  =========  ============================
slow            1.08 V      34.3 mW
typical         1.20 V      41.5 mW    6.2 mV on VDD, 5.8 mV on VSS
fast            1.32 V      50.8 mW
==============  ==========  =========  ============================

Release 1.0 drew 48.5, 59.1 and 72.2 mW at these corners (run S5). Most
registers sit behind clock gates in release 1.1, so the block's current
follows its activity more than before: while no window runs, the lanes, the
stream and the read registers are stopped.

The sign-off analyzed the drop at the typical corner. The specification
(section Power grid) derives the grid from these figures.

Release 1.5 draws, on the same workload with the testbench clocked at each
grade's period (release run S14; release 1.4's figures in S13 were the same
to 0.1 mW):

=======  ===========  ===========  ===========  ============================
Grade    Slow         Typical      Fast         Drop, worst, typical
=======  ===========  ===========  ===========  ============================
137 MHz  34.9 mW      42.1 mW      51.6 mW      5.0 mV on VDD, 5.6 mV on VSS
150 MHz  38.2 mW      46.1 mW      56.5 mW      5.4 mV on VDD, 6.2 mV on VSS
=======  ===========  ===========  ===========  ============================

Pins
----

Signal pins sit on the die edge on Metal3 (west and east) and Metal2 (south
and north). The LEF gives every position.

======  =======================================================  ==============================
Edge    Ports                                                    Placement
======  =======================================================  ==============================
west    ``feat_in_data[127:0]``, ``feat_in_valid``               Metal3, 1.26 um pitch
east    ``feat_out_data[127:0]``, ``feat_out_valid``             Metal3, 1.26 um pitch
south   ``clk``, ``rst_n``, ``reg_clk``, ``reg_rst_n``, the IMU  Metal2, between the corner
        port, the register port, ``scan_en``, ``scan_mode``,     SRAMs (x = 626.6 to
        ``scan_in[8:0]``                                         1,497.0 um)
north   the AXI4-Stream port, ``scan_out[8:0]``                  Metal2, between the corner
                                                                 SRAMs (x = 626.6 to
                                                                 1,497.0 um)
======  =======================================================  ==============================

The feature bus keeps the neighbours' bit order. Bit k of ``feat_in_data``
and bit k of ``feat_out_data`` are placed at the same height, the bits ascend
from south to north, and the valid sits one pitch above bit 127. The bus is
centred in the band between the covariance SRAMs and the factor SRAMs, so the
chip can route it straight across the block's neighbours. The buses on the
south and north edges are placed by the pin placer and are not in bit order.

Clocks, modes and port budgets
------------------------------

``reg_clk`` is asynchronous to ``clk``. The block synchronizes every crossing
between them itself, and every port belongs to one of the two clocks, so the
chip needs no timing relation between them.

=======  =============================  ==============================  ================
Mode     ``clk``                        ``reg_clk``                     SDC
=======  =============================  ==============================  ================
func     7.30 ns, ``scan_en`` and       20.0 ns                         ``kampen_ipu_func_137.sdc``
         ``scan_mode`` held at 0
shift    40 ns (25 MHz), ``scan_en``    40 ns                           ``kampen_ipu_shift_137.sdc``
         and ``scan_mode`` held at 1
capture  40 ns (25 MHz), ``scan_mode``  40 ns                           ``kampen_ipu_capture_137.sdc``
         held at 1, ``scan_en`` free
=======  =============================  ==============================  ================

All modes use 0.22 ns of setup and 0.05 ns of hold uncertainty and 5% OCV.
The block was closed against these port budgets in the functional mode:

=============================================  =========  ===========  ============
Ports                                          Clock      Input max    Output max
=============================================  =========  ===========  ============
``imu_valid``, ``imu_data``                    clk        2.9 ns
``imu_ready``                                  clk                     2.9 ns
``m_axis_tready``                              clk        3.65 ns
``m_axis_tdata``, ``m_axis_tvalid``,           clk                     3.65 ns
``m_axis_tlast``
``feat_in_valid``, ``feat_in_data``            clk        3.3 ns
``feat_out_valid``, ``feat_out_data``          clk                     3.3 ns
``reg_req``, ``reg_we``, ``reg_addr``,         reg_clk    8.0 ns
``reg_wdata``
``reg_ack``, ``reg_rdata``                     reg_clk                 8.0 ns
``scan_in[7:0]``, ``scan_out[7:0]``            clk        3.65 ns      3.65 ns
``scan_in[8]``, ``scan_out[8]``                reg_clk    3.65 ns      3.65 ns
=============================================  =========  ===========  ============

Every minimum delay is 0. The budgets count from the mean clock arrival at the
block's registers, not from the ``clk`` pin. A chip whose flops at the other
end are clocked level with the block's registers sees the budgets as stated.
The Liberty views hold the same requirement relative to the clock pin, with
the insertion delay, so chip timing with the views needs no correction. The
resets are asynchronous and are bounded at 7.3 ns to their synchronizers in
the functional mode, with no hold check. In scan shift and capture every port,
``scan_en`` included in capture, has 10 ns in and out of the 40 ns period,
and the resets are held inactive (1) by case analysis, as the tester must
hold them through the test.

Speed grades
~~~~~~~~~~~~

Release 1.4 signs off the same layout at two grades. The chip picks one and
reads that grade's three SDC files, with the same Liberty views, netlist and
SPEF for both.

=======  ========  =============================================  ===============================
Grade    ``clk``   SDC files                                      Sign-off configuration
=======  ========  =============================================  ===============================
137 MHz  7.30 ns   ``kampen_ipu_func_137.sdc``,                   ``signoff/kampen_ipu_137.toml``
                   ``kampen_ipu_shift_137.sdc``,
                   ``kampen_ipu_capture_137.sdc``
150 MHz  6.667 ns  ``kampen_ipu_func_150.sdc``,                   ``signoff/kampen_ipu_150.toml``
                   ``kampen_ipu_shift_150.sdc``,
                   ``kampen_ipu_capture_150.sdc``
=======  ========  =============================================  ===============================

The port budgets above hold at both grades, because they are the
neighbours' delays. At 150 MHz the block's own share is 0.633 ns smaller
(3.55 ns behind the IMU inputs, 2.80 ns behind ``m_axis_tready``, 3.15 ns
behind the feature bus), and the crossing and reset bounds are 6.667 ns.
Shift and capture run at 40 ns in both grades. The workload's power at the typical
corner is 42.14 mW at 137 MHz and 46.12 mW at 150 MHz, with the testbench
clocked at the grade's period, and the static drop 0.47% and 0.51% on the
worst rail (release run S14). The supply grid needs nothing more at either
grade (Supply).

Resets
------

Both resets are asynchronous and active low. Each must be asserted for at
least 100 ns, which is five ``reg_clk`` periods. Either can be asserted
alone or together with the other, in any cycle. ``rst_n`` resets the core and
the register port, and ``reg_rst_n`` resets only the register port's
``reg_clk`` front end. The interface specification (section Resets) gives
the full behaviour, and the ports behave as follows.

======================  ==============================  =================================
Port                    ``rst_n`` asserted              ``reg_rst_n`` asserted
======================  ==============================  =================================
``imu_ready``           low, rises within 4 cycles      unaffected
                        after release
``m_axis_tvalid``       low, a factor in flight ends    unaffected
                        without ``m_axis_tlast``
``feat_out_valid``      low (see below)                 unaffected
``reg_ack``             low, the transfer is aborted    low, the transfer is aborted
``reg_req`` (input)     a request still high when both  the requester must lower it while
                        resets are released is made     the reset is asserted; one high
                        exactly once                    at release is a new request
======================  ==============================  =================================

* The solver's stream receiver must be reset with ``rst_n``, because a core
  reset cuts a factor without ``m_axis_tlast``. The first stream word after
  release belongs to a new factor, and ``STATUS.CORE_RESET`` tells the solver
  that a factor was cut.
* The feature bus drops what is offered while ``rst_n`` is asserted and in
  the first two ``clk`` cycles after its release, while the synchronized
  reset is still active. The feature offered in the third cycle is dropped or
  carried, depending on where the release falls. From the fourth cycle every
  feature is carried.
  ``feat_out_data`` is undefined while ``feat_out_valid`` is low.
* A register write whose request reached the core before a ``reg_rst_n``
  reset is made exactly once, and a later one is not made. A command write can
  therefore be lost, and the solver reads ``STATUS`` to find out.
* The first register request may start in the first ``reg_clk`` cycle after
  release. It is held until the handshake has left reset on both sides.

Scan
----

The block has full scan in nine chains, stitched by location. Chains 0 to 7
are clocked by ``clk`` and chain 8 by ``reg_clk``. No chain mixes clocks.

==========  =========  ==========================  ===========================
Chain       Clock      Input and output            Content
==========  =========  ==========================  ===========================
0 to 7      clk        ``scan_in[k]``,             core logic
                       ``scan_out[k]``
8           reg_clk    ``scan_in[8]``,             register port front end
                       ``scan_out[8]``
==========  =========  ==========================  ===========================

The cloned registers join the chains after stitching, so the lengths are
traced from the final netlist and listed in ``scan_chains.txt`` with the first
and last flop of each chain. In run S9 chains 0 to 7 held 1,040 to 1,158 flops
each and chain 8 held 79, 8,565 flops in all. Release 1.5 adds one flop, the
window control's ``live_cut``, behind ``live_open`` in that register's chain.

* ``scan_en`` selects shift. It drives every scan flop's scan enable and the
  test enable of every clock gate, so the clocks reach every flop during
  shift, through a planned tree, 6 cells deep to all 9,358 pins, with an
  insertion of 1.70 to 2.79 ns at the slow corner and 0.78 to 1.36 ns at the fast one
  (run S11, ``scan_enable_report.txt``).
* ``scan_mode`` bypasses both reset synchronizers, so the tester drives every
  reset directly. It must be high for the whole test. It also holds every
  SRAM on its functional port (``A_BIST_EN`` low).
* Shift and capture are signed off at 25 MHz on both clocks. In capture
  ``scan_en`` is a timed input with 10 ns each way, timed against both clocks,
  so the tester must give ``clk`` and ``reg_clk`` the same edges when it moves
  ``scan_en``.
* The crossings between ``clk`` and ``reg_clk`` have no hold check in capture.
  The pattern generator must pulse ``clk`` and ``reg_clk`` in separate capture
  cycles, or mask every flop that captures from the other domain (the
  handshake's synchronizers, held fields and read hold register).
* Every clock gate drives a flop of its own (``gate_observed``) that toggles
  on each gated pulse while ``scan_mode`` is high, so a gate stuck open or
  closed shows in capture. The pattern generator treats them as ordinary
  scan flops.
* From release 1.3 each SRAM read register observes its macro's functional
  inputs and ``A_BIST_EN``, 109 pins on each macro. With ``scan_mode`` high
  and ``scan_en`` low, a read register whose wrapper's ``read_done`` flop
  holds 1 captures an XOR fold of the nets on those pins, tie nets included,
  and the macro's outputs reach no flop. ``A_BIST_EN`` is 0 there, so a
  pattern that opens the gate finds it stuck at 1. The specification gives
  the model and the fold table of every macro (section Test model of a
  wrapper in scan mode).
* In functional use both scan controls must be held at 0, and the scan
  outputs carry no defined value.

SRAMs
-----

The block holds six ``RM_IHPSG13_1P_256x48_c2_bm_bist`` macros, each behind
the ``sram_256x48`` wrapper with its read register and a memory-test collar.
A built-in memory test checks all six arrays in parallel through their test
ports: March C- with a solid and a checkerboard background, then a step that
checks the bit mask. The chip runs it through the register port, with
``scan_mode`` and ``scan_en`` held at 0. With ``scan_mode`` at 1 the test
reaches no array and ends with a signature other than the healthy one, so
healthy parts are rejected.

#. Write ``CONTROL`` = 0, receive every factor still in the slots, and wait
   until ``MEMTEST_STATUS.IDLE`` reads 1.
#. Read ``MEMTEST_STATUS.STARTS``, then write 0x4D425354 to
   ``MEMTEST_COMMAND``. Read ``STATUS``: if ``TEST_REFUSED`` is set, clear it
   and start again.
#. Poll ``MEMTEST_STATUS`` until ``BUSY`` reads 0. The test takes 5,895
   ``clk`` cycles, 43.0 us at 137 MHz, so a poll at 50 us normally finds it
   done. ``STARTS`` must have advanced by one and ``DONE`` must read 1.
#. ``FAILED`` at 0 and ``MEMTEST_SIGNATURE`` = 0xA44E0E29 pass the memories.
   Otherwise ``MEMTEST_FAIL_LOCATION`` and ``MEMTEST_FAIL_OP`` give the first
   failing macro, address, step and operation.
#. To check the comparators and the reporting, repeat with
   ``MEMTEST_SELF_CHECK`` set to a macro, bit, address and step: that macro
   must fail at that read, with the same signature.

The test overwrites every SRAM and leaves the block as after a core reset
with the configuration kept. The interface specification (section Memory test)
gives the registers, the refusal rules and the resets. The memory test
reaches the arrays only through their test ports. In release 1.2 the
functional SRAM inputs are observed by neither the test nor scan, and a
functional pattern covers them: a fixed window loaded through the IMU port,
reintegrated and its factor compared on the stream with the model's. From
release 1.3 scan observes every net on those inputs and on each macro's
``A_BIST_EN`` (see Scan above).

Checks of the views
-------------------

``make check-views`` reads the hand-off folder back and fails on any miss, or
on a file that is missing or can't be parsed. ``make check-views-bad`` runs
it on a copy with wrong views, and must see it fail. It checks:

* the LEF: the macro's size against the die, every signal pin on its planned
  edge and on Metal1 to Metal5, the feature bus bit order, obstructions on
  Metal1 to Metal5, ``VDD`` and ``VSS`` on TopMetal1 only and nothing on
  TopMetal2;
* each Liberty view: its corner, a pin for every port of the netlist, setup
  and hold arcs on every data input and a clock-to-output arc on every output
  against the port's own clock, and at the slow corner that the worst setup
  value of the IMU, AXI4-Stream and feature inputs plus its budget and the
  setup uncertainty fits in the 7.30 ns period;
* the netlist: the scan ports are there, ``scan_en`` reaches the scan enable of
  every scan flop, and each ``scan_in`` and ``scan_out`` bit reaches its
  chain's first and last flop;
* each SPEF: the block's name, the same nets and resistance at every corner,
  and a total wire capacitance 1.12 and 0.88 times the typical one at the slow
  and fast corners;
* each Liberty view against the others: clock-to-output delays fall from the
  slow to the fast corner;
* the three SDC files: both clocks with the mode's periods, exactly the mode's
  case analysis, only known SDC commands, and in capture ``scan_en`` free and
  timed against both clocks.

The GDS is not read back there. The scan controls have no arcs in the views,
because the functional mode holds them constant, so chip timing of scan
shift must use the netlist, the SPEF and ``kampen_ipu_shift.sdc``.

Open weaknesses
---------------

* The views are signed off only as far as the run that made them. The
  manifest names that run and its commit, and its record in ``runs/`` gives
  the verdict. The README (section Open weaknesses) lists what remains open.
* The cell count is above the first estimate of 32,000. The specification
  derives the grid (section Power grid) and gives the size (section Sizing)
  from the measured design. The sign-off's power figure overstates the scan
  flops' internal power (README, section Open weaknesses), so the powers
  above are on the high side.
* The layout tool leaves path exceptions with ``-through`` or ``-to`` out of
  the Liberty views, which can only make them tighter than the block's own
  timing.
* No fault simulation was run, of the functional SRAM pattern or of scan
  patterns. In release 1.3 the capture test checks on the final netlist that
  every net on a functional SRAM input or an ``A_BIST_EN`` pin reaches its
  fold bit, which gives no coverage figure for a pattern set.
* The memory test's checkerboard is logical (alternate data bits, inverted on
  alternate addresses). The kit's views do not give the macro's physical bit
  map, so neighbouring cells may hold equal values in that step.
* The Liberty views cover the functional mode only. Chip timing of shift and
  capture uses the netlist, the SPEF and the mode's SDC.
* The Liberty views are the same for both grades, written from the 137 MHz
  functional constraints, and the chip times each grade with that grade's
  SDC. At 150 MHz the block keeps
  +0.165 ns behind ``m_axis_tready`` and +0.135 ns on its worst internal path
  at the slow corner (S14), so a chip that runs the fast grade has less room
  for clock skew toward the block than at 137 MHz.
