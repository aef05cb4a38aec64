Hillock-CCV integration notes
=============================

Hillock-CCV is one hard block, ``ccv``, placed eight times on the GPU, one
copy per raster engine. It connects to an index source on the west, vertex
fetch on the west and north, raster setup on the east, and the chip's clock,
reset and JTAG on the south. These notes list what the chip must provide and
what it gets. Ports and protocols are specified in Hillock-CCV interface, and
the floorplan in Hillock-CCV specification.

These notes cover releases 1.0 to 1.3. Release 1.0 (tag ``v1.0``) was
signed off by run 008 with ``SIGNOFF PASS`` at ``ccv``, also under the
release bars. Release 1.1 (tag ``v1.1``) was signed off by run 011 with
``SIGNOFF PASS`` at ``ccv_eco1`` under the release bars. It is a functional
ECO on 1.0's layout, and section Release 1.1 below gives what changes for
the chip. Release 1.2 (tag ``v1.2``), the base that goes to tapeout, was signed off
by run 014 with ``SIGNOFF PASS`` at ``ccv`` under the release bars: 1.1's
function built afresh from the RTL, with spare cells, on the same floorplan
and pins. Section Release 1.2 gives what the chip must do again. Release 1.3
replaces 1.2 as the base that goes to tapeout: 1.2 with four corrections to
its RTL, placed and routed anew on the same floorplan and pins, and signed
off by run 015. Section Release 1.3 gives what changes for the chip. Every
figure here comes from run 008 unless it says otherwise.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk`` period
     - ``jtag_tck`` period
     - ``scan_en``
     - TAP instruction
     - use
   * - ``func``
     - 709 ps (1.41 GHz)
     - 20 ns
     - 0
     - any but SCAN
     - normal operation
   * - ``shift``
     - 4 ns (250 MHz)
     - 20 ns
     - 1 (both values are timed)
     - SCAN
     - loading and unloading the chains
   * - ``capture``
     - 709 ps
     - 20 ns
     - 0
     - SCAN
     - at-speed capture between two shifts
   * - ``bist``
     - 709 ps
     - 20 ns
     - 0
     - BIST, with the run active
     - March C- on the macros

``clk`` is the core clock. ``jtag_tck`` is the test clock, asynchronous to
``clk``. The block's only crossings between them are its own (the BIST
request, BIST done and test mode, each synchronized or static, as
Hillock-CCV specification, section Clocks and modes, gives), so the chip
needs no timing between the two clocks. Every mode is signed off at its own
constraints, which the hand-off gives as one SDC a mode.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - kind
     - minimum length
     - what it clears
   * - ``rst_n``
     - asynchronous at the pin, active low, synchronized to ``clk`` inside
     - 4 ``clk`` cycles low with ``clk`` running
     - every ``clk`` register that holds control state (valid bits,
       pointers, counters, slot state, configuration, credit counter, BIST
       controller), so a BIST run in progress stops. Data registers behind a
       valid bit are not reset.
   * - ``jtag_trst_n``
     - asynchronous, active low, on the TAP's registers only
     - one TCK period (20 ns) low with ``jtag_tms`` high at its release, or
       none: the chip may tie it high and clock five TCK cycles with
       ``jtag_tms`` high. After power-up, either must come before ``rst_n``
       first rises. The TAP has no power-up reset, and until it is reset a
       test mode that powered up on lets the core leave reset unsynchronized
       and a BIST request that powered up high starts a run.
     - the TAP: Test-Logic-Reset, IDCODE as the instruction, test mode off,
       BIST request low

The same ``rst_n`` must reach vertex fetch and raster setup, because they
are in the core clock domain and share the block's credit and triangle
state. A reset of the block alone, with vertex fetch running, would let
returns and credits from before the reset land in slots that belong to new
indices. The port states during and after reset are given in Hillock-CCV
interface (section Reset at the ports). In test mode, ``core_reset`` follows
``rst_n`` directly, without the synchronizer, so the tester controls it.

The block has no end-of-draw signal. Before a BIST request, the index source
must end the open primitive (a restart index or a topology packet) and pause.

Credit link
-----------

