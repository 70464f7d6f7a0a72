.. ============================================================================
.. synthesis.rst   First synthesis of the slice and the top
.. ============================================================================

==================================
Synthesis of the slice and the top
==================================

The first synthesis of the full RTL maps both levels at the slow corner
(ASAP7 SS, 0.63 V, 100 C) against the functional-mode constraints at
1,176 ps. The slice is mapped with all its RTL, and the top with
``osd_slice`` as a black box. The figures count the cells of the synthesized
netlists. Logic cells leave out buffers and ties. SLVT is given as a share of
all standard cells.

1 Sources and commands
======================

The slice RTL is that of commit 9867850. The macro wrappers, the memory test,
the clock gate and the rest of the top RTL were taken from the working tree
before they were committed, and the constraints and synthesis script are
those of this commit. The commands in the next table made the figures.

==========================  ================================================
Command                     Figures
==========================  ================================================
``make synth-slice``        Slice at the default ``WINDOW_DEPTH`` of 8
``make synth-top``          Top, slice as a black box
``make window-depths``      Slice at ``WINDOW_DEPTH`` 4, 8 and 16, in scratch
                            folders (``build/flow1/depth<N>/``)
``make place-slice``,       Both levels through detailed placement, for the
``make place-top``          growth of the cell count and the placed slack
==========================  ================================================

2 Results
=========

The cell counts and the slack of the synthesis estimate are given in the
next table. The estimate includes wires, a clock tree and port buffers.

=========  =====  ======  ======  =========  ======  =====  =========
Level      Depth  Cells   Logic   Registers  Clock   SLVT   Estimate
                                             gates          slack ps
=========  =====  ======  ======  =========  ======  =====  =========
Slice      4      22,873  22,859  5,602      25      0.9 %  +1
Slice      8      26,460  26,446  6,115      29      1.7 %  +5
Slice      16     31,924  31,910  7,140      37      2.3 %  0
Top        n/a    17,874  17,860  4,198      2       1.7 %  +2
=========  =====  ======  ======  =========  ======  =====  =========

Both levels stay inside their cell limits. The slice has 26,446 logic cells
against 60,000 (1.5 times the planned 40,000), and the top has 17,860
against 54,000. The slice netlist and the placed slice netlist were each proved
equal to the RTL by ``make equiv-slice`` (exit 0, about 7 s each). The
synthesis log lines behind these figures are kept with the tools.

The placed slice at depth 8 holds 28,372 cells besides the 2,139 taps,
7.2 % more than the synthesized netlist. Most of the growth is port and
repair buffers (1,224 buffers in the placed design against 5 after
synthesis). The placed top holds 20,531 cells besides its taps, 15 % more
than its netlist, with 2,648 buffers on the long wires of the spine. The
clock tree and hold repair will add more at both levels. With ideal clocks
at the slow corner, the placed slice meets setup with 123 ps to spare and
the placed top with 47.6 ps.

3 Window depth
==============

Four slices and the top are set against the goal of 98,000 placed cells in
the next table. The placed column takes the placed top (20,531 cells) and
four placed slices. The slice at depth 8 was placed, and the slices at 4 and
16 are scaled from their netlists by the same growth of 7.2 %.

=====  ===================  ==================
Depth  Synthesized, 4 + 1   Placed
=====  ===================  ==================
4      109,366              118,600 (estimate)
8      123,714              134,000
16     145,570              157,500 (estimate)
=====  ===================  ==================

Every depth lands above 98,000, because both levels came out larger than
planned (the slice has 6,115 registers at depth 8, against an estimate of
4,000, and the top 4,198 against 3,900). A depth of 4 comes nearest, at about
21 % over. Going from 8 to 4 saves about 3,800 placed cells a slice.

4 Constraint fix on slice_id
============================

The first placement of the slice missed setup by 53.5 ps. Every failing path
started at ``slice_id``, which the slice compares with the broadcast position
before its first flop. The constraints had given it the 60 % input budget of
the registered ports.

.. code-block:: text

   Startpoint: slice_id[0] (input port clocked by clk)
   Endpoint: u_window.slot_count[0][6]$_DFF_P_
                        706.00  706.00 v input external delay
   wns max -53.47
   clk period_min = 1229.47 fmax = 813.36

``slice_id`` is tied at the top and never changes. Its input delay is now
10 % of the period, which covers a tie cell and its wire. The change in the
slice's placed timing is given in the next table (slow corner, ideal
clocks).

=====================  ==========  ==========
Figure                 Before      After
=====================  ==========  ==========
Worst setup slack      -53.5 ps    +123.0 ps
Total negative slack   -910.4 ps   0
Shortest period        1,229 ps    1,053 ps
=====================  ==========  ==========

5 Not checked
=============

The top was placed against views of the placed slice, not of a routed one.
The slices at depth 4 and 16 were not placed. Hold is not timed by
synthesis, and no level was routed for this record. The counts will move
as the RTL changes. The early sign-off of the slice passes only with port
budgets in its sign-off configuration that are not yet committed, and its
bench builds only once that configuration lists the top's macro models.
