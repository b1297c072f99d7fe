.. ===========================================================================
.. integration.rst : notes for chip integration
.. ===========================================================================

=======================================
Olomao-SCD integration notes
=======================================

1. Block
========

The decoder is delivered as one hardened block, ``scd``, with its own power
grid and eight SRAM macros inside. Its ports and behaviour are specified in
the Olomao-SCD interface specification. This note gives what the chip level
must provide and what it can rely on. It is a first cut, written before
routing, and its figures will be replaced by those of the routed block.

2. Clocks and resets
====================

The block takes two clocks. Their sources and relations are listed below.

=========  ==========  =================================================
Clock      Frequency   Requirement at the chip level
=========  ==========  =================================================
``clk``    80 MHz      core clock of the spiking core
``pclk``   25 MHz      APB clock, asynchronous to ``clk``
=========  ==========  =================================================

The handshake between the domains needs at least three rising edges of
``clk`` in every ``pclk`` period, so ``clk`` must never run below 3 times the
frequency of ``pclk``. Both resets are asserted asynchronously and released
inside the block through its own synchronizers, so they can come from any
source. In scan mode both synchronizers are bypassed.

3. Port timing
==============

The block's ports are timed against the mean clock arrival at its registers.
The budgets that the chip level must meet are listed below.

==============================  ==========  ==========  =====================
Ports                           Input       Output      Clock
==============================  ==========  ==========  =====================
``spk_*``                       5.6 ns      5.0 ns      ``clk``
``bank_*``                      5.6 ns      5.0 ns      ``clk``
``apb_*``                       16.0 ns     18.0 ns     ``pclk``
``scan_in``, ``scan_out``       20.0 ns     20.0 ns     ``clk`` or ``pclk``
==============================  ==========  ==========  =====================

Input delays are the time that the driving logic outside takes after the clock
edge, and output delays the time that the receiving logic outside needs before
the next edge. Each port was constrained with a ``sky130_fd_sc_hd__buf_2``
driver and a 10 fF load.

4. Floorplan and power
======================

The block is 2,476.64 x 1,547.68 um (3.833 mm2). This is larger than the
2,242.04 x 1,400.80 um that the 45% utilization target gives, because global
routing did not fit the target outline, and the miss is open. A chip
floorplan should reserve the larger outline until it is closed.

Spike link pins are on the west edge, bank ports on the east edge in bank order
(bank 0 north), and APB, scan, clocks and resets on the north edge. Signals use
met1 to met4 only. The supply pins are the block's met5 straps, and met5 is
otherwise left to the SoC. Static IR drop inside the block is held to 3% per
rail with each SRAM at 5 mW. The chip-level grid adds its own drop to that,
so the two budgets must be shared out between the levels.

5. Scan
=======

The block has eight scan chains, seven on ``clk`` (``scan_in[6:0]`` to
``scan_out[6:0]``) and one on ``pclk`` (``scan_in[7]`` to ``scan_out[7]``).
``scan_en`` selects the shift path and opens every clock gate. ``scan_mode``
bypasses the reset synchronizers and holds every SRAM chip select inactive, so
the tables keep their contents through scan test. Both must be held at 0 in
functional use.
