.. ============================================================================
.. interface.rst   Ports, stream formats and register map of osd_top
.. ============================================================================

=================================
Crescentmoon-OSD interface
=================================

Crescentmoon-OSD (``osd_top``) takes one decoding window at a time on the BP
stream, decodes it, and returns the selected correction on the correction
stream. A register port loads the check matrix, sets the window size, starts
the memory test and reads status. Every port is synchronous to ``clk``. This
document gives what is seen at the ports and registers, in enough detail to
verify the block from it.

The document describes release 2.0.1. The block is offered at two speed
grades, 1 GHz and 850 MHz, which differ only in the clock period and in the
port budgets that follow from it (section 1). Everything else given here,
cycle counts included, is the same at both grades.

1 Ports
=======

The ports of ``osd_top`` are listed in the next table. Directions are seen
from the block. The budget of a functional port is the share of the clock
period taken outside the block, each way, counted from the mean clock
arrival at the block's port registers. The clock latency that this asks of
neighbouring registers is given in the integration notes (Crescentmoon-OSD
integration notes, section 4).

======================  =====  =====  ===========================================  =========
Port                    Dir    Width  Function                                     Budget
======================  =====  =====  ===========================================  =========
``clk``                 in     1      Clock, 1 GHz or 850 MHz by grade in
                                      ``func`` and ``bist``, 100 MHz in
                                      ``shift``
``rst_n``               in     1      Reset, active low, asynchronous assertion
``bp_valid``            in     1      BP stream beat valid                         45.1 %
``bp_ready``            out    1      BP stream beat accepted                      45.1 %
``bp_data``             in     64     BP stream beat                               45.1 %
``bp_last``             in     1      Last beat of the window                      45.1 %
``corr_valid``          out    1      Correction beat valid                        40.0 %
``corr_ready``          in     1      Correction beat accepted                     40.0 %
``corr_data``           out    16     Correction beat                              40.0 %
``reg_req``             in     1      Register request                             50.2 %
``reg_ack``             out    1      Register acknowledge                         50.2 %
``reg_we``              in     1      Register write (1) or read (0)               50.2 %
``reg_addr``            in     8      Register index                               50.2 %
``reg_wdata``           in     32     Register write data                          50.2 %
``reg_rdata``           out    32     Register read data                           50.2 %
``bist_en``             in     1      Memory test request, static                  static
``bist_done``           out    1      Memory test finished, static                 static
``bist_fail``           out    1      Memory test found a fault, static            static
``scan_en``             in     1      Scan shift enable                            4 ns
``scan_in``             in     24     Scan chain inputs                            4 ns
``scan_out``            out    24     Scan chain outputs                           4 ns
======================  =====  =====  ===========================================  =========

The budgets at each grade are given in the next table. In ``shift`` the
functional ports keep the 850 MHz figures at both grades.

=====================  ======  ==================  ==================
Ports                  Share   1 GHz (1.000 ns)    850 MHz (1.176 ns)
=====================  ======  ==================  ==================
BP stream              45.1 %  451.0 ps            530.4 ps
Correction stream      40.0 %  400.0 ps            470.4 ps
Register port          50.2 %  502.0 ps            590.4 ps
Scan, in ``shift``             4 ns                4 ns
=====================  ======  ==================  ==================

A transfer on a stream takes place at a rising edge of ``clk`` where valid and
ready are both high. The register port transfers at an edge where ``reg_req``
and ``reg_ack`` are both high.

2 Data formats
==============

An LLR is an 8-bit two's complement number, positive where a fault is
unlikely. The sort key of a column is its LLR plus 128, read as an unsigned
8-bit number. A window holds ``ROWS`` detectors (1 to 128) and ``COLUMNS``
fault columns (1 to 1,024), both set in ``CONFIG``. Row indices and column
indices count from 0.

2.1 Detector lists
------------------

The check matrix is held as one detector list for each original column
*j*. The list is a 39-bit word, given in the next table.

