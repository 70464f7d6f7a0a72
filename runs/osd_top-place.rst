.. ============================================================================
.. osd_top-place.rst   Top placement runs at full size
.. ============================================================================

=========================
Top placement
=========================

The top netlist of the current RTL (17,292 cells, 4,198 registers, with the
slice as a black box) is placed through global and detailed placement at
1.176 ns. The slices are read as macros, with an abstract LEF and a timing
view of each corner written from the placed slice (run 3 of the slice), so
every top figure is an estimate until the slice is routed.

1 Bounded reset input
=====================

The placement gate failed on the first run::

    CHECK FAIL: timing setup: Warning: There is 1 unconstrained endpoint.

The endpoint is ``u_sync_reset.first_stage$_DFF_P_/D``. ``rst_n`` falls
asynchronously and the top constraints bound it with ``set_max_delay`` and
cut its hold, as the sign-off rules ask. The timer has no clocked arrival for
it and so lists its first synchronizer stage as unconstrained. The gate now
takes an endpoint that a path-delay bound reaches as constrained and prints
it as a note. Every other unconstrained endpoint still fails.

2 Pin edge of the east slices
=============================

Global routing of run 2 left 838 gcell edges over capacity, most on M6 and
M7. The worst lay in the gcell column at x = 208.05 to 208.62, from y = 100
to 107::

    violation type: Horizontal congestion
        comment: capacity:6 usage:14 congestion:8
        bbox = (208.0500, 105.4500) - (208.6200, 106.0200) on Layer -

This is the spine edge of ``u_slice1``, where its broadcast pins leave the
slice. The matrix RAM stood against the slice, and its M1 to M4 blockage left
M6 as the only horizontal layer at that edge. The RAM was moved 3.0 west,
with the LLR and histogram RAMs, and the row pieces in the gap are removed.
Global routing then left no edge over capacity.

3 Results
=========

The runs are compared in the next table. Utilization is that of the cells in
the area that the slices and memories leave free.

===  ==============================  =======  ======  ========  =====  ======
Run  Change                          WNS ps   TNS ps  Hold ps   Util   Check
===  ==============================  =======  ======  ========  =====  ======
1    First floorplan                 +61.3    0       +12.0     18 %   fail
2    Slice abstract of slice run 3   +33.7    0       +13.6     18 %   pass
3    Matrix RAM 3.0 from slices      +92.8    0       +8.3      18 %   pass
===  ==============================  =======  ======  ========  =====  ======

Run 3 is the record of the committed scripts. The global router's overflow
fell from 838 to 0.

The hub lies north of the die centre, next to the pins of the two north
slices, and the score and registers at the south end.

Not checked: paths inside the slices (the timing view holds only their
boundary), flat timing across both levels, the clock tree, IR drop and
routing were not run. The views were written in one session with both
corners, which gives the fast view the slow clock-to-output.
