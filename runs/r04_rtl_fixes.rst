.. ===========================================================================
.. r04_rtl_fixes.rst : placement after the latency and throughput fixes
.. ===========================================================================

=======================================
Run P3: placement after the RTL fixes
=======================================

1. Cause
========

Two bench runs failed on the RTL of run P2. A run-length list of twelve
one-target segments took 12 cycles to its first update, because the expander
filled every group to W across cycles. Lists whose weight base lay off a word
boundary sustained only 7.40 to 7.56 updates a cycle, because a new list took
over the weight fetch one cycle after the previous list was counted and the
word queue ran too shallow for the counts to lead. The equivalence check of
the placed netlist also stopped on an unknown bit of the RTL, a read of the
15-place bank-queue ring at index 15.

2. Fix
======

Commit 2917394 issues a run-length group short when the next word has not
been read, consumes a bitmap mask on entry, hands the weight fetch to the next
list in the same cycle, deepens the expander's word queue from eight to ten
words and gives the ring 16 places. It also moves compares off the stall and
retire paths: which lanes share a bank is registered when the lanes load, the
aligner's pointers have copies for the weight multiplexers, and the bank
queue's late ready only picks between precomputed counts.

3. Result
=========

The table compares runs P2 and P3 on the same floorplan script.

==========================  ==============  ==============
Figure                      P2 (fbd548b)    P3 (2917394)
==========================  ==============  ==============
synthesized cells           32,393          33,647
synthesized area            319,775 um2     339,793 um2
placed cells                36,352          37,535
placed cell area            393,699 um2     416,239 um2
outline                     2,224 x 1,390   2,242 x 1,401
WNS, slow corner            -0.13 ns        +0.10 ns
TNS, slow corner            -0.28 ns        0.00 ns
latency, bench              12 cycles       10 cycles
updates a cycle, workload   7.56 (section)  8.00
==========================  ==============  ==============

The worst path of P3 runs from the expander's queue head through the retire
count into the queue shift.

.. code-block:: text

   worst slack max 0.10
   tns max 0.00
   Startpoint: u_expander.queue[0][14]
   Endpoint:   u_expander.queue[0][23]

Five other placement seeds gave -0.26 to +0.27 ns on this RTL, against -2.48
to -0.13 ns on the RTL of P2, so the margin still depends on the seed. The
paths below 0.5 ns are the expander's retire path, the list sequencer's
remaining count, the stall into the aligner's tail flags and the control
block's saturating counters. They are the first work before routing.

The larger netlist also moves the outline, and the floorplan miss shrinks to
7.3 um of width and 5.8 um of height. The array with its first channel values
would fit at 43.9%.
