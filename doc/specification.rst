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
built in ASAP7 as a top level, ``osd_top``, that holds four copies of one
hardened partition, ``osd_slice``. A window is processed alone, from its
first input beat to its last output beat.

The block is offered at two speed grades, 1 GHz (1.000 ns) and 850 MHz
(1.176 ns). One layout of each level serves both. It is built with the
constraints of the 1 GHz grade and signed off at both (section 8.1). The
function, ports, registers, memories, outlines and cycle counts are the
same at both grades.

The ports, beat formats, register map and the result of a decode are given
in the interface document (Crescentmoon-OSD interface). This document gives
the structure, the timing of each phase as built and the reasons for the
main sizes. It describes release 2.0.1: the design of release 1.1 with the
1 GHz grade added, as in release 2.0, and with the syndrome beats passed
unmasked by the ingress.

1 Structure
===========

The units of the design are listed in the next table.

======================  ========  ===============================================
Module                  Level     Function
======================  ========  ===============================================
``osd_top``             top       Ports, reset synchronizer, phase sequencing,
                                  memory multiplexers
``osd_regs``            top       Register port, configuration, matrix loading,
                                  window counters
``osd_ingress``         top       BP stream, LLR memory, histogram counts
``osd_sort``            top       Prefix sums, scatter, histogram clear
``osd_hub``             top       Elimination control, broadcast, syndrome,
                                  dependents, pivot table
``osd_score``           top       Candidate scores and winner
``osd_egress``          top       Correction stream
``osd_bist_seq``        top       Memory test sequencer and top macro tests
``osd_bist_march``      both      March engine for one macro or macro group
``osd_sync``            top       Two-stage synchronizer
``osd_clock_gate``      both      Clock gate with test enable (ASAP7 ICG)
``osd_ram_*``           both      Macro wrappers with the test multiplexer
``osd_slice``           slice     Partition: 256 columns of all 128 rows
``osd_slice_ctrl``      slice     Search sequencing, refill, scatter queues,
                                  clear
``osd_window``          slice     Cached columns and masked find-first
``osd_collar``          slice     Read-XOR-write of one column bank
``osd_bank``            slice     One row bank's macro, offset word, read and
                                  write ports
``osd_bist_ctrl``       slice     Memory test of the slice's eight macros
======================  ========  ===============================================

The macros and their wrappers are listed in the next table. The instance
names are those used by the memory test results and by fault injection in
simulation.

=====================  ==================  =====  =======================================
Wrapper                Macro               Count  Instance
=====================  ==================  =====  =======================================
``osd_ram_rf64x64``    fakeregfile_64x64   32     ``u_slice{s}.u_collar{c}.u_bank{b}.u_ram.u_macro``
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
write of the same word in one cycle are not allowed, and no unit issues one.

2 Data formats and placement
============================

2.1 Memory words
----------------

The contents of the top memories are given in the next table.

=========================  ===========  ==============================================
Memory                     Words        Word
=========================  ===========  ==============================================
Matrix, lists              0 to 1,023   Detector list of original column *j*, as
                                        in the interface document
Matrix, map                1,024 to     Original index of sorted position *p* in
                           2,047        bits 9:0 of word 1,024 + *p*
LLR                        0 to 255     LLRs of columns 4\ *a* to 4\ *a* + 3,
                                        column 4\ *a* in bits 7:0
Histogram                  0 to 127     Keys 2\ *a* (bits 10:0) and 2\ *a* + 1
                                        (bits 26:16), each a count and then its
                                        running offset. Words 128 to 255 are not
                                        used.
Pivot table                0 to 63      Original index of the pivot column of
                                        row *a* in bits 9:0 and of row *a* + 64
                                        in bits 19:10
=========================  ===========  ==============================================

2.2 Column placement
--------------------

Sorted positions are dealt to the slices in blocks of eight. Block
*q* = *p* / 8 goes to slice *q* mod 4, at local column
8 (*q* / 4) + *p* mod 8, so the slice is ``p[4:3]`` and the local column is
``{p[9:5], p[2:0]}``. Each slice holds 256 local columns. Local column *l*
lies in column bank *l* / 64 (collar ``u_collar``\ *c*) at bit *l* mod 64,
and row *r* lies in row bank *r* / 64 (``u_bank``\ *b*) at word *r* mod 64.
Ownership of the elimination loop therefore moves to the next slice every
eight positions, and a run of equal keys is spread over all four slices
during the scatter.

3 Phases
========

A decode passes through the phases in the next table, in order. Each phase
is the time for which ``STATUS.PHASE`` holds its value, so the phases add up
to the decode cycles of section 5.6. The figures are at ``COLUMNS`` = 1,024,
with the BP stream never stalled and ``corr_ready`` held high.

=============  ===============  ============================================  ==================
Phase          Unit             Work                                          Cycles
=============  ===============  ============================================  ==================
Ingress        ``osd_ingress``  Syndrome beats, then LLR words written and    2,054 to 2,055
                                keys counted, two cycles a key; slice
                                macros cleared
Prefix         ``osd_sort``     Counts replaced by running offsets, one       260
                                word (two keys) a two-cycle slot
