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

The vertex return is a credit link. The block holds eight credits. In the
eight cycles after ``rst_n`` is released and the core leaves reset, the block
pulses ``vtx_credit`` once a cycle, which hands all eight to vertex fetch.
Vertex fetch sends a vertex only while it holds a credit, and the block
returns one credit for each vertex that leaves its input buffer. Vertex
fetch counts the credits itself, and a vertex sent without a credit is lost.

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
       zero-area cull 3, small-primitive cull 4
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
on, small-primitive cull off; one sample at (128, 128); restart disabled;
topology list.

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
