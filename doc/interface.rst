KDET interface
==============

This document gives what is seen at the ports and registers of ``kdet``.
The behaviour behind them is in the KDET knot detector specification.

Ports
-----

Every input and output is registered at the port, except clocks, resets,
the test ports and ``rpt_ready``. Output ports change only on the rising edge of their clock.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     - west
     -
     - core clock, 120 MHz
   * - ``rst_n``
     - in
     - 1
     - west
     -
     - core reset, active low, asynchronous assertion
   * - ``sen_rgb_valid``, ``sen_rgb_sol``
     - in
     - 1
     - west
     - ``clk``
     - RGB sample valid, first sample of a line
   * - ``sen_rgb_data``
     - in
     - 24
     - west
     - ``clk``
     - {B[23:16], G[15:8], R[7:0]}
   * - ``sen_trc_valid``, ``sen_trc_sol``
     - in
     - 1
     - west
     - ``clk``
     - tracheid sample valid, first sample of a line
   * - ``sen_trc_data``
     - in
     - 16
     - west
     - ``clk``
     - {angle[15:8], elongation[7:0]}
   * - ``sen_prf_valid``, ``sen_prf_sol``
     - in
     - 1
     - west
     - ``clk``
     - profile sample valid, first sample of a line
   * - ``sen_prf_data``
     - in
     - 16
     - west
     - ``clk``
     - profile height, unsigned
   * - ``map_valid``, ``map_sol``
     - out
     - 1
     - east
     - ``clk``
     - defect map word valid, column 0
   * - ``map_data``
     - out
     - 16
     - east
     - ``clk``
     - {seed, grow, 2'b00, score[11:0]}
   * - ``rpt_valid``
     - out
     - 1
     - east
     - ``clk``
     - blob report valid
   * - ``rpt_data``
     - out
     - 64
     - east
     - ``clk``
     - blob report
   * - ``rpt_ready``
     - in
     - 1
     - east
     - ``clk``
     - receiver takes the report
   * - ``reg_clk``
     - in
     - 1
     - north
     -
     - register port clock, 25 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - north
     -
     - register port reset, active low, asynchronous assertion
   * - ``cfg_req``
     - in
     - 1
     - north
     - ``reg_clk``
     - transfer request
   * - ``cfg_wr``
     - in
     - 1
     - north
     - ``reg_clk``
     - 1 for a write, 0 for a read
   * - ``cfg_addr``
     - in
     - 8
     - north
     - ``reg_clk``
     - word address
   * - ``cfg_wdata``
     - in
     - 32
     - north
     - ``reg_clk``
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - north
     - ``reg_clk``
     - transfer acknowledge
   * - ``cfg_rdata``
     - out
     - 32
     - north
     - ``reg_clk``
     - read data, valid while ``cfg_ack`` is high after a read
   * - ``test_mode``
     - in
     - 1
     - south
     -
     - 0 in use; 1 in scan test (clock gates open, resets from the pins)
   * - ``scan_en``
     - in
     - 1
     - south
     -
     - scan shift enable
   * - ``scan_in``
     - in
     - 8
     - south
     - shift clock
     - scan chain inputs, chains 0 to 6 on ``clk``, chain 7 on ``reg_clk``
   * - ``scan_out``
     - out
     - 8
     - south
     - shift clock
     - scan chain outputs

Port timing in mode ``func``: sensor inputs arrive up to 3.3 ns after the
clock, the defect map and reports must be taken 4.2 ns before the next clock
(``rpt_ready`` likewise arrives up to 4.2 ns after it), and the register port
has 20 ns each way on ``reg_clk``. Every port is driven by the equivalent of
``sg13g2_buf_4`` and loaded with 20 fF.

Sensor streams
--------------

Each stream presents a sample when its ``valid`` is high in a cycle. ``sol``
is read only with ``valid`` and marks column 0. A line has 512 samples, and
valid may drop for any number of cycles within or between lines. The RGB and
tracheid samples of a column arrive no later than the profile sample of the
same column and at most 8 samples ahead of it. A new line may start
(profile ``sol``) after at least 268 cycles without an accepted profile
sample, which with 512 samples in a row gives one line every 780 cycles.
What happens outside these rules is given under Overloads in the
specification.

Defect map
----------

One word per profile sample of columns 0 to 511, in order, with ``map_sol``
on column 0. The map has no flow control. The word for a profile sample
taken in cycle c is at ``map_*`` in cycle c+10.

Blob reports
------------

``rpt_valid`` rises with a report, and ``rpt_data`` holds it until a cycle in
which ``rpt_ready`` is high. The receiver may hold ``rpt_ready`` low for any
time. The order of reports is free, and each carries its closing line. The
report format is given under Blob reports in the specification.

Register port
-------------

A transfer is a four-phase handshake on ``reg_clk``.

1. The controller sets ``cfg_wr``, ``cfg_addr`` and ``cfg_wdata`` and raises
   ``cfg_req``, only while ``cfg_ack`` is low. It holds them stable while
   ``cfg_req`` is high.
2. The block performs the access in the core domain and raises ``cfg_ack``.
   For a read, ``cfg_rdata`` is valid from the same edge and stays valid
   while ``cfg_ack`` is high.
3. The controller drops ``cfg_req``, at any time after ``cfg_ack`` rises.
4. The block drops ``cfg_ack`` on the second ``reg_clk`` edge after
   ``cfg_req`` is low, since ``cfg_req`` passes a port register first. The
   next transfer may start once ``cfg_ack`` is low.

The block takes about four ``reg_clk`` cycles plus four ``clk`` cycles from
``cfg_req`` to ``cfg_ack``, and it may take longer after a reset, because a
new request is passed to the core only when the core's previous acknowledge
has been seen low. The controller must wait for ``cfg_ack``, with no time
limit.

Registers
---------

Addresses are word addresses. A read of an unmapped address returns 0 and a
write to it is ignored, as is a write to a read-only register. Settings are
written to shadow registers, read back from them, and copied to the active
registers at the next profile ``sol`` (a write in the same cycle as that
``sol`` takes effect at the following one). All values below are reset
values.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x4B444554
     - block identifier
   * - 0x02
     - STATUS
     - RW1C
     - 0
     - sticky event bits, see below
   * - 0x03
     - LINE_COUNT
     - RW
     - 0
     - [15:0] profile lines started
   * - 0x04
     - BLOB_COUNT
     - RW
     - 0
     - [15:0] reports taken at the port
   * - 0x05
     - OVERRUN_COUNT
     - RW
     - 0
     - [15:0] lines not labeled because of overrun
   * - 0x06
     - TRUNC_COUNT
     - RW
     - 0
     - [15:0] truncated regions
   * - 0x07
     - ERROR_COUNT
     - RW
     - 0
     - [15:0] cycles with a protocol or skew event
   * - 0x10
     - SHIFT
     - RW
     - 0
     - [4:0] RGB column shift, [12:8] tracheid column shift, two's complement
   * - 0x11
     - GAIN_RGB
     - RW
     - 0x404040
     - [7:0] red, [15:8] green, [23:16] blue, 0x40 = 1.0
   * - 0x12
     - GAIN_TRC
     - RW
     - 0x4040
     - [7:0] elongation, [15:8] angle
   * - 0x13
     - PROFILE
     - RW
     - 0x80000
     - [15:0] ref_h, [19:16] hshift
   * - 0x14
     - REFERENCE
     - RW
     - 0
     - [7:0] ref_e, [15:8] ref_a
   * - 0x15
     - WEIGHTS
     - RW
     - 0x101010
     - [7:0] wd, [15:8] wt, [23:16] wp
   * - 0x16
     - THRESHOLDS
     - RW
     - 0x01000080
     - [11:0] grow_thr, [27:16] seed_thr
   * - 0x17
     - CLASS0
     - RW
     - 0x4040C060
     - [7:0] thr_dark, [15:8] thr_black, [23:16] thr_fiber, [31:24] elong
   * - 0x18
     - CLASS1
     - RW
     - 0x80
     - [7:0] fill_thr

Bits of a register that no field names read as 0 and ignore writes. A SHIFT
field outside -8 to +8 reads back as written and is used as the nearer end
of the range.

STATUS bits: [0] overrun, [1] label_exhausted, [2] truncated, [3]
report_stall, [4] rgb_protocol, [5] trc_protocol, [6] prf_protocol, [7]
rgb_skew, [8] trc_skew. A bit is set by its event and cleared by writing 1 to
it.

Counters are 16 bits and stop at 0xFFFF. A write of any value clears a
counter.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - settings write during a line
     - the line in progress keeps its values, the write applies from the next profile ``sol``
   * - settings write in the cycle of a profile ``sol``
     - applies from the following ``sol``
   * - class settings written while blobs wait for classification
     - a blob is classified with the values active when its classification starts; the order against a write is free
   * - counter read in a cycle in which it counts
     - returns the value before that count
   * - counter write in a cycle in which it counts
     - the counter reads 1 afterwards
   * - STATUS clear in a cycle in which the event recurs
     - the bit stays set
   * - several reports closing in one gap
     - leave in any order, each with its closing line
   * - ``rst_n`` during a transfer, before the core has acknowledged
     - the access is performed after ``rst_n`` is released, on the default settings
   * - ``rst_n`` during a transfer, after ``cfg_ack`` has risen
     - ``cfg_ack`` stays high until ``cfg_req`` falls, the access is not repeated
   * - ``reg_rst_n`` during a transfer
     - ``cfg_ack`` goes low at once; a write may or may not have taken effect
   * - ``cfg_req`` during ``reg_rst_n``, or raised before ``cfg_ack`` falls
     - ignored until the reset ends and ``cfg_ack`` is low
