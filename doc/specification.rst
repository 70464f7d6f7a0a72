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
the structure, the timing of each phase as built and the reasons for the
main sizes.

1 Structure
===========

The units of the design are listed in the next table.

======================  ========  ===============================================
Module                  Level     Function
======================  ========  ===============================================
``osd_top``             top       Ports, reset synchronizer, phase sequencing,
                                  memory multiplexers
``osd_regs``            top       Register port, configuration, matrix loading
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
``osd_bank``            slice     One row bank's macro, read and write ports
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
Histogram                  0 to 255     Count of key *k* in bits 10:0, then its
                                        running offset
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
to the decode cycles of section 5.6. The figures are at ``COLUMNS`` = 1,024
with the BP stream never stalled, as measured by the testbench runs
``+test=workload +seed=1`` and ``+test=heavy +seed=1``.

=============  ===============  ============================================  ==================
Phase          Unit             Work                                          Cycles
=============  ===============  ============================================  ==================
Ingress        ``osd_ingress``  Syndrome beats, then LLR words written and    2,054 to 2,055
                                keys counted, two cycles a key; slice
                                macros cleared
Prefix         ``osd_sort``     Counts replaced by running offsets            514
Scatter        ``osd_sort``     Position taken, map word written, detector    2,067 (2,785 with
                                list read and queued to its slice, two        one slice holding
                                cycles a column                               the scatter)
Elimination    ``osd_hub``,     Window load, pivot and dependent steps,       section 5.6
               slices           background refills, histogram clear
Scoring        ``osd_score``    37 candidate scores, row-serial               198 (182 on
                                                                              failure)
Egress         ``osd_egress``   Correction beats                              2 + *f* + 3\ *n* +
                                                                              *g* (3 for a
                                                                              single empty or
                                                                              failure beat)
=============  ===============  ============================================  ==================

In the egress, *f* is the number of flipped dependents (0 to 2), *n* the
number of pivot-row beats, and *g* the index (0 to 15) of the group of eight
rows that holds the last pivot-row beat. The egress walks the groups of eight
rows in order and spends one cycle leaving each group, empty or not, before
the group of the last beat. The figures assume ``corr_ready`` high.

Before each phase that reads the slices, and before the elimination starts,
every slice must be idle: no clear, scatter write, pass, window load or
refill pending. The top takes the slices' ``ctl_idle`` as valid only 8 cycles
after its last command, so that the command has crossed both port registers.

3.1 Ingress
-----------

The syndrome is held in the hub. Each LLR beat gives two LLR memory words.
Each key is counted by a read and a write of its histogram word, with reads
in even cycles and writes in odd cycles of the single port. The count of
the key in flight is forwarded, so a key that follows itself is never read
stale. ``bp_ready`` is computed from the state that the next edge leaves,
which limits the stream to one LLR beat about every 16 cycles. The slice
macros are cleared in 64 cycles, starting two edges after the first beat is
taken.

3.2 Prefix and scatter
----------------------

The prefix pass replaces each count by the sum of the counts of all lower
keys, one key in each two-cycle slot. The scatter then reads the LLRs in
original order. For column *j* with key *k* it takes position
*p* = offset[*k*] and writes offset[*k*] + 1 back, with the same forwarding
as the ingress, writes *j* to map word 1,024 + *p*, reads detector list *j*,
and queues the list for the slice that owns *p*. The top queue holds four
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

The clear writes 0 to the 256 histogram words in 256 cycles. It runs when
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
document states.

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
``bc_len``              in     7      Pass length *L* (checked by an assertion)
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

A load or refill reads all 64 rows of the window's column bank in both row
banks at once. Each bank issues, one a cycle, the lowest row that it has not
yet requested and that is not pending, on cycles when the bank has no pass
read and no broadcast in the slice input register. The word is captured two
cycles after its read, and the window takes its *W* bits. A read that the
collar refuses is put back and chosen again. The window is complete when
every row of both banks has been captured. Without passes a load or refill
takes 70 cycles from its start to the first cycle in which the window can
be searched.

Refills run while other slices own the loop, and the following rules keep a
window consistent with the macros:

1. A target row is pending from cycle 3 of its pass until the cycle that
   presents its write, and a refill never reads a pending row. A row read
   after its write is current.
2. A window that is complete when a broadcast reaches it is updated in
   cycle 3: each cached column with bit *r* set is XORed with the targets.
