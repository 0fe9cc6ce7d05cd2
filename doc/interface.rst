Kampen-IPU interface specification
==================================

This is what is seen at the ports and registers of ``kampen_ipu``. It is
complete enough to verify the block from. The arithmetic behind the factor
entries is in the Kampen-IPU specification (sections Number formats to
Covariance and Jacobian propagation).

Ports
-----

All inputs are sampled and all outputs are driven on the rising edge of the
clock given. Resets are asynchronous and active low.

====================  =====  ====  ========  =========================================
Port                  Dir    Bits  Clock     Function
====================  =====  ====  ========  =========================================
clk                   in     1               core clock, 137 MHz
rst_n                 in     1     async     core reset
reg_clk               in     1               register port clock, 50 MHz, asynchronous to clk
reg_rst_n             in     1     async     register port reset
imu_valid             in     1     clk       IMU sample offered
imu_data              in     96    clk       gyro x, y, z in 15:0, 31:16, 47:32; accelerometer x, y, z in 63:48, 79:64, 95:80
imu_ready             out    1     clk       sample taken when high with imu_valid
reg_req               in     1     reg_clk   request, four-phase
reg_we                in     1     reg_clk   write (1) or read (0)
reg_addr              in     8     reg_clk   register number
reg_wdata             in     32    reg_clk   write data
reg_ack               out    1     reg_clk   acknowledge, four-phase
reg_rdata             out    32    reg_clk   read data, valid while reg_ack is high after a read
m_axis_tdata          out    48    clk       factor word
m_axis_tvalid         out    1     clk       word valid
m_axis_tlast          out    1     clk       last word of a factor
m_axis_tready         in     1     clk       solver takes the word
feat_in_valid         in     1     clk       feature word valid
feat_in_data          in     128   clk       feature word
feat_out_valid        out    1     clk       feat_in_valid two cycles later
feat_out_data         out    128   clk       feat_in_data two cycles later
scan_en               in     1               scan shift enable, 0 in functional use
scan_mode             in     1               scan test mode, 0 in functional use
scan_in               in     9               scan chain inputs
scan_out              out    9               scan chain outputs
====================  =====  ====  ========  =========================================

In functional use ``scan_en`` and ``scan_mode`` must be held at 0. The scan
outputs then carry no defined value.

IMU port
--------

A sample is transferred at a rising edge of ``clk`` where ``imu_valid`` and
``imu_ready`` are both high. The transferred sample gets the next sample number
and is written to the ring buffer. ``imu_ready`` is a register output. It is
low during a core reset and in the cycle after every transfer, and stays low
while the accepted sample waits in the port's holding register. A sample waits
there while its write would overwrite a protected sample (one of the open live
window or of a running reintegration), so no sample is lost. The source may
hold ``imu_valid`` high; no sample is taken twice and none is dropped.

A write and a read of the sample RAMs in the same cycle are ordered read first,
so a write can wait one cycle. The order in which a waiting sample and a
reintegration command are taken in one cycle is fixed: the write counts as
done before the command's checks.

Register port
-------------

The register port uses a four-phase handshake on ``reg_clk``:

1. The requester drives ``reg_we``, ``reg_addr`` and ``reg_wdata`` and then
   raises ``reg_req`` in a later or the same cycle. They must stay stable
   while ``reg_req`` is high.
2. The block performs the access in the ``clk`` domain and raises ``reg_ack``.
   After a read, ``reg_rdata`` holds the data while ``reg_ack`` is high.
3. The requester lowers ``reg_req``.
4. The block lowers ``reg_ack``. The next request may start in the following
   cycle.

A request takes at most 12 ``reg_clk`` cycles from ``reg_req`` rising to
``reg_ack`` rising at the clock ratio of the specification. Registers are 32
bits; a register narrower than 32 bits reads zero in its upper bits, and
writes to its upper bits are ignored. An unmapped address reads zero and
ignores writes. A write to a read-only register is ignored.

Register map
~~~~~~~~~~~~

