.. ===========================================================================
.. r01_sizing.rst : expansion width from the first synthesis
.. ===========================================================================

=======================================
Run S1: sizing of the expansion width
=======================================

1. Result
=========

The RTL of commit fbd548b was synthesized at the slow corner with the
project's synthesis script at each expansion width from 4 to 8, by setting
``LANES`` in ``scd_pkg`` of a copy of that commit. The counts are before scan
insertion, buffers included.

=======  ===========  ==============
LANES    Cells        Cell area um2
=======  ===========  ==============
4        28,893       299,405
5        29,788       304,994
6        30,608       308,530
7        31,970       314,031
8        32,393       319,775
=======  ===========  ==============

The estimate of the specification is about 36,000 cells. Every width lies
below it, and W = 8 comes nearest, so ``LANES`` stays at the planned 8 and the
throughput goal stays at 7.6 updates a cycle. The bank queues and the capture
registers, which do not scale with W, make up most of the count, so the
width moves it by only 3,500 cells.

2. Notes
========

Scan insertion adds 7,561 scan twins and about 47,000 um2, and repair at
placement adds about 4,000 cells (run P2). The synthesized count stays far
inside the limit of 72,000 cells.
