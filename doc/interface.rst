Hillock-CCV interface
=====================

The block ``ccv`` receives index beats and configuration packets on the west
edge, sends vertex misses west, receives shaded clip-space vertices on the
north edge and sends surviving triangles east. Test, clock and reset ports are
on the south edge. Every port that is not a clock is registered next to its
pin, inside the block.

All ``clk`` ports are sampled and driven on the rising edge of ``clk``. The
JTAG ports follow IEEE 1149.1 timing on ``jtag_tck``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - meaning
   * - ``cmd_valid``
     - in
     - 1
     - west
     - a beat or a configuration packet is offered
   * - ``cmd_ready``
     - out
     - 1
     - west
     - the block takes the offered beat in this cycle
   * - ``cmd_config``
     - in
     - 1
     - west
     - 1: ``cmd_data`` is a configuration packet; 0: an index beat
   * - ``cmd_count``
     - in
     - 3
     - west
     - number of valid indices in an index beat (1 to 4)
   * - ``cmd_data``
     - in
     - 128
     - west
     - index ``i`` in bits ``32*i+31:32*i``, or the packet
   * - ``miss_valid``
     - out
     - 1
     - west
     - a miss is offered to vertex fetch
   * - ``miss_ready``
     - in
     - 1
     - west
     - vertex fetch takes the miss in this cycle
   * - ``miss_index``
     - out
     - 32
     - west
     - the index to fetch
   * - ``miss_slot``
     - out
     - 6
     - west
     - the cache slot that the vertex must be returned to
   * - ``vtx_valid``
     - in
     - 1
     - north
     - a shaded vertex arrives (one credit is used)
   * - ``vtx_slot``
     - in
     - 6
     - north
     - its slot, as sent in ``miss_slot``
   * - ``vtx_position``
     - in
     - 128
     - north
     - clip x, y, z, w as IEEE single precision, x in bits 31:0, w in 127:96
   * - ``vtx_handle``
     - in
     - 16
     - north
     - attribute handle, passed to raster setup unchanged
   * - ``vtx_credit``
     - out
     - 1
     - north
     - one vertex credit is returned in this cycle
   * - ``tri_valid``
     - out
     - 1
     - east
     - a triangle is offered
   * - ``tri_ready``
     - in
     - 1
     - east
     - raster setup takes the triangle in this cycle
   * - ``tri_data``
     - out
     - 768
     - east
     - corner ``k`` in bits ``256*k+255:256*k``
   * - ``tri_flags``
     - out
     - 4
     - east
     - needs-clip, front-facing, scissor-partial, small
   * - ``clk``
     - in
     - 1
     - south
     - core clock, 709 ps
   * - ``rst_n``
     - in
     - 1
     - south
     - core reset, active low, asynchronous
   * - ``jtag_tck``
     - in
     - 1
     - south
     - test clock, 20 ns, asynchronous to ``clk``
   * - ``jtag_tms``
     - in
     - 1
     - south
     - test mode select
   * - ``jtag_tdi``
     - in
     - 1
     - south
     - test data in
   * - ``jtag_tdo``
     - out
     - 1
     - south
     - test data out, changes on the falling edge of ``jtag_tck``
   * - ``jtag_trst_n``
     - in
     - 1
     - south
     - TAP reset, active low, asynchronous
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable, 0 in functional operation
   * - ``scan_in``
     - in
     - 16
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - south
     - scan chain outputs

Handshakes
----------

``cmd``, ``miss`` and ``tri`` are valid/ready links. A transfer happens in a
cycle in which both ``valid`` and ``ready`` are high. Once ``valid`` is high
the sender holds it and the payload unchanged until the transfer. ``ready``
may change in any cycle and does not depend on ``valid`` in the same cycle.

The vertex return is a credit link, described under Vertex return below.

Vertex return
-------------

The block has an input buffer of eight vertices and so holds eight credits.
Vertex fetch sends a vertex only while it holds a credit, one vertex a clock
at most, and counts the credits itself. The block returns one credit for each
vertex that leaves its input buffer, as one cycle of ``vtx_credit`` high. The
buffer drains one vertex a clock whatever the lanes do, so a vertex that
transfers at edge ``n`` has its credit returned in a cycle that starts no
later than edge ``n + 3``. A credit loop of eight clocks carries one vertex a
clock, which leaves vertex fetch four clocks from seeing ``vtx_credit`` high
to the transfer of the vertex that it pays for. A vertex sent without a credit
is lost, and the block does not report it.