Scatter        ``osd_sort``     Position taken, map word written, detector    2,067 (2,785 with
                                list read and queued to its slice, two        one slice holding
                                cycles a column                               the scatter, up to
                                                                              4,986 with four)
Elimination    ``osd_hub``,     Window load, pivot and dependent steps,       section 5.6
               slices           background refills, histogram clear
Scoring        ``osd_score``    37 candidate scores, row-serial               198 (182 on
                                                                              failure)
Egress         ``osd_egress``   Correction beats, one a cycle                 4 + *m*
=============  ===============  ============================================  ==================

In the egress, *m* is the number of correction beats: *f* flipped
dependents (0 to 2) and *n* pivot-row beats, or the single empty or failure
beat. At most 130 beats give 134 cycles.

Before each phase that reads the slices, and before the elimination starts,
every slice must be idle: no clear, scatter write, pass, window load or
refill pending. The phase sequencer of the top takes the slices'
``ctl_idle`` as valid only 8 cycles after its own last command (the end of
the scatter, or the clear of an aborted window), so that the command has
crossed both port registers. This wait lies inside the scatter phase, because
the elimination starts only when it has ended. The end of the elimination is
judged by the hub instead (section 5.5).

3.1 Ingress
-----------

The syndrome is held in the hub. Each LLR beat gives two LLR memory words.
Each key *k* is counted by a read and a write of histogram word *k* / 2,
with reads in even cycles and writes in odd cycles of the single port. The
word of the key in flight is forwarded to the next key when both lie in one
word (equal keys, or keys 2\ *i* and 2\ *i* + 1 back to back), so a word is
never read stale. ``bp_ready`` is computed from the state that the next edge leaves,
which limits the stream to one LLR beat about every 16 cycles. The slice
macros are cleared in 64 cycles, starting two edges after the first beat is
taken.

3.2 Prefix and scatter
----------------------

The prefix pass replaces each count by the sum of the counts of all lower
keys, one word of two keys in each two-cycle slot. Slot *w* reads word *w*
and writes word *w* - 1, so the 128 words take 129 slots. The scatter then
reads the LLRs in original order. For column *j* with key *k* it takes
position *p* = offset[*k*] and writes offset[*k*] + 1 back with the other
offset of the word unchanged, with the same forwarding as the ingress,
writes *j* to map word 1,024 + *p*, reads detector list *j*, and queues the
list for the slice that owns *p*. The top queue holds four
lists, and a column is issued only when every column already in the
pipeline is sure of an entry, so the pipeline never stalls.

A slice takes one list a cycle while its registered ``sc_ready`` is high.
The list enters a 16-entry queue, read by each row bank at its own pace,
and each row bank writes one bit a cycle (one-hot data and mask). ``sc_ready``
falls when either bank has more than 10 lists waiting, which leaves room for
the lists already on their way. The scatter then waits, so no write is lost.
A position at or above ``COLUMNS`` sets ``ERROR.POSITION`` and fails the
window.

3.3 Histogram clear
-------------------

The clear writes 0 to histogram words 0 to 127 in 128 cycles. It runs when
the elimination starts (the scatter has then finished with the histogram),
after reset and after a memory test, and in the failure path of an aborted
window. After reset and after a memory test it shows as ``STATUS.PHASE`` 7
with ``STATUS.INIT`` set, and ``bp_ready`` stays low until it ends. During a
decode it runs in the background, under ``STATUS.PHASE`` 4.

3.4 Scoring and egress
----------------------

Scoring takes 136 row steps over the pivot table (rows *a* and *a* + 64 in
one word) and the LLR of each pivot column, and for each row adds the
weight to every candidate whose syndrome is set there. A candidate with its
syndrome set at an unpivoted row, or naming a dependent not held, is
invalid. The dependents' own LLRs are added for the candidates that name
them. After a 5-cycle drain, 37 cycles select the winner, ties going to the
earlier candidate, and 16 cycles form the winner's syndrome, a group of eight
rows a cycle. The egress then sends the flipped dependents and the pivot
columns of the winner's rows in ascending row order, as the interface
document states. It issues one beat a cycle: the next row is found one cycle
ahead by a 128-bit find-first, every beat passes the same two stages of the
pivot table read, and a skid buffer of three beats holds every beat in
flight when ``corr_ready`` falls.

4 Slice interface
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
``bc_comp``             in     2      Bit *b*: row bank *b* runs complemented
``bc_search``           in     1      The owner of ``bc_pos`` starts a search run
``bc_pos``              in     10     Sorted position of the search
``own_valid``           out    1      Search result valid (owner only)
``own_pivot``           out    1      1 pivot, 0 dependent
``own_row``             out    7      Lowest unpivoted row set in the column
``own_col``             out    128    The column as searched
``own_len``             out    6      Pass length *L* of the result, 0 to 32
``own_comp``            out    2      Bit *b*: row bank *b* would run complemented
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

Outputs of a slice that does not own the search, and ``own_len`` and
``own_comp`` of a dependent, are 0, so the hub takes the OR of the four
slices. The ``bc_*`` ports are registered in the hub and ``bc_comp`` travels
with the broadcast it belongs to.