=======  =====================  ======  ===========  ==========================================
Address  Name                   Access  Reset value  Content
=======  =====================  ======  ===========  ==========================================
0x00     ID                     RO      0x4B495055   identification
0x01     CONFIG                 RO      0x00000403   [3:0] lanes (3), [11:8] factor slots (4)
0x02     CONTROL                RW      0            [0] LIVE_ENABLE
0x03     COMMAND                WO      0            [0] START_REINTEGRATION, [1] COMMIT (reads 0)
0x04     STATUS                 RW1C    0x00000004   see below
0x05     WINDOW_LENGTH          RW      100          [8:0] samples per live window, 1 to 256
0x06     REINT_END              RW      0            [31:0] number of the last sample to reintegrate
0x07     REINT_LENGTH           RW      0            [8:0] samples to reintegrate, 1 to 256
0x08     SAMPLE_COUNT           RO      0            [31:0] number of the next sample to be written
0x09     STORED_SAMPLES         RO      0            [8:0] valid samples in the ring buffer
0x0A     WINDOW_CYCLES          RO      0            [31:0] cycles of the last reintegration
0x0B     SAMPLE_CYCLES          RO      0            [15:0] longest sample of the last window
0x10     GYRO_BIAS_X            RW      0            [23:0] Q15.8 sensor LSB
0x11     GYRO_BIAS_Y            RW      0            [23:0]
0x12     GYRO_BIAS_Z            RW      0            [23:0]
0x13     ACCEL_BIAS_X           RW      0            [23:0] Q15.8 sensor LSB
0x14     ACCEL_BIAS_Y           RW      0            [23:0]
0x15     ACCEL_BIAS_Z           RW      0            [23:0]
0x16     GYRO_SCALE             RW      0            [23:0] rad per LSB per sample, x 2^-32
0x17     ACCEL_SCALE            RW      0            [23:0] m/s per LSB per sample, x 2^-32
0x18     HALF_PERIOD            RW      0            [23:0] half the sample period, Q1.22 seconds
0x19     NOISE_ROTATION         RW      0            [23:0] Q9.14
0x1A     NOISE_VELOCITY         RW      0            [23:0] Q9.14
0x1B     NOISE_POSITION         RW      0            [23:0] Q9.14
0x1C     NOISE_GYRO_BIAS        RW      0            [23:0] Q9.14
0x1D     NOISE_ACCEL_BIAS       RW      0            [23:0] Q9.14
0x20     MEMTEST_COMMAND        WO      0            [31:0] key 0x4D425354 starts the memory test (reads 0)
0x21     MEMTEST_SELF_CHECK     RW      0            [0] ENABLE, [3:1] MACRO, [9:4] BIT, [17:10] ADDRESS, [21:18] STEP
0x22     MEMTEST_STATUS         RO      0x8          [0] BUSY, [1] DONE, [2] FAILED, [3] IDLE, [13:8] FAIL per macro, [19:16] STARTS
0x23     MEMTEST_FAIL_LOCATION  RO      0            [7:0] address, [11:8] step, [14:12] macro, [31] VALID
0x24     MEMTEST_FAIL_OP        RO      0            [12:0] operation number of the first failure
0x25     MEMTEST_SIGNATURE      RO      0            [31:0] signature of the last test
0x26     MEMTEST_CYCLES         RO      0            [15:0] clk cycles of the last test
=======  =====================  ======  ===========  ==========================================

The parameter registers 0x10 to 0x1D are shadow registers and read back what
was written. ``COMMIT`` copies all of them at once into the pending set, which
every window loads when its first sample is integrated. A write to
``WINDOW_LENGTH`` whose whole 32-bit value is 0 or above 256 is ignored. The window length is loaded by
each live window when it starts.

STATUS bits:

===  =====================  ======  ==================================================
Bit  Name                   Access  Meaning
===  =====================  ======  ==================================================
0    REJECTED               RW1C    a reintegration command was rejected
1    SATURATED              RW1C    a lane accumulator saturated
2    CORE_RESET             RW1C    set by a core reset; a factor in flight was cut
3    REINTEGRATING          RO      a reintegration waits to be taken or runs, until its factor is written
4    SLOTS_FULL             RO      all four factor slots hold factors
5    TEST_REFUSED           RW1C    a memory-test start was refused
6    TESTING                RO      the memory test is running
===  =====================  ======  ==================================================

``WINDOW_CYCLES`` counts ``clk`` cycles from the cycle in which the last
accepted reintegration command was taken to the cycle in which the last word of
its factor was written to the factor buffer. ``SAMPLE_CYCLES`` holds the
longest sample of the last finished window, in cycles from the start of one
sample's first pass to the start of the next sample's first pass. It reads 0
after a one-sample window and saturates at 0xFFFF, which a live window paced
by slow IMU samples reaches.

Commands
~~~~~~~~

A write to ``COMMAND`` with bit 1 set commits the parameters. A write with bit
0 set starts a reintegration (Kampen-IPU specification, section
Reintegration). With both set, the commit happens first, so the reintegration
uses the new parameters. A start is recorded at once (``REINTEGRATING`` reads 1
in the next access, unless the start has already been taken and rejected,
which sets ``REJECTED``) and taken at the next sample boundary. A start that
arrives while another one waits or runs is rejected and sets ``REJECTED``.

