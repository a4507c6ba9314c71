Interface
=========

Lugworm-DEC receives the modulator's select lines on clk_mod and delivers
16-bit samples as a 64-bit AXI4-Stream on hclk. An AHB-Lite slave on hclk
holds the settings and reads back the status and the coefficients. This
document gives everything that is seen at the ports, so that you can write a
testbench from it. The values of the samples and coefficients follow
Calibration and filter arithmetic.


Ports
-----

Budgets count from the mean clock arrival at the registers (see the timing
budget in the specification).

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 10 17 42

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Carries
   * - ``clk_mod``
     - in
     - 1
     -
     - 7.5 ns period
     - modulator clock (sampling clock divided by eight)
   * - ``rst_mod_n``
     - in
     - 1
     - clk_mod
     - 3.0 / 0.4 ns, recovery, removal
     - reset of the clk_mod domain, active low
   * - ``mod_sel``
     - in
     - 128
     - clk_mod
     - in 3.0 max, 0.4 min
     - element selects, bit 16p+e is element e of phase p
   * - ``mod_frame``
     - in
     - 1
     - clk_mod
     - in 3.0 max, 0.4 min
     - frame strobe
   * - ``hclk``
     - in
     - 1
     -
     - 10 ns period
     - fabric clock
   * - ``hresetn``
     - in
     - 1
     - hclk
     - 5.0 / 0 ns, recovery, removal
     - reset of the hclk domain, active low
   * - ``m_axis_tdata``
     - out
     - 64
     - hclk
     - out 4.5
     - four output samples
   * - ``m_axis_tvalid``
     - out
     - 1
     - hclk
     - out 4.5
     - a word is presented
   * - ``m_axis_tready``
     - in
     - 1
     - hclk
     - in 4.5
     - the receiver takes the word
   * - ``ahb_hsel``
     - in
     - 1
     - hclk
     - in 5.0
     - slave select
   * - ``ahb_haddr``
     - in
     - 12
     - hclk
     - in 5.0
     - byte address in the 4 KB space
   * - ``ahb_htrans``
     - in
     - 2
     - hclk
     - in 5.0
     - IDLE, BUSY, NONSEQ, SEQ
   * - ``ahb_hwrite``
     - in
     - 1
     - hclk
     - in 5.0
     - 1 for a write
   * - ``ahb_hsize``
     - in
     - 3
     - hclk
     - in 5.0
     - transfer size, only 2 (32 bits) is supported
   * - ``ahb_hwdata``
     - in
     - 32
     - hclk
     - in 5.0
     - write data
   * - ``ahb_hready``
     - in
     - 1
     - hclk
     - in 5.0
     - the bus's ready, the previous transfer has ended
   * - ``ahb_hrdata``
     - out
     - 32
     - hclk
     - out 5.0
     - read data
   * - ``ahb_hreadyout``
     - out
     - 1
     - hclk
     - out 5.0
     - the slave ends its data phase
   * - ``ahb_hresp``
     - out
     - 1
     - hclk
     - out 5.0
     - 1 during an ERROR response
   * - ``scan_clk``
     - in
     - 1
     -
     - 40 ns period
     - test clock
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - in 10.0
     - shift enable
   * - ``test_mode``
     - in
     - 1
     - static
     -
     - 0 in mission mode, 1 for scan test
   * - ``scan_in``
     - in
     - 16
     - scan_clk
     - in 10.0
     - chain inputs (unused in the RTL)
   * - ``scan_out``
     - out
     - 16
     - scan_clk
     - out 10.0
     - chain outputs (tied low in the RTL)

Tie ``test_mode`` and ``scan_en`` low in mission mode. The test ports are
described in Scan capture protocol.


Modulator bus
-------------

Every rising edge of clk_mod at which ``rst_mod_n`` is high captures
``mod_sel`` and ``mod_frame``. Count the captured cycles t from 0, the first
edge after ``rst_mod_n`` is released. Bit 16p+e of ``mod_sel`` is 1 when
element e (0 to 15) is selected in phase p (0 to 7), and phase 0 is the
earliest sample of the cycle, so sample i = 8t + p. Samples before t = 0
are taken as zero. The bus is ignored while ``rst_mod_n`` is low.

