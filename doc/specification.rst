.. ============================================================================
.. specification.rst   Crescentmoon-OSD design specification
.. ============================================================================

==================================
Crescentmoon-OSD specification
==================================

Crescentmoon-OSD is the ordered-statistics post-processor of a belief
propagation decoder. When the BP array fails to converge on a window of up
to 128 detectors and 1,024 fault columns, it sends the syndrome and the
posterior LLRs to this block. The block sorts the columns by reliability,
reduces the check matrix by Gauss-Jordan elimination in that order, scores
37 candidate corrections and streams the winner's column indices. It is
built in ASAP7 at 850 MHz (1.176 ns) as a top level, ``osd_top``, that holds
four copies of one hardened partition, ``osd_slice``. A window is processed
alone, from its first input beat to its last output beat.

The ports, beat formats, register map and the result of a decode are given
in the interface document (Crescentmoon-OSD interface). This document gives
the structure, the timing of each phase and the reasons for the main sizes.

1 Structure
===========

The units of the design are listed in the next table.

======================  ========  ===============================================
Module                  Level     Function
======================  ========  ===============================================
``osd_top``             top       Ports, reset synchronizer, memory multiplexers
``osd_regs``            top       Register port, configuration, matrix loading
``osd_ingress``         top       BP stream, LLR memory, histogram counts
``osd_sort``            top       Prefix sums, scatter, histogram clear
``osd_hub``             top       Elimination control, broadcast, syndrome,
                                  dependents, pivot table
``osd_score``           top       Candidate scores and winner
``osd_egress``          top       Correction stream
``osd_bist_seq``        top       Memory test sequencer and top macro tests
``osd_bist_march``      both      March engine for one macro
``osd_sync``            top       Two-stage synchronizer
``osd_clock_gate``      both      Clock gate with test enable (ASAP7 ICG)
``osd_ram_*``           both      Macro wrappers with the test multiplexer
``osd_slice``           slice     Partition: 256 columns of all 128 rows
``osd_slice_ctrl``      slice     Search sequencing, refill, scatter queues,
                                  clear
``osd_window``          slice     Cached columns and masked find-first
``osd_collar``          slice     Read-XOR-write of one column bank
``osd_bank``            slice     One row bank's macro, read and write ports
``osd_bist_ctrl``       slice     Memory test of the slice's eight macros
======================  ========  ===============================================

The macros and their wrappers are listed in the next table. The instance
names are those used by the memory test results and by fault injection in
simulation.

=====================  ==================  =====  =======================================
Wrapper                Macro               Count  Instance
=====================  ==================  =====  =======================================
``osd_ram_rf64x64``   fakeregfile_64x64   32     ``u_slice{s}.u_collar{c}.u_bank{b}.u_ram.u_macro``
``osd_ram_2048x39``    fakeram7_2048x39    1      ``u_ram_matrix.u_macro``
``osd_ram_256x32``     fakeram7_256x32     1      ``u_ram_llr.u_macro``
``osd_ram_256x32``     fakeram7_256x32     1      ``u_ram_hist.u_macro``
``osd_ram_64x21``      fakeram7_64x21      1      ``u_ram_pivot.u_macro``
=====================  ==================  =====  =======================================

The single-port macros read on a cycle with ``ce_in`` high and ``we_in`` low,
with the data valid after the next edge, and write the whole word on a cycle
with both high. ``rd_out`` is not defined after a write. The 64x64 macro
reads at ``rclk`` when ``ren_in`` is high and writes the bits whose
``wmask_in`` bit is high at ``wclk`` when ``wen_in`` is high. A read and a
write of the same word in one cycle are not allowed.

2 Phases
========

A decode passes through the phases in the next table, in order. The cycle
counts are for ``COLUMNS`` = 1,024, with the BP stream never stalled.

=============  ==============  =====================================================  =======
Phase          Unit            Work                                                   Cycles
=============  ==============  =====================================================  =======
Ingress        ``osd_ingress`` Syndrome beats, then LLR words written and keys        2,060
                               counted, two cycles a key; slice macros cleared
Prefix         ``osd_sort``    Counts replaced by running offsets                     520
Scatter        ``osd_sort``    For each original column: position taken, map word     2,100
                               written, detector list read and sent to its slice
Window load    slices          First window of each slice                             70
Elimination    ``osd_hub``     Pivot steps, dependent steps, background refills       see 4
Scoring        ``osd_score``   37 candidate scores, row-serial                        160
Egress         ``osd_egress``  Winner's indices, one a beat                           140
=============  ==============  =====================================================  =======

The histogram is cleared after the scatter, while elimination runs, after
reset and after a memory test. Before a clear, and before each phase that
reads the slices, every slice is idle: no clear, scatter write, pass, window
load or refill is pending.

2.1 Ingress
-----------