Misses are offered on ``miss`` in stream order, a fan's anchor fetch
included. Every miss is answered by exactly one vertex on ``vtx_slot`` equal
to its ``miss_slot``. Returns may come in any order, and at most one miss per
slot is outstanding. The block takes one new vertex a clock while the fetch
round trip ``T`` (from the edge at which a miss transfers to the edge at which
its vertex transfers) is at most 25 clocks, or 28 when every beat brings one
new index. Beyond that, it takes at least ``57 / (32 + T)`` new vertices a
clock, as derived in Hillock-CCV specification (section Fetch round trip).

Reset at the ports
------------------

``rst_n`` resets the core and ``jtag_trst_n`` the TAP. Their minimum lengths
and what each does inside the block are given in Hillock-CCV specification
(section Resets). The core is in reset in every cycle in which its
synchronized reset is high, which begins two or three ``clk`` edges after
``rst_n`` falls and ends two or three edges after it rises, by where each
change falls against ``clk``.

.. list-table::
   :header-rows: 1

   * - port
     - while the core is in reset
     - first cycle after reset
     - from the next edge
   * - ``cmd_ready``
     - low
     - low
     - high while the command input has room
   * - ``miss_valid``
     - low
     - low
     - by traffic
   * - ``tri_valid``
     - low
     - low
     - by traffic
   * - ``vtx_credit``
     - low
     - low
     - high for eight cycles, then one cycle a vertex
   * - ``cmd_valid``, ``vtx_valid``, ``miss_ready``, ``tri_ready``
     - ignored
     - sampled
     - sampled

So no port accepts a transfer while the core is in reset. A command offered
in the first cycle after reset transfers at the edge after ``cmd_ready``
rises, since the source holds it. A transfer that completed before the core
entered reset is lost with the rest of the core's state. Vertex fetch and
raster setup must be reset by the same ``rst_n``, so that vertex fetch starts
with no credits and no vertex or credit from before a reset is seen after it.
With the SCAN instruction selected, the core reset follows ``rst_n`` without
its two-flop synchronizer, so that the tester controls it, and the first
credit comes by the second ``clk`` edge after ``rst_n`` rises. The bench
checks this, and it fails a run whose figure lies under the goal of the
table above.

``jtag_trst_n`` and five TCK cycles with ``jtag_tms`` high both put the TAP
in Test-Logic-Reset. There ``jtag_tdo`` is low, the instruction is IDCODE,
test mode is off and the BIST request is low. Neither reset of one domain
changes the ports of the other, except that a BIST run ends when the TAP is
reset (see Where requests meet).

Index beats
-----------

An index beat carries ``cmd_count`` indices, index 0 first. A count of 0 is
taken and dropped. Counts above 4 are taken as 4. An index equal to the
restart index, while restart is enabled, ends the open primitive and is not
looked up.

Configuration packets
---------------------

Bits 127:124 of ``cmd_data`` give the packet type. ``cmd_count`` is ignored.
Every packet takes effect between the primitives that come before it in the
stream and those that come after it. Unused bits are ignored.

.. list-table::
   :header-rows: 1

   * - type
     - packet
     - fields
     - ends the open primitive
   * - 0
     - viewport
     - scale x 23:0, scale y 47:24, offset x 71:48, offset y 95:72, each a
       signed 16.8 fixed-point number
     - yes
   * - 1
     - scissor
     - x min 15:0, y min 31:16, x max 47:32, y max 63:48, each a signed
       pixel count; enable 64
     - no
   * - 2
     - cull mode
     - cull back faces 0, cull front faces 1, clockwise is front 2,
       zero-area cull 3, small-primitive cull 4, discard 5
     - no
   * - 3
     - sample pattern
     - sample ``s`` x offset ``16*s+7:16*s``, y offset ``16*s+15:16*s+8``
       in 1/256 pixel, for ``s`` 0 to 3; sample count minus one 65:64
     - no
   * - 4
     - restart index
     - restart value 31:0, enable 32
     - yes
   * - 5
     - topology
     - 0 list, 1 strip, 2 fan in bits 1:0 (3 is taken as list)
     - yes
   * - 6 to 15
     - none
     - the packet is taken and dropped
     - no

