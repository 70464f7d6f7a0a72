.. ============================================================================
.. verification.rst   Project checks beside the sign-off command
.. ============================================================================

==================================
Crescentmoon-OSD project checks
==================================

The sign-off command judges the bench, equivalence, timing per level, the
layout and the decks. Seven scripts in ``scripts/`` cover the targets that
it does not measure: scan shift through every chain, the four-state reset,
the memory test on the netlist, the clock tree, the functional memory paths,
timing across both levels and the bump feed points of the top's drop
analysis. Each prints one verdict line, ``NAME: PASS`` or
``NAME: FAIL`` with its figures, and exits with 1 on a miss. A file that
cannot be read, a session that ends early or a report line that is missing
is a failure. Scratch files go to ``build/checks/``. ``make checks`` runs
every check on the final layouts of both levels, and each also has a target
of its own (``make check-clocks-slice-1ghz`` and so on).

The simulation scripts take the simulator command from ``SIMULATE`` and the
timing scripts take the layout shell from ``LAYOUT_SHELL``. Both are set by
the make include in ``tools/``. An unset variable fails the check.

1 Checks
========

The checks and their limits are listed in the next table.

=====================  ===========================================  ==================================
Script                 Measures                                     Limit
=====================  ===========================================  ==================================
``sim_scan_shift``     Shift of a pattern through every chain of    Every bit leaves after exactly the
                       a placed or final netlist                    chain length, with the chain's
                                                                    polarity, and every stage is where
                                                                    the description puts it
``sim_reset_x``        Control outputs of ``osd_top`` after reset   None unknown in any cycle after
                       from an all-unknown start (RTL)              reset ends
``sim_bist_netlist``   Memory test on the top netlist with one      Exactly the faulty macro is named
                       faulty macro, for each of the 36             in ``BIST_SLICE``, ``BIST_TOP``
                                                                    and ``bist_fail``
``check_clocks``       Clock tree of one level at SS and FF in      Insertion 600 ps, skew 100 ps,
                       every mode                                   hold buffers under 8 % of cell
                                                                    area, SLVT at most 25 % of cells
``check_macro_paths``  Test logic and slack on the memory paths     One test multiplexer before a
                       at SS in ``func``                            macro input, no logic after read
                                                                    data, 60 ps of setup and hold
``check_flat_timing``  Both levels as one netlist, every slice      Setup and hold met, insertion
                       copy with its own parasitics                 600 ps and skew 100 ps over both
                                                                    levels
``bump_sources``       Bump feed points of the top's drop           The committed points equal those
                       analysis against the routed M9 straps        derived from the bump sites and
                                                                    the routed top
=====================  ===========================================  ==================================

1.1 Configurations and grades
-----------------------------

The design is signed off at two speed grades from one layout of each level
(Crescentmoon-OSD specification, section 8.1). Each level has one sign-off
configuration a grade. The two configurations of a level read the same
design file, RTL and testbench (``tb/osd_tb.sv``), and differ in the grade
that each mode sets, in their limits and in their power settings. The
bench runs of each configuration are given in the next table.

==================  ========  =======  ===========================================
Configuration       Level     Grade    Bench runs
==================  ========  =======  ===========================================
``osd_slice``       slice     850 MHz  The 11 common runs and ``+test=heavy``
``osd_slice_1ghz``  slice     1 GHz    The same
``osd_top``         top       850 MHz  The 11 common runs and ``+test=max_cycles
                                       +seed=7``
``osd_top_1ghz``    top       1 GHz    The same
==================  ========  =======  ===========================================

The common runs are ``+test=complement``, ``+test=workload +seed=1``,
``+test=review +seed=2``, ``+test=stream +seed=3``, ``+test=regs +seed=4``,
``+test=reset +seed=5``, ``+test=bist +seed=6`` and four runs of
``+test=bist_fault``. The sign-off command takes at most twelve runs a
bench, so the twelfth run differs by level. The slice's configurations take
``heavy``, whose long passes and one-slice scatter load the slice, and the
top's take ``max_cycles``, which tests the register ``MAX_CYCLES`` of the
top (section 12). Both benches simulate the whole design. The slice's
bench names ``dut.u_slice0`` as the slice under test, and the top's bench
still decodes the two windows of ``heavy.hex`` at the start of
``max_cycles``.

In CI the bench, coverage and mutants run under ``osd_slice`` and
``osd_top`` only, because both grades share one RTL and a zero-delay
simulation does not see the period. The 1 GHz configurations run the lock
and design checks and their early runs. ``make ci`` runs all of this in four
lanes, with the bench and the mutant draw of each level as separate runs
side by side, and ``make signoff`` runs every check of all four
configurations.

The three timing checks of this document take the grade (``--grade 850mhz``
or ``--grade 1ghz``), which sets the period and the port budgets of the SDC
that they read, and run at both grades. Their make targets carry the grade
as a suffix: ``check-clocks-slice-*``, ``check-clocks-top-*``,
``check-macro-paths-slice-*``, ``check-macro-paths-top-*`` and
``check-flat-timing-*``, each with ``-850mhz`` and ``-1ghz``. The scan
shift, reset, memory test and bump checks do not depend on the period and
run once.

2 Scan shift
============

The scan description written by the stitching step gives each chain's
ports, length and inversions. The script builds a bench that holds
``scan_en`` high, shifts a random stream into every chain at once at
100 MHz and samples ``scan_out`` at each falling edge. The stream is 256
bits longer than the longest chain, and 256 bits of each chain are
compared. The kit's cell models are used with the memory models from
``tb/macros``. The kit has models of the RVT cells alone, so renamed copies
stand in for the LVT and SLVT cells. A bit shifted in before edge *c* must leave after edge
*c* + *L* - 1, inverted when the chain has an odd number of inverting
stages. For a chain that misses, the script names the delay and polarity at
which the pattern does leave.

The order of the cells is checked as well. After each of the last 8 edges,
stage *i* of every chain must hold the bit shifted in *i* edges earlier,
read at the cell's own output by its name in the description. Checking 8
edges shows a stage out of place even where neighbouring bits agree. A
chain whose stages mix inverting and plain outputs is shifted but its order
is not checked, and the verdict line says so.

At the top, the slice netlist and description can be given as well. Slice
chain *k* of copy *s* is then shifted through top ports 4 + 5\ *s* + *k*,
so all 24 chains are checked through the pins. Without the slice netlist the
slices are simulated as RTL, and the four top chains alone are checked.
Assertions of RTL blocks are switched off, because shifting drives them
with arbitrary states.

3 Reset from unknown
====================