The first ``mod_frame`` strobe after ``rst_mod_n`` is released locks the
block. Its cycle is called F. It can come in any cycle, t = 0 included, and
``LOCKED`` reads 1 from then on. Output interval m is made of cycles F+2m
and F+2m+1, and the output sample of that interval is o[m]. Every later
strobe is ignored and never restarts the filters, the packing or the
calibration. Vectors captured before F enter the filters and the delay line
as usual, but no sample is output and no word is written before F.


AXI4-Stream output
------------------

Word w holds o[4w] to o[4w+3], counted from the locking strobe (w = 0
holds o[0]).

=================  ========
Bits               Sample
=================  ========
15:0               o[4w]
31:16              o[4w+1]
47:32              o[4w+2]
63:48              o[4w+3]
=================  ========

Each sample is a 16-bit two's complement value with 4,096 LSB per element.
A steady mid-scale input (8 of the 16 elements selected) gives -1 at 47
taps, because the quantised halfbands' gain at DC is not exactly 1. A new
word is written into the FIFO every 8 clk_mod cycles.

``m_axis_tvalid`` never depends on ``m_axis_tready``. Once a word is
presented, ``m_axis_tvalid`` and ``m_axis_tdata`` hold until the hclk edge
at which ``m_axis_tready`` is high, and this also holds across a reset of
the clk_mod domain. The next word can be presented in the cycle after the
handshake. While words are stored and ``m_axis_tready`` is high, a word is
presented every second hclk cycle on average. Words leave in the order they were written, each exactly once.
TLAST, TKEEP, TSTRB, TUSER, TID and TDEST are not used.

The FIFO holds 256 words. With ``m_axis_tready`` held low, at least 256
words are kept. A word that is ready to be written while the write side sees
the FIFO full is dropped whole, and ``DROPS`` counts it (saturating at 255).
Words already stored are kept. The words missing from the stream are exactly
those counted in ``DROPS``, apart from the words lost to a reset (see
Resets), which are not counted. No word is ever torn or repeated.


Registers
---------

The register file is decoded on ``ahb_haddr[11:0]``. Bits not listed read
as 0, and writes to them are ignored.

.. list-table::
   :header-rows: 1
   :widths: 12 13 8 10 15 14 28

   * - Offset
     - Register
     - Access
     - Bits
     - Field
     - Reset
     - Meaning
   * - 0x000
     - ID
     - RO
     - 31:0
     - ID
     - 0x4C57_0002
     - identifies the block and its revision (0x4C57_0001 in release 1.1,
       0x4C57_0002 from release 1.2 on)
   * - 0x004
     - CTRL
     - RW
     - 0
     - CAL_EN
     - 0
     - calibration enabled
   * - 0x008
     - DELAY
     - RW
     - 7:0
     - DELAY
     - 27
     - alignment of the raw vectors, a write of 0 is stored as 1. The reset
       value is (``HB2_TAPS`` + 7) / 2, the best alignment for the
       design's 47 taps
   * - 0x00C
     - WINDOW
     - RW
     - 4:0
     - WINDOW
     - 16
     - 2^WINDOW correlation samples a window, a write below 4 is stored as
       4 and above 20 as 20
   * - 0x010
     - STATUS
     - RO, a write clears DROPS
     - 0
     - LOCKED
     - 0
     - the locking ``mod_frame`` has been seen
   * -
     -
     -
     - 1
     - CAL_RUNNING
     - 0
     - the calibration loop is enabled (its clk_mod copy of CAL_EN)
   * -
     -
     -
     - 15:8
     - DROPS
     - 0
     - words dropped because the FIFO was full since the last clear,
       saturating
   * -
     -
     -
     - 31:16
     - WINDOWS
     - 0
     - committed coefficient updates, wraps
   * - 0x040 + 4e
     - COEF[e], e = 0 to 15
     - RO
     - 31:0
     - c_e
     - 0
     - committed coefficient of element e, 12 bits sign-extended