=========  ==========================================================
Bits       Content
=========  ==========================================================
2:0        Count *n* of detectors in the list (0 to 5; 6 and 7 read as 5)
9:3        Row of detector 0
16:10      Row of detector 1
23:17      Row of detector 2
30:24      Row of detector 3
37:31      Row of detector 4
38         Reserved, written as 0
=========  ==========================================================

Only the first *n* row fields are used. A row at or above ``ROWS`` is
ignored. The rows of one list must differ; a row that is repeated sets the
matrix bit once. The lists stay in the matrix memory across windows and
across reset, and are lost when the memory test runs.

2.2 BP stream
-------------

A window is a sequence of beats that ends with exactly one beat that has
``bp_last`` set. The beats are given in the next table, with
*B* = 2 + ceil(``COLUMNS`` / 8) beats in all.

=============  ============================================================
Beat           ``bp_data``
=============  ============================================================
0              Syndrome bits 63:0 (bit *r* is detector *r*)
1              Syndrome bits 127:64
2 + *i*        LLRs of columns 8\ *i* to 8\ *i* + 7, column 8\ *i* + *k* in
               bits 8\ *k* + 7 to 8\ *k*
=============  ============================================================

Syndrome bits at or above ``ROWS`` are ignored, and so are LLR fields of
columns at or above ``COLUMNS`` in the last beat. The block takes the two
syndrome beats on consecutive edges and then about one LLR beat every 16
cycles, with ``bp_ready`` low in between. Once the window's beats have been
taken, ``bp_ready`` is low until its last correction beat has been taken,
and it rises after the edge that follows, so one window is processed at a
time. ``bp_ready`` is also low while a memory test is requested or runs,
and during the histogram clear after reset and after a memory test.

2.3 Correction stream
---------------------

Each window gives one or more correction beats, of which exactly one, the
last, has bit 15 set. The fields are given in the next table.

======  =====================================================================
Bits    Content
======  =====================================================================
9:0     Original column index of a fault in the correction
12:10   0
13      Empty: the correction holds no column (index 0)
14      Failure: no candidate was valid (index 0)
15      Last beat of the window
======  =====================================================================

A correction of *m* > 0 columns gives *m* beats with bits 14:13 clear. An
empty correction is a single beat with bits 15 and 13 set, and a failure a
single beat with bits 15 and 14 set. The columns come in this order: first
the flipped dependent columns of the winning candidate in ascending
dependent number, then the pivot columns of the pivot rows where the
winning candidate's syndrome is set, in ascending row order.

The block gives one beat a cycle while ``corr_ready`` is high: after each
transfer the next beat of the window is presented in the following cycle.
``corr_valid`` may stay high for any number of cycles while ``corr_ready``
is low. The beat and its fields then hold, and the beats after it keep
their order. The decode of the next window does not start until the last
beat has been taken.

3 Decoding
==========

The window is decoded by ordered-statistics decoding of order two over the
eight least reliable dependent columns. The result is defined as follows.

1. Columns are ordered by ascending sort key, ties by ascending original
   index. Sorted position *p* holds original column ``map[p]``.
2. The matrix H (``ROWS`` by ``COLUMNS``) and the syndrome s are reduced by
   Gauss-Jordan elimination over GF(2) in sorted order. A column whose
   reduced vector has a set bit at a row without a pivot becomes a pivot on
   the lowest such row. The pivot row is added to every other row with
   that bit set, and the pivot row's syndrome bit to theirs. A column with
   no such row is dependent.
3. Elimination stops when the rank equals ``ROWS`` and eight dependents have
   been found, or when every column has been processed. The first eight
   dependents d0 to d7, in sorted order, are kept as reduced vectors.
4. The 37 candidates are, in this order: the empty set, the single
   dependents {d0} to {d7}, and the pairs {di, dj} with i < j in
   lexicographic order ((0, 1), (0, 2), ..., (6, 7)).