The bench ``scripts/sim_reset_x.sv`` starts every register and memory of
the RTL unknown, holds ``rst_n`` low for the minimum of 4 cycles and keeps
the handshake inputs low. The data inputs (``bp_data``, ``bp_last``,
``reg_we``, ``reg_addr``, ``reg_wdata``, ``scan_in``) stay unknown, so that
an output which depends on them shows it. The outputs are judged in the
middle of each cycle, as given in the next table.

=========================================================  ======================================
Window                                                     Rule
=========================================================  ======================================
From the third edge until reset ends                       ``bp_ready``, ``corr_valid`` and
                                                           ``reg_ack`` are 0
From the third edge after ``rst_n`` rises, for 432 cycles  ``bp_ready``, ``corr_valid``,
                                                           ``corr_data``, ``reg_ack``,
                                                           ``reg_rdata``, ``bist_done`` and
                                                           ``bist_fail`` are known
=========================================================  ======================================

In that window each of the 16 register addresses is read once, starting in
the first cycle after reset ends, so that ``reg_rdata`` is judged with
every register behind it. A failed assertion or an error message of the
simulator also fails the check. The run prints the number of unknown cycles
of each output and the edge at which ``bp_ready`` rose.

4 Memory test on the netlist
============================

The testbench run ``+test=bist_fault`` is repeated for every macro *m* with
``+fault=K``, where *K* = *m* + 36 (5\ *m* + 1 mod *W*) and *W* is the
macro's word width, so that a different bit lane is hit in each macro. The
bench checks that ``BIST_SLICE``, ``BIST_TOP`` and ``bist_fail`` name
macro *m* and no other, and the script also requires the bench's own line
naming *m*. The top netlist is simulated with the kit's cell models, and the
slices as their netlist when it is given, else as RTL. Up to four runs go
in parallel.

5 Clock tree
============

Each mode and corner gets a session of its own, with the SDC of the level,
propagated clocks and the kit's SS or FF views (the memories' single view
serves both). SPEF is read per corner, or the wires are estimated from
placement, which the verdict line then states. The sinks and figures are
defined in the next table.

=================  ===============================================================
Figure             Definition
=================  ===============================================================
Sinks              Register clock pins and memory clock pins. A cell that drives
                   a clock (a clock gate) is part of the tree. The slice clock
                   pins at the top are printed apart, for the budget.
Insertion          Latest late rise arrival over the sinks
Skew               Latest minus earliest late rise arrival over the sinks
Clock-path slew    Worst slew at every pin of the clock network, checked only
                   where the SDC sets ``set_max_transition -clock_path``
Hold buffers       Area of cells named by the repair's hold prefix (``hold``
                   and a number) over the area of all standard cells
SLVT               SLVT cells over all standard cells
=================  ===============================================================

Taps, fill and decaps count for neither share. A sink without a clock
arrival fails the check.

6 Memory paths
==============

Structure is read from the database and slack from one session in
``func`` at SS. The select of the wrapper multiplexers starts at the test
select register (``u_bist.u_march.busy`` in the slice, ``u_bist.test_sel``
in the top) and spreads through buffers and inverters. Any other cell that
reads a select net counts as a test multiplexer, whatever shape synthesis
gave it. The rules are given in the next table.

=================  ===============================================================
Rule               How it is found
=================  ===============================================================
Test multiplexers  For every memory input, the most test multiplexers on any
                   path from a register, port or memory, traced backwards
                   through logic. Paths that start in the test logic
                   (``u_bist.*``) are not functional and are left out. More
                   than one fails.
Read data          Every load of a memory output, followed through repeaters,
                   must be a flop's D pin. Repeaters from repair are counted
                   and allowed.
Slack              Setup and hold slack of every memory signal pin, at least
                   60 ps. An untimed pin fails.
=================  ===============================================================

7 Flat timing
=============

The final netlists of the top and the slice are linked as one hierarchy.
The top's SPEF is read for the top, and the slice SPEF once for each of
``u_slice0`` to ``u_slice3`` (``read_spef -path``). The top's SDC is read
in each mode. The slice memories have a typical view only and get the 10 %
derate that the slice's own SDC gives them. Each mode and corner is timed
in its own session for setup and hold, and the clock figures of section 5
are taken over every flop and memory clock pin of both levels. A loaded net
without parasitics fails the check.

8 Seen to fail
==============

Every check was run once on a bad input, kept under ``tests/cases/checks/``
or given as a command line. The runs are listed in the next table.

=====================  ======================================  ==========================================
Script                 Bad input                               Printed
=====================  ======================================  ==========================================
``sim_scan_shift``     ``scan_faults.v`` and                   Chain 1 leaves after 2 cycles, chain 2
                       ``scan_faults.json``: chain 1 skips a   after 2 cycles with odd polarity, 1 of 3
                       stage, chain 2 has a falling-edge       chains deliver
                       stage without a lockup latch
``sim_scan_shift``     The routed slice netlist with the       Every chain shifts, but its stages hold
                       description of an earlier placement     other bits from stage 1 on, 0 of 5
                                                               chains deliver in order
``sim_reset_x``        ``--rtl rtl/osd_sync.sv``               ``bist_done`` unknown in 432 cycles
                       ``reset_x_faults.sv``: ``bist_done``
                       from a flop without reset
``sim_bist_netlist``   The synthesized top with the D input    Macro 33: ``BIST_TOP`` read 0, expected
                       of ``u_bist.result_top[1]`` tied to 0   2, 3 of 4 macros named
                       (command below), ``--macros 32-35``
``check_clocks``       ``--extra-sdc clock_faults.sdc``:       Insertion 686.5 ps on the routed slice,
                       500 ps of source latency and a 5 ps     every clock pin over the slew limit
                       clock-path slew limit
``check_macro_paths``  ``--extra-sdc macro_path_faults.sdc``:  Every memory pin under 60 ps of setup
                       1,000 ps of setup and 300 ps of hold    and hold slack
                       uncertainty
``check_flat_timing``  Placed top without a clock tree and     Setup, hold, insertion and skew missed
                       its estimated SPEF, with the routed
                       slice and its SPEF
``bump_sources``       The committed points with one point     ``does not match the layout; run make
                       moved by 1 um                           bump-sources``
=====================  ======================================  ==========================================

The faulty top netlist of the memory test is made with::

    sed "/u_bist.result_top\[1\]/,/);/s/\.D([^)]*)/.D(1'b0)/" \
        build/osd_top/synth/osd_top.v > build/checks/bist_faulty/osd_top.v