Reads return the stored value, so a clamped write reads back clamped (a
write of 0 to DELAY reads 1). CTRL, DELAY and WINDOW are used on the
clk_mod side, and STATUS and COEF are a snapshot taken there (see
Crossings). A write to STATUS ignores ``ahb_hwdata`` and clears DROPS on
the clk_mod side (see Clearing DROPS). Release 1.1 has no clear and
answers a STATUS write with ERROR.


AHB-Lite protocol
-----------------

An address phase is accepted at a rising hclk edge at which ``ahb_hsel`` and
``ahb_hready`` are high. ``ahb_htrans`` NONSEQ and SEQ are treated alike.
Only 32-bit (``ahb_hsize`` = 2), word-aligned transfers to the registers
above are supported.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Accepted transfer
     - Data phase
   * - IDLE or BUSY
     - one cycle, ``ahb_hreadyout`` 1, OKAY
   * - write to CTRL, DELAY or WINDOW
     - one cycle, OKAY, the register takes ``ahb_hwdata`` at the end of the
       data phase
   * - write to STATUS
     - one cycle, OKAY, ``ahb_hwdata`` ignored, a clear of DROPS is sent at
       the end of the data phase
   * - read of any register in the map
     - two cycles, ``ahb_hreadyout`` 0 then 1, OKAY, ``ahb_hrdata`` valid in
       the second cycle
   * - any other transfer
     - two-cycle ERROR, nothing changes

A transfer gets ERROR when ``ahb_hsize`` is not 2, when ``ahb_haddr[1:0]``
is not 0, when the offset is not in the map (0x014 to 0x03C, 0x080 to
0xFFF), or when it writes ID or COEF. The ERROR response is
``ahb_hresp`` 1 with ``ahb_hreadyout`` 0 in the first cycle, then
``ahb_hresp`` 1 with ``ahb_hreadyout`` 1. ``ahb_hresp`` is 0 in every other
cycle. ``ahb_hreadyout`` is 1 whenever no data phase of this slave is
waiting. ``ahb_hrdata`` is only defined in the last cycle of a read.


Crossings
---------

The settings reach the clk_mod side through ``cfg_sync``, which sends CAL_EN,
DELAY and WINDOW together, so they change in the same clk_mod cycle. A
written setting is in use on the clk_mod side at most 16 hclk cycles plus 16
clk_mod cycles after the end of the write's data phase. The STATUS and COEF
snapshot is taken in one clk_mod cycle and refreshed continuously. A change
on the clk_mod side is seen in STATUS and COEF within 16 clk_mod cycles
plus 16 hclk cycles, counted from the cycle in which the change is made
there (the cycle in which the trees switch, the lock cycle F, or the drop's
write slot). A reset of either side holds both toggles of each handshake at
0, so a set or snapshot in flight when the reset is asserted is never taken,
and a fresh one is sent after the release.

A new DELAY is used from the cycle it arrives, also inside an open window.
A new WINDOW is read at the start of the next window. CAL_EN is described
below.


Clearing DROPS
--------------

DROPS is counted on the clk_mod side, and a STATUS write clears it there.
The clear is sent to the clk_mod side as a request with an acknowledge, so
one request is in flight at a time. In the clk_mod cycle in which a request
arrives (the clear cycle) the count restarts, and a drop in that cycle is
the first of the new count. The words missing from the stream after the
clear cycle, that cycle included, are then exactly the new DROPS until it
saturates at 255.

With both domains out of reset and no request in flight, the clear cycle
ends between 3 clk_mod cycles and 4 clk_mod cycles plus 1 hclk cycle after
the end of the write's data phase, at any ratio of the two clocks. A STATUS
write that comes while a request is in flight is held as pending and sent
when the acknowledge returns, so a clear always follows the last write.
Several pending writes share one clear.

A reset of either side clears that side's toggle register. The request
and acknowledge synchronisers have three stages and the reset copies two,
and a copy catches an assertion of any width and stays low for at least two
cycles of its clock. Each side is therefore flushed before a toggle that a
reset cleared can arrive, and no clear is made without a STATUS write.