5 Elimination
=============

5.1 Windows and refill
----------------------

Every slice caches its next ``WINDOW_DEPTH`` (*W*, 8) unprocessed local
columns as 128-bit vectors in flops, with the local column of the first one
(the base). *W* divides 64, so a window lies in one column bank, and at
*W* = 8 a window is exactly one block of eight positions. After
``ctl_start`` each slice loads local columns 0 to *W* - 1. The refill of the
next *W* columns starts in the cycle that searches the window's last column,
unless the window is the last (local columns 248 to 255) or the elimination
is stopping.

Each row bank of each collar holds a 64-bit offset word *O* in flops beside
its macro. The matrix row that the elimination works on is *R* = *M* ^ *O*,
where *M* is the word stored in the macro. *O* is cleared by reset and by
``ctl_clear``, so it is 0 through the clear and the scatter, and it changes
only at the edge that ends cycle 5 of a pass (section 5.3). The memory test
reads and writes *M* and never applies *O*.

A load or refill reads all 64 rows of the window's column bank in both row
banks at once. Each bank issues, one a cycle, the lowest row that it has not
yet requested and that is not pending, on cycles when the bank has no pass
read and no broadcast in the slice input register. The word is captured two
cycles after its read, from the bank read register XOR the bank's *O*, and
the window takes its *W* bits. A read that the collar refuses is put back
and chosen again. The window is complete when every row of both banks has
been captured. The first read is presented two cycles after the start of
the load or refill, and without passes the 64th read comes 65 cycles after
the start and the window can be searched from 70 cycles after it.