The testbench's port monitor holds the end of every memory test to the
interface. ``bp_ready`` must rise at exactly *F* + 133 after the edge *F*
at which ``bist_done`` rises, unless a new test or a reset holds it low, and
at exactly R133 after a reset. In ``+test=bist`` the test started by
``bist_en`` also has a first beat offered from edge *F*, which must be taken
at *F* + 134. That window has a zero syndrome and no negative LLR, so its
correction is a single empty beat whatever the test left in the matrix
memory. With ``rtl/osd_top.sv`` as it was before commit 560bbef, whose start
condition did not wait for the end-of-test pulse, the run failed with
``bp_ready high in cycle F + 2 after bist_done rose at edge F`` after both
memory tests. The offered beat was then taken at *F* + 3 and ``STATUS``
kept ``BUSY`` set.

The testbench checks of the complement passes (section 11) were each run
once on a bad input. The bad inputs are the RTL as it was before the
complement passes, which writes up to 64 rows a bank and sends one
correction beat in three, and a scratch copy of the bench and regfile model
in which a plusarg ``+bad=N`` forces one wrong value or figure. The runs
are listed in the next table.

======================  ==========================================  ============================================
Check                   Bad input                                   Printed
======================  ==========================================  ============================================
Rows a pass writes      RTL before the change, ``+test=heavy``      ``the pass on pivot row 30 writes more than
                                                                    32 rows in slice 0 collar 0 bank 0``
First write             ``+bad=1``: limit of 7 cycles instead of    ``first write of slice 0 for pivot row 5
                        9, ``+test=smoke``                          comes 8 cycles after the search``
Collars in step         ``+bad=2``: macro 5 reports the row it      ``the collars of bank 1 do not write the
                        writes with bit 0 inverted                  same row in step``
Pivot row reads         ``+bad=3``: RANK + 1 expected               ``16 pivot row reads seen in every collar,
                                                                    expected RANK 16``
Other bank idle         Slice mutant 97 (section 10),               ``slice 0 collar 2 bank 1 reads row 18 at
                        ``+test=complement``                        the pivot row read of row 0``
Reference passes        RTL before the change with ``+bad=4``       ``pass 32 on row 94 wrote 0 and 33 rows,
                        (row limit 64), ``+test=complement``        expected row 94 with t0 0 t1 33, 0 and 31
                                                                    rows with the pivot row``
Complemented decode     Same, ``+test=bist``, decode before the     ``no window among the first four
                        memory test                                 complemented the pivot's bank``
Reset cuts a pass       ``+bad=5``: reset 60 cycles late,           ``reset in a pass: reset did not cut
                        ``+test=reset``                             pass 11``
Reset at a pass start   ``PASS_RESET_LEAD`` of 4 instead of 5,      ``reset at a pass start: pivot reads seen
                        ``+test=reset``                             111 at leads 3 to 5, expected 110``
Beat rate               RTL before the change, ``+test=stream``     ``7 correction beats came later than the
                                                                    edge after the one before, with corr_ready
                                                                    high between``
Ready after the clear   RTL before the change, ``+test=reset``      ``bp_ready rose at R261 after reset,
                        and ``+test=bist``                          expected R133`` and ``bp_ready rose at
                                                                    F + 261 after bist_done rose at edge F,
                                                                    expected F + 133``
======================  ==========================================  ============================================

With ``+bad=3`` the message prints RANK without the added 1, so both
figures read 16. With ``+bad=1`` it prints the limit of the committed
model, 9, while the scratch copy judged against 7. The scratch copy is not
kept. ``+test=complement`` on the RTL before the change also ended with the
missing complemented pass, but its message fell beyond the 40 that the
bench prints.

The RTL assertion ``first_write_in_cycle_7`` of the bank once looked back
four edges to a pass start without asking whether reset had come between.
With the reset at a pass start of ``+test=reset`` (section 11.2), the RTL
of release 1.0 stops at it (``Assertion failed in
osd_tb.dut.u_slice0.u_collar0.u_bank0.first_write_in_cycle_7``) at the
lead of 5, where the slices enter reset on the start edge and the pass is
cut before its first write. The assertion now also needs ``rst_n`` high at
each of the four edges from the start on; only the assertion changed, and
the synthesized netlists of both levels are byte for byte those of the
release 1.0 RTL. The changed assertion was run on a scratch copy of the
bank in which the first target read of every pass comes a cycle late, so
that the first write lands in cycle 8: it stops ``+test=complement`` and
``+test=reset`` with ``Assertion failed in
osd_tb.dut.u_slice0.u_collar0.u_bank1.first_write_in_cycle_7`` (bank 0 in
the reset run). The scratch copies are not kept.

The check that the other row bank is idle at a pivot row read follows the
pass table (Crescentmoon-OSD specification, section 5.3), where cycle 3
holds refill reads off in both banks. Every macro of the bank without the
pivot must then be without a read. It was seen to fail with the mutant
bench of slice run 12, compiled again with the changed monitor, because
that mutant reads a refill row in the broadcast cycle. With that mutant
``+test=workload +seed=1`` fails on the check as well (``slice 0 collar 2
bank 1 reads row 8 at the pivot row read of row 40``). The same bench
passes ``+test=complement`` with no mutant on.

9 Runs on the routed levels
===========================

The checks were run by ``make checks`` on slice run 11 and top run 15, with
the final netlists, DEF and SPEF of both levels, at 850 MHz and before the
checks took a grade. The results are listed in the next table. The table
has not been repeated on the layout built at 1 GHz.

=====================  ==========================================  ==========================================
Script                 Data                                        Result
=====================  ==========================================  ==========================================
``sim_scan_shift``     Routed slice                                PASS, 5 chains, 6,115 flops in order
``sim_scan_shift``     Routed top with the routed slice            PASS, 24 chains, 28,658 flops in order
``sim_reset_x``        RTL                                         PASS, no unknown or early output over 432
                                                                   cycles after reset
``sim_bist_netlist``   Routed top with the routed slice            PASS, 36 of 36 faulty macros named alone
``check_clocks``       Routed slice and its SPEF                   PASS, insertion 183.6 ps, skew 20.4 ps,
                                                                   hold buffers 3.7 %, SLVT 5.2 %
``check_clocks``       Routed top and its SPEF                     PASS, insertion 377.1 ps, skew 39.0 ps,
                                                                   slice clock pins at 212.5 to 214.7 ps,
                                                                   hold buffers 0.6 %, SLVT 8.3 %
``check_macro_paths``  Routed slice and its SPEF                   PASS, worst slack 96.9 ps over 1,648 pins
``check_macro_paths``  Routed top and its SPEF                     PASS, worst slack 96.9 ps over 289 pins
``check_flat_timing``  Both routed levels, each slice copy with    PASS, setup 106.1 ps, hold 11.4 ps,
                       the slice SPEF                              insertion 383.9 ps, skew 45.9 ps (SS)
``bump_sources``       Routed top                                  PASS, 512 VDD and 544 VSS points
=====================  ==========================================  ==========================================

