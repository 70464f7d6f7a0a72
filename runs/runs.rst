.. ============================================================================
.. runs.rst   Table of decided layout runs
.. ============================================================================

==========
Runs
==========

Every run below is at full size, on the current RTL at ``WINDOW_DEPTH`` = 8,
and stops after detailed placement with the clock tree not built. Slack is at
the slow corner and hold at the fast corner, both with ideal clocks.
Overflow is the global router's total congestion (gcell edges over capacity)
on the placed design. No run was routed in detail, so the DRC column is
empty. The
records are in the slice and top placement files beside this one.

========  ===  ==================  =======  =======  =======  ========  ====  =========
Level     Run  Stage               WNS ps   TNS ps   Hold ps  Overflow  DRC   Area um2
========  ===  ==================  =======  =======  =======  ========  ====  =========
Slice     1    Detailed placement  -40.9    -220.4   +4.1     not run   --    6,349
Slice     2    Detailed placement  -27.0    -98.7    +4.9     not run   --    6,351
Slice     3    Detailed placement  -53.5    -910.4   +3.3     10        --    6,327
Slice     4    Detailed placement  +57.8    0        +3.5     not run   --    6,305
Slice     5    Detailed placement  +57.8    0        +3.5     14        --    6,305
Top       1    Detailed placement  +61.3    0        +12.0    not run   --    57,558
Top       2    Detailed placement  +33.7    0        +13.6    838       --    57,550
Top       3    Detailed placement  +92.8    0        +8.3     0         --    57,554
========  ===  ==================  =======  =======  =======  ========  ====  =========

Area is that of the placed cells and macros, the slices included at the top.
Slice run 4 used a trial copy of the constraints with ``slice_id`` timed as a
static tie.