5. For candidate T, sT = s' XOR the reduced vectors of T, where s' is the
   reduced syndrome. T is invalid if it names a dependent that was not found,
   or if sT has a set bit at a row without a pivot. Otherwise its solution is
   T plus the pivot column of every row where sT is set, and its score is
   the sum of the LLRs of the solution's columns, as a 16-bit signed number.
6. The valid candidate with the lowest score wins, ties to the earlier
   candidate. With no valid candidate the window fails.

4 Register port
===============

A request is presented by raising ``reg_req`` with ``reg_we``, ``reg_addr``
and ``reg_wdata`` set, and holding them until the edge where ``reg_ack`` is
high. ``reg_ack`` is high for exactly one cycle per request. It rises in the
cycle after the edge at which ``reg_req`` was first sampled high, so a
request takes two edges, and a write takes effect at the edge that ends the
acknowledge cycle (the acknowledge edge). A new request may be presented in
the cycle after the acknowledge. A ``reg_req`` still high at the edge after
the acknowledge is a new request. For a read, ``reg_rdata`` carries, in the
acknowledge cycle, the register's value in the cycle before the edge at
which the request was first sampled. ``reg_rdata`` is 0 in every other
cycle, in reset too. A read changes no register, except a read of
``MAX_CYCLES``, which clears it at the edge at which the request was first
sampled (section 4.3).

4.1 Register map
----------------

The registers are listed in the next table. ``reg_addr`` selects a 32-bit
register. Fields not named read as 0. Addresses 0x0D and 0x10 to 0xFF are
unmapped. A read of an unmapped address returns 0, and a write to it, or to
a read-only register, is acknowledged and has no effect. A read of a
write-only register returns 0. Access RC marks a read-only register that a
read clears.

=======  ==============  ======  ============================================
Address  Name            Access  Function
=======  ==============  ======  ============================================
0x00     ``ID``          R       0x4F534431
0x01     ``CONFIG``      RW      11:0 ``COLUMNS``, 23:16 ``ROWS``
0x02     ``STATUS``      R       Activity and memory test status
0x03     ``ERROR``       R/W1C   Sticky error flags
0x04     ``MAT_ADDR``    RW      9:0 index of the next detector list
0x05     ``MAT_LOW``     W       Bits 31:0 of a detector list
0x06     ``MAT_HIGH``    W       6:0 bits 38:32 of a detector list
0x07     ``MAX_CYCLES``  RC      Largest ``CYCLES`` of the windows completed
                                 since the last read or reset. A window
                                 completed at the edge that clears it is
                                 kept
0x08     ``DECODES``     R       Windows completed since reset
0x09     ``CYCLES``      R       Cycles of the current or last window
0x0A     ``RESULT``      R       Outcome of the last window
0x0B     ``SCORE``       R       Score and length of the last correction
0x0C     ``BIST_CTRL``   W       0 ``START``: run the memory test
0x0E     ``BIST_SLICE``  R       Test results of the 32 slice macros
0x0F     ``BIST_TOP``    R       Test results of the four top macros
=======  ==============  ======  ============================================

``CONFIG`` resets to ``COLUMNS`` = 1,024 and ``ROWS`` = 128, and ``MAT_ADDR``
to 0. A write with ``COLUMNS`` (bits 11:0) outside 1 to 1,024 or ``ROWS``
outside 1 to 128 leaves the register unchanged and sets ``ERROR.CONFIG``.

A write of ``CONFIG``, ``MAT_LOW``, ``MAT_HIGH``, or ``BIST_CTRL`` with
``START`` set, is refused when ``BUSY``, ``INIT`` or ``BIST_BUSY`` is set in
its acknowledge cycle, as a ``STATUS`` read first sampled at its acknowledge
edge shows them, and also when it is acknowledged at *F* + 1 of a memory
test (section 5). A ``CONFIG`` write is then refused whatever its value, and
sets ``ERROR.BUSY_WRITE`` alone.