Insertion and skew are at the slow corner. The flat run at the fast corner
gives 250.1 ps of insertion and 38.0 ps of skew.

10 Mutants that survive
=======================

The mutant draw of the top catches 26 of 30 over all modules and 15 of 20
in control logic, and that of the slice 27 of 30 and 15 of 20, so both
levels meet their bars. The survivors of the top that were traced are
listed in the next table with the reason that no test at the ports
reaches them. The slice's survivors of that draw, in the window popcount,
the group count and five control points, were not traced. The four
survivors of the slice's draw on the release commit are traced in the
last table of this section.

=========================================  ====================================================
Survivor                                   Reason
=========================================  ====================================================
March element 6 entry (matrix engine)      The matrix engine has no mask elements and never
                                           reaches element 6
``count > 3`` bit stuck (scatter bank)     With that bit forced, the compare gives the same
                                           result for every count
Scatter list entry 15 clock inverted       Entry 15 loads half a cycle early with the same
                                           data; it shows only at a queue occupancy that the
                                           slice's own assertion excludes
Pivot-table state skips a read             The stale write is rewritten four cycles later, and
                                           no read of the table falls in between
Read enables of the matrix and LLR RAMs    Reads whose data nothing uses
``drain`` constant, ``ends_drop`` stuck    The first is set again before it is used; the second
                                           changes ``bp_ready`` only while the beats after a late
                                           ``bp_last`` are dropped, whose timing is not specified
March address direction                    Needs a fault that hits a single address, which the
                                           macro models do not inject
=========================================  ====================================================

On the RTL with complement passes (sign-off of slice run 12 and top run 16)
the top's draw caught 26 of 30 and 15 of 20, and the slice's 29 of 30 and 15
of 20. Three survivors lay in the new logic. Windows 9 and 10 of
``complement.hex`` and the check of section 8 that the other bank is idle
at a pivot row read now kill all three in ``+test=complement``. This was
shown with the mutant benches of those two runs, the slice bench compiled
again with the changed monitor. In the sign-off of the release commit
(Release record, Crescentmoon-OSD, section 2) the same draws caught all
three, with 30 of 30 and 16 of 20 at the slice and 26 of 30 and 16 of 20 at
the top. The kills are given in the next table.

========  ========================================  ======  ==============================================
Mutant    Change                                    Window  Printed
========  ========================================  ======  ==============================================
Top 94    Offset load of bank 1 in collar 2 of      9       ``pass 59 on row 121 wrote 0 and 8 rows with
          slice 2 stuck at 0                                the pivot row, expected row 127 with t0 0 t1 6,
                                                            0 and 6 rows``, then a wrong correction,
                                                            ``RESULT`` and ``SCORE``
Slice 97  ``refill_grant`` stuck at 1 in the read   9       ``slice 0 collar 2 bank 1 reads row 18 at the
          enable of ``u_collar2.u_bank1``                   pivot row read of row 0``
Slice 10  Low bit of the pair sum of rows 114 and   10      ``the pass on pivot row 114 writes more than 32
          115 in the slot-1 count stuck at 0                rows in slice 0 collar 0 bank 1``
========  ========================================  ======  ==============================================

Window 9 has 1,024 columns and 128 rows. A chain over rows 64 to 120 makes
the column {64} at position 56 pivot on row 120 with 56 targets, so bank 1
runs complemented. Rows 121 to 126 never pivot, so the search reaches every
position. Position 528 lies in collar 2 of slice 2 and holds {69, 127}. Its
window is loaded long after the complemented pass, and the pivot word of
that pass is set in its column. The draw's text names
``u_bank0.offset_update``, but that net is the collar's pivot-word strobe,
which both banks share. The stuck input is the enable of the offset clock
gate of bank 1. With the mutant, every bank-1 row of that column is read
inverted, and position 528 pivots on row 121 instead of row 127.

Window 9 also pivots rows 0 to 6 at positions 490 + 32\ *k* in slice 1,
three steps after slice 0 has started to load seven of its windows in
collar 2. Slice mutant 97 then reads a refill row in bank 1 in the broadcast
cycle of each of these passes. The data of that read reach no output. The
bank read register is used by a refill capture, a pass write, the pivot
register and the pivot bank's offset load. A capture follows only a granted
read, a pass write follows its own read in cycle 4, and the other two take
the pivot's bank, which is bank 0 here. The memory test compares only the
data of its own reads. No write reaches the macro in
cycle 3, because the previous pass writes last in its cycle *L* + 6,
before this cycle, and no scatter or clear write falls in the elimination,
so the model's read-write clash cannot arise. The bench of record passes ``+test=complement`` with this mutant
on. Only the check at the macro pins sees it.

Window 10 has 192 columns. A chain over rows 64 to 96 and 114 makes the
column {64} reduce to those 34 rows, and it lies at position 65 in slice 0.
Slice 0 searches the dependent at 64 alone, because its block before ended
at 39, and then 65 in the next cycle, so the pass shape of 65 comes from the
slot-1 count. That column holds row 114 but not row 115, so slice mutant 10
counts 33 rows in bank 1 instead of 34. With 32 targets the flag of bank 1
is left clear, and the bank writes its 33 targets.

The two windows lengthen ``+test=complement`` from 62 to 79 us of simulated
time. With them, the twelve runs passed on the RTL of both levels, in 28.3 s
at the slice and 29.0 s at the top (27.3 s and 24.0 s in the runs of
record), on a machine shared with a full sign-off run.

The four survivors of the slice's draw in the sign-off of the release
commit are all control mutants. They were traced by reading the RTL of
the slice and of the top that drives it, and each one changes the slice
only in a state that the top never brings about while its ports are used
as the interface document allows. No test at the ports can reach them, so
none was added. The reasons are given in the next table.

=========  ===================================  ==============================================
Mutant     Change                               Reason
=========  ===================================  ==============================================
Slice 95   ``drain == 1`` taken as true in the  The slice's memory test ends two cycles early,
           slice's memory test engine           before its last compare has landed. The
                                                sequencer reads a slice's ``done`` only to
                                                finish the whole test, and that waits for the
                                                matrix engine, whose 2,048 words take 20,480
                                                access cycles against the slice's 896. The
                                                fail bits are sticky until the next start, so
                                                the late compare still reaches ``bist_fail``.
Slice 98   Reset of ``pivot_arrived`` removed   The register then takes ``pivot_fetch``, which
           in collar 3                          its own reset clears at the first reset edge,
                                                so it is 0 from the second edge. Reset lasts at
                                                least four cycles at the pins (interface,
                                                section 6) and the same inside the slice.