3. A window still loading when the broadcast reaches it is updated in
   cycle 5 from the pivot word, which is then in the bank's read register:
   each cached column whose bit in the pivot word is set is XORed with the
   targets among the rows captured by then.
4. No refill read is granted in cycle 3, so no row is captured in cycle 5,
   while that update is applied. Rows captured from cycle 6 on are either not
   targets or were read after their write.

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
since its last change (an update or a captured row). The head popcounts are
registered two cycles behind the vectors, so the window can be searched
from the third cycle after a change.

After a dependent at *p* with *p* mod 8 < 7, the owner searches *p* + 1 in
the next cycle without a new ``bc_search``. A run ends at a pivot, at the end
of the block of eight, or at ``ctl_stop``.

5.3 Pivot pass
--------------

For a pivot on row *r* with column *v*, the targets are the rows set in *v*
other than *r*. The pass length *L* is the larger count of targets in the
two row banks, computed by the hub from ``own_count0``, ``own_count1`` and
the row. Every collar of every slice runs the same pass on the same rows, as
in the next table. Cycle *n* ends at the edge that registers its result.

==========  ==============  =====================================================
Cycle       Place           Action
==========  ==============  =====================================================
0           Owner slice     Masked 128-bit find-first, registered at ``own_*``
1           Hub             OR of the slices, *L* computed, broadcast register
                            (``bc_*``)
2           Every slice     Input register takes the broadcast
3           Every slice     Targets marked pending, pivoted row recorded,
                            complete windows updated, target sequencers
                            loaded, pivot row read in its bank, refill reads
                            held off in both banks
4           Collar          Pivot word taken into the bank read register
4 + *i*     Collar          Target *i* read, *i* = 0 to *L* - 1, in ascending
                            row order in each bank
5           Collar, slice   Pivot word copied to the collar's pivot register;
                            loading windows updated from it
5 + *i*     Collar          Target *i* word taken into the bank read
                            register, no logic before the flop
6 + *i*     Collar          Word XOR pivot word into the write register
7 + *i*     Collar          Write with all-ones mask, taken at the edge
                            ending the cycle
==========  ==============  =====================================================

The first write in every slice, the farthest included, is presented in
cycle 7 and taken at the edge that ends it, within the nine cycles allowed
from the start of the search. The last write of the pass is in cycle
*L* + 6.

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

After a pivot, the next pivot row read comes in cycle *L* + 7 or later, after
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
every slice is idle and the pivot table write is done.

5.6 Decode-cycle bound
----------------------

The decode cycles of a window, from the edge that takes its first beat to
the edge that takes its last correction beat, are the sum of its phases:

   *T* = *I* + *P* + *S* + *E* + *C* + *G*

with *I*, *P*, *S*, *C* and *G* from section 3. The elimination phase is

   *E* = 74 + sum of the step costs of section 5.4 + *R* + *t*

where 74 covers the hub start, the first window load and the phase change,
*R* is the time that searches wait for refills, and *t* is the time after the
last step until the last pass and pivot table write are done (at most 73
cycles measured, after a 64-row pass). The model's bound
(``cycle_bound`` in the reference model) has the same form but uses the
planning figures (prefix 520, scoring 160, egress 140, *L* + 4 for every
pivot) and no refill wait. The next table compares the step costs, taken
from the pass lengths that the hub computed, with the measured decode
cycles of the bench runs ``+test=workload +seed=1`` and
``+test=heavy +seed=1``.

=========  ===============  ======  =====  ======  =====  ========  ======
Case       Window           Sum of  Steps  Step    *R*    Decode    Model
                            *L*            costs          measured  bound
=========  ===============  ======  =====  ======  =====  ========  ======
workload   0 Faults         1,659   138    2,201   0      7,138     7,345
workload   1 Late rank      1,331   1,024  2,975   1,030  9,151     8,228
workload   2 Random         1,389   158    1,951   36     7,155     7,170
workload   3 Tied, weight   2,496   230    3,134   111    8,215     9,477
           five
workload   4 Faults, noise  1,788   194    2,394   81     7,611     7,643
heavy      0 Long passes    6,048   1,024  7,679   1,099  13,974    12,957
heavy      1 One-slice      2,084   184    2,671   64     8,622     8,693
           scatter
=========  ===============  ======  =====  ======  =====  ========  ======

