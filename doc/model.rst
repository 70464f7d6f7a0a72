.. ============================================================================
.. model.rst   Reference model, case files and cycle bound
.. ============================================================================

=====================================
Crescentmoon-OSD reference model
=====================================

The reference model (``model/osd_model.py``) computes what ``osd_top`` shows
at its ports for one window, as the interface document (Crescentmoon-OSD
interface, sections 2, 3, 4 and 7) defines it. It is written in Python 3.11
with the standard library only, and holds every row vector, column vector
and syndrome as a Python integer. The generator (``model/gen_cases.py``)
builds the testbench's case files from fixed seeds, and
``tests/test_model.py`` checks both.

1 Model
=======

A window is given by ``ROWS``, ``COLUMNS``, the 1,024 detector lists, the
syndrome and the LLRs. The model computes, in order:

1. the sorted order (key LLR + 128, ties by ascending original index) and the
   placement of each sorted position *p* in slice *q* mod 4 at local column
   8 (*q* / 4) + *p* mod 8, with *q* = *p* / 8;
2. the Gauss-Jordan elimination in sorted order, with each step's kind,
   pivot row, targets in each row bank, complement flags and pass length
   *L*, the reduced syndrome, the pivot column of each row and the first
   eight dependents;
3. the 37 candidates with their validity and 16-bit signed scores, and the
   winner, ties going to the earlier candidate;
4. the correction beats, the ``RESULT`` and ``SCORE`` register values and
   the ``ERROR`` flags of the stream checks;
5. the decode-cycle bound of section 4.

A detector list is read as the interface document states: a count of 6 or 7
is read as 5, rows at or above ``ROWS`` are dropped, and a repeated row sets
its bit once. Syndrome bits at or above ``ROWS`` and LLR fields beyond
``COLUMNS`` are ignored.

A window whose ``bp_last`` comes before beat *B* - 1 is not decoded. The
model then gives one failure beat, ``ERROR.STREAM_SHORT``, and a ``RESULT``
of RANK 0, HELD 0, WINNER 63 and FAILED (0x0007F000), with ``SCORE`` 0. A
window whose ``bp_last`` comes late is decoded from its first *B* beats and
sets ``ERROR.STREAM_LONG``. The model never sets ``ERROR.POSITION``, because
a correct sort never gives a position at or above ``COLUMNS``.

2 Case files
============

Each case file in ``tests/cases/`` holds one 64-bit word a line as 16 hex
digits, for ``$readmemh``. It is a sequence of records, each opened by a tag
word with the tag in bits 63:56. The records are given in the next table.

======  =========  ==============================================  ===============================================
Tag     Record     Tag word fields                                 Words that follow
======  =========  ==============================================  ===============================================
0x01    CONFIG     11:0 ``COLUMNS``, 23:16 ``ROWS``                None. The bench writes ``CONFIG``.
0x02    MATRIX     10:0 count *n*, 25:16 first list index          *n* detector lists in bits 38:0. The bench
                                                                   writes ``MAT_ADDR`` once, then ``MAT_LOW`` and
                                                                   ``MAT_HIGH`` for each list.
0x03    WINDOW     7:0 beats *n*, 15:8 index of the ``bp_last``    *n* words of ``bp_data``
                   beat
0x04    EXPECT     7:0 correction beats *m*                        *m* words with ``corr_data`` in bits 15:0, then
                                                                   one word with ``RESULT`` in bits 31:0 and
                                                                   ``SCORE`` in bits 63:32
0x05    ERRORS     31:0 expected ``ERROR`` after the last window   None. The bench compares, then clears ``ERROR``
                                                                   by writing the same value.
0xFF    END        None                                            None
======  =========  ==============================================  ===============================================

Each window is written as one CONFIG, MATRIX, WINDOW, EXPECT and ERRORS
group, and groups run back to back. Detector lists stay in the matrix
memory, so a MATRIX record holds only the range of lists below ``COLUMNS``
that differ from those the same file loaded before. The first group of a
file loads every list that it uses. Every window is followed by an ERRORS
record, which is 0 for a window without a stream error.

``tests/cases/index.txt`` lists each case file with the bench run
(``+test`` plusarg) that uses it. The cases are given in the next table.

==========  ===========  ==================================================================
File        Run          Windows
==========  ===========  ==================================================================
smoke       smoke        Two random windows of 16 rows and 40 columns, one full-size window
                         with four faults
