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

1 Ports
=======

The ports of ``osd_top`` are listed in the next table. Directions are seen
from the block. The budgets are the share of the 1,176 ps period taken
outside the block, counted from the mean clock arrival at the block's
registers.

======================  =====  =====  ===========================================  =========
Port                    Dir    Width  Function                                     Budget
======================  =====  =====  ===========================================  =========
``clk``                 in     1      Clock, 850 MHz in ``func`` and ``bist``,
                                      100 MHz in ``shift``
``rst_n``               in     1      Reset, active low, asynchronous assertion
``bp_valid``            in     1      BP stream beat valid                         530 ps
``bp_ready``            out    1      BP stream beat accepted                      530 ps
``bp_data``             in     64     BP stream beat                               530 ps
``bp_last``             in     1      Last beat of the window                      530 ps
``corr_valid``          out    1      Correction beat valid                        470 ps
``corr_ready``          in     1      Correction beat accepted                     470 ps
``corr_data``           out    16     Correction beat                              470 ps
``reg_req``             in     1      Register request                             590 ps
``reg_ack``             out    1      Register acknowledge                         590 ps
``reg_we``              in     1      Register write (1) or read (0)               590 ps
``reg_addr``            in     8      Register index                               590 ps
``reg_wdata``           in     32     Register write data                          590 ps
``reg_rdata``           out    32     Register read data                           590 ps
``bist_en``             in     1      Memory test request, static                  static
``bist_done``           out    1      Memory test finished, static                 static
``bist_fail``           out    1      Memory test found a fault, static            static
``scan_en``             in     1      Scan shift enable                            4 ns
``scan_in``             in     24     Scan chain inputs                            4 ns
``scan_out``            out    24     Scan chain outputs                           4 ns
======================  =====  =====  ===========================================  =========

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
columns at or above ``COLUMNS`` in the last beat. Once the window's beats have been
taken, ``bp_ready`` is low until its last correction beat has been taken,
so one window is processed at a time.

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

``corr_valid`` may stay high for any number of cycles while ``corr_ready``
is low. The beat and its fields then hold. The decode of the next window
does not start until the last beat has been taken.

3 Decoding
==========

The window is decoded by ordered-statistics decoding of order two over the
eight least reliable dependent columns. The result is defined as follows.

1. Columns are ordered by ascending sort key, ties by ascending original
   index. Sorted position *p* holds original column ``map[p]``.
