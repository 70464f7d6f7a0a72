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
of its own (``make check-clocks-slice`` and so on).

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
                       analysis against the routed M9 straps        derived from the plan and the
                                                                    routed top
=====================  ===========================================  ==================================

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

===========================================  ======================================
Window                                       Rule
===========================================  ======================================
From the third edge until reset ends         ``bp_ready``, ``corr_valid`` and
                                             ``reg_ack`` are 0
From the third edge after ``rst_n`` rises,   ``bp_ready``, ``corr_valid``,
for 432 cycles                               ``corr_data``, ``reg_ack``,
                                             ``reg_rdata``, ``bist_done`` and
                                             ``bist_fail`` are known
===========================================  ======================================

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
interface. ``bp_ready`` must be low from the edge *F* at which ``bist_done``
rises until it rises at *F* + 261, and high by *F* + 400 unless a new test
or a reset holds it low. In ``+test=bist`` the test started by ``bist_en``
also has a first beat offered from edge *F*, which must be taken at
*F* + 262. That window has a zero syndrome and no negative LLR, so its
correction is a single empty beat whatever the test left in the matrix
memory. With ``rtl/osd_top.sv`` as it was before commit 560bbef, whose start
condition did not wait for the end-of-test pulse, the run failed with
``bp_ready high in cycle F + 2 after bist_done rose at edge F, expected low
until F + 261`` after both memory tests. The offered beat was then taken at
*F* + 3 and ``STATUS`` kept ``BUSY`` set.

9 Runs on the routed levels
===========================

The checks were run by ``make checks`` on slice run 11 and top run 15, with
the final netlists, DEF and SPEF of both levels. The results are listed in
the next table.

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
reaches them. The slice's survivors in the window popcount, the group
count and five control points were not traced.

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