The window is checked when the command is taken, against the samples stored
at that time. A 256-sample window that ends at the newest sample is therefore
rejected if a further sample is written before the command is taken, because
that write replaces the window's first sample. The solver should name the end
number of a factor that it received, or keep the IMU stream paused.

Requests on one resource
~~~~~~~~~~~~~~~~~~~~~~~~

* A register write and the start of a window in the same cycle: the window
  loads the pending set as it was before the write's commit. Writes to shadow
  registers never affect a running window.
* A STATUS bit set by the hardware in the same cycle as a write of 1 to clear
  it stays set.
* A write of ``LIVE_ENABLE`` = 0 stops live integration at the next sample
  boundary. The open live window is discarded, and its samples lose their
  protection. A window whose last sample has already been issued is packed.
  Setting it again, even before that boundary, starts a new window at the next
  sample written.
* A reintegration command and the end of a live window in the same cycle: the
  live factor is packed first.
* An IMU write and a pipeline read of the sample RAMs in the same cycle: the
  read goes first.
* A factor finished while all slots are full waits in the integration state;
  integration stops until a slot is free.

Memory test
-----------

The memory test checks the six SRAM arrays with March C- and a bit-mask step
(Kampen-IPU specification, section Memory test). It overwrites every SRAM, so
it is accepted only while the integration path is idle, and when it ends the
block is as after a core reset with the configuration registers kept.

A write of 0x4D425354 to ``MEMTEST_COMMAND`` starts the test. Any other value
is ignored. ``IDLE`` reads 1 exactly when a start would be accepted, and
``STARTS`` counts accepted starts modulo 16, so a start that was lost can be
told from one that finished. The start is refused, and ``TEST_REFUSED`` is set, while
``LIVE_ENABLE`` is 1 or a live window is still open, while ``REINTEGRATING``
is 1, while a factor is being written or a slot holds a factor, while
``m_axis_tvalid`` is high, or while a test runs. A refused start changes
nothing else.

An accepted start clears ``DONE``, ``FAILED``, the fail bits,
``MEMTEST_FAIL_LOCATION`` with ``VALID``, ``MEMTEST_FAIL_OP`` and the
signature, sets ``BUSY`` and ``TESTING`` in the next access, and lowers
``imu_ready`` from the next cycle until the test has ended. A sample
taken in the cycle of the start is stored before the test begins. While the
test runs:

* ``imu_ready`` and ``m_axis_tvalid`` stay low.
* A reintegration start is rejected and sets ``REJECTED``.
* Registers can be read and written, ``COMMIT`` works as usual, and the
  feature bus carries every feature.

When the test ends, ``BUSY`` and ``TESTING`` read 0 and ``DONE`` 1.
``SAMPLE_COUNT`` and ``STORED_SAMPLES`` are 0, the factor slots are empty and
the next factor is the first of its slot sequence, as after a core reset. The
configuration registers and the ``STATUS`` bits other than ``TESTING`` keep
their values, so a reintegration started right after the test is rejected
because no samples are stored. ``imu_ready`` rises in the cycle after the test
ends, and ``MEMTEST_CYCLES`` holds the number of ``clk`` cycles in which the
test was busy, from the cycle after the start was taken. ``imu_ready`` is low
for exactly that many cycles when no sample was taken in the cycle before the
start and none waits, and for one cycle more when one was. Fail bits and the first
failure can be read as soon as they are found; ``DONE``, the signature and
``MEMTEST_CYCLES`` are loaded in the test's last cycle, and the signature reads
0 while the test runs.

``FAILED`` is the or of the six fail bits. Fail bit n belongs to macro n:
0 and 1 are the gyro and accelerometer sample RAMs, 2 and 3 the covariance
RAMs and 4 and 5 the factor RAMs. ``MEMTEST_FAIL_LOCATION`` and
``MEMTEST_FAIL_OP`` describe the first failing read. Where several macros fail
in that read, the lowest number is given. On healthy memories ``FAILED`` is 0
and ``MEMTEST_SIGNATURE`` equals the value that the model gives.

``MEMTEST_SELF_CHECK`` makes the test fail on healthy memories. With
``ENABLE`` set, the expected value of bit ``BIT`` of macro ``MACRO`` is
inverted on the read of address ``ADDRESS`` in step ``STEP``. The register is
copied when the test starts. ``MACRO`` above 5, ``BIT`` above 47, ``STEP``
above 12 or a step without reads (0, 6) inverts nothing. The test then reports
that macro failing first at that read, with the signature of a healthy test.
The operation numbers are given in the Kampen-IPU specification (section
Memory test).