2. The matrix H (``ROWS`` by ``COLUMNS``) and the syndrome s are reduced by
   Gauss-Jordan elimination over GF(2) in sorted order. A column whose
   reduced vector has a set bit at a row without a pivot becomes a pivot on
   the lowest such row. Every other row with that bit set is added to
   the pivot row, the syndrome included (s is updated if s has the
   pivot row's bit set). A column with no such row is dependent.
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
request takes two edges. A new request may be presented in the cycle after
the acknowledge. For a read, ``reg_rdata`` is valid in the acknowledge
cycle, and holds the register's value at the edge at which the request was
first sampled. ``reg_rdata`` is 0 in other cycles.

4.1 Register map
----------------

The registers are listed in the next table. ``reg_addr`` selects a 32-bit
register. Fields not named read as 0. A read of an unmapped address returns
0, and a write to it, or to a read-only register, is acknowledged and has no
effect.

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
0x08     ``DECODES``     R       Windows completed since reset
0x09     ``CYCLES``      R       Cycles of the current or last window
0x0A     ``RESULT``      R       Outcome of the last window
0x0B     ``SCORE``       R       Score and length of the last correction
0x0C     ``BIST_CTRL``   W       0 ``START``: run the memory test
0x0E     ``BIST_SLICE``  R       Test results of the 32 slice macros
0x0F     ``BIST_TOP``    R       Test results of the four top macros
=======  ==============  ======  ============================================

``CONFIG`` resets to ``COLUMNS`` = 1,024 and ``ROWS`` = 128. A write with
``COLUMNS`` outside 1 to 1,024 or ``ROWS`` outside 1 to 128 leaves the
register unchanged and sets ``ERROR.CONFIG``.

The fields of ``STATUS`` are given in the next table.

======  ==============  ======================================================
Bits    Field           Meaning
======  ==============  ======================================================
0       ``BUSY``        A window is in progress, from its first beat taken to
                        its last correction beat taken
3:1     ``PHASE``       0 idle, 1 ingress, 2 prefix, 3 scatter, 4 elimination,
                        5 scoring, 6 egress, 7 histogram clear
4       ``BIST_BUSY``   The memory test is running
5       ``BIST_DONE``   The memory test has finished since reset
6       ``BIST_FAIL``   The memory test found a fault in some macro
7       ``INIT``        The histogram clear after reset or after a memory
                        test is running; ``bp_ready`` is low
======  ==============  ======================================================

The flags of ``ERROR`` are set by the events in the next table and stay set
until a write of 1 to the bit, or reset.

======  ==================  ==================================================
Bit     Flag                Set when
======  ==================  ==================================================
0       ``MAT_BUSY``        ``MAT_LOW`` or ``MAT_HIGH`` is written while
                            ``BUSY``, ``INIT`` or ``BIST_BUSY``
1       ``MAT_UNPAIRED``    ``MAT_HIGH`` is written with no low half held, or
                            ``MAT_LOW`` is written with a low half held
2       ``CONFIG``          ``CONFIG`` is written with a value out of range
3       ``BUSY_WRITE``      ``CONFIG`` or ``BIST_CTRL`` is written while
                            ``BUSY``, ``INIT`` or ``BIST_BUSY``
4       ``STREAM_SHORT``    ``bp_last`` is set before beat *B* - 1
5       ``STREAM_LONG``     beat *B* - 1 is taken without ``bp_last``
6       ``POSITION``        a sorted position at or above ``COLUMNS`` arises
                            in the scatter
======  ==================  ==================================================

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

``DECODES`` counts windows whose last correction beat was taken, and wraps.
``CYCLES`` is cleared when the first beat of a window is taken, counts each
cycle until the last correction beat is taken (that cycle included) and then
holds. ``BIST_SLICE`` bit 8\ *s* + 2\ *c* + *b* is set when the macro of row
bank *b* and column bank *c* in slice *s* failed. ``BIST_TOP`` bits 0 to 3
are set when the matrix, LLR, histogram or pivot macro failed. Both are
cleared when a test starts.

4.2 Loading the matrix
----------------------

A detector list is written as ``MAT_LOW`` then ``MAT_HIGH``. ``MAT_LOW``
fills the low half of a holding register. ``MAT_HIGH`` completes the word,
writes it to list ``MAT_ADDR`` and increments ``MAT_ADDR``, from 1,023 to 0.
A write to ``MAT_ADDR`` empties the holding register. The matrix memory can
be written only while the block is idle.

5 Memory test
=============

The memory test runs a March C- at speed on all 36 macros in parallel, with
extra mask elements on the 64x64 slice macros, and takes about 21,000 cycles.
It starts on a write of 1 to ``BIST_CTRL.START``, or when ``bist_en`` rises.
While it runs, ``bp_ready`` is low and matrix writes are refused. When it
ends, ``bist_done`` and ``STATUS.BIST_DONE`` are set, ``bist_fail`` and
``STATUS.BIST_FAIL`` are set if any macro failed, and the histogram is
cleared. The matrix must then be loaded again. ``bist_done`` and
``bist_fail`` hold until the next test starts or reset.

6 Reset
=======

``rst_n`` must be held low for at least 4 cycles of ``clk``, with ``clk``
running. Its fall may be asynchronous. Reset returns every control register
to its reset value, ends any window in progress without further output,
stops a memory test and clears ``ERROR``, the counters and the test
results. Memory contents are kept, except the histogram, which is cleared
after reset.

The block enters reset at most 3 edges after ``rst_n`` falls, and leaves it
3 edges after ``rst_n`` rises. From the first cycle in which the logic is in
reset until reset ends, ``bp_ready``, ``corr_valid`` and ``reg_ack`` are low,
so no transfer takes place. A transfer that completed before that cycle has
taken effect. The register port accepts a request in the first cycle after
reset ends. ``bp_ready`` rises once the histogram clear, 260 cycles after
reset ends, has finished.

7 Requests that meet
====================

The next table gives the outcome wherever two requests meet on one address
or resource.

=============================================  ==============================
Case                                           Outcome
=============================================  ==============================
``MAT_LOW`` or ``MAT_HIGH`` written during a   Refused: no memory write,
window, the histogram clear or a memory test   ``MAT_ADDR`` unchanged,
                                               ``ERROR.MAT_BUSY`` set
``MAT_HIGH`` with no low half held             Ignored, ``ERROR.MAT_UNPAIRED``
``MAT_LOW`` twice                              The second replaces the first,
                                               ``ERROR.MAT_UNPAIRED``
``MAT_HIGH`` then ``MAT_LOW`` (reordered)      ``MAT_HIGH`` ignored and
                                               flagged; ``MAT_LOW`` is then
                                               held as a new low half
``CONFIG`` written during a window             Ignored, ``ERROR.BUSY_WRITE``
``BIST_CTRL.START`` during a window            Ignored, ``ERROR.BUSY_WRITE``
``bist_en`` rises during a window              The test starts when the window
                                               has ended
``bist_en`` rises during a test                No effect
A read of ``CYCLES`` or ``DECODES`` while it   Value at the edge at which the
counts                                         request was first sampled
``bp_last`` before beat *B* - 1                The window fails: one failure
                                               beat, ``ERROR.STREAM_SHORT``
No ``bp_last`` on beat *B* - 1                 Later beats up to and including
                                               the next one with ``bp_last``
                                               are taken and dropped, then the
                                               window is decoded,
                                               ``ERROR.STREAM_LONG``
Sorted position at or above ``COLUMNS``        The window fails,
                                               ``ERROR.POSITION``
``corr_ready`` low                             The beat holds; the next window
                                               waits
Any request while in reset                     Not acknowledged
A request in the first cycle after reset       Served as usual
=============================================  ==============================