The snapshot taken in the clear cycle holds the count from before the
clear, and the next snapshot holds the new count. A STATUS read accepted
25 clk_mod cycles plus 21 hclk cycles or more after the end of a STATUS
write's data phase shows a count that starts at a clear cycle after that
write. An earlier read, including a read in the transfer right after the
write, can still show the old count.

The clear cycle is not visible at the ports. When the FIFO is full and a
word is dropped every 8 clk_mod cycles, a drop slot can fall inside the
window of the clear cycle, and DROPS then reads k or k+1. A testbench
should find the one clear cycle in the window for which the new count
matches the words missing from the stream.

In test mode (``test_mode`` high) the reset copies pass the raw resets and
the clear follows the state loaded by the scan chains. Its outcome is
defined only in mission mode.


Calibration as seen at the ports
--------------------------------

With CAL_EN = 1 on the clk_mod side and the block locked, a correlation
sample is taken from each output sample m with m a multiple of 64 and m at
least 128. A window opens at the first correlation sample after CAL_EN
becomes 1 and holds 2^WINDOW of them. At the end of each window the
estimator computes the update and commits the 16 new coefficients, and
WINDOWS then counts one more. Writing CAL_EN = 0 stops accumulation. The
open window is dropped, and the states, the coefficients and WINDOWS hold.
Writing CAL_EN = 1 again opens a fresh window at the next correlation
sample. Coefficients and states are reset only by ``rst_mod_n``.

Each correlation sample takes its settings in four clk_mod cycles, counted
from F, the cycle of the locking ``mod_frame``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Cycle
     - Setting taken for correlation sample m
   * - F + 2m + 1, F + 2m + 2
     - the delay line reads the interval's two vectors, those of input
       cycles F + 2m - DELAY and F + 2m + 1 - DELAY, each with the DELAY in
       use in its own read cycle
   * - F + 2m + 14
     - CAL_EN, into the correlator's copy of it, which is used in the next
       cycle
   * - F + 2m + 15
     - WINDOW, when o[m] reaches the correlator and opens a window

A set that arrives between these cycles splits one sample. Its two vectors
can be read with two DELAY values, and CAL_EN and WINDOW can come from a
newer set than the DELAY of both vectors.

A commit switches all eight phases in one clk_mod cycle, between two
captured vectors. The estimator loads its result at a fixed time, so the
commit comes in cycle F + 2m + 1211, exactly 1,210 cycles after cycle
F + 2m + 1 of the window's last correlation sample m. The commit cycle is
not visible at the ports, so a testbench should compare the output exactly while the coefficients are
constant, and across a commit it should find the one switch cycle at which
the model's output, with the old set before and the new set after, matches
every sample.


Resets
------

