Hillock-CCV integration notes
=============================

Hillock-CCV is one hard block, ``ccv``, placed eight times on the GPU, one
copy per raster engine. It connects to an index source on the west, vertex
fetch on the west and north, raster setup on the east, and the chip's clock,
reset and JTAG on the south. These notes list what the chip must provide and
what it gets. Ports and protocols are specified in Hillock-CCV interface, and
the floorplan in Hillock-CCV specification.

Clocks and resets
-----------------

``clk`` is the core clock, 709 ps in function, at-speed capture and BIST and
4 ns in scan shift. ``jtag_tck`` is the test clock, 20 ns and asynchronous to
``clk``. The block's only crossings between them are its own, so the chip
needs no timing between the two.

``rst_n`` is asynchronous and active low. It must stay low for at least four
``clk`` cycles with ``clk`` running. The same ``rst_n`` must reach vertex
fetch and raster setup, because they are in the core clock domain and share
the block's credit and triangle state. A reset of the block alone, with
vertex fetch running, would let returns and credits from before the reset
land in slots that belong to new indices. ``jtag_trst_n`` resets the TAP and
must be low for at least one TCK period with ``jtag_tms`` high at its release.
The chip may tie it high and use five TCK cycles with TMS high instead.

The block has no end-of-draw signal. Before a BIST request, the index source
must end the open primitive (a restart index or a topology packet) and pause.

Credit link
-----------

Vertex fetch starts with no credits after reset and receives eight, one a
clock, when the block leaves reset. It sends a vertex only while it holds a
credit and counts credits itself. For one vertex a clock, the credit loop
must close in eight clocks, which leaves vertex fetch four clocks from
``vtx_credit`` to the vertex it pays for. The block takes one new vertex a
clock only while vertex fetch answers each miss within 28 clocks, from the
miss transfer to the vertex transfer.

Port budgets
------------

Every port that is not a clock is registered next to its pin. Budgets are
external delays counted from the mean clock arrival at the block's
registers, so the chip balances its own registers against the block's
insertion delay, which the Liberty views carry. Each interface's budget
applies to its ports in both directions.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - input delay
     - output delay
   * - commands
     - ``cmd_*`` (``cmd_ready`` out)
     - 285 ps
     - 285 ps
   * - misses
     - ``miss_*`` (``miss_ready`` in)
     - 320 ps
     - 320 ps
   * - vertex return
     - ``vtx_*`` (``vtx_credit`` out)
     - 390 ps
     - 390 ps
   * - triangles
     - ``tri_*`` (``tri_ready`` in)
     - 355 ps
     - 355 ps
   * - test
     - ``jtag_*``, ``scan_*``
     - 40% of the TCK period (8 ns), 40% of the 4-ns shift period in shift
     - the same

The block is timed with a ``BUFx4_ASAP7_75t_R`` driving each input and 10 fF
on each output. The chip's wires to the block must fit the rest of the cycle.

Physical
--------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - outline
     - die 161.892 x 205.740 um, core 159.732 x 203.580 um, fixed at RTL
       freeze (Hillock-CCV specification, section Outline)
   * - pin edges
     - west ``cmd_*`` and ``miss_*`` (174 pins), north ``vtx_*`` (152), east
       ``tri_*`` (774), south clock, reset, JTAG and scan (40); every pin is
       placed from the committed pin file (flow/ccv/pins.txt), and the
       floorplan check fails on any pin that differs from it
   * - signal layers
     - M1 to M7
   * - M7 kept for the chip
     - the last 16 tracks of every 48, running north to south over the
       whole height (53 bands, 834 of 2,530 M7 tracks, 33.0%), held by
       routing blockages; the block's M7 straps use the open tracks only
   * - M8 and M9
     - supply only
   * - supply
     - bumps at 50 um pitch, VDD and VSS alternating, feeding the block's M9
       straps directly
   * - static drop
     - 2.4% a rail at the workload's load inside the block, from the bump to
       the cell (the package and bump drop above M9 is the chip's)

The block's grid assumes bump pads about 16 um across on a 50 um pitch,
with the array centred on the die (first bump centres at 30.9 um in x and
27.9 um in y). Sign-off feeds the grid from points across each pad. The
chip may land the array anywhere on a copy, so the drop was also run with
the array moved half a pitch (25 um) in x, in y and in both, on the layout
of run 005 (``make ir-offsets``, the sign-off's own drop check on copies of
its configuration that differ only in the feed points).

.. list-table::
   :header-rows: 1

   * - array position
     - VDD drop
     - VSS drop
   * - centred (run 005)
     - 2.10%
     - 2.34%
   * - moved 25 um in x
     - 2.20%
     - 1.84%
   * - moved 25 um in y
     - 1.67%
     - 2.11%
   * - moved 25 um in x and y
     - 1.76%
     - 2.10%

Every position passes the 2.4% limit, so the block sets no offset rule. The
centred array is the worst case, with 0.06 points of margin on VSS at the
south-east attribute macro. The placement has changed since run 005, and the
offsets have not been run on the newer layout.

Test
----

The chip reaches the block's TAP through ``jtag_*``. The register map is in
Hillock-CCV interface (section Test access port). ``jtag_tdo`` has no enable
and is low outside the shift states, so a chip that chains several TAPs
drives its own pad enable. The IDCODE's manufacturer field is 0. The sixteen
scan chains run from ``scan_in[i]`` to ``scan_out[i]`` with ``scan_en`` high,
and the chain order view gives their flops in shift order.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - the signed-off layout
   * - netlist
     - the scan-inserted netlist of that layout
   * - LEF
     - the abstract, with pins, the M7 blockage bands and the supply straps
   * - Liberty
     - one view per corner, each written in a session of its own
   * - SPEF
     - parasitics per corner
   * - constraints
     - one SDC per mode (``func``, ``shift``, ``capture``, ``bist``)
   * - chain order
     - the sixteen chains, flop by flop, with each stitch's polarity
   * - TAP register map
     - Hillock-CCV interface (section Test access port)
