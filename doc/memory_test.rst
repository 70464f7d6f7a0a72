.. ============================================================================
.. memory_test.rst   Memory test of the 36 macros
.. ============================================================================

=================================
Crescentmoon-OSD memory test
=================================

Every one of the 36 macros is tested at speed (1.176 ns) by a March C- test,
and each macro gets its own pass or fail result. One sequencer in the top,
``osd_bist_seq``, starts a controller in each slice (``osd_bist_ctrl``) and
four engines of its own, one for each top macro. All of them run in
parallel, so the test lasts as long as the test of the 2048x39 matrix
memory. The test is started and read through the register port and the
``bist_`` pins, as the interface document (Crescentmoon-OSD interface,
section 5) states.

1 Test path
===========

Each macro sits in a wrapper (``osd_ram_*``) that holds exactly one 2:1
multiplexer on each macro input, selected by ``test_sel``. The read data
goes from the macro pin to ``rdata`` with no logic, so the functional
user's first flop and the test compare flop both take it directly. Clock
pins connect to ``clk``.

The inputs of each wrapper are given in the next table.

=====================  ====================================  ===========================
Macro                  Functional input                      Test input
=====================  ====================================  ===========================
fakeregfile_64x64      ``ren raddr wen waddr wdata wmask``   ``test_ren test_raddr test_wen test_waddr test_wdata test_wmask``
fakeram7_2048x39       ``ce we addr wdata``                  ``test_ce test_we test_addr test_wdata``
fakeram7_256x32        ``ce we addr wdata``                  ``test_ce test_we test_addr test_wdata``
fakeram7_64x21         ``ce we addr wdata``                  ``test_ce test_we test_addr test_wdata``
=====================  ====================================  ===========================

``test_sel`` is high from the edge that starts a test until the edge that
ends it. The functional ports of a macro are ignored for that time, so the
block must be idle, which the register port ensures.

2 Algorithm
===========

The engine performs one access a cycle, read or write, never both. The
elements are listed in the next table, in order. *N* is the number of
words, and "up" runs from address 0 to *N* - 1. Elements 6 and 7 are run
only on the 64x64 macros, whose bit mask the scatter relies on.

=======  =====  ==========================================  =========
Element  Order  Operations on each word                     Data after
=======  =====  ==========================================  =========
0        up     w0                                          0
1        up     r0, w1                                      1
2        up     r1, w0                                      0
3        down   r0, w1                                      1
4        down   r1, w0                                      0
5        up     r0                                          0
6        up     w1 under mask 0x5555..., r 0x5555...        0x5555...
7        up     w 0xAAAA... under mask 0xAAAA..., r1        1
=======  =====  ==========================================  =========

Elements 0 to 5 are March C-. The writes of elements 0 to 5 use an all-ones
mask. Elements 6 and 7 write the inverse of the word under one mask, so the
masked bits flip and the others hold. A mask bit stuck disabled keeps its
old value in the element where it is masked, and a mask bit stuck enabled
flips in the element where it is not masked. Element 6 finds an even bit
stuck disabled or an odd bit stuck enabled, and element 7 the reverse.

Every read is checked against the expected word. The expected word, like
the write data, is 0, all ones, or alternating bits (0x5555... with bit 0
set, 0xAAAA... with bit 0 clear), so the engine holds it as two bits, one
for the odd and one for the even bit positions.

3 Engine
========

``osd_bist_march`` tests one macro, or a group of identical macros that
share one test bus and are compared one by one. Its parameters are given in
the next table.

==============  ===========================================================
Parameter       Meaning
==============  ===========================================================
``ADDR_WIDTH``  Address bits; the macro has 2\ :sup:`ADDR_WIDTH` words
``DATA_WIDTH``  Word width
``MACROS``      Macros on the test bus, each with its own fail bit
``MASK_TEST``   Adds elements 6 and 7 and drives ``test_wmask``
==============  ===========================================================

The bus outputs ``test_read``, ``test_write`` and ``test_addr`` are flops.
``test_wdata`` and ``test_wmask`` are driven from one flop for the odd bits
and one for the even bits. The two-port controller uses ``test_read`` and
``test_write`` as the read and write enables and gives both ports the same
address. For a single-port macro the sequencer drives ``ce`` with the OR of
``test_read`` and ``test_write``, and ``we`` with ``test_write``.

