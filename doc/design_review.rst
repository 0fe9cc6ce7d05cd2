Design review
=============

The plan was reviewed twice before design work, by reviewers who received only
the statement of work and the plan and worked concrete cases through it. Every
finding below was fixed in the specification before the RTL was written, and
each has a test or run that shows the fix. Test names are testbench runs
(``+test=NAME``) unless stated otherwise.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 37 25

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - ``reg_rst_n`` asserted while the ``clk`` side samples the held request
       clears the address and data, giving a write to an address nobody sent;
       ``rst_n`` during a read lets ``reg_ack`` rise with zeroed data
     - high
     - Held request fields and the read hold register have no reset; each
       domain's reset is carried into the other side's handshake, so either
       reset aborts the transfer on both sides and ``reg_ack`` stays low
     - reset_reg, reset_core, reset_both
   * - A registered ``m_axis_tready`` makes the receiver take a word twice
     - high
     - The output register loads when ``m_axis_tvalid`` is low or
       ``m_axis_tready`` is high, with ``m_axis_tready`` on the load enable
     - stall (random and sustained ready); routed path from
       ``m_axis_tready`` at the slow corner
   * - Two passes a sample with about 8 cycles of turnaround each exceed 360
       cycles a sample, and nothing checked the sample time
     - high
     - Lane-cycles are bounded per sample as well as per window; the schedule
       is derived in the specification and a pass reads no word earlier than 9
       cycles after it was written
     - workload (``FIGURE sample_cycles``, ``FIGURE lanes``,
       ``FIGURE window_cycles``); assertion in the sequencer
   * - A factor RAM read takes three cycles to the output register, so a
       two-entry skid buffer loses words when ready falls
     - medium
     - Output FIFO of at least five entries, reads issued only while occupancy
       plus reads in flight leave room
     - stall
   * - A series order picked from the sample period can need 19 to 22 cycles,
       over the 17-cycle exponential budget
     - medium
     - Order 2 is fixed, with the sample period folded into the scales; the
       supported range (0.29 rad a sample) follows from the truncation bound
     - model self-check of the bound; exponential latency assertion; period8
   * - The plan's unit table made the lane rule pick three lanes while the die
       estimate assumed 32,000 cells
     - medium
     - The lane count is set from the first synthesis within 3 to 5
     - cell count per unit in the specification (section Sizing)
   * - The channel between the covariance RAMs was 97% full before the tree
     - medium
     - A 150 um channel holding registers only; the schedule logic sits north
       of ``u_cov_ram_1``
     - placed density in the channel and global-route overflow at its mouths
   * - Metal5 straps at a 100 um pitch can miss an SRAM's ``VDDARRAY!`` band
     - medium
     - A macro grid of Metal5 straps at 30 um or less for each SRAM, placed by
       its orientation
     - floorplan check in CI; sign-off grid and IR checks
   * - The multiplier stage figure was twice the library delay, so the stage
       balance window would fail
     - medium
     - Stage tables from library delays, light work merged into stages
     - routed per-stage slack report
   * - A new IMU write overwrites the oldest sample of a 256-sample window
       before it is read
     - medium
     - Window start latched with the command, protection of the window's
       samples, stored-sample count, rejection of invalid windows
     - workload (IMU offered in every cycle across the command); windows
   * - Two full-scale products sum to 2^47 and wrap the accumulator
     - medium
     - Accumulators saturate on every add, in the RTL and the model, with a
       sticky status bit
     - saturate, corners (one lane at a time); model self-check
   * - A core reset in mid-factor ends the packet without ``m_axis_tlast``
     - medium
     - The receiver is reset with ``rst_n``; ``CORE_RESET`` lets the solver
       discard a cut factor
     - reset_core (reset at beats 0, 1, 40 and 89)
   * - The feature bus loses features across a core reset
     - low
     - Only the valid flops are reset; the interface specification states
       which features are dropped
     - feature

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 37 25

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A reintegration overwrites the partly integrated live window (100
       samples closed, 20 integrated), so the next live factor starts from the
       wrong state
     - high
     - After a reintegration the open live window is replayed from its first
       sample, which stays protected in the ring buffer; a new command
       pre-empts the replay
     - replay
   * - "Last N samples" picks samples 5 to 104 when samples arrive between the
       factor and the command
     - high
     - Samples are numbered, every factor carries its end number, and the
       command names the end number as well as the length
     - replay, workload, windows
   * - ``reg_rst_n`` alone clears ``clk``-side handshake state asynchronously,
       inside the setup window of configuration registers
     - high
     - The assertion of ``reg_rst_n`` is synchronized into ``clk`` before it
       clears handshake state; the minimum reset length includes this
     - reset_reg (parameter registers read back after every reset)
   * - Bias components written one by one mix two bias sets inside one window
     - medium
     - Shadow registers, a pending set loaded by ``COMMIT``, and a working set
       loaded at the start of each window
     - replay (biases written without commit during an open window)
   * - A long stream stall lets new samples overwrite samples that live
       integration has not read
     - medium
     - Protection of the open live window at all times; a full factor buffer
       stalls integration and then the IMU port
     - stall
   * - A sample accepted in the cycle a 256-sample reintegration is taken is
       written over the window's first sample
     - medium
     - The protection check is made on the sample RAM write; the accepted
       sample waits in the holding register
     - workload