The fields of ``STATUS`` are given in the next table.

======  ==============  ======================================================
Bits    Field           Meaning
======  ==============  ======================================================
0       ``BUSY``        A window is in progress, from its first beat taken to
                        its last correction beat taken
3:1     ``PHASE``       0 idle, 1 ingress, 2 prefix, 3 scatter, 4 elimination,
                        5 scoring, 6 egress, 7 histogram clear
4       ``BIST_BUSY``   The memory test is running
5       ``BIST_DONE``   A memory test has finished, and no test has
                        started since
6       ``BIST_FAIL``   The last memory test found a fault in some macro
7       ``INIT``        The histogram clear after reset or after a memory
                        test is running; ``bp_ready`` is low
======  ==============  ======================================================

``BUSY`` is set at the edge that takes the first beat of a window and
cleared at the edge that takes its last correction beat. In a window that
decodes, ``PHASE`` steps through 1 to 6 in order, and then returns to 0
(the histogram clear of a window runs in the background under ``PHASE``
4). ``PHASE`` shows 7 for the 130 cycles of the clear after reset and after
a memory test, and in a window that fails early, between the error and its
failure beat. ``BIST_BUSY`` is set
from the edge at which a requested test is started and reads 0 from the
cycle after the sequencer's busy falls, together with ``BIST_DONE``.

The flags of ``ERROR`` are set by the events in the next table and stay set
until a write of 1 to the bit, or reset. An event at the edge of such a
write sets its flag all the same.

======  ==================  ==================================================
Bit     Flag                Set when
======  ==================  ==================================================
0       ``MAT_BUSY``        ``MAT_LOW`` or ``MAT_HIGH`` is refused
                            (section 4.1)
1       ``MAT_UNPAIRED``    ``MAT_HIGH`` is written with no low half held, or
                            ``MAT_LOW`` is written with a low half held,
                            and the write is not refused
2       ``CONFIG``          ``CONFIG`` is written with a value out of range,
                            and is not refused
3       ``BUSY_WRITE``      ``CONFIG``, or ``BIST_CTRL`` with ``START`` set,
                            is refused (section 4.1)
4       ``STREAM_SHORT``    ``bp_last`` is set before beat *B* - 1
5       ``STREAM_LONG``     beat *B* - 1 is taken without ``bp_last``
6       ``POSITION``        a sorted position at or above ``COLUMNS`` arises
                            in the scatter
======  ==================  ==================================================

``STREAM_LONG`` is set at the edge after the one that takes beat *B* - 1,
and ``STREAM_SHORT`` 2 to 5 edges after the edge that takes the beat with
``bp_last``, before the window's failure beat.

The fields of ``RESULT`` and ``SCORE`` describe the last window that
completed, and are given in the next table.

===========  ======  =========  ===============================================
Register     Bits    Field      Meaning
===========  ======  =========  ===============================================
``RESULT``   7:0     RANK       Number of pivots
``RESULT``   11:8    HELD       Dependents held, 0 to 8
``RESULT``   17:12   WINNER     Winning candidate, 0 to 36, 63 on failure
``RESULT``   18      FAILED     The window failed
``RESULT``   19      EMPTY      The correction was empty
``SCORE``    15:0    SCORE      Winning score, signed; 0 on failure
``SCORE``    23:16   LENGTH     Correction beats with an index, 0 to 130
===========  ======  =========  ===============================================

A window that fails early, by a short stream (``ERROR.STREAM_SHORT``) or a
position error (``ERROR.POSITION``), leaves RANK 0, HELD 0, WINNER 63,
FAILED 1, EMPTY 0, SCORE 0 and LENGTH 0 (``RESULT`` = 0x0007F000,
``SCORE`` = 0). A window that fails for want of a valid candidate keeps its
RANK and HELD, with WINNER 63, FAILED 1, SCORE 0 and LENGTH 0.

