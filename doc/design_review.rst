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