Slice 101  ``!clear_busy`` taken as true in     The queue of bank 1 would mark its entries done
           the done update of bank 1's          while the slice clears its macros, and drop
           scatter queue                        their writes. Entries reach the slice only in
                                                the top's scatter phase, which starts after the
                                                ingress and the histogram prefix (260
                                                cycles) of the window whose first beat raised
                                                ``ctl_clear``, while the clear lasts 65 cycles.
                                                The next clear needs a new window, which the
                                                ingress accepts only in the idle phase, long
                                                after the queues have drained.
Slice 104  ``active`` set in place of cleared   ``active`` then stays high after reset and after
           on reset, stop and clear             a stop or a clear. A search in the slice needs a
                                                request from the hub or a run in
                                                ``request_valid``. The hub sends none after the
                                                edge that raises ``ctl_stop``: it leaves its run
                                                state, and its timer and pivot searches are
                                                gated by the stop. ``request_valid`` is cleared
                                                with ``active``, and after reset no request
                                                comes before ``ctl_start``, which sets
                                                ``active`` in both designs.
=========  ===================================  ==============================================

11 Testbench checks of the complement passes
============================================

The complement passes (Crescentmoon-OSD specification, sections 5.1 and
5.3) are checked at the pins of the 32 slice macros, because the testbench
may not reach inside the design. The regfile model in ``tb/macros`` carries
a monitor beside the model, whose behaviour is unchanged. Every slice macro
publishes its pins at each rising edge into the package
``regfile_monitor``, and the instance of macro 0 judges them at the falling
edge. The testbench arms the monitor after its first reset, so other
benches and the random states before reset are never judged, and it reads
the figures of each pass from the package.

11.1 Passes at the macro pins
-----------------------------

A pass write is a whole-word write of a row that the same macro read three
edges before, as the read in cycle 4 + *i* and the write in cycle 7 + *i*
of the pass table give. The pivot row read of cycle 3 is the one edge at
which every slice macro of one row bank reads the same row, with no such
common read in the other bank and none at the edge before. Refill reads
touch one collar a slice, and the memory test reads both banks at once, so
neither is taken for a pivot. Pass writes are counted for the latest pivot
row read until the next one, for at most 80 edges. The checks are listed
in the next table.

=====================  ===========================================  ==================================
Check                  Rule                                         Covers
=====================  ===========================================  ==================================
Rows a pass writes     No macro writes more than 32 rows in one     Specification 5.3, and the pass
                       pass                                         length that the bound of 5.6
                                                                    takes (review finding A-2)
First write            The first pass write of every slice is       The nine-cycle limit of the
                       taken at most 9 cycles after the search      requirements, specification 5.3
                       starts, counted from 4 edges before the
                       pivot row read
Collars in step        Every macro of a bank writes the same row    Specification 5.3, a slice out of
                       at the same edge                             step with the broadcast
Read before write      A whole-word write during a pass must        The three-cycle read-to-write
                       follow a read of its row three edges before  pipeline that the other checks
                                                                    rely on
Pivot row reads        The pivot row reads of a window equal its    Every pivot of the window, and
                       RANK                                         that no pass is missed
Other bank idle        No macro of the bank without the pivot row   Specification 5.3, refill reads
                       reads at the pivot row read                  held off in both banks in cycle 3
Reference passes       Each pass has the pivot row of the bench's   The complement rule of
                       own elimination of the case, writes 64 -     specification 5.1 for every
                       *t* rows of a bank with *t* > 32 targets     pass of every run, including the
                       and *t* rows otherwise, and writes its       bank and step properties that
                       pivot row exactly when its own bank is       the case generator lists for
                       complemented                                 ``complement.hex``
Beat rate              A correction beat that follows another,      Interface 2.3, one beat a cycle
                       with ``corr_ready`` high in every cycle
                       between, is taken at the next edge
Ready after the clear  ``bp_ready`` rises at R133 after reset and   Interface 5 and 6, the 128-cycle
                       at *F* + 133 after a memory test, and a      histogram clear (finding R-17)
                       beat offered from *F* is taken at *F* + 134
=====================  ===========================================  ==================================

The bench's elimination sorts the columns of the window by key, ties in
original order, reduces them in that order over the rows below ``ROWS``
and stops at rank ``ROWS`` with eight dependents. It is not run for
windows that fail early or expect error flags.

The search itself is not seen at the macro pins. The first-write figure
therefore takes the search to start four edges before the pivot row read,
as the broadcast path of the pass table gives, and a delay in cycles 0 to
3 would not be seen by it. The offset words are not seen either. A
complemented bank shows in the number of rows it writes, and in the pivot's
bank also in a write of the pivot row. Wrong offset words show in the
results of the window and of the windows after it, which every run
compares with the case.

11.2 Runs
---------

The runs that test the complement passes are given in the next table. The
bench holds at most twelve runs, so ``+test=complement`` takes the place
of ``+test=smoke`` in the plusargs lists of both levels. The smoke windows
are still decoded by ``+test=regs``, ``+test=reset`` and ``+test=bist``,
and ``+test=smoke`` still runs by hand.

=====================  ===========================================  ==================================
Run                    Added                                        Covers
=====================  ===========================================  ==================================
``complement``         The windows of ``complement.hex``, then a    Review finding A-1 (a bank with
                       reset while the longest pass whose pivot     64 targets and a window of
                       bank is complemented writes its second row,  another slice loading across the
                       and the same window again                    pass), consecutive complemented
                                                                    pivots, rows at or above
                                                                    ``ROWS``, offset words cleared
                                                                    between windows, shared
                                                                    histogram words, reset of the
                                                                    offset words, a complemented
                                                                    bank read in collar 2 and
                                                                    refills of collar 2 across
                                                                    passes (window 9), a pass shape
                                                                    taken after a lone dependent
                                                                    (window 10)
``reset``              Reset while the longest pass of the window   Specification 6, reset of a pass
                       writes its second row. The run fails if      in flight and of the pending
                       the pass is not cut. The window is then      rows; a pass cut at its start
                       decoded again. Then a reset that reaches     before its first write
                       the slices one edge before, on and one
                       edge after the start edge of the earliest
                       pass that writes rows, the window's first
                       pass left out (here its second pass), each
                       followed by the window again. The time
                       from the pass before is measured on a first
                       decode of the window, and the run fails
                       unless the pass's pivot read is seen at the
                       two later resets and not at the earliest.
``bist``               A memory test right after a decode whose     Specification 7, the test reads
                       passes complemented the pivot's bank, which  the stored words and never
                       must find no fault, then the matrix loaded   applies the offset words
                       again and a window decoded
``stream``             The stream cases with ``corr_ready`` high    Interface 2.3, one beat a cycle,
                       for 300 to 1,800 cycles at a time and low    and beats held under
                       for 1 to 4, checked for one beat a cycle,    back-pressure
                       then with ``corr_ready`` toggled in every
                       cycle