``DECODES`` counts windows whose last correction beat was taken, failed
ones included, and wraps. ``CYCLES`` is cleared at the edge that takes the
first beat of a window and counts every later edge up to and including the
edge that takes its last correction beat, and then holds. For a window
whose first beat is taken at edge *S* and last correction beat at edge *D*
it holds *D* - *S*, and a read first sampled at edge *E* during the window
returns *E* - 1 - *S*. ``BIST_SLICE`` bit 8\ *s* + 2\ *c* + *b* is set when the macro of row
bank *b* and column bank *c* in slice *s* failed. ``BIST_TOP`` bits 0 to 3
are set when the matrix, LLR, histogram or pivot macro failed. Both are
cleared when a test starts.

4.2 Loading the matrix
----------------------

A detector list is written as ``MAT_LOW`` then ``MAT_HIGH``. ``MAT_LOW``
fills the low half of a holding register. ``MAT_HIGH`` completes the word,
writes it to list ``MAT_ADDR`` and increments ``MAT_ADDR``, from 1,023 to 0.
``MAT_ADDR`` takes bits 9:0 of its write data. A write to ``MAT_ADDR`` is
always accepted, during a window too, and empties the holding register.
``MAT_LOW`` and ``MAT_HIGH`` are refused as section 4.1 states: a refused
write sets ``ERROR.MAT_BUSY`` alone and leaves the holding register,
``MAT_ADDR`` and the memory unchanged.

4.3 Peak window cycles
----------------------

``MAX_CYCLES`` holds the largest number of cycles taken by a
window completed since reset or since the last read of the register. It
shows the longest window of a burst, which ``CYCLES`` cannot show once a
later window has started. A window completes at edge *D*, the edge that
takes its last correction beat, and offers *D* - *S*, the value that
``CYCLES`` takes at that edge (section 4.1). Failed windows offer their
value too, a window that fails early included. At edge *D* the register
takes the offered value if it is larger than the register's value, both read
as unsigned 32-bit numbers, and otherwise keeps its value. A window ended by
reset offers nothing.

A read of ``MAX_CYCLES`` first sampled at edge *E* returns, in its
acknowledge cycle, the register's value in the cycle before *E*, as for
every register, and clears the register at *E*. A window that completes at
*E* is compared after the clear, so after *E* the register holds that
window's *D* - *S* and the next read returns it. The read first sampled at
*E* therefore returns the largest *D* - *S* of the windows with
*E*\ :sub:`0` <= *D* < *E*, or 0 if there is none, where *E*\ :sub:`0` is
the edge at which the previous read of ``MAX_CYCLES`` was first sampled, or
the end of reset if there was no read since. Every window is counted by the
first read first sampled after its edge *D*, and by no other.

A write to 0x07 is acknowledged and has no effect. It does not clear the
register, and a window that completes at the edge at which the write is
first sampled, or at its acknowledge edge, is compared as usual. Reset
clears the register to 0 (section 6), and a memory test leaves it
unchanged.

The outcome of each case in which a read, a write and a completion meet is
given in the next table. A read at an edge is a read of ``MAX_CYCLES`` first
sampled at that edge, and *V* is the register's value in the cycle before
the edge named in the case.

====================================  =======================  ======================
Case                                  Read returns             Register after the
                                                               edge
====================================  =======================  ======================
Completion at *D*, no read at *D*     No read                  Larger of *V* and
                                                               *D* - *S*
Read at *E*, no completion at *E*     *V*                      0
Read at *D*                           *V*, without the window  *D* - *S*
Read at *D* + 1, none at *D*          *V*, with the window     0
Write to 0x07 at any edge             No read                  As without the write
Reset                                 No read                  0
Read held through reset               0 (sampled at R3)        0
====================================  =======================  ======================

5 Memory test
=============