Vertex fetch starts with no credits after reset and receives eight, one a
clock, when the block leaves reset. It sends a vertex only while it holds a
credit and counts credits itself. For one vertex a clock, the credit loop
must close in eight clocks, which leaves vertex fetch four clocks from
``vtx_credit`` to the vertex it pays for. The block takes one new vertex a
clock while vertex fetch answers each miss within 25 clocks, from the miss
transfer to the vertex transfer, and fewer beyond (Hillock-CCV interface,
section Vertex return).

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
the array moved half a pitch (25 um) in x, in y and in both, on the
signed-off layout of run 008 (the commands of ``make ir-offsets``: the
sign-off's own drop check on copies of its configuration that differ only
in the feed points).

.. list-table::
   :header-rows: 1

   * - array position
     - VDD drop
     - VSS drop
   * - centred (run 008 sign-off)
     - 2.10%
     - 2.34%
   * - moved 25 um in x
     - 2.20%
     - 1.84%
   * - moved 25 um in y
     - 1.67%
     - 2.10%
   * - moved 25 um in x and y
     - 1.77%
     - 2.09%

Every position passes the 2.4% limit, so the block sets no offset rule: the
chip may place the array at any offset on each copy. The centred array is
the worst case, with 0.06 points of margin on VSS at corner 0's word 0
attribute macro; a moved array shifts the worst point but raises no rail
above 2.20%.

Power
-----