The test takes 5,895 ``clk`` cycles (43.0 us at 137 MHz), one more if a
sample waits in the IMU holding register when it starts. A procedure:

#. Write ``CONTROL`` = 0. The open live window is discarded at the next
   sample boundary (section Requests on one resource). Receive every factor
   still in the slots and wait until ``IDLE`` reads 1.
#. Optionally write ``MEMTEST_SELF_CHECK``.
#. Read ``STARTS``, write 0x4D425354 to ``MEMTEST_COMMAND``, then read
   ``STATUS``. If ``TEST_REFUSED`` is set, clear it and retry from step 1.
#. Poll ``MEMTEST_STATUS`` until ``BUSY`` reads 0. The test has finished if
   ``STARTS`` has advanced by one and ``DONE`` reads 1; then read the fail
   bits, the first failure and the signature. ``DONE`` at 0 means that a core
   reset aborted the test (``CORE_RESET`` is set).

Resets during the test:

* A core reset aborts the test. Every register returns to its reset value,
  and the contents of the SRAMs are undefined. The block leaves the reset as
  from any other core reset, with an empty ring buffer and empty slots.
* A register-port reset alone does not affect the test. A ``MEMTEST_COMMAND``
  write that is lost in that reset starts nothing, and the solver reads
  ``MEMTEST_STATUS`` to find out.
* A register request raised in the first ``reg_clk`` cycle after either reset
  ends is performed exactly once, as after any reset (section Resets), and
  reads the memory-test registers with the values that the reset left.

AXI4-Stream master
------------------

Factors leave in the order in which they were packed, one factor of 92 words
per packet, with ``m_axis_tlast`` on word 91. A word is taken at a rising edge
where ``m_axis_tvalid`` and ``m_axis_tready`` are both high. Once
``m_axis_tvalid`` is high it stays high, with the same data, until the word is
taken. ``m_axis_tready`` may change in any cycle; every word is sent exactly
once and in order. The word layout is in the Kampen-IPU specification (section
Factor layout). A slot is freed once its last word has been taken.

Feature bus
-----------

``feat_out_valid`` and ``feat_out_data`` equal ``feat_in_valid`` and
``feat_in_data`` of exactly two ``clk`` cycles earlier. The bus has no ready.
Only the two valid flops are reset, by the core reset after its synchronizer.
Features offered while ``rst_n`` is asserted are dropped, and so are those
offered in the first two ``clk`` cycles after its release, while the
synchronized reset is still active. The feature offered in the third cycle is
dropped or carried, depending on where the release falls. From the fourth
cycle after release every feature is carried. ``feat_out_valid`` is low while
the pipe is in reset. The data outputs carry no defined value while
``feat_out_valid`` is low.

Resets
------

Each reset must be asserted for at least 100 ns. Either can be asserted alone
or together with the other, in any cycle. No port accepts a transfer while the
logic behind it is in reset: ``imu_ready``, ``m_axis_tvalid`` and
``feat_out_valid`` are low while ``rst_n`` is asserted and ``reg_ack`` is low
while either reset is asserted.

Core reset (``rst_n``) alone:

* Every register returns to its reset value, and ``CORE_RESET`` is set.
* The ring buffer is emptied (``SAMPLE_COUNT`` and ``STORED_SAMPLES`` are 0),
  the open windows and the factor slots are discarded, and a factor in the
  middle of the stream ends without ``m_axis_tlast``. The solver's stream
  receiver must be reset with ``rst_n``.
* A register transfer in progress is aborted: ``reg_ack`` stays low. A request
  that is still high when both resets are released is performed exactly once.
* ``imu_ready`` rises again within 4 cycles after release. The first stream
  word after release belongs to a new factor.

Register port reset (``reg_rst_n``) alone:

* The request capture, the acknowledge and the read data output are reset,
  and the transfer in progress is aborted on both sides. Its assertion reaches
  the ``clk`` side through a synchronizer, so the configuration registers never
  see a partial write.
* A write whose request reached the ``clk`` side before the synchronized reset
  is performed exactly once; a later one is not performed. A command write can
  therefore be lost, and the solver reads ``STATUS`` to find out.
* The requester is reset with ``reg_rst_n`` and must lower ``reg_req`` while it
  is asserted. A request that is high when the reset is released is taken as a
  new request.
* Integration, the ring buffer, the stream and the registers are not affected.

The first request may start in the first ``reg_clk`` cycle after release; it
is held until the handshake logic has left reset on both sides.