The memory test runs a March C- at speed on all 36 macros in parallel, with
extra mask elements on the 64x64 slice macros (Crescentmoon-OSD memory
test). It is requested by a write of 1 to ``BIST_CTRL.START`` while
``BUSY``, ``INIT`` and ``BIST_BUSY`` are clear, or by a rising edge of
``bist_en``. A request waits until no window is in progress and ``bp_ready``
is low. While a test runs, ``bp_ready`` is low and matrix writes are
refused. The test overwrites every macro, so the matrix must be loaded again
after it, and the histogram is cleared. ``MAT_ADDR`` and a low half held by
``MAT_LOW`` are kept.

The timing of a test is given in the next table. *E* is the acknowledge edge
of the ``BIST_CTRL`` write. For ``bist_en``, *E* is the third edge at which
``bist_en`` is sampled high after a cycle in which it was sampled low, since
it passes a two-stage synchronizer. *F* is the edge at which ``bist_done``
rises.

==========================================================================================================================  ============================
Event                                                                                                                       Edge
==========================================================================================================================  ============================
Request taken                                                                                                               *E*
``bp_ready`` low (from the cycle after)                                                                                     *E* + 1
Test starts; ``bist_done`` and ``bist_fail`` fall; a ``STATUS`` read first sampled at *E* + 3 or later shows ``BIST_BUSY``  *E* + 3
``bist_done`` rises, ``bist_fail`` is set if any macro failed                                                               *F* = *E* + 20,487
``STATUS`` read first sampled at *F* + 1 or *F* + 2                                                                         ``BIST_BUSY`` 0,
                                                                                                                            ``BIST_DONE`` 1, ``INIT`` 0,
                                                                                                                            ``PHASE`` 0
``STATUS`` read first sampled at *F* + 3 to *F* + 132                                                                       ``BIST_BUSY`` 0,
                                                                                                                            ``BIST_DONE`` 1, ``INIT`` 1,
                                                                                                                            ``PHASE`` 7
``bp_ready`` rises                                                                                                          *F* + 133
==========================================================================================================================  ============================

A first beat taken at *E* or *E* + 1, while ``bp_ready`` is still high,
starts a window, and the test then waits until that window has ended. A
request that waits for a window is taken as at *E* = *D* - 1, where *D* is
the edge that takes the window's last correction beat.
``bist_done`` and ``bist_fail`` are static levels. They hold until the next
test starts or reset, as do ``BIST_SLICE`` and ``BIST_TOP``. A rising edge
of ``bist_en`` is one that the synchronized copy shows after reset has
ended. ``bist_en`` held high through reset is therefore not a rising edge,
and neither is a rise while a test runs.

6 Reset
=======

``rst_n`` must be held low for at least 4 cycles of ``clk``, with ``clk``
running. Its fall and rise may be asynchronous. Reset returns every control
register to its reset value, ends any window in progress without further
output, stops a memory test, and clears ``ERROR``, the counters,
``MAX_CYCLES``, the results and the test results, with ``bist_done`` and
``bist_fail``. Memory contents are kept, except the histogram, which is
cleared after reset. Detector lists loaded before the reset stay valid
unless a memory test has run since.

The edges of a reset are given in the next table. F1 is the first rising
edge of ``clk`` at which ``rst_n`` is sampled low, and R1 the first at which
it is sampled high again.

==================================================================================  ============================
Event                                                                               Edge
==================================================================================  ============================
Last edge at which a transfer can complete                                          F2
``bp_ready``, ``corr_valid`` and ``reg_ack`` low (in the cycles after these edges)  F2 to R2
Block in reset                                                                      F3 to R2 (slices F4 to R3)
First edge that can sample a register request (acknowledged in the cycle after it)  R3
``STATUS`` reads ``INIT`` 1 and ``PHASE`` 7                                         R3 to R132
``bp_ready`` rises                                                                  R133
==================================================================================  ============================

