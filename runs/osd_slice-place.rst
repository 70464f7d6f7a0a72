.. ============================================================================
.. osd_slice-place.rst   Slice placement runs at full size
.. ============================================================================

=========================
Slice placement
=========================

All runs place the slice netlist of the current RTL at ``WINDOW_DEPTH`` = 8
(25,999 cells, 6,115 registers), synthesized with the project's synthesis
script, through global and detailed placement at 1.176 ns. Slack is at the
slow corner with ideal clocks and placement parasitics. Hold is at the fast
corner with ideal clocks. The regfile views are typical only, so every figure
is an estimate.

1 Rails on the die edge
=======================

The first run put the core on the die edge. The floorplan check then failed
on the supply pins, because pdngen turned the M1 and M2 rail ends at the edge
into pins of VDD and VSS::

    FAIL  osd_slice  supply pins on ['M1', 'M2', 'M6'], limit M6

The core was moved 0.216 and 0.270 inside the die, and the macros follow the
core edge. The same run showed that repair buffers scan nets with inverter
pairs (``rebuffer`` INVx4 and INVx8), which the chain trace of the check did
not follow. The trace now follows buffers and inverters and requires an even
number of inversions.

2 Static slice_id
=================

With the pins moved onto tracks clear of the M6 straps, measured from the
core edge, slack fell to -53.5 ps and 125 endpoints failed. Every one starts
at ``slice_id[0]``::

    Startpoint: slice_id[0] (input port clocked by clk)
    Endpoint: u_window.slot_count[0][6]$_DFF_P_
                          706.0  706.0 v input external delay
    ...
                                 -53.5   slack (VIOLATED)

The failing endpoints are ``u_window.gen_slot[].stored[]`` (100),
``u_ctrl.requested[][]`` (15), ``u_window.slot_count[][]`` (8) and
``u_ctrl.base[]`` (2). Register to register, the worst slack is +60.5 ps, and
from every other input +252 ps. ``slice_id`` is tied at the top but is timed
with the 60 % input budget of a live port, and about 450 ps of ownership
decode follows it. The swing between runs 2 and 3 is the placement of this one
cone.

A trial with a copy of the constraints that gives ``slice_id`` an input delay
of 0 met timing (worst slack +57.8 ps). The slice constraints now give
``slice_id`` a budget of its own as a tied input, and run 5, on the committed
constraints and with short row pieces removed by the tap script, gave the
same result.

3 Results
=========

The runs are compared in the next table.

===  ==============================  =======  ========  ========  =====  ======
Run  Change                          WNS ps   TNS ps    Hold ps   Util   Check
===  ==============================  =======  ========  ========  =====  ======
1    First floorplan, core on edge   -40.9    -220.4    +4.1      51 %   fail
2    Core inset                      -27.0    -98.7     +4.9      51 %   pass
3    Pins clear of M6 straps         -53.5    -910.4    +3.3      51 %   pass
4    Trial: slice_id static          +57.8    0         +3.5      51 %   pass
5    Committed slice_id budget       +57.8    0         +3.5      51 %   pass
===  ==============================  =======  ========  ========  =====  ======

Run 5 is the record of the committed scripts and constraints. Global routing
of its placement left 14 gcell edges over capacity, all on M5 and M6 at the
pins.

Not checked: the clock tree, hold with a built tree, IR drop, detailed
routing and DRC were not run. Hold met only with ideal clocks, by 3.5 ps at
the regfile mask pins, whose 50 ps hold needs buffers once the tree is
built.