workload    workload     Six full-size windows: two with faults of negative LLR among
                         positive ones, one random with LLRs from -128, a late-rank window
                         (the last row only in the least reliable column), a tied-key
                         window of weight five, and a worst-case window of weight five
                         (rank at the last column, long passes, the scatter held by every
                         slice in turn)
review      review       DR-1 chains in both row banks taken in turn; DR-2 rows *a* and
                         *a* + 64 on consecutive steps; DR-3 all keys equal and alternating
                         keys; DR-4 every LLR 0, every LLR +1, negative and positive key
                         sets on one matrix; DR-5 ``COLUMNS`` = rank + 0, 1 and 7 after a
                         window that held eight dependents; DR-7 weight five with rows up
                         to 127; a window with every ignored list, syndrome and LLR field
                         filled; DR-8 zero syndrome and no valid candidate
stream      stream       ``bp_last`` one beat early and two beats late, each followed by a
                         normal window
heavy       heavy        Long passes (a chain builds bank 0, then every pivot has 64
                         targets in bank 0, which runs complemented with nothing to
                         write) with 896 dependents before the last pivot, and
                         a window whose original columns 0 to 255 all sort into slice 0
                         with five rows each in bank 0
directed    review       ``ROWS`` of 16\ *g* + 8 for *g* = 0 to 7 with every syndrome bit
                         set; a slice 0 search whose free rows below 8 are exactly 6 and 7;
                         an empty list held as d0 in slice 3; eight windows of rows *a*
                         and *a* + 64 on consecutive steps that end on the pivot of row
                         127; a full-size staircase that pivots a new row at the first
                         position of every block
complement  complement   Targets of 32 to 64 in each row bank with the pivot row in either
                         bank; 64 targets in bank 1 while another slice's window loads;
                         both banks complemented at the last pivot, then a window on
                         another matrix; ``ROWS`` of 100 and 40; keys that share
                         histogram words
==========  ===========  ==================================================================

The generator checks each structured window while building it: the sort of
its LLRs must give the intended order.

The directed windows are built so that a fault in one slice, bank or table
entry changes the correction. In most of them the syndrome is the sum of
every pivot column, so the order-zero solution, and every candidate whose
dependents are empty lists, names every pivot row in row order. The
``ROWS`` values 16\ *g* + 8 put each row *r* and row *r* XOR 8 on opposite
sides of ``ROWS`` in one of the eight windows, and the syndrome bits at and
above ``ROWS`` are all set, so a row that the syndrome mask lets through
fails the window. The staircase places pivot *k* at position 8\ *k* on row
*k* / 2 + 64 (*k* mod 2), so pivots reach every column bank of every slice
up to position 1,016 and the refills of every window are used. Its other
columns and the slice 3 pivots of every other block have zero, one or two
rows. ``tests/test_model.py`` checks that
the late-rank window reaches rank 128 at position 1,023, that the DR-2
window pivots rows 0, 64, 1, 65 and so on, that the one-slice window
sends columns 0 to 255 to slice 0, and that each directed window has the
structure given above.

3 Checks of the model
=====================

``tests/test_model.py`` is a unittest module that needs no other package. It
holds a 4 by 6 window worked by hand in its comments (order, every step,
reduced syndrome, dependents, scores, beats, registers and bound), the checks
of complement passes and of the bound in section 4, tests of
sort ties, placement, candidate order, ties between scores, a failure, an
empty correction, detector list fields and both stream errors, and a
regeneration of every case file that must match the committed files byte
for byte. It runs in about 15 seconds, most of them in the regeneration.

4 Decode-cycle bound
====================

The model's bound counts the cycles from the first input beat to the last
correction beat at ``WINDOW_DEPTH`` = 8, with neither stream stalled. It
uses the costs of the specification (Crescentmoon-OSD specification,
sections 3, 5.4 and 5.6) and is the sum of the phase costs in the next
table, where *C* is ``COLUMNS`` and *m* the number of correction beats.

=============  ===================================================================
Phase          Cycles
=============  ===================================================================
Ingress        2 *C* + 7
Prefix         260
Scatter        2 *C* + 19, or more where a slice holds the scatter (below)
Elimination    74, the step costs up to the stop, the refill waits, and a tail
               of 9 after the last step
Scoring        198
Egress         4 + *m*
=============  ===================================================================

A pivot step costs *L* + 4, or 6 when *L* is 0 or 1. *L* is the larger
written set of the two row banks under complement passes: a bank with
*t* targets writes min(*t*, 64 - *t*) rows. A dependent costs 1, or 3 at the
last position of a block.