No port completes a transfer from F3 until reset has ended. A transfer that
completed at F2 or earlier has taken effect, and is then undone as far as
reset clears its state. A register request held through reset is sampled at
R3 and acknowledged in the cycle after it. The first beat of a window can be
taken at R134.

7 Requests that meet
====================

The next table gives the outcome wherever two requests meet on one address
or resource.

===================================================================================================  ==============================
Case                                                                                                 Outcome
===================================================================================================  ==============================
``MAT_LOW`` or ``MAT_HIGH`` written during a window, the histogram clear or a memory test            Refused: no memory write,
                                                                                                     holding register and
                                                                                                     ``MAT_ADDR`` unchanged,
                                                                                                     ``ERROR.MAT_BUSY`` alone
``MAT_ADDR`` written during a window, the histogram clear or a memory test                           Accepted; the holding register
                                                                                                     is emptied
``MAT_HIGH`` with no low half held                                                                   Ignored,
                                                                                                     ``ERROR.MAT_UNPAIRED``
``MAT_LOW`` twice                                                                                    The second replaces the first,
                                                                                                     ``ERROR.MAT_UNPAIRED``
``MAT_HIGH`` then ``MAT_LOW`` (reordered)                                                            ``MAT_HIGH`` ignored and
                                                                                                     flagged; ``MAT_LOW`` is then
                                                                                                     held as a new low half
``CONFIG`` written during a window, the histogram clear or a memory test, in range or not            Ignored, ``ERROR.BUSY_WRITE``
                                                                                                     alone
``CONFIG`` acknowledged at the edge that takes a window's first beat                                 Accepted, and the window uses
                                                                                                     the new value
``BIST_CTRL.START`` during a window, the histogram clear or a memory test                            Ignored, ``ERROR.BUSY_WRITE``
``BIST_CTRL.START`` while idle, and a first beat taken at the acknowledge edge or the edge after it  The window runs first; the
                                                                                                     test starts after the window
                                                                                                     has ended
``bist_en`` rises during a window                                                                    The test starts when the
                                                                                                     window has ended
``bist_en`` rises during a test (taken up to *F* + 1)                                                No effect
``bist_en`` rises during the histogram clear (taken from *F* + 2 after a test), or                   The test starts when the clear
``BIST_CTRL.START`` is acknowledged at *F* + 2                                                       has ended, as if taken at
                                                                                                     *E* = R131 after reset or
                                                                                                     *E* = *F* + 131 after a test
``bist_en`` held high through reset                                                                  No test is started
``ERROR`` written at the edge of an event                                                            The event's flag is set
A read of ``CYCLES`` or ``DECODES`` while it counts                                                  Value in the cycle before the
                                                                                                     edge at which the request was
                                                                                                     first sampled
A read of ``MAX_CYCLES`` first sampled at the edge that takes a window's last correction beat        Value in the cycle before that
                                                                                                     edge, without the window. The
                                                                                                     register is cleared and then
                                                                                                     takes the window's *D* - *S*,
                                                                                                     which the next read returns
A write to ``MAX_CYCLES`` at any edge, the edge of a completion included                             Acknowledged, no effect. The
                                                                                                     register is not cleared, and
                                                                                                     the window is compared as
                                                                                                     usual
``bp_last`` before beat *B* - 1                                                                      The window fails: one failure
                                                                                                     beat, ``ERROR.STREAM_SHORT``
No ``bp_last`` on beat *B* - 1                                                                       Later beats up to and
                                                                                                     including the next one with
                                                                                                     ``bp_last`` are taken and
                                                                                                     dropped, then the window is
                                                                                                     decoded, ``ERROR.STREAM_LONG``
Sorted position at or above ``COLUMNS``                                                              The window fails,
                                                                                                     ``ERROR.POSITION``
``corr_ready`` low                                                                                   The beat holds; the next
                                                                                                     window waits
Any request while in reset                                                                           Not acknowledged
A request in the first cycle after reset                                                             Sampled at R3, served as usual
===================================================================================================  ==============================