The compare is pipelined as in the next table, for a read issued in cycle
*t*.

=========  ===========================================================
Cycle      Action
=========  ===========================================================
*t*        Read enable and address at the macro pins
*t* + 1    Read data at the macro pins
*t* + 2    Read data in the capture flop, compared with the expected
           word; the fail bit is set at the edge that ends the cycle
=========  ===========================================================

The capture flops have no reset and no enable, so nothing lies between the
macro pin and their D input. A fail bit is sticky until the next start.
In a four-state simulation an unknown read word makes the fail bit unknown
rather than passing it.

``busy`` rises at the edge that takes ``start`` and falls when ``done``
rises, three cycles after the last access, when the last compare has been
taken. ``start`` is ignored while ``busy`` is high. ``done`` and ``fail``
hold until the next start. Reset (``rst_n`` low at an edge) stops the test
and clears ``busy``, ``done``, ``fail`` and the test bus.

4 Controllers and sequencer
===========================

``osd_bist_ctrl`` in each slice holds one engine for its eight 64x64
macros, with ``MASK_TEST`` set. The eight macros share the test bus, and
the read data of macro *m* = 2\ *c* + *b* (column bank *c*, row bank *b*)
is compared on its own, at ``rdata[64*m +: 64]``, so a wrong bit in one
macro fails that macro alone. ``test_sel`` is the engine's ``busy``. The
controller writes and reads the stored words of the macros and never
applies the offset words of the row banks (Crescentmoon-OSD specification,
section 5.1), so the test does not depend on what those hold.

``osd_bist_seq`` in the top takes a one-cycle ``start`` from ``osd_regs``.
At that edge it starts its four engines (``u_march_matrix``,
``u_march_llr``, ``u_march_hist``, ``u_march_pivot``), raises its own
``test_sel`` and ``busy``, clears its results, and registers
``slice_start`` for the next cycle. A slice still shows the ``done`` of its
last test until the start has crossed the registers at the slice ports, so
the sequencer takes a slice as finished only after it has seen that slice's
``bist_busy`` high and then ``bist_done`` high with ``bist_busy`` low. When
every slice and every top engine has finished, the sequencer copies the
fail bits into ``result_slice`` and ``result_top``, sets ``fail`` if any is
set, and sets ``done``.

The results are mapped as in the next table.

==================  ======  ==================================================
Output              Bits    Macro
==================  ======  ==================================================
``result_slice``    31:0    Bit 8\ *s* + 2\ *c* + *b*: slice *s*, column bank
                            *c*, row bank *b*
``result_top``      0       Matrix (``u_ram_matrix``)
``result_top``      1       LLR (``u_ram_llr``)
``result_top``      2       Histogram (``u_ram_hist``)
``result_top``      3       Pivot table (``u_ram_pivot``)
==================  ======  ==================================================

5 Run time
==========

An engine makes *A* accesses, *A* = 10\ *N* for March C- and 14\ *N* with
the mask elements. Counting the edge that takes ``start`` as edge 1, the
engine sets ``done`` at edge *A* + 4. The run time of each macro type is
given in the next table.

=====================  =====  ========  ========  ================
Macro                  *N*    Elements  *A*       ``done`` at edge
=====================  =====  ========  ========  ================
fakeregfile_64x64      64     0 to 7    896       900
fakeram7_2048x39       2,048  0 to 5    20,480    20,484
fakeram7_256x32        256    0 to 5    2,560     2,564
fakeram7_64x21         64     0 to 5    640       644
=====================  =====  ========  ========  ================

A slice controller starts two edges after the sequencer, behind the
``slice_start`` register and the slice input register, and is finished
long before the matrix engine. The sequencer therefore sets ``done`` at edge
20,485 after it takes ``start``. The register write that starts the test
and the ``STATUS`` read that sees its end add the latency of the register
port.

6 Registers and pins
====================

The test uses the register fields and pins in the next table, as the
interface document defines them.

