.. ============================================================================
.. trial-1ghz.rst   Trial of both levels at the 1 GHz grade
.. ============================================================================

==================================
Trial of both levels at 1 GHz
==================================

The trial builds both levels once at 1.000 ns, as the layout of release 2.0
is built, and times them at every stage. The RTL is that of commit 0b6aeda
(release 1.1 with ``MAX_CYCLES`` in the register file, compared on the
counter's present value), and the constraints are those of commit a57b48e,
whose SDCs take the grade as a variable. Scan, clock gates, 5% OCV and the
35 ps setup uncertainty are in from synthesis on. The slice is slice run 13
and the top top run 17, both made by ``make final-slice views-slice
final-top views-top THREADS=8`` from an empty build folder.

1 Release 1.1 at 1 GHz
======================

Release 1.1 was first timed as built, with its own layouts, against the
1 GHz configurations (``signoff run --only slack`` on the build of release
1.1, with the SDCs and configurations of commit a57b48e). The worst lines
of the two reports are these.

.. code-block:: text

   osd_slice_1ghz  fail setup/func/SS: -0.13027 ns, u_window.gen_slot[0].stored[66]
                   to u_window.bank_count[0][11]; 1688 of 14343 endpoints miss, by 121.5 ns
   osd_top_1ghz    fail setup/func/SS: -0.081126 ns, u_regs.cycles_q[2]
                   to u_regs.max_cycles_q[29]; 93 of 10014 endpoints miss, by 2.319 ns
                   fail min_period/func/SS: -0.14633 ns, u_slice0/clk

The routed slice of release 1.1 was also timed with the router's timer on
its own parasitics, endpoint by endpoint, to sort the misses into classes.
That script finds 1,727 endpoints below 0, because its extraction is not
the sign-off command's. The classes are given in the next table.

================================================  ========  =========
Register class (slice of release 1.1, 1.000 ns)   Worst ps  Endpoints
================================================  ========  =========
``u_collar*.u_bank*.target_remaining``            -146.3    491
``u_window.bank_count``                           -146.0    20
``u_ctrl.requested``                              -139.2    128
``u_window.gen_slot[*].stored``                   -108.5    1,024
Window slot clock gates                           -96.4     7
``u_window.own_row``, ``u_ctrl.request_*``,       -78.8     22
``u_window.head_shape``
================================================  ========  =========

The worst paths of ``target_remaining`` and ``requested`` start at the
slice's broadcast row register (``in_row``), run through the decode of the
pivot row into the pass's targets and through a 64-bit find-first, and end
in the decode of the found index. The top of release 1.1 misses only in
the ``MAX_CYCLES`` logic of the ECO and at the slice's period arc, which
its 850 MHz view gives.

2 The trial layouts
===================

Synthesis at 1.000 ns estimated the slice to meet the period with 4 ps to
spare (30,149 cells, 6.2% SLVT) and named ``target_remaining`` as its
latest path. The next table gives the setup slack at SS in the func mode at
each stage, from the flow's reports: placement with ideal clocks, the clock
tree before its repair, global route and the final layout.

===============================  ========  ========
Stage                            Slice 13  Top 17
===============================  ========  ========
Detailed placement               +62.2     -58.3
Clock tree, before repair        -83.2     -322.4
Global route                     +16.5     +68.1
Final (routed, extracted)        +31.8     +71.1
===============================  ========  ========

At placement the top misses at 32 endpoints. The worst is the BP stream's
ready register (``u_ingress.ready_q``, -58.3 ps, from ``bp_valid`` with its
451 ps budget), and 26 are bits of ``MAX_CYCLES`` (worst -17.6 ps). The
repair after the clock tree closes both. The routed slice and top meet
setup and hold in every mode at the flow's figures. Global routing left no
overflow in either level (slice 3 edges and top 19 edges before the
incremental passes, 0 after), and detailed routing no violation. The
slice's cells and macros take 7,170 um2, 54% of its core.

The classes of section 1 are still the slice's slowest, now met by sizing
and Vt choice alone. The same endpoint script on the routed slice 13 gives
the next table (endpoints within 80 ps of the period).

================================================  ========  =========
Register class (slice run 13, 1.000 ns)           Worst ps  Endpoints
================================================  ========  =========
``u_window.bank_count``                           +31.8     16
``u_collar*.u_bank*.target_remaining``            +35.5     277
``u_ctrl.requested``                              +38.8     73
``u_window.head_shape``                           +46.9     9
``u_window.gen_slot[*].stored``                   +47.5     187
================================================  ========  =========

Flat timing across both levels (``make check-flat-timing-1ghz`` and
``check-flat-timing-850mhz``, on the routed slice and top with each level's
extracted parasitics) gives the figures of the next table.

========  ==========  ========  ============  ========
Grade     Setup ps    Hold ps   Insertion ps  Skew ps
========  ==========  ========  ============  ========
1 GHz     +31.8       +10.1     392.9         33.9
850 MHz   +145.6      +10.1     392.9         33.9
========  ==========  ========  ============  ========

3 Sign-off of the trial layouts
===============================

The first sign-off runs of slice run 13 and top run 17 under the four
configurations failed on three causes, none of them timing.

* ``power`` and ``ir`` of the 1 GHz configurations: the power workload ran
  the bench at its default 1.176 ns, and the check asks for the period of
  the mode signed off. The 1 GHz configurations now pass
  ``+period_ns=1.0`` to the workload run, and the top's 1 GHz configuration
  loads each slice with the slice's own power at 1 GHz (66.2 mW, from the
  slice's power run at that period) in place of 56.4 mW.
* ``electrical`` of both top configurations: ``bp_valid`` met logic with no
  buffer. Placement had buffered it (``rebuffer258``), and the timing repair
  after the clock tree removed 216 buffers, that one among them, while it
  closed the BP stream's 451 ps budget. The top's repair now keeps every
  buffer (``SKIP_BUFFER_REMOVAL``), and top run 18 is top run 17 built again
  with that setting. Its routed setup slack at the flow's figures is
  +62.7 ps in place of +71.1 ps, and ``bp_valid`` drives
  ``input_bp_valid2471``.
* ``record``: the 1 GHz configurations had no rows in runs/signoff.csv, and
  the slice's setup slack at 850 MHz moved from +45.7 ps to +186.5 ps.

On slice run 13 the slice's runs then gave SIGNOFF PASS at both grades,
with 28 checks each, recorded with ``--record``:

.. code-block:: text

   osd_slice       setup/func/SS 0.18652 ns, in_row[5] to scan_out[4]
                   hold 0.010381 ns, ir drop/VDD 0.67 %, VSS 0.69857 %, power 56.4 mW
   osd_slice_1ghz  setup/func/SS 0.044798 ns, in_row[2] to u_collar2.u_bank0.target_remaining[35]
                   hold 0.010381 ns, ir drop/VDD 0.78786 %, VSS 0.82129 %, power 66.187 mW

4 Conclusion
============

Built for 1 GHz, the layouts with the unchanged pivot loop meet 1.000 ns
after routing, but only by sizing and Vt choice on the three one-cycle
classes of section 1, which keep 32 to 45 ps. Their restructuring within
the cycle was tried next (Restructuring trials of the slice at 1 GHz).
