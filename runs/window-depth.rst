.. ============================================================================
.. window-depth.rst   Choice of WINDOW_DEPTH after the first synthesis
.. ============================================================================

=====================
Window depth choice
=====================

``WINDOW_DEPTH`` sets the number of columns that each slice caches, and so
most of the slice's size. The first synthesis (Synthesis of the slice and
the top, section 3) counted the slice at depths 4, 8 and 16 and the top once.
The placed estimates of four slices and the top are repeated in the next
table, beside the longest decode that the testbench measured at each depth.

=====  ==================  =====================  ====================
Depth  Placed cells (est)  Longest ``workload``   Longest ``heavy``
                           decode, cycles         decode, cycles
=====  ==================  =====================  ====================
4      116,600             16,917                 21,674
8      131,900             9,151                  13,973
16     155,400             not run                not run
=====  ==================  =====================  ====================

The decode figures come from the four-state simulator on the RTL of commit
``Assertions hold off until reset has been seen`` with the bench runs
``+test=workload +seed=1`` and ``+test=heavy +seed=1``; the depth-4 runs used
a scratch copy of the RTL with only the default of ``WINDOW_DEPTH`` changed.

Every depth is above the planned 98,000 cells, and depth 4 comes nearest.
At depth 4, however, a slice's window holds only half of its block of eight
columns, so each slice refills in the middle of its own turn and the loop
stalls for the refill. The late-rank window of the workload then takes
16,917 cycles, over the specification's limit of 15,000 cycles. Depth 8 is
therefore kept. It meets the limit on every window measured, the heavy
windows included, and its cell count stays within the slice's limit of
40,000 planned cells (26,460 synthesized).

Depth 16 was not simulated, because it is larger still and can only shorten
the loop further.