Release 1.1 power plan
----------------------

The plan's section on release 1.1 was reviewed once against the statement of
work, and findings 14 to 18 were corrected in the plan before design work. The
detailed gating plan in the specification (section Clock tree, clock gating
and scan) was then reviewed once more, by a reviewer who received only the
statement of work, the plan and that section. Its findings are 19 to 26.

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 35 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 14
     - The levers as first listed reach 48.5 to 50 mW at best
     - high
     - The lanes' holding registers (coefficients, hold, addend and result)
       are gated on their own load strobes
     - power of each lever in the release run record, from the sign-off's
       power check on a build of each step
   * - 15
     - A stream gate that closes with its own activity takes the last word
       twice and releases a slot twice
     - high
     - The stream's data gate opens on registered state (read stage two or a
       word in the FIFO); ``m_axis_tvalid`` and ``m_axis_tlast`` stay on the
       free clock and ``m_axis_tready`` only on the load enable
     - RTL assertions ``valid_falls_after_last_word`` and
       ``release_of_ready_slot`` in stall, workload and every other run; the
       fault that moves valid and last behind the gate fails both; routed
       timing of the gate's enable
   * - 16
     - Gating a lane's pipeline stages repeats a product into the accumulator
     - high
     - Stages, tags, accumulator and step operand stay on the lane gate
     - bit-exact factors in every run of the bench
   * - 17
     - SRAM read registers gated with the unit that owns them miss another
       unit's reads
     - medium
     - Each macro's read register has its own gate, enabled by a one-cycle
       delayed copy of that macro's read
     - stream, replay and workload; four-state run
   * - 18
     - Leaf clusters larger than 8 break the fanout limit on clock nets
     - medium
     - Leaf clusters stay at 8 and the skew target as in release 1.0
     - electrical and clocks checks of the release run
   * - 19
     - The reintegration gate's enable (command taken or reintegration
       running) is high in 44% of the workload, so it saves little
     - medium
     - First sample and length get a gate on the taken command alone; the
       window counter, which counts while a reintegration runs, gets its own
     - bench figure ``window_cycles`` unchanged (101,940); power of the
       window-control step
   * - 20
     - The report registers might be counters that advance every cycle
     - medium
     - Only snapshots (``window_cycles``, ``sample_cycles`` and the longest
       sample interval) sit behind the report gate; the window counter and the
       sample interval counter do not
     - workload and registers (figures and register reads)
   * - 21
     - An enable with an unknown value after reset, a gated register with a
       synchronous clear, or an enable source behind its own gate
     - medium
     - Every enable comes from flops with an asynchronous reset on the free
       clock or on the lane gate; gated registers have an asynchronous reset
       or none, and no synchronous clear; no enable source sits behind the
       gate that it drives
     - four-state run; reset_core, reset_reg and reset_both
   * - 22
     - New branches with their own latency add skew at ports, eat the enable
       budget if gates sit in series, and shrink hold margins
     - medium
     - Every new gate takes ``clk`` itself, never a gated clock, and the tree
       builder balances its branch with the others
     - clocks, slack (hold at every corner in func and shift) and per-stage
       slack of the release run
   * - 23
     - The savings arithmetic assumes free-running flops and leaves out the
       gates' own cost and the ingress holding register
     - medium
     - The S5 clock of every gated group was read from the clock-gating
       report (all free but the lanes); the IMU holding register is gated on
       ``imu_ready``; the gates' cost is in the measured figure
     - the sign-off's power figure of the release run
   * - 24
     - A sample RAM read outside ``read_stage_one`` would leave a stale sample
     - low
     - The window control's ``sample_read`` is the only read of either sample
       RAM, and ``read_stage_one`` is its copy one cycle later, so it is each
       macro's delayed read enable; the macro's output changes only on a read
       (its read enable is low in a write)
     - bit-exact factors in every run; gate-level runs
   * - 25
     - The grid's margin was stated against the whole 3% and not per rail
     - low
     - The specification states the drop of each rail against the 3% limit
       and what the chip keeps
     - ir check of the release run
   * - 26
     - Mutants that widen an enable, and stuck-at-1 faults on an enable,
       change only power
     - low
     - The sign-off proves such mutants equivalent and replaces them; a stuck
       enable is not testable by scan and is listed in the integration notes
     - mutants check of the release run