The scatter issues one list every two cycles in original order. A list
with *k* rows in its busier row bank occupies that bank for *k* cycles, and
the model lets a slice take its next list only once the writes of its last
one are issued. This is the least buffering that the slice can have, so the
figure is an upper bound for the 16-entry queue, 144 cycles above the
specification's figure in the worst-case window, where every slice holds
the scatter (5,130 against 4,986).

The refill waits are counted step by step. A slice starts the refill of its
next window at the search of the last column of a block, unless that window
is its last. The refill reads from two cycles after its start, and every
pass holds its reads off from the pass's cycle 3 to its cycle *L* + 3, in
both banks alike. A pass that marks rows pending while the refill still has
reads to make can hold the last read until its own cycle *L* + 8, and a pass
that follows can extend the hold in the same way. The slice can search its
next block 6 cycles after the later of its 64th free read cycle and those
held reads. The search then waits if that comes later than the step costs
allow. The 6 cycles are one more than the RTL takes, so that the model's
waits stay at or above the RTL's (Crescentmoon-OSD specification, section
5.6).

The model's bound on the workload and heavy cases is given in the next
table. These figures are the model's bound, not measurements. The bench
measures the decode cycles and compares them with the specification's goal
of 15,000.

==========  ======  ===================  =======  =====  =====  =====  =======  ======
Case        Window  Content              Scatter  Steps  Waits  Tail   Beats    Total
==========  ======  ===================  =======  =====  =====  =====  =======  ======
workload    0       Faults                 2,236  2,188     69      9        5   7,098
workload    1       Late rank              2,255  3,007  1,113      9       61   9,036
workload    2       Random                 2,218  1,972     92      9       69   6,951
workload    3       Tied weight five       3,384  3,091    181      9        3   9,259
workload    4       Faults and noise       2,246  2,413    133      9       57   7,449
workload    5       Worst case             5,130  5,534  1,060      9      130  14,454
heavy       0       Long passes            2,225  2,788  1,094      9       67   8,774
heavy       1       One-slice scatter      2,998  2,666    126      9       66   8,456
==========  ======  ===================  =======  =====  =====  =====  =======  ======

The other phases add 2,055 (ingress), 260 (prefix), 74 (start) and 198
(scoring) to every full-size window. In the long-pass window the bank 0
chain gives passes of up to 32 rows, and every later pivot of bank 1 has 64
targets in bank 0, which then runs complemented with nothing to write
(*L* of 0). In the tied-key window equal keys keep the original order, so
eight consecutive columns of weight five go to one slice and the scatter
waits.

``tests/test_model.py`` checks the complement passes and the bound. It
compares the targets, flags and *L* of seven pivots worked by hand, checks
on 2,000 random columns that each written set is the targets or their
complement with at most 32 rows, and replays 40 pivots of one column bank on
stored words and offset words against plain row additions. For 24
placements of 128 pivots with the largest passes (4, 8 and 16 rows, then
32) among 896 dependents, the dependents and refill waits stay within the
2,328 cycles of the specification's bound, and its terms add up to 14,584.

5 Memory faults in the bench
============================

The bench run ``+test=bist_fault`` runs the memory test once with faults
injected in the macro models and expects exactly the faulty macros in
``BIST_SLICE``, ``BIST_TOP`` and ``bist_fail``. A read fault ``+fault=K`` is
decoded as the memory test document states. A mask fault ``+mask_fault=K``
is taken by the 64x64 model of macro *K* mod 36, which must be a slice
macro (0 to 31), and acts on write-mask bit (*K* / 36) mod 64. The bit is
stuck disabled when *K* / 2,304 is even and stuck enabled when it is odd.
A stuck-enabled mask bit is found only by the mask elements, because every
March C- write uses the whole mask. The fault runs are listed in the next
table.

=================================  ==========  ==========================================
Plusargs                           Macros      Faults
=================================  ==========  ==========================================
``+fault=1234``                    10          Read bit 34 inverted
``+fault=1400``                    32          Read bit 38 inverted
``+fault=755``                     35          Read bit 20 inverted
``+fault=2299 +mask_fault=2937``   31 and 21   Read bit 63 inverted in 31, mask bit 17
                                               stuck enabled in 21
=================================  ==========  ==========================================

6 Use
=====

The case files are regenerated by ``python3 model/gen_cases.py``, which also
prints each window's rank, dependents held, winner, beat count and bound.
``python3 model/osd_model.py FILE`` replays a case file through the model and
prints the same figures. ``python3 -m unittest tests/test_model.py`` runs the
checks of section 3.
