.. ============================================================================
.. restructure-1ghz.rst   Trials of the slice's one-cycle classes at 1 GHz
.. ============================================================================

=============================================
Restructuring trials of the slice at 1 GHz
=============================================

The 1 GHz trial (Trial of both levels at 1 GHz) left three one-cycle classes
of the slice with 32 to 39 ps after routing: the popcount ``bank_count`` of
the window, the target set ``target_remaining`` of each bank and the refill
request set ``requested`` of the slice control. These trials rewrote each
class within its cycle, with every register and its next-state function
kept, so that no cycle count changes and each rewritten module can be
proved combinationally equivalent to its form in release 1.1. They were
made in a scratch copy of the project on the RTL of commit 0b6aeda, and none
of them is in the RTL of record yet.

1 Method
========

Synthesis at 1 GHz sizes every path until it just meets its own estimate,
and an unrelated edit of the RTL moves the placed slack of a class by 40 ps
or more. Each candidate was therefore synthesized five times, with targets
of 970 to 1,030 ps, and every build was placed and timed at 1.000 ns at SS
in func with placement parasitics and ideal clocks. Two figures were taken
for each class: the placed slack, and the slack that timing repair reaches
with a 300 ps margin on the placed database, which shows how far sizing and
Vt choice can take the structure. Both are means over the five builds.

2 Results
=========

The means are given in the next table, in ps, as placed slack and the slack
after repair. The control and bank columns give the worse of the class and
the row index register that is encoded beside it.

==========================  ===============  ======================  ==========================
Candidate                   ``bank_count``   ``requested``,          ``target_remaining``,
                                             ``refill_row``          ``target_row``
==========================  ===============  ======================  ==========================
Release 1.1 RTL             +74 / +219       +105 / +280             +126 / +281
Control restructured        +62 / +214       +128 / +296             +119 / +284
Bank restructured too       about the same   about the same          +106 / +258
==========================  ===============  ======================  ==========================

* The control's loop finds the first free row as a one-hot word in two
  levels (the lowest group of eight that holds a free row, and the lowest
  free row of each group, side by side) and ORs it into ``requested``, so
  the loop holds no encoder or decoder. The row index is encoded from the
  same group signals for ``refill_row`` only. It gains about 20 ps, seen in
  15 builds of three candidates that share this form. The equivalence check
  proved the rewritten module against its release 1.1 form, and both the
  checker and a second, register-paired proof failed on two planted faults.
  The locked bench, coverage (100% of lines and branches) and mutants (30 of
  30, 16 of 20 in control) passed on it, with 14,263 decode cycles as before.
* Five forms of the bank's sequencer, each clearing the lowest target as
  x and the prefix OR below it, sped the loop itself up by 20 to 55 ps after
  repair. The row index ``target_row``, which had been built fast as part of
  the loop, then became the bank's worst endpoint, 0 to 35 ps below the old
  worst.
* Four forms of the popcount were tried: a carry-save tree with the
  synthesizer's final adder, the same with a hand-written prefix adder, a
  byte table with a carry-save tree, and a carry-save tree with a
  multiplexer carry. Each gave the same netlist as the adder tree of
  release 1.1, because every form maps onto the same full-adder cells,
  which have one size only.
* Copying the broadcast row register once a collar gave no significant gain
  and cost about 85 um2.

3 Outcome
=========

Within the cycle, the RTL gains little over what synthesis and repair
already build, so these trials did not enter the RTL of the layout of record
(slice run 13). The popcount stays the slice's worst path after sizing in
every candidate. Its next step is physical: Vt choice on its full adders in
the closure of the routed slice. A register change that keeps ``bank_count``
in carry-save form and moves the final add into the ``head_shape`` stage
would need a new derivation of the settle cycles and its own tests, and was
not tried.