State after reset: viewport scale 1.0 and offset 0 in both axes; scissor
disabled; back and front culls off, counter-clockwise is front, zero-area cull
on, small-primitive cull off, discard off; one sample at (128, 128); restart
disabled; topology list.

Discard is new in release 1.1. While it is set, every triangle is culled
before any other cull rule is applied, so a triangle that would leave with
needs-clip set is culled too. A discarded triangle is still an entry: it
takes its place in a lane, retires as culled, releases its slots and moves
the release mark, and nothing of it appears on ``tri``. Discard changes
together with the other cull-mode bits, between the same two triangles, also
when another packet follows the cull-mode packet at once. Release 1.0
ignores bit 5, as it does every unused bit, so a source that sets it loses
every triangle on 1.1 and 1.2 while the bit is set.

Triangle bus
------------

Each corner of ``tri_data`` holds four 64-bit words, word 0 in the low bits.

.. list-table::
   :header-rows: 1

   * - word
     - bits 63:32
     - bits 31:0
   * - 0
     - reciprocal of W
     - depth (Z times the reciprocal of W)
   * - 1
     - clip y
     - clip x
   * - 2
     - clip w
     - clip z
   * - 3
     - screen y 63:40, screen x 39:16
     - handle 15:0

Screen x and y are signed 16.8 fixed point. Reciprocal of W and depth are
IEEE single precision. Clip positions and the handle are the values that
arrived with the vertex.

Corners follow the primitive's order. A list triangle ``i`` is
``(v3i, v3i+1, v3i+2)``. A strip triangle ``i`` is ``(vi, vi+1, vi+2)`` for
even ``i`` and ``(vi+1, vi, vi+2)`` for odd ``i``. A fan triangle ``i`` is
``(v0, vi+1, vi+2)``.

.. list-table::
   :header-rows: 1

   * - flag
     - bit
     - meaning
   * - needs-clip
     - 0
     - a corner is not mapped to screen space, or lies beyond the near or far
       plane
   * - front-facing
     - 1
     - the triangle faces the viewer under the current cull mode
   * - scissor-partial
     - 2
     - the scissor is enabled and the bounding box is not wholly inside it
   * - small
     - 3
     - the bounding box is narrower and lower than one pixel

The flags and the cull decision are defined bit for bit in Hillock-CCV
arithmetic (section Cull decision). A culled triangle does not appear on the
bus. Survivors leave in the order of the index stream.

Latency and throughput
----------------------

A triangle whose three slots were valid when its last index was looked up
transfers on ``tri`` at most 18 ``clk`` edges after the edge at which the beat
holding its last index transferred on ``cmd``. The bound holds while nothing
earlier in the stream is still waiting, no BIST is pending and ``tri_ready``
is high at every edge from the second edge before the beat's transfer on.
The block takes commands on a stalled port (section Back-pressure) and sees
``tri_ready`` through a register, so a beat taken within two edges of a stall
is not bound. "Waiting" is seen at the ports: a hit triangle may leave later
than 18 edges only if an earlier triangle transferred on ``tri`` in every
cycle since its bound passed, and never later than 64 edges. At one lane
the block holds ``cmd_ready`` low rather than let hit triangles queue behind
one another, unless misses are still out or ``tri_ready`` is low. At two and
three lanes the lanes decide more triangles a clock than ``tri`` carries, and
which survive is known only at the end of the lane, so a hit triangle can
queue behind survivors that were decided after its beat was taken. Such a
triangle may leave after its bound, but only behind a ``tri`` port that is
busy in every cycle, because culled triangles and mark-only entries between
survivors take no cycle at the merge. The bench asserts the bound on every hit triangle whose beat meets
these conditions, at one, two and three lanes.

.. list-table::
   :header-rows: 1

   * - stream
     - seen at the ports
     - figure
     - goal
   * - strips whose vertices hit, half the triangles culled and interleaved
       with survivors
     - ``LANES`` triangles decided a clock at one and two lanes, a survivor
       on ``tri`` every clock; at three lanes the survivors fill ``tri``
       every clock, which bounds the stream at two triangles a clock
     - ``strip_triangles_per_kcycle``, 1,000 at one lane (2,000 at two,
       1,998 at three)
     - 950 at one lane (1,900 at two or three)
   * - strips whose vertices hit, two of every three triangles culled, at
       three lanes
     - three triangles decided a clock, the assembler's walk going on into
       the next beat
     - ``strip_triangles_per_kcycle``, 2,998
     - 2,850
   * - unique indices, four a beat, fetch round trip of 28 clocks
     - 60 misses and 60 vertices in every 63 clocks
     - ``new_vertices_per_kcycle``, 951
     - 950
   * - nothing culled
     - one survivor a clock, the output busy every clock
     - ``survivors_per_kcycle``, 1,000
     - 950