======================  ========  ==========================================
Field or pin            Access    Use
======================  ========  ==========================================
``BIST_CTRL.START``     W         Start the test (bit 0)
``bist_en``             In        Start the test on a rising edge
``STATUS.BIST_BUSY``    R         The sequencer's ``busy``
``STATUS.BIST_DONE``    R         The test has finished since reset
``STATUS.BIST_FAIL``    R         The sequencer's ``fail``
``BIST_SLICE``          R         ``result_slice``
``BIST_TOP``            R         ``result_top``, bits 3:0
``bist_done``           Out       The sequencer's ``done``
``bist_fail``           Out       The sequencer's ``fail``
======================  ========  ==========================================

The test overwrites every macro. The matrix must be loaded again after it,
and histogram words 0 to 127, the only ones that the design uses, are
cleared. The test itself covers all 256 histogram words.

7 Simulation models and fault injection
=======================================

The macros are simulated with the project's own models in ``tb/macros/``,
which carry the LEF pin names. The single-port models read on an edge with
``ce_in`` high and ``we_in`` low and write the whole word with both high,
and ``rd_out`` holds across a write. The 64x64 model reads at ``rclk`` when
``ren_in`` is high and writes the bits whose ``wmask_in`` bit is high at
``wclk`` when ``wen_in`` is high. A read and a write of the same word at
one edge return an unknown word. The models run in Verilator
(``--binary --timing``), Icarus Verilog and the team's simulator.

A fault is injected with the plusarg ``+fault=K``. Each model finds its
macro number *m* in its own hierarchical name, as given in the next table.
When *K* mod 36 = *m*, every read of that macro returns data bit
(*K* / 36) mod *W* inverted, where *W* is the word width. Without the
plusarg nothing is injected.

=====================  ====================================  ====================
Macro                  Name token                            *m*
=====================  ====================================  ====================
Slice macros           ``u_slice<s>``, ``u_collar<c>``,      8\ *s* + 2\ *c* + *b*
                       ``u_bank<b>``
Matrix                 ``u_ram_matrix``                      32
LLR                    ``u_ram_llr``                         33
Histogram              ``u_ram_hist``                        34
Pivot table            ``u_ram_pivot``                       35
=====================  ====================================  ====================

The tokens are found as substrings, so the hierarchy may be joined with
``.``, ``/``, ``\`` or ``_``, as in a flattened netlist. A slice macro whose
name has no ``u_slice<s>`` token, as in a bench of the slice alone, counts
as slice 0. A model whose name matches no token is never faulted.

A run with fault *K* must end with exactly bit *K* mod 36 set across
``BIST_TOP`` and ``BIST_SLICE`` (bit 32 + *i* being ``BIST_TOP`` bit *i*),
``bist_fail`` high, and every other result bit clear.

8 Verification
==============

The memory test was checked in a unit bench of its own, with
four slices of eight wrapped 64x64 models behind the slice port registers,
the four top macros, ``osd_bist_seq`` and ``osd_bist_ctrl``. Each run
tests twice, to check that the results are cleared and found again. The
runs are listed in the next table.

=========================================  =====  =========================
Run                                        Count  Result
=========================================  =====  =========================
No fault                                   1      Every result bit clear
``+fault=K``, every macro, bits 0, 1,      180    Exactly macro *K* mod 36
*W*/2, *W* - 1 and *W* + 5 (wrapping)             failed
One mask bit of one 64x64 macro stuck at   8      Exactly that macro failed
0 or at 1
Reset during the test, then a full test    3      Test stopped in reset,
                                                  then as above
=========================================  =====  =========================

The 192 runs passed on the RTL in Verilator, in Icarus Verilog and in the
four-state simulator, and on the synthesized netlists of ``osd_bist_ctrl``
and ``osd_bist_seq`` with the kit's cell models in the four-state
simulator. The bench also checked that the test bus never reads and writes
in one cycle and never moves while ``test_sel`` is low. The model's name
decoding was checked with escaped instance names joined by ``/``, ``.``,
``\`` and ``_``. Runs of the top-level bench with injected faults, and a
test on a placed or routed netlist, are not part of this record.