``workload``           The worst-case window (window 5)             Review finding A-2, the decode
                                                                    bound of specification 5.6
=====================  ===========================================  ==================================

No run stops the elimination by hand, because ``ctl_stop`` is internal.
The hub raises it at the last result (specification 5.5), so every window
whose last step is a pivot stops while its pass runs. These are windows 1
to 5 of ``workload.hex`` (passes of 25 to 32 rows), window 1 of
``heavy.hex`` and windows 0, 1, 2, 5, 7 and 8 of ``complement.hex``. The
pass checks and the next window of the same run cover the stop.

11.3 Decode cycles
------------------

The decode cycles of ``+test=workload +seed=1`` and ``+test=heavy`` on the
RTL with the complement passes are compared with those of the RTL before
the change in the next table. The earlier figures are those of the
specification's measured table before the change. The passes, the sum of
*L* (the larger count of rows written in the two banks, summed over the
passes) and the passes whose pivot bank was complemented are those that the
regfile monitor counted, and each equals the bench's own elimination of
the case.

========  =====================  ======  ==========  ============  ========  ========
Run       Window                 Passes  Sum of *L*  Complemented  Decode    Decode
                                                     pivot bank    before    after
========  =====================  ======  ==========  ============  ========  ========
workload  0 Faults               128     1,647       2             7,138     6,863
workload  1 Late rank            128     1,359       0             9,151     8,767
workload  2 Random               128     1,406       2             7,155     6,743
workload  3 Tied, weight five    128     2,449       10            8,215     7,869
workload  4 Faults, noise        128     1,803       3             7,611     7,213
workload  5 Worst case           128     3,872       0             not run   14,263
heavy     0 Long passes          128     1,024       31            13,974    8,560
heavy     1 One-slice scatter    128     2,075       2             8,622     8,176
========  =====================  ======  ==========  ============  ========  ========

The workload run prints ``FIGURE decode_cycles 14263``, from the
worst-case window, which is 321 cycles under the bound of specification 5.6
and 737 under the limit of 15,000. The worst-case window was not run on
the RTL before the change. On that RTL every run with a pass of more than
32 rows in a bank stops at the first such pass. Across both runs the first
write of every slice came 8 cycles after its search and no pass wrote more
than 32 rows in a bank.

12 Testbench of MAX_CYCLES
==========================

The read-only, clear-on-read register ``MAX_CYCLES`` at 0x07
(Crescentmoon-OSD interface, section 4.3, and specification, section 9) is
checked in ``tb/osd_tb.sv`` by a reference in the port monitor, which
judges every read of 0x07 in every run of both levels, and by the run
``+test=max_cycles +seed=7`` of the top's configurations.

12.1 Reference at the ports
---------------------------

The port monitor keeps the value that ``MAX_CYCLES`` must hold after every
edge. For each edge it applies the events of that edge in the order below.

1. From F3 to R2 the block is in reset and the value is 0.
2. A read of 0x07 first sampled at the edge records the value held before
   it, and the value becomes 0. A request is first sampled at an edge when
   ``reg_req`` is high and ``reg_ack`` is low in the cycle before it, and
   no request was first sampled at the edge before.
3. A window whose last correction beat is taken at the edge offers *D* -
   *S*, where *S* is the edge that took its first beat. The value becomes
   the larger of the two.

In the acknowledge cycle of every read of 0x07 the monitor compares
``reg_rdata`` with the recorded value, and also requires that the read was
first sampled at the edge before. Writes leave the reference unchanged.
The rule does not depend on the run, so it judges every read of 0x07 in
every run, beside the values that the tests expect on their own. Those
come from the window lengths that the checker measures, each of which it
also compares with a read of ``CYCLES``.

12.2 Runs
---------

``+test=max_cycles +seed=7`` is the twelfth run of the top's
configurations, where the slice's take ``+test=heavy`` (section 1.1). It
begins with the two windows of ``heavy.hex`` under the settings of
``+test=heavy``, and they decode in 8,560 and 8,176 cycles, as in the
specification's measured table (Crescentmoon-OSD specification, section
5.6).

The aimed reads of ``+test=max_cycles`` use a window with a single
correction beat, a failure beat after a short stream or an empty
correction. The test holds ``corr_ready`` low, so the beat waits, and then
raises it in the cycle before edge *D* and presents the read so that it is
first sampled at *D* - 1, *D* or *D* + 1. It checks with the monitor's
edges that the aim was met. The length of such a window is set by how long
its beat is held. Writes of 0 to 0x07 are aimed in the same way, first
sampled at *D*, or at *D* - 1 so that they are acknowledged at *D*.

The steps of ``+test=max_cycles`` are given in the next table. The figures
are those of the run on the RTL of release 2.0, which checks 25 reads of
0x07 against the reference and 27 windows.

==============  ==========================================  ==============================
Step            Windows and requests                        Reads of ``MAX_CYCLES``
==============  ==========================================  ==============================
Reset           First request after the initial reset       0
Heavy           Windows 0 and 1 of ``heavy.hex`` (8,560     8,560, then 0
                and 8,176 cycles)
Sequence        Windows 0, 2 and 1 of ``smoke.hex`` (905,   6,690, then 0
                6,690 and 892 cycles). The run fails
                unless the middle one is the longest.
Failed          A short stream alone (``bp_last`` on the    137
                first beat, ``ERROR.STREAM_SHORT``)
Failed, held    Window 1 of ``smoke.hex`` (889 cycles),     1,076
                then a short stream held to 1,076 cycles
Read at *D*     A short stream of 2,637 cycles, then an     2,637 at *D*, then 1,072
                empty correction of 1,072 cycles
Before *D*      A short stream of 1,037 cycles, then one    1,037 at *D* - 1, then 438
                of 438
After *D*       A short stream of 187 cycles, then one of   537 at *D* + 1, then 0
                537
Writes          A short stream of 837 cycles, then writes   837, then 0 after one more
                of 0xFFFFFFFF, 0, 838 and 0x00010001 to     write
                0x07, each acknowledged, with ``CONFIG``,
                ``MAT_ADDR`` and ``ERROR`` unchanged
Write at *D*    A short stream of 137 cycles, then one of   437, then 1,037
                437 whose beat is taken at the edge at
                which a write of 0 to 0x07 is first
                sampled. Then one of 1,037, and a write
                aimed in the same way at one of 337.
Acked at *D*    The same with the write acknowledged at     438, then 1,037
                *D* (first sampled at *D* - 1), with
                windows of 137, 438, 1,037 and 338 cycles
Reset in use    Window 0 of ``smoke.hex``, then the same    0 in the first cycle after
                window cut by reset 100 to 499 cycles       reset, then 903 after the
                after its last beat was taken               next window