Release 1.2 production test
---------------------------

The plan's section on release 1.2 was reviewed once, and findings 27 to 31
were fixed in the plan before design work. The detailed design in the
specification (sections Memory test, Floorplan, Clock tree, clock gating and
scan, Sign-off modes) and the interface specification (Register map, Memory
test) was then reviewed once more, by a reviewer who received only the
statement of work, the plan and those sections. Its findings are 32 to 41.
Test names are testbench runs (``+test=NAME``) unless stated otherwise.

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 35 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 27
     - Test reads never load the gated SRAM read register
     - high
     - The read register's gate opens on ``read_done``, a one-cycle-late copy
       of the unit's read strobe or of the test port's read
     - registers (healthy test, done with no fail bit); replay (the test
       after a non-zero functional read from every macro)
   * - 28
     - The macro allows no access in the cycle before or after
       ``A_BIST_EN`` changes
     - high
     - A fixed hand-over sequence, counted at the collars' depth; busy,
       done, ``imu_ready`` and the test's gates change only after the last
       collar took the final idle command
     - RTL assertions at all six macros; saturate (a sample offered in the
       first cycle after done, then a one-sample reintegration against the
       model)
   * - 29
     - The end of the test clears registers behind gates that open only on
       their own loads
     - high
     - The clear of ``live_first`` joins its gate's enable; the other
       cleared registers are on the free clock
     - period8 (256 samples, the test, reintegrations of 1 and 256 samples
       rejected, then new windows against the model)
   * - 30
     - In ``capture`` both clocks pulse and the crossings keep no hold check
     - medium
     - The capture procedure pulses one domain at a time or masks the
       captures across domains; the integration notes state the rule
     - capture mode's slack at every corner and its exception report in the
       release run
   * - 31
     - On healthy memories a broken March order or background passes
     - medium
     - A command MISR and a read MISR whose healthy value the model gives,
       and the operation number of the first failure
     - registers (signature and self-checks against the model); model tests;
       mutants check of the release run
   * - 32
     - The functional SRAM inputs (``A_ADDR``, ``A_DIN``, ``A_BM``,
       ``A_WEN``, ``A_REN``, ``A_MEN``) end at a black box for scan, and the
       memory test reaches the arrays only through the test port, so a
       stuck functional pin escapes both
     - high
     - Not fixed in the design. The integration notes give a functional
       production pattern (a fixed window reintegrated and its factor
       compared with the model) that drives every functional SRAM input.
       Closed by release 1.3: in scan mode each read register captures an
       XOR fold of every net on its macro's functional inputs, tie nets
       included, tapped on the net that reaches the pins (rows 42 to 45)
     - replay and workload (bit-exact factors); no fault simulation of that
       pattern was run. Release 1.3: capture test on the ECO's final netlist
       and its bad cases; tap check and its bad case
   * - 33
     - The self-check flipped every read of one address, so only step 1
       could be reached, and the comparison and reporting of steps 2 to 12
       went unchecked
     - medium
     - A ``STEP`` field: the flip acts on one read of one step
     - registers (self-checks in steps 1, 3, 5, 9, 10 and 12 against the
       model's operation numbers)
   * - 34
     - In scan shift and capture the collars' enable flops take chain data,
       so a macro could be handed to its test port next to a functional
       access
     - medium
     - ``A_BIST_EN`` is the enable flop and not ``scan_mode``
     - RTL assertion that the test port is idle while no test runs;
       four-state run
   * - 35
     - A start lost in a register-port reset leaves ``DONE`` from an earlier
       test, and an aborted test leaves ``DONE`` at 0 forever, so polling for
       ``DONE`` misleads; no register showed whether a start would be
       accepted
     - medium
     - ``STARTS`` counts accepted starts, ``IDLE`` shows the acceptance
       condition, and the procedure polls ``BUSY`` and then reads ``DONE``
     - reset_core and reset_reg (resets in mid-test); registers and windows
       (``IDLE`` with each refusal)
   * - 36
     - A flop that samples a gate's enable misses a stuck enable pin branch
       or latch inside the gate cell
     - medium
     - A flop behind every gate that toggles with ``scan_mode``, so any
       gated pulse shows in capture
     - scan flush through every chain; four-state run
   * - 37
     - The checkerboard ``a[0] xor i[0]`` is logical; the macro's column
       multiplexing puts equal values in some neighbouring cells
     - medium
     - Not fixed: the plan asks for alternate bits inverted on alternate
       addresses, and the kit's views do not give this macro's physical bit
       map. Listed as open in the integration notes
     - none (open)
   * - 38
     - The ``scan_en`` tree had no stated depth, insertion delay or cells
     - medium
     - The specification gives its depth, cells and insertion delay at each
       corner, and the floorplan check holds its depth
     - floorplan check and its bad case; capture mode's slack and the
       sign-off's electrical check
   * - 39
     - The controller's broadcast and return wires were understated
     - low
     - Controller and collars are placed by guides; the distances are given
       from the layout
     - routed slack of the memory-test paths in the release run
   * - 40
     - The comparator's buffers switch on every functional read
     - low
     - AND gates enabled only while a test runs take the read register
     - the sign-off's power figure of the release run
   * - 41
     - ``read_done`` decoded from the macro's pins adds loads on functional
       SRAM nets
     - low
     - The functional half of ``read_done`` is the unit's own read strobe,
       as in release 1.1, and an RTL assertion checks that it equals the
       macro's functional read
     - RTL assertion ``read_request_matches_port``; slack of the SRAM input
       paths in the release run

Release 1.3 observation of the SRAM inputs
------------------------------------------

The plan's section on release 1.3, which does the observation as an ECO on
release 1.2's routed database, was reviewed once by a reviewer who received
only the statement of work and the plan. Its four findings, 42 to 45, were
each shown with a worked case, and the plan was corrected before the patch.
The specification gives the design (sections Observation of the SRAM inputs
(release 1.3), ECO stage, Test model of a wrapper in scan mode).

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 35 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 42
     - Repair splits a tapped covariance mask net with a buffer, leaving the
       taps ahead of it and the pins behind it. The buffer does not invert,
       so a fault-free capture still matches, while the buffer and its wire
       are outside the fold
     - high
     - Each distinct net that reaches a macro pin is tapped once, on that
       net; repair after the ECO may size drivers of tapped nets but adds no
       buffer on them; the ECO stage checks every tap on the final database,
       after the last repair and route
     - tap check and its bad case (a tap moved to the net ahead of a
       buffer); capture test and its bad cases (a tap tied off, two taps
       swapped between bits)
   * - 43
     - Tapping each of a covariance RAM's 24 mask pins adds 24 loads to the
       sequencer register behind them, over the 24-load limit, and the taps
       slow the SRAM write path, which the ECO repaired only for hold and
       slew
     - high
     - One tap per net; the registers behind tapped nets are counted with
       their taps on the frozen database before the patch, and one that
       would pass 24 is cloned in the ECO; setup is repaired only by sizing
       drivers of tapped nets
     - clone check on the ECO's database; setup in func and capture at
       every corner in the ECO's sign-off
   * - 44
     - The tie net on ``A_BM[9]`` of the gyro sample RAM stuck at 0 leaves
       bit 9 of every sample unwritten; the memory test writes through
       ``A_BIST_BM`` and passes, and scan does not see the pin
     - medium
     - Tie nets (``A_BM`` of the sample and factor RAMs, every ``A_DLY``)
       are folded too, one tap on each; the RTL states the term with its
       constant and the ECO stage connects it to the layout's tie net
     - tap check; capture test (tie nets seen at their constant)
   * - 45
     - A tester that holds ``scan_mode`` at 1 through the memory test: the
       collars hold ``A_BIST_EN`` low, so the test reaches no array and ends
       with ``DONE``, no fail bit and a signature other than the healthy one,
       and healthy parts are rejected
     - low
     - The specification's memory-test procedure and the integration notes
       state that the test runs with ``scan_mode`` at 0
     - the documents; no run

Findings 46 to 51 come from a second review of the detailed design, by a
reviewer who received only the statement of work, the plan and the
specification's release 1.3 sections.

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 35 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 46
     - A stuck-at-1 on the part of ``A_BIST_EN``'s net that serves only the
       macro pin hands the macro to its test port for good, so every
       functional access fails. The memory test raises ``A_BIST_EN`` anyway
       and passes, and scan does not see the pin
     - medium
     - Each macro's ``A_BIST_EN`` net is folded too, one tap with a class of
       its own from its source; ``scan_mode`` holds the net at 0, so any
       capture with the gate open finds the stuck-at-1
     - tap check; capture test (the net seen at 0 with the gate open)
   * - 47
     - The plan's repair step was dropped from the stages, and the text said
       that no start cell changes size, against the rule that repair may size
       the drivers of tapped nets
     - low
     - The route stage reports slack and the slew, capacitance and fanout
       violators on the global routes, and the stage sizes nothing when none
       is found; the text allows sizing, which keeps a cell's name and place
     - the ECO's release sign-off: setup and hold in func, shift and
       capture at every corner, and the electrical check
   * - 48
     - Antenna diodes are added in the last stage, after the loads of the
       registers behind the taps were counted, so a diode on a tapped net
       adds a load that the count did not see
     - low
     - The clone check on the ECO's final netlist counts a diode's input as
       a load; the tap check does not count diodes as taps; the placement
       check runs after the diodes and the fill
     - clone check on the ECO's database
   * - 49
     - A new cell placed on sites under a clock leaf's Metal1 run made the
       router rewire that leaf, while the stage table said that every other
       net kept its wires
     - low
     - New cells keep clear of the clock nets' Metal1 runs, with two sites
       either side; every clock net's wiring is compared with release 1.2's
       final DEF, and the stage table says that signal nets near new cells
       may be rewired
     - clock-wires and its bad case (one clock wire moved by a track)
   * - 50
     - The capture test's rule that a net be seen at 0 and at 1 might count
       patterns in which its macro's gate was closed, where the net reaches
       no flop
     - low
     - None needed: the test counts a net as seen only in patterns with its
       macro's gate open, and the specification now says so
     - the capture test
   * - 51
     - The Taps text gave a covariance mask net two to six ``A_BM`` pins, but
       ``net15124`` of ``u_cov_ram_1`` reaches ``A_BM[35]`` alone
     - low
     - Text corrected
     - none (documents)

Release 1.4 speed grades
------------------------

The plan's section on release 1.4, a 150 MHz grade of the same layout made by
a timing ECO on release 1.3's routed database, was reviewed once by a
reviewer who received only the statement of work and the plan. It confirmed
that a period 0.633 ns shorter lowers every ``clk`` setup slack by exactly
that much, and the power and throughput arithmetic. Its five findings, 52 to
56, were fixed in the plan before the ECO. The specification gives the design
(section Speed grades (release 1.4)).

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 35 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 52
     - The plan listed a cell moved next to its loads among the fixes, while
       the ``[frozen]`` table kept placement and excused only a resized cell
       that legalization moves. Moving ``u_sequencer.write_now[8]`` toward
       covariance RAM 0 would also reroute its clock and scan wires and
       change its clock arrival, so the uniform 0.633 ns shift and the
       unchanged hold would no longer hold for its paths
     - medium
     - The ECO works on combinational cells only (sizing, buffering, pin
       swaps, moves). No register or clock-tree sink is added or moved, and
       a moved combinational cell is named under ``except`` with its reason
     - the ``[frozen]`` check of both grades' sign-off; hold at every corner
       in both sign-offs; the clock wire comparison with release 1.3
   * - 53
     - ``test_flip_bit`` into ``u_cov_ram_1.u_collar.test_fail`` is at
       -0.154 ns at 6.667 ns. If sizing could not close it, the plan allowed
       only an RTL change, which in practice adds a register in each collar:
       a new clock sink and scan flop that the kept tree and chains forbid
     - medium
     - The self-check field is loaded only at a start command, and the first
       compare comes after the first March element has written all 256
       addresses. The 150 MHz constraints may time its paths to the six
       ``test_fail`` flops as two-cycle paths with the hold check at the
       original edge, and an assertion-only RTL patch states both facts.
       Sizing alone is used if it closes the path with margin, and then no
       exception is added
     - the 150 MHz sign-off (the path's slack, the exception report); the
       assertions in the locked bench's memory-test runs; the planted fault
       that loads the field outside a start (``registers`` fails)
   * - 54
     - The locked ``tb/pending`` row ``*`` could be read as a blanket waiver,
       and new logic would have had no way to get the tests that its
       mutants need
     - low
     - The row only lets the project list a miss, each on its own row with
       its figure, and covers nothing by itself. A case for new logic goes
       into a bench patch of the ECO that keeps every run, check and
       expected value of release 1.3
     - the lock check; bench, mutants and coverage in both sign-offs
   * - 55
     - A 52.5 mW goal at 150 MHz gave away about 6 mW against the estimate
       of 42.13 x 150/137 = 46.1 mW, and a workload left at the bench's
       7.30 ns clock would scale only the clock nets, understating data
       power and IR drop by about 9%
     - medium
     - Both grades keep the 48 mW budget, and the 150 MHz workload runs the
       bench clock at 6.667 ns (``+period_ns=6.667``)
     - ``power_mw`` of both sign-offs, with the check that the workload
       runs at the signed-off period; the ratio of the two figures
   * - 56
     - The port shares at 6.667 ns left out the 0.22 ns setup uncertainty,
       so a note or script using them would be 0.22 ns loose
     - low
     - 3.55 ns on the IMU port, 2.80 ns on the AXI4-Stream port and 3.15 ns
       on the feature bus
     - the port budgets in the 150 MHz sign-off; each port's worst path in
       the worst-path report at 150 MHz

Findings 57 to 62 come from one review of the specification's section Speed
grades (release 1.4), written before the ECO was signed off, by a reviewer who
received only the statement of work, the plan and that section.

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 35 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 57
     - The sizing keeps a resize on setup at the slow corner alone, and no
       stage times hold after it. A faster cell on an SRAM input path,
       whose hold is made up by delay cells, could turn a hold slack of
       +0.02 ns negative at the fast corner, in both grades
     - high
     - Hold delay cells have one size and the buffer rule skips them. After
       the route, the grade timing times setup and hold in every mode at
       every corner of both grades on the sign-off's extraction and fails on
       any miss, beside the sign-off's slack check
     - the sign-off's slack check of both grades; ``make fast-timing``
   * - 58
     - The sizing runs on the router's timer, which read the self-check
       path 0.153 ns below the sign-off's timing on the same parasitics, and
       the section claimed the path closed on that timer alone
     - high
     - The section gives the comparison of the two timers on every endpoint
       below 0.3 ns (within 2 ps except the two self-check paths, where the
       router's is lower) and judges every result on the sign-off's timing
     - the sign-off of both grades; the grade timing's endpoint lists; the
       release run record's before-and-after table
   * - 59
     - The section said that the 150 MHz files run ``clk`` at 6.667 ns,
       which read literally would time capture and shift at 150 MHz and fail
       ``scan_en`` by several nanoseconds
     - medium
     - Only ``func_150.sdc`` runs ``clk`` at 6.667 ns; the shift and capture
       files keep 40 ns and differ only in the crossing bounds
     - the 150 MHz sign-off's sdc check; the view check of the hand-off's
       SDC files of both grades
   * - 60
     - The two-cycle argument let the field change at any start, and rested
       on ``read_line[3]`` being in step with six collars' ``compare[1]``,
       which no assertion ties
     - medium
     - The section states that a start is accepted only while the test is
       idle (the existing assertion ``start_only_when_idle``), and that the
       collars' alignment is by construction only, so an exception would
       first need an assertion in each collar. No exception is used
     - the bench's assertions; the planted fault in the 150 MHz
       configuration
   * - 61
     - The section did not say that the fill is removed before sizing and
       put back after, listed only moved cells for the ``[frozen]`` check,
       and gave the clock wire comparison no failure condition
     - low
     - The stage table says both; the ``except`` list names the five moved
       cells by their real instance names; the comparison fails on any
       difference in any clock net
     - the ``[frozen]`` check of both grades; ``make fast-clock-wires`` and
       its bad case
   * - 62
     - The IR estimate at 150 MHz was 0.52% where 0.47% x 150/137 gives
       0.51%, the limit holds on each supply net while one figure was
       given, and +1.403 ns was not said to be the crossing bound
     - low
     - 0.51%, the worst net's figure, and +1.403 ns named as the crossing
       bound into the register port's read hold register
     - none (documents)