Measured by the sign-off's power check in run 008 on the bench's workload
run (``func``, TT, 709-ps clock, 100% of 432,691 pins annotated from the
run's activity):

.. list-table::
   :header-rows: 1

   * - group
     - power (mW)
   * - macros (from their typical Liberty and the configured macro power)
     - 58.93
   * - registers
     - 17.83
   * - clock tree
     - 8.67
   * - combinational logic
     - 8.57
   * - total
     - 94.00

Leakage is 2.44 mW of that, at TT; it is higher at SS. The macros' share
rests on typical-only views and is an estimate. Eight copies draw about
0.75 W at this workload.

Test
----

The chip reaches the block's TAP through ``jtag_*``. The instruction codes,
the data registers, the IDCODE and the BIST status bits are in Hillock-CCV
interface (section Test access port), and the hand-off's TAP
register map view gives the same, written from the RTL's parameters and
held to that section in CI. Its IDCODE version is read from the final
netlist, from the tie that each version bit's capture is wired to, so that
the map of a metal change gives the version that the die will shift out. ``jtag_tdo`` has no enable and is low outside
the shift states, so a chip that chains several TAPs drives its own pad
enable.

.. list-table::
   :header-rows: 1

   * - release
     - IDCODE
     - version field
   * - 1.0
     - ``32'h1C5C_0001``
     - 1
   * - 1.1
     - ``32'h2C5C_0001``
     - 2
   * - 1.2
     - ``32'h3C5C_0001``
     - 3
   * - 1.3
     - ``32'h3C5C_0001``
     - 3, as 1.2

The part number (``16'hC5C0``) and the manufacturer field (0) are the same in
every release. From release 1.2 on, the version bits come from revision
cells, which a metal fix can rewire, so a later die may read a higher
version from the same base layers. The TAP register map of each hand-off
reads the version from those cells and gives the version of its own
release.

Scan
~~~~

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - chains
     - 16, ``scan_in[i]`` to ``scan_out[i]``, every ``clk`` flop (lengths
       by release below); the TAP's flops and the spare flops are not in a
       chain
   * - test mode
     - load SCAN (``4'h8``) through the TAP and leave it in Run-Test/Idle;
       test mode holds while SCAN is the instruction, also across shifts,
       since the TAP is outside the chains
   * - shift
     - ``scan_en`` high, ``clk`` at 4 ns (250 MHz), the release's shift
       count (below) to load or unload every chain; ``scan_out`` changes
       after the rising edge
   * - capture
     - ``scan_en`` low, launch and capture edges of ``clk`` at 709 ps
       (1.41 GHz)
   * - reset in test mode
     - ``rst_n`` drives the core reset directly, so a pattern may hold it
       high or pulse it
   * - polarity
     - ASAP7's scan flop has only an inverted output, so a chain inverts at
       some stitches; the chain order view gives each stitch's polarity
   * - clock gates
     - every clock gate is open while ``scan_en`` is high
   * - lockup latches
     - none: every chain flop is clocked by the rising edge of ``clk``

The shift count is the length of the longest chain, and the tester must
take it from the release that it tests.

.. list-table::
   :header-rows: 1

   * - release
     - flops in the chains
     - chain lengths
     - shift cycles
   * - 1.0
     - 17,510
     - ten of 1,094, six of 1,095
     - 1,095
   * - 1.1
     - 17,514
     - six of 1,094, ten of 1,095 (the ECO's four flops went into chains of
       1,094)
     - 1,095
   * - 1.2
     - 17,514
     - six of 1,094, ten of 1,095
     - 1,095
   * - 1.3
     - 17,527
     - eight of 1,095, eight of 1,096
     - 1,096

A metal fix on 1.3 (the first would be release 1.4) that uses spare flops
stitches them into the chains of 1,095 flops first, but the longest chain
may reach 1,097 flops, and that release's notes give its own count.

BIST
~~~~

BIST runs March C- on all 17 macros at once and is started and read through
the TAP. The run length follows from the RTL: the two 256-word single-port
queue SRAMs take 2,562 ``clk`` cycles (one operation a cycle, ten a word,
and two cycles where the address order turns), the 64-word register files
finish within that, and drain, clear and the state changes add six. Done is
set 2,568 ``clk`` cycles after the cycle in which the run starts, and the
request takes two to three more through its synchronizer. Done then needs
three TCK edges to reach the status register.

.. list-table::
   :header-rows: 1

   * - step
     - TAP action
     - TCK cycles
     - ``clk`` cycles
   * - 1
     - end the open primitive (restart index or topology packet) and stop
       sending commands
     - 0
     - until the core is idle (no miss outstanding, queues and lanes empty)
   * - 2
     - from Run-Test/Idle, load BIST (``4'h9``) through Shift-IR
     - 10
     - 0
   * - 3
     - shift ``8'h01`` through the BIST register; Update-DR raises the request
     - 13
     - 0
   * - 4
     - wait in Run-Test/Idle
     - at least ``ceil(2571 x Tclk / Ttck) + 3``, 95 at 709 ps and 20 ns
     - 2,571 from Update-DR, with the core idle
   * - 5
     - Capture-DR and shift the BIST register out: bit 1 done, bit 2 pass,
       bits 7:3 the first failing macro (31 for none)
     - 13
     - 0
   * - 6
     - shift ``8'h00`` to drop the request, which clears the result
     - 13
     - 0

At 1.41 GHz and a 20-ns TCK the whole procedure takes 144 TCK cycles
(2.88 us), of which the March itself is 1.82 us. The wait of step 4 is a
bound that holds at any phase between the two clocks. A controller may poll
step 5 instead of waiting; done reads 0 until the result is ready. The bench
on the final netlist (``make bist-netlist``) polls so, and saw done in its
eighth poll, 3,300 ``clk`` cycles (117 TCK) after the request's shift began,
within the table's 121. ``cmd_ready`` rises again at the end of the run, and
the run clears every tag and valid bit, so the first indices after it miss.

Hand-off views
--------------

``make handoff RUN=NAME`` writes the views from the final database into
build/ccv/handoff, and ends with MANIFEST.txt: the run's name, the commit,
whether the tree was clean, and each view's SHA-256 and size. The manifest is
written by scripts/handoff_manifest.py and must not be edited.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - contents
   * - GDS
     - ccv.gds
     - the signed-off layout, cells merged
   * - netlist
     - ccv.v
     - the scan-inserted netlist of that layout
   * - LEF
     - ccv.lef
     - the abstract, with pins, the M7 blockage bands and the supply straps
   * - Liberty
     - ccv_SS.lib, ccv_TT.lib, ccv_FF.lib
     - one timing model per corner, each written in a session with only that
       corner loaded and from constraints without the input driving cell,
       so that no arc carries another corner's delay or the outside driver
   * - SPEF
     - ccv_SS.spef, ccv_TT.spef, ccv_FF.spef
     - parasitics per corner
   * - constraints
     - ccv_func.sdc, ccv_shift.sdc, ccv_capture.sdc, ccv_bist.sdc
     - one SDC per mode, written from the final database with every value
       resolved and no ``source``; CI reads each alone in a fresh timing
       session and requires no error or warning and every constraint kept
   * - source constraints
     - constraints/
     - the project's own SDC files that the resolved ones come from
   * - chain order
     - scan/chain_00.txt to chain_15.txt, scan/chains.rpt
     - the sixteen chains, flop by flop from ``scan_in`` to ``scan_out``,
       with each stitch's polarity, and the chain report
   * - TAP register map
     - ccv_tap_map.txt
     - instruction codes, the length and fields of every data register,
       IDCODE, the BIST status bits and the failing-macro numbering, written
       from the RTL's parameters (from release 1.2 on, the version from the
       revision cells) and held to Hillock-CCV interface (section Test
       access port) and to the netlist's macros
   * - spare map (from release 1.2)
     - ``ccv_spare_map.txt``
     - every spare cell's name, type and placed location, by cluster

Releases 1.0 and 1.1 are rebuilt from tag ``v1.1``. On a clean checkout of
that tag, ``make handoff eco-handoff SYNTH_THREADS=8 PNR_THREADS=8`` writes
1.0's views into build/ccv/handoff and 1.1's, from the ECO's final database,
into build/ccv_eco1/handoff. The thread counts are inputs of the layout
stages and must be those of runs 010 and 011, whose builds of that commit
reproduced both manifests. Release 1.1's views keep 1.0's outline, pins,
placement and M7 bands, since its layout is 1.0's with the ECO's cells.

Release 1.1
-----------

Release 1.1 changes two things that the chip sees, both on ports that 1.0
already has.

* Bit 5 of the cull-mode packet is now discard. While it is set, every
  triangle is culled, and nothing reaches raster setup. Release 1.0 ignored
  the bit, so an index source that sets it now loses its triangles, and it
  must clear bit 5 before it moves to 1.1. A discarded triangle still counts
  as an entry under back-pressure (Hillock-CCV interface, section
  Back-pressure).
* The IDCODE's version field steps from 1 to 2, so a tester can tell a 1.1
  die from a 1.0 die.

The ECO adds four scan flops, each to a chain that held 1,094 flops in 1.0.
The longest chain stays at 1,095, so the shift takes 1,095 cycles as before.
The chain order view differs, so the tester must take it from 1.1's
hand-off. The outline, pins, M7 bands, supply grid, port budgets, clocks,
resets and BIST procedure are those of 1.0.

The figures in these notes are 1.0's. Runs 010 and 011 measured 1.1's on
the same layout: the same slack (+29.0 ps setup at SS, +5.0 ps hold at FF),
drop (2.10% VDD, 2.34% VSS, and at most 2.20% with the bump array moved half
a pitch) and port skew, and 94.01 mW at the workload. Release 1.1 is signed
off by run 011; its views' checksums are in its manifest from that run.

Release 1.2
-----------

Release 1.2 has the function of 1.1 and IDCODE version 3. It is placed
and routed anew from the RTL, with spare-cell clusters among the logic, and
the chip keeps its own floorplan for it. The outline, the pins (the LEF's pins
equal 1.1's, which a check holds), the M7 bands, the bump array, the port
budgets, the clocks, the resets and the BIST procedure are those of 1.0 and
1.1.

The chip must time the block again with 1.2's Liberty, SPEF and SDC views
and must not reuse 1.1's. A new placement has a new clock tree, so the
insertion delay that the Liberty views carry and the clock-to-output of the
port registers move, even though the budgets do not. The chain order view
differs as well, and the shift count is the one given for 1.2 under Scan.

The spares take no part in the function. Their inputs are tied, their
outputs are open, their flops are on no clock and in no chain, and they
never reach a port. The spare map in the hand-off gives where each one is,
so that a later metal fix can be planned from it. A metal fix changes only
metal and via layers, keeps the LEF's pins, and steps the IDCODE's version
through the revision cells.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run 008)
     - release 1.2 (runs 013 and 014)
   * - setup slack at SS
     - +29.0 ps
     - +10.2 ps
   * - hold slack at FF
     - +5.0 ps
     - +5.3 ps
   * - static drop, VDD and VSS
     - 2.10%, 2.34%
     - 2.09%, 2.33%
   * - power at the workload
     - 94.00 mW
     - 93.90 mW

Release 1.3
-----------

Release 1.3 corrects four faults of 1.2's RTL and is placed and routed anew
by the same flow on the same floorplan. The outline, the pins (the LEF's pins
equal 1.1's), the M7 bands, the bump array, the port budgets, the clocks, the
resets, the spare-cell plan and the revision cells are those of 1.2. What
changes for the chip:

.. list-table::
   :header-rows: 1

   * - item
     - release 1.3
   * - ``cmd_ready`` on a live ``tri`` port
     - held low whenever a beat taken at the next edge could not have its hit
       triangles on ``tri`` within 18 edges, also after a stall while the
       backlog drains; the index source sees more cycles with ``cmd_ready``
       low, and the throughput figures stay (Hillock-CCV interface, section
       Latency and throughput)
   * - latency bound
     - holds for a beat when ``tri_ready`` is high from the second edge
       before its transfer, since the block sees a stall through a register
   * - BIST register after ``rst_n`` alone
     - reads the completed run's result or the new run, never done with pass
       0 and no failing macro
   * - IDCODE
     - ``32'h3C5C_0001``, as 1.2, so a tester cannot tell the two apart by
       it; only one of them should reach silicon, or a metal step of the
       revision cells must tell them apart
   * - scan
     - 17,527 flops, shift count 1,096 (section Scan)
   * - spares
     - 98 clusters, 1,568 cells (the spare map in the hand-off)

The chip must time the block again with 1.3's Liberty, SPEF and SDC views.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (run 014)
     - release 1.3 (run 015)
   * - setup slack at SS
     - +10.2 ps
     - +12.0 ps
   * - hold slack at FF
     - +5.3 ps
     - +5.2 ps
   * - static drop, VDD and VSS
     - 2.09%, 2.33%
     - 2.14%, 2.35%
   * - power at the workload
     - 93.90 mW
     - 94.19 mW

After run 015 the RTL changed for two and three lanes only: the retire
stage's FIFOs hold survivors alone there, so that a hit triangle queued
behind survivors leaves behind a busy ``tri`` port, and the command input
also holds ``cmd_ready`` low while the assembler's walk could not reach a
new beat in time (Hillock-CCV specification, section Pipeline and the
18-cycle bound). The bench's runs at two and three lanes meet the latency
bound. At one lane synthesis gives the same netlist byte for byte, and the
equivalence checker proves run 015's synthesized netlist equal to the
changed RTL, so run 015's layout and views stand for the one-lane block.

Weaknesses
----------

.. list-table::
   :header-rows: 1

   * - weakness
     - what it means for the chip
   * - The 17 macros have typical-only Liberty, derated by 10% at the other
       corners
     - their timing, the hold need at their pins and their power are
       estimates; a characterized view may move the block's margins
   * - Sign-off's DRC judges sampled windows of the layout (at most 288 of
       357 over four draws on run 005's layout; 213 of 357 over five draws
       on release 1.2's, run 014; 211 of 357 over five draws on release
       1.3's, run 015), with the macros as black boxes; the
       router's own check of the whole layout has 0 markers
     - a rule break outside the windows is not excluded by the sign-off
       deck
   * - Global route ends with overflow on a few tracks in the west column
       (the tag lookup's select logic), which detailed routing resolves
     - none at the block's edge; a netlist change in that region may route
       less easily
   * - Mutants: in the BIST sequencer the address reset on abort survives,
       since every start reloads the address; in the assembler, bit 0 of
       ``offset`` on its hold path survives and is listed as equivalent by
       an assertion that runs in every bench run, not by a proof; taking
       out one of the two BIST start conditions is shown by no run
     - a fault there is not shown by the bench; BIST on silicon still
       checks every macro
   * - The direct equivalence proof of the final netlist against the RTL
       ends without an answer after 600 s
     - the final netlist is proved equal to the synthesized one, and that
       one to the RTL
   * - From release 1.2 the equivalence proofs read the final netlist
       without the spare cells
     - that the spares are unconnected rests on the block's own spare
       check, not on a proof
   * - The back-pressure bound (Hillock-CCV interface, section
       Back-pressure) is stated for one lane, and the bench's runs at two
       and three lanes hold the block to the same capacities
     - a derivative with more lanes is checked against one lane's
       capacities, not against what its lanes hold
   * - Port budgets count from a named register clock pin of the flat
       netlist, which the abstract does not carry
     - the chip reads the budgets from this note and the Liberty views, not
       from the abstract