Held read       A short stream of 137 cycles, then a read   0 sampled at R3, then 0,
                of 0x07 presented in cycle F1 and held      both times
                through reset. The same again with the
                read presented in cycle F2 or F3 (F2 in
                this run).
==============  ==========================================  ==============================

Three of the common runs also read 0x07, as given in the next table.

================  ===========================================================
Run               Change
================  ===========================================================
``regs``          0x07 reads 0 among the reset values, and is among the
                  read-only registers that are written with 0xFFFFFFFF and
                  read back as 0. The unmapped addresses written and read
                  are 0x47, 0x0D, 0x10, 0x3C, 0x80 and 0xFF. A read during a window returns the
                  longest of the two windows before it, and a read at the
                  end the longest of the three after it.
``reset``         A read of 0x07 in the first cycle after the reset during
                  a decode returns 0, with one window completed and not read
                  before the reset.
``bist``          0x07 is read before the window during which ``bist_en``
                  rises, and again after the memory test that follows that
                  window. The second read returns the window's length (906
                  cycles).
================  ===========================================================

12.3 Seen to fail
-----------------

Each check of the register was run once on a bad input when the register
was built as ECO 1 of release 1.1. The bad inputs were the RTL of release
1.0.1, which has no register at 0x07, and scratch copies of the ECO's
``osd_regs.sv`` and of the bench. In the RTL copy a plusarg
``+rtl_fault=N`` selected one fault of the register, and in the bench copy
``+bad=N`` one wrong step of the test. The runs are listed in the next
table, each with the first line that the check printed. These faults were
planted in the ECO's form of the register, whose compare took the
counter's next value, and the table as a whole was not run again on the
RTL form of release 2.0 (Crescentmoon-OSD specification, section 9.2). The
scratch copies are not kept.

==================  ==================================  ===========================================
Check               Bad input                           Printed
==================  ==================================  ===========================================
Reference value     RTL of release 1.0.1,               ``MAX_CYCLES read 0x00000000, first sampled
                    ``+test=max_cycles``                at edge 25112, expected 0x00002170``
Reference edge      ``+bad=4``: the monitor records     ``MAX_CYCLES read acknowledged in cycle 8,
                    the first sample one edge late      first sampled at edge 9``
Longest             Fault 7: every window replaces      ``after the heavy windows: MAX_CYCLES read
                    the value                           0x00001ff0, expected 0x00002170``
Value offered       Fault 5: the value offered is       ``after the heavy windows: MAX_CYCLES read
                    *D* - 1 - *S*                       0x0000216f, expected 0x00002170``
Read clears         Fault 8: no clear on read           ``second read after the heavy windows:
                                                        MAX_CYCLES read 0x00002170, expected
                                                        0x00000000``
Failed windows      RTL of release 1.0.1                ``after a failed window alone: MAX_CYCLES
                                                        read 0x00000000, expected 0x00000089``
Read at *D*         Fault 3: compare with the value     ``read after one at the last beat's edge:
                    before the clear. Fault 6: clear    MAX_CYCLES read 0x00000000, expected
                    one edge late                       0x00000430`` (both)
Before, after *D*   RTL of release 1.0.1                ``read first sampled one edge before the
                                                        last beat: MAX_CYCLES read 0, expected
                                                        1037``, and the same for *D* + 1
Aim                 ``+bad=1``: ``corr_ready`` raised   ``MAX_CYCLES read first sampled at edge
                    in the cycle of the read            45644, 0 edges from the last beat at edge
                                                        45644, aimed at -1``
Step lengths        ``+bad=2``: windows in the order    ``the middle window of 905, 889 and 6692
                    0, 1, 2. ``+bad=3``: no beat held   cycles is not the longest`` and ``held
                                                        failed window of 137 cycles, not longer
                                                        than the 889 before``
Writes              Fault 10: a write clears. Fault     ``after writes to MAX_CYCLES: MAX_CYCLES
                    11: a write loads the data          read 0x00000000, expected 0x00000345`` and
                                                        ``MAX_CYCLES read 0x00010001``
Other registers     Fault 12: 0x07 written as           ``after writes to MAX_CYCLES: CONFIG read
                    ``CONFIG``. Fault 13: as            0x00010001, expected 0x00100028`` and
                    ``MAT_ADDR``                        ``MAT_ADDR read 0x00000001, expected
                                                        0x00000028``
Write at *D*        Fault 14: a write clears at its     ``write first sampled at the last beat's
                    first sample. Fault 16: a write     edge of a shorter window: MAX_CYCLES read
                    at its first sample drops the       0x00000151, expected 0x0000040d`` and
                    compare                             ``write first sampled at the last beat's
                                                        edge of a longer window: MAX_CYCLES read
                                                        0x00000089, expected 0x000001b5``
Write acked at *D*  Fault 15: a write clears at its     ``write acknowledged at the last beat's
                    acknowledge edge. Fault 17: a       edge of a shorter window: MAX_CYCLES read
                    write at its acknowledge edge       0x00000152, expected 0x0000040d`` and
                    drops the compare                   ``write acknowledged at the last beat's
                                                        edge of a longer window: MAX_CYCLES read
                                                        0x00000089, expected 0x000001b6``
Read-only           Fault 11, ``+test=regs``            ``after writes to read-only registers:
                                                        MAX_CYCLES read 0xffffffff, expected
                                                        0x00000000``
Reads in ``regs``   RTL of release 1.0.1,               ``during a window: MAX_CYCLES read
                    ``+test=regs``                      0x00000000, expected 0x0000038d``
Reset               Fault 2: no reset of the            ``first request after a reset during the
                    register, ``+test=reset`` and       decode: MAX_CYCLES read 0x00000386,
                    ``+test=max_cycles``                expected 0x00000000``
Reset value         Fault 2 from random register        ``reset values: MAX_CYCLES read
                    values (the simulator's             0x7348be8b, expected 0x00000000``
                    ``+verilator+rand+reset+2``)
Memory test         Fault 18: the register clears as    ``after a window and a memory test:
                    a test starts, ``+test=bist``       MAX_CYCLES read 0x00000000, expected
                                                        0x0000038a``
Held read           Fault 19: reset leaves the          ``read held through reset: MAX_CYCLES read
                    register as it is while             0x00000089, expected 0x00000000`` for the
                    ``reg_req`` is high                 read presented in cycle F2. The one
                                                        presented in cycle F1 passes, because it
                                                        clears the register at F2.
After a held read   Fault 20: fault 19, and a read      ``after a read held through reset:
                    first sampled at R3 returns 0       MAX_CYCLES read 0x00000089, expected
                    and does not clear                  0x00000000``
