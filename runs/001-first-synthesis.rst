First synthesis and the lane count
==================================

The whole RTL was synthesized at each lane count that the requirements
accept, at RTL commit df77072, with the slow (SS) libraries in three
flavours, registers kept and the functional constraints. The sizing rule
takes the lane count whose cell count comes nearest the 85,000-cell
estimate.

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - logic cells (no buffers)
     - registers
     - macros
     - area (um2)
     - estimated worst slack (ps)
   * - 1
     - 83,859
     - 66,233
     - 17,081
     - 17
     - 18,451
     - -295
   * - 2
     - 119,969
     - 93,482
     - 26,095
     - 20
     - 24,637
     - -369
   * - 3
     - 151,427
     - 119,296
     - 35,109
     - 23
     - 30,521
     - -381

One lane comes nearest, so ``LANES`` is 1. Each lane holds about 31,000
cells (8,200 registers), well above the plan's share, because the
multiplies and the reciprocal are pipelined for 709 ps. The tag lookup holds
about 33,000 cells of the rest.

With one lane the block culls at most one triangle a clock, so the strip
goal of 1,900 triangles per kilocycle, which was set for two lanes, cannot
be met. It stays open in the pending list until the goal is set again for
one lane. The other two goals (950 new vertices and 950 survivors per
kilocycle) do not depend on the lane count.

The estimated slack is the synthesis tool's, with ideal clocks and wires by
fan-out. Its worst paths start at ``miss_ready``, whose pin drives the miss
queue's entry enables, and in the index queue's control. Both are RTL work
for the next runs.