The syndrome is held in the hub. Each LLR beat gives two LLR memory words
(four LLRs a word, column 4\ *a* in bits 7:0 of word *a*). Each key is
counted by a read and a write of its histogram word. The count of the key in
flight is forwarded, and a run of equal keys is counted in a register and
written once, so a key that follows itself is never read stale. The slice
macros are cleared in 64 cycles when the first beat is taken.

2.2 Prefix and scatter
----------------------

The prefix pass replaces each count by the sum of the counts of all lower
keys. The scatter then reads the LLRs in original order. For column *j* with
key *k* it takes position *p* = offset[*k*] and writes offset[*k*] + 1 back,
with the same forwarding as the ingress, writes *j* to map word 1,024 + *p*,
reads detector list *j*, and sends the list to the slice that owns *p*.

Sorted positions are dealt to the slices in blocks of eight: block
*q* = *p* / 8 goes to slice *q* mod 4, at local column
8 (*q* / 4) + *p* mod 8. Each slice holds 256 local columns, of which local
column *l* lies in column bank *l* / 64 at bit *l* mod 64. Row *r* lies in
row bank *r* / 64 at word *r* mod 64.

A slice takes one detector list a cycle while ``sc_ready`` is high, and
queues its rows by row bank. Each row bank writes one bit a cycle (one-hot
data and mask). A slice that cannot keep up lowers ``sc_ready``, and the
scatter waits. A position at or above ``COLUMNS`` sets ``ERROR.POSITION`` and
fails the window.

3 Slice interface
=================

The slice's ports face the spine and are registered on both sides. They are
listed in the next table. ``rst_n`` at the slice is the top's synchronized
reset, registered once more at the slice input.

======================  =====  =====  ===============================================
Port                    Dir    Width  Function
======================  =====  =====  ===============================================
``clk``                 in     1      Clock
``rst_n``               in     1      Synchronous reset, active low
``slice_id``            in     2      Slice number *s*, tied at the top
``bc_pivot``            in     1      Pivot broadcast valid
``bc_row``              in     7      Pivot row
``bc_col``              in     128    Pivot column as found
``bc_len``              in     7      Pass length *L*
``bc_search``           in     1      The owner of ``bc_pos`` starts a search run
``bc_pos``              in     10     Sorted position of the search
``own_valid``           out    1      Search result valid (owner only)
``own_pivot``           out    1      1 pivot, 0 dependent
``own_row``             out    7      Lowest unpivoted row set in the column
``own_col``             out    128    The column as searched
``own_count0``          out    7      Set bits of ``own_col`` in rows 0 to 63
``own_count1``          out    7      Set bits of ``own_col`` in rows 64 to 127
``own_pos``             out    10     Sorted position of the result
``sc_valid``            in     1      Scatter: a detector list
``sc_col``              in     8      Local column
``sc_count``            in     3      Number of rows, 0 to 5
``sc_rows``             in     35     Rows, five 7-bit fields, first in 6:0
``sc_ready``            out    1      A list may be sent in this cycle
``ctl_clear``           in     1      Clear all eight macros
``ctl_start``           in     1      Start elimination: no pivots, load window 0
``ctl_stop``            in     1      End elimination: abandon any refill
``ctl_idle``            out    1      No clear, scatter write, pass, load or refill
``bist_start``          in     1      Start the memory test
``bist_busy``           out    1      Memory test running
``bist_done``           out    1      Memory test finished
``bist_fail``           out    8      Failing macros, bit 2\ *c* + *b*
``scan_en``             in     1      Scan shift enable
``scan_in``             in     5      Scan chain inputs
``scan_out``            out    5      Scan chain outputs
======================  =====  =====  ===============================================

Outputs of a slice that does not own the search are 0, so the hub takes the
OR of the four slices.

4 Elimination
=============

4.1 Windows
-----------

Every slice caches its next ``WINDOW_DEPTH`` (*W*, 4, 8 or 16, planned 8)
unprocessed local columns as 128-bit vectors in flops, with the local column
of the first one (the base). *W* divides 64, so a window lies in one column
bank. After ``ctl_start`` each slice loads local columns 0 to *W* - 1. A
window whose columns have all been searched is empty, and the slice then
refills it with the next *W* local columns, until local column 255.

A load or refill reads rows *r* and *r* + 64 of the window's column bank, in
both row banks at once, for *r* = 0 to 63, and captures the window's *W*
bits of each word. It uses read cycles that passes leave free, and never
reads a row whose pass write is still pending. A row is pending from the
cycle after its pivot broadcast reaches the slice until its write is issued.

4.2 Search
----------

A search on the column at sorted position *p* takes one cycle (cycle 0) in
the owning slice: the column is masked with the unpivoted rows and the
lowest set bit is found. The result is registered at the slice outputs. A
search run starts when ``bc_search`` names a position that the slice owns
and its window holds that column and is ready. A window is ready when it is
complete and no update of it is pending. After a dependent result at *p*,
with *p* mod 8 < 7, the owner searches *p* + 1 in the next cycle without a
new ``bc_search``. A run ends at a pivot, at the end of the block of eight,
or at ``ctl_stop``.