Held read edge      Fault 21: ``reg_ack`` held low in   ``read held through reset acknowledged in
                    cycle R3                            cycle 54020, expected cycle 54018 (R3)``
==================  ==================================  ===========================================

The ECO's RTL passed the scratch bench with no ``+bad`` and no fault, and
``+test=max_cycles`` also passed from random register values. A read of
0x07 in the first cycle after reset returns 0 on the RTL of release 1.0.1
as well, so the reset checks were seen to fail only with fault 2. Faults 14
to 21 were run with the final bench, which passed on that RTL copy with no
fault selected, and from random register values.

Seven faults were then planted in a scratch copy of the RTL form of
release 2.0, one at a time, and run with the bench in ``tb/osd_tb.sv``.
Six of them repeat faults of the table above in the new form, and one
moves the boundary of the compare on the present value. The copy passes
``+test=max_cycles +seed=7`` and ``+test=regs +seed=4`` with no fault
selected. The runs are given in the next table, each with the first error
line, and the copy is not kept.

=====  ============================  ================  ==================================================
Fault  Change                        Runs              Printed
=====  ============================  ================  ==================================================
1      No clear on read              ``max_cycles``    ``MAX_CYCLES read 0x00002170, first sampled at
                                                       edge 25114, expected 0x00000000``
2      A read at *D* compares with   ``max_cycles``    ``MAX_CYCLES read 0x00000000, first sampled at
       the value before the clear                      edge 44151, expected 0x00000430``
3      ``CYCLES`` offered in place   ``max_cycles``    ``MAX_CYCLES read 0x0000216f, first sampled at
       of the counter's next value,                    edge 25112, expected 0x00002170``
       one less
4      Every window replaces the     ``max_cycles``    ``MAX_CYCLES read 0x00001ff0, first sampled at
       value                                           edge 25112, expected 0x00002170``
5      A write to 0x07 clears as a   ``max_cycles``,   ``MAX_CYCLES read 0x00000000, first sampled at
       read does                     ``regs`` passes   edge 47298, expected 0x00000345``
6      No reset of the register      ``reset``,        ``MAX_CYCLES read 0x00000386, first sampled at
                                     ``max_cycles``    edge 5875, expected 0x00000000`` (``reset``)
7      With ``BUSY`` set, the        ``max_cycles``,   Nothing: every run passes
       compare is ``CYCLES`` >       ``regs``,
       ``MAX_CYCLES``, so a window   ``reset``,
       exactly one cycle longer      ``bist``
       than the value held is
       dropped
=====  ============================  ================  ==================================================

Fault 7 survives the bench because no run completes a window exactly one
cycle longer than the largest value held since the last read of 0x07. A
unit testbench of the register file, ``tb/osd_regs_tb.sv``, is therefore
kept beside the locked bench and run by ``make check-regs`` (in ``make
test`` and CI). It drives ``osd_regs`` alone against a reference model of
specification section 9 and checks 21 cases: windows one cycle shorter
than, equal to and one cycle longer than a held value, reads first sampled
one edge before, at and after the completion edge, writes to 0x07, reset in
a window and at the completion edge, a count of all ones and a count that
wraps (the counter is forced near its end for one edge, so the case needs
no 2^32 cycles), and 400 random windows. It passes on ``rtl/osd_regs.sv``
with seeds 1 to 5. Planted one at a time in scratch copies, each of these
faults makes it fail: fault 7, the clear applied after the compare, a
compare that ignores the clear, the window-start term dropped from the
update, the wrap term dropped, ``BUSY`` dropped from the compare after a
clear, a write to 0x07 that clears, and a completion while idle that is
never taken. The window-start and idle cases cannot arise in ``osd_top``,
because ``bp_ready`` stays low until the last correction beat is taken, so
those faults are seen only by this testbench.

12.4 Results
------------

The figures in the next table come from ``osd_top`` on the RTL of release
2.0, in the CI run of commit 940feb0 (``signoff run --only
lock,design,bench,coverage,mutants``). The ECO configuration of release 1.1
gave the same coverage and mutant figures on the ECO's form of the
register, with one branch fewer (648 of 652).

=====================  ==================================================
Check                  Result
=====================  ==================================================
Bench                  12 of 12 runs pass
Lines                  99.413 % (1,524 of 1,533)
Branches               99.387 % (649 of 653)
Mutants, all           26 of 30 caught
Mutants, control       16 of 20 caught
=====================  ==================================================

The lines and branches that no run reaches lie in ``osd_sort`` and
``osd_top``, and none in ``osd_regs``. No mutant of the draw lies in the
new logic, so the faults of section 12.3 are its only fault test. A draw
with another seed was not run. The eight survivors are the survivors of
the release draw traced in section 10: the March element 6 entry, the
clock of scatter list entry 15, the ``count > 3`` bit, the pivot-table
state, the read enables of the matrix and LLR RAMs, the ``drain`` constant
and ``ends_drop``.

A write to 0x07 at the edge that takes a last correction beat, a memory
test between a window and the next read of 0x07, and a read of 0x07 held
through reset are made by the steps "Write at *D*", "Acked at *D*" and
"Held read" of ``+test=max_cycles`` and by the ``bist`` run (section 12.2).

On the RTL of release 2.0, the design and bench checks of ``osd_top``
passed (14 of 14 and 15 of 15 items), with all 12 runs passing and
``FIGURE decode_cycles`` at 14,263, in 592 s at two threads with the build.
``+test=heavy`` passed on the same build. The bench of ``osd_slice``
through the sign-off command, and coverage and mutants under either
configuration, were not run on this RTL for this document.

13 CONFIG at a window's first beat
==================================

The last step of ``+test=regs``, ``test_config_race``, writes ``CONFIG``
so that the write's acknowledge edge takes the first beat of a window
(Crescentmoon-OSD interface, section 7). It decodes the windows of
``smoke.hex`` up to the last, sets ``ROWS`` to that of the window before
it (16), and then raises ``ROWS`` to 128 with the write whose acknowledge
edge takes the first beat of the last, full-size window, which has
detectors at rows 16 and above in its first syndrome beat. The step checks
that the first beat was taken at that edge, that the window decodes as the
case gives it with every detector, and that ``CONFIG`` then reads the new
value and ``ERROR`` is clear.

On the RTL of release 2.0, the top's bench (``signoff run`` of ``osd_top``
with ``--only design,bench``) failed that run with BENCH FAIL, 46 errors,
the first "correction beat 0 is 0098 at edge 18040, expected 02c1", and
passed the other eleven. On the RTL of release 2.0.1 all twelve runs pass,
and the step ends with 0 errors after 18,058 cycles. Both levels' benches
run the step, because both run ``+test=regs``.