The bench prints the longest decode of ``+test=workload`` as
``FIGURE decode_cycles`` (9,151). The refill wait *R* comes almost wholly
from runs of dependents. A slice's window is ready again 77 cycles after its
block began, while a block of eight dependents takes only 10 cycles, so four
blocks of dependents take about 77 cycles instead of 40. Across the 112
blocks of dependents of a late-rank window this adds about 1,030 cycles.

For a full-rank window of column weight five whose rank is reached at its
last column, every one of the 1,024 positions is searched: 128 pivots and
896 dependents. The fixed phases give *I* + *P* = 2,569, *S* = 2,067 while no
slice holds the scatter, 74 + *t* at most 147, *C* = 198, and *G* at most
403 (two flips, 128 rows and 15 group steps). The dependents cost at most
1,120 cycles by the step table and about 1,036 more in refill waits, and
each pivot costs *L* + 4, or 6 when *L* is 0 or 1. So

   *T* <= 8,052 + sum of *L* + 2 *N*

where *N* counts the passes of 0 or 1 rows. This gives 9,415 for the
late-rank workload window (9,151 measured) and 14,104 for the long-pass
window (13,974 measured). The limit of 15,000 cycles holds while the passes
of the whole elimination total at most about 6,900 rows. Every window measured meets it. A pass holds at most 64 rows, so a
window whose 128 passes all approach 64 rows (8,192 in all) could take up to
about 16,250 cycles. Such a window is not in the tests and the bound is not
met for it. Refill waits behind long passes in the same bank, and a scatter
held by one slice (718 cycles more in the one-slice window), add to the
figure above and were measured only in the windows of the table.

5.7 Window depth
----------------

``WINDOW_DEPTH`` is 8, because at 4 each slice refills in the middle of its
own block and the late-rank window takes 16,917 cycles, while 8 meets the
limit in every measured window (Window depth choice, section 1).

6 Reset
=======

``rst_n`` passes a two-stage synchronizer (``u_sync_reset``) and is
distributed as a synchronous reset, registered once more at each slice
input. Reset returns all control state to its reset value: the phase
sequencer, the register file (``CONFIG``, ``ERROR``, ``MAT_ADDR`` and the
holding flag, counters, results and test results), the stream, sort, hub,
score and egress control, the slice control and the memory test. Memory
contents and data registers (syndrome, dependents, queues, window vectors)
are not reset, because each is written before it is read. The histogram is
cleared by the 256-cycle clear that follows every reset. ``bp_ready``,
``corr_valid`` and ``reg_ack`` are ANDed with the synchronized reset after
their flops, and every clock gate is open while reset is asserted.

The edges at which reset takes effect are given in the next table. F1 is the
first rising edge of ``clk`` at which ``rst_n`` is sampled low, and R1 the
first at which it is sampled high again.

==============================================  ==============  ==============
Event                                           Fall            Rise
==============================================  ==============  ==============
Synchronizer first stage                        F1              R1
Synchronized reset changes; port gating         F2              R2
(``bp_ready``, ``corr_valid``, ``reg_ack``)
changes after this edge
Top control flops reset (first and last edge)   F3              R2
Slice input reset register changes              F3              R3
Slice control flops reset (first and last       F4              R3
edge)
==============================================  ==============  ==============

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
data goes straight to its first flop. The algorithm, engines, run time and
fault injection are given in the memory test document (Crescentmoon-OSD
memory test).

8 Floorplan and clocking
========================

The slice outline, macro places, collar width, channel widths, pins and
power grids of both levels are derived in the floorplan document
(Crescentmoon-OSD floorplan and clocks, sections 1 and 2). The slice is
130.032 by 96.660 um at 54 % utilization, the collars are 17.28 um wide,
no channel is wider than 12.0 um, and the die is 338.580 by 212.220 um
(1.60:1).

One clock domain serves both levels. The tree runs from the pin at the
southwest corner along the south channel to the spine and up to the centre,
and then as a matched H-tree to the four slice clock pins (same document,
section 3). Macro clock pins are balanced with their collar flops. The
budget is derived in the next table.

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
slice figures are from the clock check of the routed slice (Crescentmoon-OSD
project checks, section 9). The flat timing check of both routed levels
(top run 15) measures 383.9 ps of insertion and 45.9 ps of skew at the slow
corner, with the slice clock pins reached at 212.5 to 214.7 ps.