For a pivot on row *r* with pivot word *P* (the 64 bits of *R*\ :sub:`r` in
the collar's column bank), the targets *T*\ :sub:`b` of row bank *b* are the
rows of that bank set in the pivot column, other than *r*, and
*t*\ :sub:`b` is their number. A bank with *t*\ :sub:`b` of 32 or less
writes *M* ^ *P* to the rows of *T*\ :sub:`b`. A bank with *t*\ :sub:`b`
above 32 runs complemented: its *O* takes *O* ^ *P*, and it writes *M* ^ *P*
to the 64 - *t*\ :sub:`b` rows that are not in *T*\ :sub:`b`, the pivot row
and the rows at or above ``ROWS`` included. A row outside *T*\ :sub:`b`
then takes *P* twice and keeps its value, and a target takes it once, from
*O*. The rows that a bank writes are its written set *W*\ :sub:`b`, which
is *T*\ :sub:`b` or its complement, and the pass length is

   *L* = max over *b* of min(*t*\ :sub:`b`, 64 - *t*\ :sub:`b`), at most 32.

Refills run while other slices own the loop, and the following rules keep a
window consistent with the macros. Rules 2 and 3 use the targets
*T*\ :sub:`b`, whatever a bank writes.

1. A row of a written set is pending from cycle 3 of its pass until the
   cycle that presents its write, and a refill never reads a pending row. A
   row read after its write is current. The targets of a complemented bank
   are never written and never pending.
2. A window that is complete when a broadcast reaches it is updated in
   cycle 3: each cached column with bit *r* set is XORed with the targets.
3. A window still loading when the broadcast reaches it is updated in
   cycle 5 from the pivot word, which then passes from the bank read
   register through the XOR with the old *O*: each cached column whose bit
   in the pivot word is set is XORed with the targets among the rows
   captured by then.
4. No refill read is granted in cycle 3, so no row is captured in cycle 5,
   while that update is applied. A row captured from cycle 6 on is current.
   It is either outside the written sets and the targets, or a written row
   read after its write, or a target of a complemented bank, whose new *O*
   already holds *P*. A complemented bank with nothing to write can grant a
   refill read in cycle 4, and its capture in cycle 6 is of this last kind.

5.2 Search
----------

A search on the column at sorted position *p* takes one cycle (cycle 0) in
the owning slice: the head column is masked with the unpivoted rows and the
lowest set bit is found. The result is registered at the slice outputs.
The search runs in the cycle after the edge that loads ``bc_search`` into the
slice input register, if the slice owns ``bc_pos`` and its window holds that
column and is ready. Otherwise the slice keeps the request and searches as
soon as the window is ready.

A window is ready when it is complete, no cycle-5 update is pending, no
broadcast is in the input register, and at least two cycles have passed
since its last change (an update or a captured row). The head column's
popcounts in both row banks are registered two cycles behind the vectors,
with the pass length and complement flags that follow from them for a pivot
in either bank, so the window can be searched from the third cycle after a
change. Cycle 0 then only selects ``own_len`` and ``own_comp`` by the bank
of the row found.

After a dependent at *p* with *p* mod 8 < 7, the owner searches *p* + 1 in
the next cycle without a new ``bc_search``. A run ends at a pivot, at the end
of the block of eight, or at ``ctl_stop``.

5.3 Pivot pass
--------------

The owner slice gives the pass length *L* and the complement flags of a
pivot with its result (``own_len``, ``own_comp``). The hub registers the
flags with the broadcast (``bc_comp``) and times the pass from *L*. Every
collar of every slice runs the same pass on the same rows, as in the next
table. Cycle *n* ends at the edge that registers its result.

==========  ==============  =====================================================
Cycle       Place           Action
==========  ==============  =====================================================
0           Owner slice     Masked 128-bit find-first, registered at ``own_*``
                            with *L* and the flags for the bank of the row
1           Hub             OR of the slices, broadcast register (``bc_*``),
                            *L* registered for the timer
2           Every slice     Input register takes the broadcast
3           Every slice     Written rows marked pending, pivoted row recorded,
                            complete windows updated, row sequencers loaded
                            with the written sets, pivot row read in its
                            bank, refill reads held off in both banks
4           Collar          Stored pivot row *M*\ :sub:`r` taken into the bank
                            read register
4 + *i*     Collar          Written row *i* of each bank read, in ascending
                            row order, *i* up to *L* - 1 at most
5           Collar, slice   Bank read register XOR the bank's *O* taken into
                            the collar's pivot register as *P*; loading
                            windows updated from *P*; *O* of each
                            complemented bank changes at the edge ending the
                            cycle
5 + *i*     Collar          Stored word of row *i* taken into the bank read
                            register, no logic before the flop
6 + *i*     Collar          Word XOR *P* into the write register
7 + *i*     Collar          Write with all-ones mask, taken at the edge
                            ending the cycle
==========  ==============  =====================================================

At the edge that ends cycle 5, a complemented pivot bank loads *O* from its
read register, which holds *M*\ :sub:`r`, because *O* ^ *P* =
*M*\ :sub:`r`. A complemented bank of the other row bank loads *O* ^ *P*,
with *P* the value entering the pivot register in the same cycle. A bank
that is not complemented keeps its *O*. Refill captures up to cycle 4 apply
the old *O* and are corrected by the cycle-5 update of a loading window
(section 5.1, rule 3). No capture falls in cycle 5, and captures from
cycle 6 on apply the new *O*. The pass write is always the stored word
read in the pass XOR *P*, whatever *O* holds.

The first write in every slice, the farthest included, is presented in
cycle 7 in each bank that writes and taken at the edge that ends it, 8
cycles after the search starts, against the limit of 9. A bank with nothing
to write (*t*\ :sub:`b` of 0 or 64) makes no write. The last write of the
pass is in cycle *L* + 6. Assertions check that no bank writes more than 32
rows in a pass and that the first write of a bank that writes comes in
cycle 7.

The table holds at both speed grades. Logic that is long at 1 GHz is met
within its cycle by synthesis and closure, and no register stage is added
to the loop,
so each step of the table does the same work in the same cycle at both
grades. Between the search and the first write there is one cycle of slack
against the limit, and the collar's read-to-write distance of three edges
(read in cycle 4 + *i*, write taken at the edge that ends cycle 7 + *i*) is
also checked by the testbench's macro models, so neither may change.

5.4 Next search
---------------

The cost of each step, from its search to the next search, is given in the
next table.

=================================  ===============  ================================
Step                               Cycles           Path of the next search
=================================  ===============  ================================
Dependent, *p* mod 8 < 7           1                Owner continues its run
Dependent, *p* mod 8 = 7           3                Hub raises ``bc_search`` in
                                                    cycle 1
Pivot, *L* of 2 or more            *L* + 4          Hub timer, ``bc_search`` at the
                                                    slice in cycle *L* + 3
Pivot, *L* of 0 or 1               6                Window of the next owner ready
                                                    after the cycle-3 update
=================================  ===============  ================================

A pivot step takes at most 36 cycles, because *L* is at most 32. After a
pivot, the next pivot row read comes in cycle *L* + 7 or later, after
the last write in cycle *L* + 6, so a collar never holds two passes and never
reads and writes one word in the same cycle. For *L* of 0 or 1 the hub
raises ``bc_search`` earlier, but the search waits until the next owner's
window has settled from the cycle-3 update. A step takes longer only when
the next owner's window is not yet ready, which happens when a run of
dependents outpaces the refills (section 5.6).

5.5 Hub
-------

The hub starts the run at position 0 after the scatter, and counts pivots
and dependents. For a pivot it marks the row, updates the syndrome
(s ^= targets when s[*r*] is set) and writes the original column index into
the pivot table by read-modify-write: word *r* mod 64, bits 9:0 for rows
below 64 and bits 19:10 above. The index comes from map word 1,024 + *p*,
which the hub reads eight positions ahead so that a dependent can arrive
every cycle. It keeps the first eight dependents with their vectors and
original indices. Results at positions at or above ``COLUMNS``, and after
the stop, are ignored. Elimination stops when the rank equals ``ROWS`` and
eight dependents are held, or at the result for position ``COLUMNS`` - 1.
The hub then raises ``ctl_stop``, waits four cycles, and then waits until
every slice is idle and the pivot table write is done. The four cycles are
the path of the last broadcast and of ``ctl_stop`` back to the hub: the
hub's output register, the slice input register, the ``ctl_idle`` register
and the hub's own copy of ``ctl_idle``. The 8-cycle wait of the top's phase
sequencer (section 3) is not used at this point.

5.6 Decode-cycle bound
----------------------

The decode cycles of a window, from the edge that takes its first beat to
the edge that takes its last correction beat, are the sum of its phases:

   *T* = *I* + *P* + *S* + *E* + *C* + *G*

with *I*, *P*, *S*, *C* and *G* from section 3. The elimination phase is

   *E* = 74 + sum of the step costs of section 5.4 + *R* + *t*

where *R* is the time that searches wait for refills and *t* the time after
the last step until the phase ends. The phase starts at the edge that
raises the hub's start. ``ctl_start`` reaches the slice input registers two
cycles later and the first load takes 70 cycles (section 5.1), so the first
search comes in cycle 72 of the phase, and the bound charges 74. The model's
bound (``cycle_bound`` in the reference model) has the same form and uses
the same costs, with the refill waits counted step by step (Crescentmoon-OSD
reference model, section 4).

The next table compares the bench runs ``+test=workload +seed=1`` and
``+test=heavy`` with the model. The sums of *L*, which the bench
takes from the pass lengths that the hub computed, agree with the model in
every window. The step costs and the waits *R* are the model's, and the
decode cycles are measured.

=========  ==================  ======  =====  ======  =====  ========  ======
Case       Window              Sum of  Steps  Step    *R*    Decode    Model
                               *L*            costs          measured  bound
=========  ==================  ======  =====  ======  =====  ========  ======
workload   0 Faults            1,647   136    2,188   69     6,863     7,098
workload   1 Late rank         1,359   1,024  3,007   1,113  8,767     9,036
workload   2 Random            1,406   158    1,972   92     6,743     6,951
workload   3 Tied, weight      2,449   230    3,091   181    7,869     9,259
           five
workload   4 Faults, noise     1,803   194    2,413   133    7,213     7,449
workload   5 Worst case        3,872   1,024  5,534   1,060  14,263    14,454
heavy      0 Long passes       1,024   1,024  2,788   1,094  8,560     8,774
heavy      1 One-slice         2,075   184    2,666   126    8,176     8,456
           scatter
=========  ==================  ======  =====  ======  =====  ========  ======

The bench prints the longest decode of ``+test=workload`` as
``FIGURE decode_cycles`` (14,263, window 5). The model's bound is above the
measured decode in every window, by 191 cycles or more. The refill wait *R*
comes almost wholly from runs of dependents. A slice's window is ready again
77 cycles after its block began, while a block of eight dependents takes
only 10 cycles, so four blocks of dependents take about 77 cycles instead of
40. Across the 112 blocks of dependents of a late-rank window this adds
about 1,030 cycles.

The worst window is a full-rank window of column weight five whose rank is
reached at its last column. Every one of its 1,024 positions is searched,
128 pivots and 896 dependents, and its terms are bounded as follows.

Scatter
   The scatter issues in original order through an in-order queue, so only
   the slice of the list at its head can hold it, one slice at a time.
   Unheld, the top sends a list every two cycles, the first in cycle 9 of
   the phase, and the phase ends 12 cycles after the last one is sent:
   2 *C* + 19 = 2,067 cycles. A slice holds 256 columns, and a run of *n*
   lists with five rows in one row bank keeps that bank writing one row a
   cycle for 5 *n* cycles, from two cycles after the first list is sent.
   The top sends while the slice's registered ``sc_ready`` is high, which
   needs at most 10 lists waiting, and a sent list is counted two cycles
   later (the slice's input register, then its queue). So when the bank
   ends a list and the count falls to 10, three lists are sent in the next
   three cycles, and the last list of a run is sent with at least 54 write
   cycles of the bank still to come: at least 4 of the list being written,
   45 of the nine waiting behind it and 5 of its own. The next slice's
   first list is sent in the cycle after. A run that another run follows
   therefore takes at most 5 *n* - 51 cycles from its first list to the
   next run's first, against 2 *n* unheld, and one cycle more where unheld
   lists follow, since the issue pipeline then restarts: at most
   3 *n* - 50 = 718 cycles more for *n* = 256 (718 were measured in the
   one-slice window). A run that ends the scatter hides none of its writes:
   from the cycle that sends its first list, the phase lasts 5 *n* + 7 more
   cycles against 2 *n* + 10 unheld, 3 *n* - 3 = 765 more. A slice whose
   columns come in several runs loses 51 cycles in each run but the last,
   so one run a slice, with the last of them ending the scatter, is the
   worst, and *S* <= 2,067 + 3 x 718 + 765 = 4,986.

Pivots
   The first pivot column has at most four targets, and a later one at most
   four more than all pivots before it together. *L* is therefore at most 4,
   8 and 16 for the first three pivots and 32 for the other 125, the sum of
   *L* is at most 4,028, and the pivot steps cost at most
   4,028 + 4 x 128 = 4,540 cycles.

Dependents and refill waits
   A refill of slice *s* starts in the cycle that searches the last column
   of its block. A pass holds refill reads off in both banks in its cycle 3,
   and in a bank that writes *W*\ :sub:`b` rows also in cycles 4 to
   *W*\ :sub:`b` + 3, so a bank with *t*\ :sub:`b` of 0 or 64 is free again
   from cycle 4. A pivot step therefore leaves at least three read cycles
   (its cycles 0 to 2) to the refill in each bank, and a dependent step all
   of its cycles. The bound charges two read cycles a pivot step, and lets
   *s* search its next block 71 cycles after the start of a refill without
   passes, one more than the RTL takes.

   The decode time is then the length of a chain of steps and refills. A
   refill in the chain starts at the last step of one block of *s* and ends
   at its next block, across the three blocks of the other slices. It
   exceeds the steps that it spans by 71 - *d* - *D* - 2 *P*, where *D* and
   *P* are the dependent cost and the pivots of those three blocks, and *d*
   is 3 when the refill starts at a dependent and 2 at a pivot. A chain
   holds at most 31 refills, one for each window after the first. The
   dependent costs of the 93 blocks that they span cancel, so dependents and
   waits together cost at most the dependent cost of the other 35 blocks
   plus 71 - *d* for each refill. This is largest with all 128 pivots in
   those 35 blocks and every one of them but the last ending in a
   dependent, because a block that ends in a pivot gives its refill one
   cycle and loses two. The 35 blocks then cost 152 + 2 x 34 = 220 cycles
   and the refills 31 x 68 = 2,108, so dependents and waits come to at most
   2,328 cycles.

   A refill also waits for pending rows. It reads its rows in ascending
   order and skips pending ones, so near its end every row left can be
   pending. Such a row is written by cycle *L* + 6 of its pass and can be
   read from cycle *L* + 8, but a pass that follows at once marks it pending
   again in its own cycle 3 (cycle *L* + 7 of the first), so a run of
   pivots can hold the last rows of a refill until the run ends. The loop
   then stalls at the next search of *s*, the rows of the last pass are read
   by its cycle *L* + 8, and the window can be searched from cycle *L* + 13,
   9 cycles after the end of that step. This wait needs a pivot among the
   steps that the refill spans, and for such a refill the charged excess
   71 - *d* - *D* - 2 *P* is at least 17, because *d* is at most 3 and
   *D* + 2 *P* is at most 51 for three blocks (17 for a block of seven
   pivots and a dependent in its last position). The charged excess therefore covers both the read cycles and
   the pending rows, and the 2,328 cycles stand. The reference model counts
   the pending rows step by step as well.

Tail
   The hub raises ``ctl_stop`` after the result of the last step and waits
   four cycles (section 5.5), which is shorter than the drain of the last
   pass. For a last pass of *L* rows, *L* of 2 or more, the last write comes
   in cycle *L* + 6, ``ctl_idle`` rises in cycle *L* + 8, the hub takes it
   at the edge that ends that cycle and raises ``done`` in cycle *L* + 10,
   the last cycle of the phase. That is 7 cycles after the step cost of
   *L* + 4, and a shorter pass or a last dependent takes no more. The bound
   charges *t* = 9.

The terms are summed in the next table.

==================================================  ==========
Term                                                Cycles
==================================================  ==========
Ingress *I*                                         2,055
Prefix *P*                                          260
Scatter *S*, four held runs                         4,986
Hub start and first window load                     74
Pivot steps, 128                                    4,540
Dependent steps and refill waits, 896 dependents    2,328
Tail *t*                                            9
Scoring *C*                                         198
Egress *G*, 130 beats                               134
Total                                               14,584
==================================================  ==========

The worst window decodes in at most 14,584 cycles, 416 cycles (2.8 %) under
the limit of 15,000. The bound is derived for the built RTL, whose step
costs and phase lengths are those of release 1.1 at both grades, because
releases 2.0 and 2.0.1 add no cycle to any phase. It comes to 14.58 us at
1 GHz and 17.15 us at 850 MHz. The longest decode measured, 14,263 cycles for the
generated worst window, is 321 cycles under the bound and 737 cycles (4.9 %)
under the limit. The held scatter (2,919 cycles over the unheld 2,067) and
the refill waits are the largest terms that depend on the window.

5.7 Window depth
----------------

``WINDOW_DEPTH`` is 8, because at 4 each slice refills in the middle of its
own block and the late-rank window takes 16,917 cycles, while 8 meets the
limit in every measured window and in the bound of section 5.6 (Window
depth choice, section 1).

6 Reset
=======

``rst_n`` passes a two-stage synchronizer (``u_sync_reset``) and is
distributed as a synchronous reset, registered once more at each slice
input. Reset returns all control state to its reset value: the phase
sequencer, the register file (``CONFIG``, ``ERROR``, ``MAT_ADDR`` and the
holding flag, counters, ``MAX_CYCLES``, results and test results), the
stream, sort, hub, score and egress control, the slice control, the offset
words of the row banks and the memory test. Memory contents and data
registers (syndrome, dependents, queues, window vectors) are not reset,
because each is written before it is read. The histogram is cleared by the
128-cycle clear that follows every reset. ``bp_ready``, ``corr_valid`` and
``reg_ack`` are ANDed with the synchronized reset after their flops, and
every clock gate is open while reset is asserted.

The edges at which reset takes effect are given in the next table. F1 is the
first rising edge of ``clk`` at which ``rst_n`` is sampled low, and R1 the
first at which it is sampled high again.

===========================================================================================================  ==============  ==============
Event                                                                                                        Fall            Rise
===========================================================================================================  ==============  ==============
Synchronizer first stage                                                                                     F1              R1
Synchronized reset changes; port gating (``bp_ready``, ``corr_valid``, ``reg_ack``) changes after this edge  F2              R2
Top control flops reset (first and last edge)                                                                F3              R2
Slice input reset register changes                                                                           F3              R3
Slice control flops reset (first and last edge)                                                              F4              R3
===========================================================================================================  ==============  ==============

A transfer can complete at F2 or earlier, and none completes from F3 until
reset ends. The top runs from R3, where it can sample a register request,
and the slices from R4. A command that the top issues at R3 reaches the slice
input register at R4, so none is lost.

The minimum reset length is 4 cycles of ``clk``. It follows from the
registers between the pin and the slowest consumer of a slice output:

1. The top acts on slice outputs through registers of its own (for example
   the idle flags), which take the slices' reset values one edge after the
   slices are reset. The slices are first reset at F4, so these registers hold
   reset values from F5, and the top must stay in reset through F5.
2. The top is reset at F3 and later while ``rst_n`` is sampled low, so three
   edges (F1 to F3) must sample it low.
3. An asynchronous fall or rise near an edge may be missed at that edge, so
   one more cycle is needed for three clean samples.

Held for 4 cycles, reset therefore gives every control flop at both levels
at least one reset edge, and the top never acts on a slice output from
before the reset. The clock must run while ``rst_n`` is low.

7 Test
======

Clock gates (``osd_clock_gate``) take ``scan_en`` as their test enable. Scan
is full scan in 24 chains of at most 1,500 flops: chains 0 to 3 in the top,
and chains 4 + 5\ *s* to 8 + 5\ *s* in slice *s*. The RTL carries the scan
ports with ``scan_out`` tied low, and the flow replaces and stitches the flops
after the floorplan (Crescentmoon-OSD floorplan and clocks, section 4).

The memory test runs a March C- at speed on all 36 macros in parallel, with
two mask elements on the 64x64 macros, and gives each macro its own result.
A macro input passes exactly one test multiplexer, in the wrapper, and read
data goes straight to its first flop. The test writes and reads the stored
word *M* of a slice macro and never applies the offset word *O*, so no
XOR lies on the compare path. The test covers all 256 histogram words, though the
design uses words 0 to 127 only. The algorithm, engines, run time and
fault injection are given in the memory test document (Crescentmoon-OSD
memory test).

8 Floorplan and clocking
========================

The slice outline, macro places, collar width, channel widths, pins and
power grids of both levels are derived in the floorplan document
(Crescentmoon-OSD floorplan and clocks, sections 1 and 2). In the layouts
of record the slice is 134.730 by 99.360 um, the collars are 17.28 um wide,
no channel is wider than 12.0 um, and the die is 343.278 by 217.620 um
(1.58:1).

8.1 Speed grades
----------------

One clock domain, ``clk``, serves both levels. Its period is that of the
grade in the modes ``func`` and ``bist``, and 10 ns in ``shift``. The layout
of each level is built once, with the constraints of the 1 GHz grade, and
the same layout is signed off against the limits of each grade. One SDC a
level serves both grades. A variable names the grade, and the period, the
port budgets and the bounds on the static and asynchronous pins follow from
it. The two grades are compared in the next table.

======================================  ====================  ====================
Item                                    1 GHz                 850 MHz
======================================  ====================  ====================
Sign-off configurations                 ``osd_slice_1ghz``,   ``osd_slice``,
                                        ``osd_top_1ghz``      ``osd_top``
Period in ``func`` and ``bist``         1.000 ns              1.176 ns
Period in ``shift``                     10 ns                 10 ns
BP stream, each way (45.1 %)            451.0 ps              530.4 ps
Correction stream, each way (40.0 %)    400.0 ps              470.4 ps
Register port, each way (50.2 %)        502.0 ps              590.4 ps
Bound on static and reset pins          1,000 ps              1,176 ps
Macro power for the drop analysis       1.77, 4.71, 1.18 and  1.5, 4, 1 and 0.4 mW
                                        0.48 mW
Worst decode (14,584 cycles)            14.58 us              17.15 us
======================================  ====================  ====================

The bound on static and reset pins is one period from ``rst_n`` and
``bist_en`` and to ``bist_done``, ``bist_fail`` and ``scan_out``, in the
modes where each is timed. The macro power is given for the 64x64,
2048x39, 256x32 and 64x21 macros in that order.

The port budgets keep the shares of the period that the requirements give
at 850 MHz (530, 470 and 590 ps of 1,176 ps), because the neighbouring
blocks on the die run on the same clock and close at the same grade. The
shares are rounded up to a tenth of a percent, so the 850 MHz figures are
slightly above the required ones. The budgets count from the mean clock
arrival at the block's port registers. In ``shift`` the functional ports
keep 530.4, 470.4 and 590.4 ps and the scan pins 4 ns at both grades. The
macro power of the 1 GHz grade is that of 850 MHz scaled by 1,000 / 850.
Setup and hold uncertainty (35 and 8 ps), the 5 % OCV derate, the
clock-tree targets of section 8.2 and every other target are the same at
both grades.

8.2 Clock tree
--------------

The tree runs from the pin at the southwest corner along the south channel
to the spine and up to the centre, and then as a matched H-tree to the four
slice clock pins (same document, section 3). Macro clock pins are balanced
with their collar flops. The budget, which holds at both grades, is derived
in the next table.

=======================================  =========  ===========================
Segment                                  Budget     Reason
=======================================  =========  ===========================
Pin to slice clock pins                  250 ps     Trunk of 274 um and the
                                                    H-tree of 92.5 um a branch
Spread between slice clock pins          10 ps      Matched H-tree
Slice clock pin to slice sinks           200 ps     Routed slice: 183.6 ps
Skew inside a slice                      40 ps      Routed slice: 20.4 ps
Top sinks from the mean slice sink       25 ps
Insertion, both levels                   450 ps     250 + 200, under 600 ps
Skew, both levels                        75 ps      Slice sinks within 10 + 40,
                                                    top sinks 25 beyond their
                                                    mean, under 100 ps
=======================================  =========  ===========================

The skew across both levels is the widest span of all sinks. The slice sinks
lie within 50 ps of each other and contain their mean, and the top sinks lie
within 25 ps of that mean, so the span is at most 50 + 25 ps. The routed
slice figures are from the clock check of slice run 11 at 850 MHz
(Crescentmoon-OSD project checks, section 9). The flat timing check of
slice run 11 and top run 15 measures 383.9 ps of insertion and 45.9 ps of
skew at the slow corner, with the slice clock pins reached at 212.5 to
214.7 ps. The layout built at 1 GHz is measured by the same checks at both
grades (same document, section 1.1).

9 Peak window cycles
====================

The read-only register ``MAX_CYCLES`` at 0x07 holds the largest cycle count
of the windows completed since reset or since its last read, which clears
it (Crescentmoon-OSD interface, section 4.3). It lies in ``osd_regs``
beside the counter behind ``CYCLES``. Its 32 flops are reset with the
register file, and are ordinary scan flops in the top's chains.

9.1 Update and clear
--------------------

The cycle counter behind ``CYCLES`` has one next-value expression, given in
the next table. It loads ``CYCLES`` and is also the value that a completing
window offers to ``MAX_CYCLES``.

===============================  ==========================
Condition at the edge            Next value of the counter
===============================  ==========================
The edge takes a first beat      0
``BUSY`` set                     ``CYCLES`` + 1
Otherwise                        ``CYCLES``
===============================  ==========================

At the edge *D* that takes a window's last correction beat
(``window_done``), ``BUSY`` is still set and the next value is *D* - *S*,
where *S* is the edge that took the window's first beat.

The next value of ``MAX_CYCLES`` is formed in two steps, given in the next
table. A read of ``MAX_CYCLES`` is first sampled at an edge where
``reg_req`` is high and ``reg_ack`` low, with ``reg_we`` low and
``reg_addr`` 0x07.

=====  =====================================================================
Step   Value
=====  =====================================================================
Base   0 at an edge that first samples a read of ``MAX_CYCLES``, otherwise
       ``MAX_CYCLES``
Next   The counter's next value if ``window_done`` is high and that value is
       above the base (unsigned), otherwise the base
=====  =====================================================================

Because the clear comes before the compare, a window that completes at the
read's edge is kept for the next read. A write to 0x07 reaches neither step.
Reset clears the register, and a memory test leaves it unchanged.

9.2 Compare
-----------

The compare is written from the counter's present value (``CYCLES``), not
from its next value, so that it does not wait for the 32-bit incrementer.
A compare behind the incrementer missed setup by 583 ps at 850 MHz in an
earlier form of this logic. While ``BUSY`` is set the next value is one
more than the present one, unless the count wraps to 0, and at an edge that
takes a first beat it is 0, which is never above the base. At an edge with
``window_done`` high the register therefore takes the counter's next value
under the conditions given in the next table, and otherwise it follows the
base.

==================================  ==============================  ====================
State at the edge                   No read first sampled           Read first sampled
==================================  ==============================  ====================
The edge takes a first beat         Never                           Never
``BUSY`` set, ``CYCLES`` all ones   Never, the count wraps to 0     Never
``BUSY`` set, ``CYCLES`` otherwise  ``CYCLES`` >= ``MAX_CYCLES``    Always
``BUSY`` clear                      ``CYCLES`` > ``MAX_CYCLES``     ``CYCLES`` not 0
==================================  ==============================  ====================

These conditions give the result of section 9.1 in every state of the two
registers, including states that reset never leads to, such as ``BUSY``
clear at an edge with ``window_done`` high. The 32-bit compare starts at the
flops of ``CYCLES`` and ``MAX_CYCLES`` alone. The ports reach only the final
selection: ``corr_ready`` through ``window_done``, ``bp_valid`` through the
first beat, and ``reg_req``, ``reg_we`` and ``reg_addr`` through the clear,
which is decoded in the cycle in which they are first sampled, as the read
multiplexer is. The port budgets of section 8.1 therefore apply to these
paths into the 32 flops of ``MAX_CYCLES``.