The bench prints each figure as a line ``FIGURE name value`` in its run.

Back-pressure
-------------

While ``tri_ready`` is low, the block keeps taking commands until it has no
room for the next entry. An entry is what the assembler deals to a lane:
every triangle, culled or not (a discarded one too), and every mark-only
entry. A restart index or a packet that ends the primitive forms a mark-only
entry when a strip or fan has taken an index since its last end, or when a
list holds one or two indices of an unfinished triangle. Every other index
position and packet forms no entry, and it never waits for raster setup.

At one lane (``LANES`` = 1) the block holds these behind a stalled ``tri``
port.

.. list-table::
   :header-rows: 1

   * - place
     - holds
   * - output register and its skid register
     - the first two survivors that have not transferred
   * - attribute read and merge register
     - the third and fourth survivors
   * - lane and its result FIFO
     - 16 entries after the fourth survivor

Culled triangles and mark-only entries between these survivors leave the
merge without waiting. Count the entries in stream order, and let ``n`` be
the count up to and including the fourth survivor that has not transferred.
While every index hits (a fan's first index never does), no BIST is pending
and ``tri_ready`` stays low, an offered command waits no more than 32 cycles
for ``cmd_ready`` as long as the commands already taken hold ``n + 16``
entries or fewer.

For example, with ``tri_ready`` low from an empty block and a list whose
triangles all survive, ``n`` is 4. The block takes the first 20 triangles,
every restart index behind them, and up to eight more index positions (with
beats of four indices, the beats that hold the 21st triangle and the rest of
the 22nd), and only then holds ``cmd_ready`` low. The bench checks the rule in every run,
and one segment stalls raster setup with 24 restart indices right behind the
20th triangle.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a vertex write and a read of one slot in one cycle
     - cannot happen, because a slot's valid bit is set the cycle after its
       write and only valid slots are read (the macro models return X if it
       did)
   * - one index in two consecutive beats
     - the later beat takes the earlier beat's slot (previous-beat match), so
       the index never has two slots
   * - the same index twice in one beat
     - merged into one slot and one miss
   * - an index whose old slot the previous beat is reallocating, or whose
       slot is among the eight from the pointer
     - a miss in a new slot, and the old tag is cleared
   * - a fan's first index
     - always fetched into a fan anchor (slot 62 or 63), even when it is
       cached, and never merged with or matched against other indices
   * - vertex returns
     - in any order, each to its own slot; triangles still leave in stream
       order
   * - a hit and a release of one slot in one cycle
     - the hit wins and the slot stays in use
   * - a configuration packet between two triangles
     - applies between them in every lane
   * - a viewport packet inside a primitive
     - ends the primitive, waits until every outstanding miss is written, then
       applies, so no triangle mixes two viewports
   * - a fan start whose anchor is still in use
     - the beat is split there, so earlier indices and restarts go on and the
       rest waits for the anchor
   * - a BIST request during traffic
     - waits until the core is idle (no miss outstanding, queues and lanes
       empty, no primitive open, every slot free), so the source must end the
       open primitive and pause. A list that ends on a whole triangle is not
       open.
   * - a BIST start and a command in one cycle
     - BIST never starts at an edge at which a command transfers, and from its
       start to its end ``cmd_ready`` is low
   * - the BIST request falling during a run, or ``jtag_trst_n``
     - the run ends early, every tag and valid bit is cleared, and no result
       is reported
   * - ``rst_n`` during a run
     - the run stops, and a request still high starts a new run once the core
       leaves reset
   * - IDCODE or BYPASS during traffic
     - no effect on traffic
   * - SCAN during traffic
     - not allowed in function, because while SCAN is the instruction the core
       reset bypasses its synchronizer, and the block makes no promise about
       traffic
   * - a vertex arrival and a credit return in one cycle
     - independent

Test access port
----------------

The TAP follows IEEE 1149.1. ``jtag_tms`` and ``jtag_tdi`` are sampled on the
rising edge of ``jtag_tck``. ``jtag_tdo`` changes on the falling edge and is
low outside Shift-IR and Shift-DR. The instruction register has four bits and
loads ``4'b0001`` in Capture-IR. The instruction, test mode and the BIST
request take their new values on the falling edge of TCK in Update-IR or
Update-DR. Registers shift least significant bit first.

.. list-table::
   :header-rows: 1

   * - code
     - instruction
     - data register
     - effect
   * - ``4'h1``
     - IDCODE (after reset)
     - IDCODE, 32 bits
     - none
   * - ``4'h8``
     - SCAN
     - one bit, captures 0
     - test mode on while it is the instruction
   * - ``4'h9``
     - BIST
     - BIST, 8 bits
     - request on Update-DR
   * - ``4'hF`` and every other code
     - BYPASS
     - one bit, captures 0
     - none

In release 1.0 the IDCODE is ``32'h1C5C_0001``.
In release 1.1 the IDCODE is ``32'h2C5C_0001``.
In release 1.2 the IDCODE is ``32'h3C5C_0001``.
In release 1.3 the IDCODE is ``32'h3C5C_0001``.
The version field tells the dies of releases 1.0, 1.1 and 1.2 apart.
Release 1.2 is built afresh from the RTL with the function of 1.1, and against
1.1 it changes nothing at the ports but the IDCODE. Release 1.3 replaces 1.2
as the base for tapeout and keeps its IDCODE, so a tester cannot tell a 1.2
die from a 1.3 die by it. Against 1.2 it changes when ``cmd_ready`` holds the
stream (section Latency and throughput) and the BIST register after a core
reset (section Test access port).

From release 1.2 on, the four version bits are captured from revision cells
rather than from a constant. Each revision cell holds a tie-high and a
tie-low cell side by side (within 5 um, Manhattan, between cell origins), and the bit's capture input is wired to the tie of
its value. A metal-only change steps the version by moving the wire of each
bit that changes to the other tie. For example, version 3 (``4'b0011``) to
version 4 (``4'b0100``) moves the wires of bits 0, 1 and 2.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - release 1.0
     - release 1.1
     - release 1.2
   * - 31:28
     - version
     - ``4'h1``
     - ``4'h2``
     - ``4'h3``, from the revision cells
   * - 27:12
     - part number
     - ``16'hC5C0``
     - ``16'hC5C0``
     - ``16'hC5C0``
   * - 11:1
     - manufacturer identity
     - ``11'h000``
     - ``11'h000``
     - ``11'h000``
   * - 0
     - fixed
     - 1
     - 1
     - 1

.. list-table::
   :header-rows: 1

   * - BIST bits
     - shifted in (Update-DR)
     - captured (Capture-DR)
   * - 0
     - request level
     - the current request
   * - 1
     - ignored
     - done
   * - 2
     - ignored
     - pass
   * - 7:3
     - ignored
     - number of the first failing macro, 31 when none has failed

Done is 1 from the end of a completed run until the request is set low.
Pass and the failing macro are valid only with done, and read 0 and 31
while done is 0. Done reaches the TAP through a synchronizer and is captured
as 1 no earlier than three TCK cycles after the run ends. Macro numbers are
those of Hillock-CCV specification (section Memories). When several macros
fail first in one cycle, the lowest number is reported.

After the Update-DR that sets the request low, a Capture-DR can still read
done as 1, with the result (``8'hFE`` after a pass), up to three TCK cycles
later, counted from the rising edge of TCK that enters Update-DR to the one
that leaves Capture-DR. That is only the direct path through Select-DR-Scan,
and a path through Run-Test/Idle reads 0. The request's fall passes two
``clk`` flops and the done register, and done's fall two TCK flops and the
status register. At the rated clocks done falls within four ``clk`` periods
(2.8 ns) of the falling TCK edge that lowers the request, before the next
rising edge. A ``clk`` slower than about 2.5 ns lengthens this by a TCK cycle
(four cycles with ``clk`` at 4 ns).

A BIST test runs in this order.

1. End the open primitive with a restart index or a topology packet, and stop
   sending commands.
2. Load BIST and shift ``8'h01`` through the BIST register. Update-DR raises
   the request, and the run starts once the core is idle.
3. Capture the BIST register until done reads 1, then read pass and the
   failing macro.
4. Shift ``8'h00`` to drop the request, which clears the result.

Traffic may resume as soon as ``cmd_ready`` rises at the end of the run. The
run clears every tag and valid bit, so the first indices after it miss.