A reset is released by its source after a rising edge of its own clock, in
time for recovery before the next edge. That next edge is the first cycle
accepted. Either reset can be asserted at any time, alone or with the other,
and the two can be released in either order.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * -
     - ``hresetn`` alone
     - ``rst_mod_n`` alone
   * - first cycle accepted
     - the AHB address phase at the first hclk edge with ``hresetn`` high
     - the vector and ``mod_frame`` at the first clk_mod edge with
       ``rst_mod_n`` high
   * - port of the reset domain while low
     - ``ahb_hreadyout`` 1, OKAY, no transfer taken, ``m_axis_tvalid`` 0
     - the bus is ignored
   * - CTRL, DELAY, WINDOW
     - reset values, sent to the clk_mod side after release
     - keep their values, sent again after release
   * - settings in use on the clk_mod side
     - the previous ones while ``hresetn`` is low, then the reset values
       (CAL_EN 0 drops an open window)
     - reset values (0, 27, 16) from release until the registers' values
       arrive
   * - filters, coefficients, lock
     - keep running
     - cleared, no word until the next lock
   * - FIFO
     - emptied, words written until the flush ends are lost and not counted.
       The clk_mod side sees the assertion at its second clk_mod edge. A
       word due at that edge or before it is still written, or dropped and
       counted.
     - emptied from the second hclk edge after the assertion, and words
       not presented by then are lost. Words presented at the first two
       edges can still be of the old lock.
   * - AXI4-Stream
     - the presented word is lost
     - a presented word keeps ``m_axis_tvalid`` until its handshake
   * - STATUS, COEF
     - read 0 until the first refresh after release
     - may read the values from before the reset until the first refresh
       after release, then the reset values
   * - DROPS on the clk_mod side
     - keeps counting
     - cleared to 0
   * - STATUS write while low
     - not accepted, as every transfer
     - accepted, OKAY, held as pending, and sent once the release reaches
       the hclk side. It then clears a count that is still 0, because the
       FIFO was emptied and needs 256 words before it drops one.
   * - STATUS write in the first cycle after release
     - accepted, OKAY, held as pending until the hclk copy of ``rst_mod_n``
       leaves its reset hold (15 hclk cycles), then sent, so the read bound
       of Clearing DROPS counts from the 16th hclk cycle after release.
       STATUS can read 0, then the old count, then the cleared count.
     - accepted, OKAY, held as pending until the release reaches the hclk
       side (at most 5 hclk cycles), then sent. It clears a count that is
       still 0.
   * - clear pending or in flight when the reset is asserted
     - a pending write is lost. A request in flight is carried out when
       ``hresetn`` falls 4 clk_mod cycles plus 1 hclk cycle or more after
       the end of the write's data phase, and may be lost when it falls
       earlier. DROPS then keeps its count.
     - a request in flight is lost and a pending write is kept and sent
       after release. DROPS is 0 either way.

A STATUS write is accepted while ``rst_mod_n`` is low because the pending
clear is held in a register of the hclk side, as a CTRL write is held in
the register file. With both resets asserted, a STATUS write in the first
hclk cycle after the later release is accepted, held as pending and sent
once both reset copies have left their hold. It clears a count that is
still 0.

After either reset, every word that reaches ``m_axis_tdata`` is a whole word
of the current lock's sequence, in order. No word from before the reset is
presented after the second hclk edge that follows the assertion.


Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - AHB write, then a read of the same register in the next transfer
     - the read returns the new value. STATUS is the exception: the read
       can return the old DROPS (see Clearing DROPS).
   * - STATUS write while an earlier clear is in flight
     - held as pending and sent when the acknowledge returns
   * - a drop in the clear cycle
     - counted as the first drop of the new count
   * - a clear cycle that is also a snapshot cycle
     - the snapshot holds the count from before the clear, and the next one
       holds the new count
   * - STATUS write against a CTRL, DELAY or WINDOW write or a settings
       transfer in progress
     - independent paths, the order is free
   * - AHB read, then a write of the same register
     - the read returns the old value
   * - a setting written while ``cfg_sync`` sends the previous one
     - the transfer in progress completes with the old values, then the new
       ones are sent. The clk_mod side ends with the values last written,
       and a value overwritten before it was sent may never be used.
   * - ``hresetn`` asserted during a setting transfer
     - the clk_mod side takes no setting while the synchronised ``hresetn``
       is asserted, so it keeps a complete previous set and never mixes
       bits of two
   * - FIFO full
     - the new word is dropped and counted, stored words are kept
   * - the calibration bank, correlator and estimator
     - the correlator accumulates in one bank while the estimator reads the
       other. The single port is shared on a fixed schedule (64 correlator
       and 32 estimator accesses in 128 cycles), so they never meet and
       nothing is seen at the ports.
   * - a commit against samples in flight
     - all eight phases switch in the same cycle, so the eight samples of
       one captured vector use one set. Samples past the trees keep their
       correction, and the filters blend the two sets for the length of
       their response.
   * - CAL_EN = 0 arriving during a window
     - the open window is dropped and nothing is committed for it. A window
       that has already ended is still committed.
   * - a STATUS or COEF read while the snapshot is refreshed
     - one read returns one snapshot. Two reads can straddle a refresh, so
       to read a consistent set of COEF, read STATUS before and after and
       repeat if WINDOWS changed.
   * - a ``mod_frame`` strobe after lock
     - ignored