4.3 Pivot pass
--------------

For a pivot on row *r* with column *v*, the targets are the rows set in *v*
other than *r*. The pass length *L* is the larger count of targets in the
two row banks, computed by the hub from ``own_count0``, ``own_count1`` and
the row. The pass runs as in the next table. Cycle *n* ends at the edge that
registers its result.

=======  ==============  =====================================================
Cycle    Place           Action
=======  ==============  =====================================================
0        Owner slice     Masked 128-bit find-first, registered at ``own_*``
1        Hub             Broadcast register (``bc_*``), *L* computed
2        Every slice     Input register; targets marked pending
3        Every slice     Window update (complete windows); pivoted rows
                         updated; pivot row read in its bank; target masks
4        Collar          Pivot word captured; first target read in both banks
4 + i    Collar          Target *i* read, for *i* = 0 to *L* - 1
5 + i    Collar          Target *i* word captured, no logic before the flop
5        Slice           Window update (refilling windows) from the pivot word
6 + i    Collar          Word XOR pivot word into the write register
7 + i    Collar          Write with all-ones mask, taken at the edge ending it
=======  ==============  =====================================================

The first write in every slice, the farthest included, is issued in cycle 7
and taken at the edge that ends it, within the nine cycles allowed from the
start of the search. The hub raises ``bc_search`` for the next position so
that it is registered at the slice in cycle *L* + 3, and the next search
runs in cycle *L* + 4. Its pivot row read, in cycle *L* + 7, then follows the
last write of the pass, in cycle *L* + 6. A collar therefore never holds two
passes and never reads and writes one word in the same cycle. After a
dependent at the end of a block the next search runs in cycle 3.

A complete window is updated in cycle 3: each cached column *u* with bit *r*
set is XORed with the targets. A window that is being loaded or refilled
when the broadcast arrives is updated in cycle 5 instead, from the pivot
word: each cached column whose bit in the pivot word is set is XORed with
the targets that have already been captured. Rows captured later are read
after their write and are current. Writes of one pass are in ascending row
order in each bank.

4.4 Hub
-------

The hub starts the run at position 0 after the scatter, and counts pivots
and dependents. For a pivot it marks the row, updates the syndrome
(s ^= targets when s[*r*] is set) and writes the original column index
(from map word 1,024 + *p*) into the pivot table by read-modify-write:
word *r* mod 64, bits 9:0 for rows below 64 and bits 19:10 above. It keeps
the first eight dependents with their vectors and original indices.
Results at positions at or above ``COLUMNS``, and after the stop, are
ignored. Elimination stops when the rank equals ``ROWS`` and eight
dependents are held, or when all ``COLUMNS`` positions have been searched.
The hub then raises ``ctl_stop`` and waits until every slice is idle and the
pivot table writes are done.

5 Scoring and egress
====================

Scoring reads the pivot table word by word (rows *a* and *a* + 64) and the
LLR of each pivot column, and for each row adds the weight to every
candidate whose syndrome is set there. A candidate with its syndrome set at
an unpivoted row, or naming a dependent not held, is invalid. The dependents'
own LLRs are added for the candidates that name them. The egress then reads
the winner's rows in ascending order and sends the indices as the interface
document states.

6 Reset
=======

``rst_n`` passes a two-stage synchronizer (``osd_sync``) and is distributed
as a synchronous reset, registered once more at each slice input. Only
control state is reset. ``bp_ready``, ``corr_valid`` and ``reg_ack`` are
ANDed with the synchronized reset after their flops, and every clock gate is
open while reset is asserted. The minimum of 4 cycles covers up to one cycle
for an asynchronous fall to be sampled, two synchronizer stages and the
slice input register, so that every control flop sees at least one cycle of
reset.

7 Test
======

Clock gates (``osd_clock_gate``) take ``scan_en`` as their test enable. Scan
is full scan in 24 chains of at most 1,500 flops: chains 0 to 3 in the top,
and chains 4 + 5\ *s* to 8 + 5\ *s* in slice *s*. The RTL carries the scan
ports with ``scan_out`` tied low; the flops are replaced and stitched by
placement.

The memory test has one sequencer in the top (``osd_bist_seq``) that starts
a controller in each slice (``osd_bist_ctrl``) and the top's four March
engines, and collects the per-macro results. Each macro has its own
``osd_bist_march`` engine, running March C-
(up: w0; up: r0 w1; up: r1 w0; down: r0 w1; down: r1 w0; up: r0). The 64x64
macros add two mask elements that write inverted data under the masks
0x5555... and 0xAAAA... and read back, so a mask bit stuck enabled or
stuck disabled is found. A macro input passes exactly one test multiplexer,
in the wrapper, and read data goes straight to its first flop.
