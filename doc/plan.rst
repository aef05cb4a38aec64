Hillock-CCV specification
=========================

Hillock-CCV is the clip-cull-viewport front end that sits between the index
stream of a draw and raster setup. It takes four indices a clock, looks each
one up in a 64-slot post-transform vertex cache, sends the misses to vertex
fetch, maps the returned clip-space vertices to screen space, assembles
triangles from lists, strips and fans, culls them, and sends the survivors in
order to raster setup. The GPU carries eight copies, one per raster engine.

The block is one flat level, ``ccv``, with top module ``ccv`` and one
parameter, ``LANES`` (planned 2, accepted 1 to 3). It runs on one core clock
``clk`` at 709 ps (1.41 GHz at SS, 0.63 V, 100 C) and has a JTAG TAP on
``jtag_tck``. Ports, packets, the triangle bus and the TAP registers are
specified in Hillock-CCV interface. The number formats, the vertex unit and
the cull rules are specified bit for bit in Hillock-CCV arithmetic.

This is the specification of release 1.2, the base that goes to tapeout.
Release 1.0 was the first signed-off level, and release 1.1 added one
function, the discard bit, as an ECO on 1.0's routed layout (section Release
1.1 ECO). Release 1.2 builds 1.1's function afresh from the RTL, with spare
cells and a metal-programmable IDCODE version in its placement (section
Release 1.2).

Units and data flow
-------------------

A beat enters on the west edge, is split from configuration packets, and is
looked up. Hits and misses both take a cache slot. Misses go back out on the
west edge, and the shaded vertices come in on the north edge, where they are
dealt to the lanes' vertex units and written into every copy of their slot.
The looked-up beat waits in the index queue until the assembler finds its
slots valid. The assembler then forms triangles and deals them to the lanes in
turn, walking ``LANES`` index positions a clock (at two and three lanes on
into the next queued beat when the head's positions run out), each lane reads
its cull records and decides, and the retire stage puts
the lanes' results back in order, reads the attributes of the survivors and
drives them out on the east edge.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - what it does
   * - command input
     - ``ccv_cmd_in``
     - skid buffer on ``cmd_*``, splits index beats from configuration
       packets, flags restart indices
   * - tag lookup
     - ``ccv_tag_lookup``
     - 64 tags in flops, four lookups a clock, duplicate merge inside a beat,
       slot allocation, miss generation, slot state
   * - miss queue
     - ``ccv_miss_queue``
     - small FIFO to the ``miss_*`` port, one miss a clock
   * - index queue
     - ``ccv_index_queue``
     - 512-entry FIFO of looked-up beats and configuration packets in the two
       256x128 macros, with a flop bypass while empty
   * - vertex input
     - ``ccv_vertex_in``
     - credit-link receiver, deals one vertex a clock to the lanes in turn,
       holds the viewport
   * - vertex unit (per lane)
     - ``ccv_vertex_unit``
     - outcodes, reciprocal of W, viewport mapping to 16.8 fixed point
   * - vertex write
     - ``ccv_vertex_write``
     - merges the lanes' results, writes every copy of the slot in one cycle,
       then sets the slot valid
   * - assembler
     - ``ccv_assembler``
     - forms triangles, waits for valid slots, deals triangles to the lanes in
       turn, sends configuration down every lane in order
   * - cull unit (per lane)
     - ``ccv_cull_unit``
     - trivial reject, signed-area back-face and zero-area culls, scissor,
       small-primitive test, discard (from release 1.1)
   * - lane
     - ``ccv_lane``
     - one vertex unit, one cull unit, three cull-record macros and the
       lane's clock gates
   * - retire
     - ``ccv_retire``
     - result FIFOs (survivors alone at more than one lane), in-order merge,
       release mark, attribute read, output skid buffer on ``tri_*``
   * - memory BIST
     - ``ccv_mbist``
     - March C- on every macro and both ports of each 1R1W
   * - TAP
     - ``ccv_tap``
     - IEEE 1149.1 controller with IDCODE, BYPASS, SCAN and BIST
   * - wrappers
     - ``ccv_rf_64x64``, ``ccv_sram_256x128``, ``ccv_clock_gate``,
       ``ccv_sync``, ``ccv_revision_bit``
     - the macros with their BIST port, the ICG cell, the two-flop
       synchronizer, the tie pair of one IDCODE version bit

The multipliers, the reciprocal and the signed area are modules of their own.
Every top port that is not a clock is registered next to its pin.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - count
     - BIST numbers
   * - cull records, lane ``l``, corner ``c``
     - ``fakeregfile_64x64`` (1R1W)
     - 3 x LANES
     - ``3l + c``
   * - attributes, corner ``c``, word ``w``
     - ``fakeregfile_64x64`` (1R1W)
     - 12
     - ``3 LANES + 4c + w``
   * - index queue, macro ``q``
     - ``fakeram_256x128`` (single port)
     - 2
     - ``3 LANES + 12 + q``

At two lanes the numbers are 0 to 5 for the cull records, 6 to 17 for the
attributes and 18 and 19 for the queue. A cull-record word is laid out in
Hillock-CCV arithmetic (section Cull record). The four attribute words of a
corner are that corner's 256 bits of the triangle bus, so retire reads the bus
straight out of the twelve macros. The two queue macros act as one 256-bit
memory that is written and read on alternate cycles, which gives one entry in
and one out each clock.

Each macro port's clock runs through a clock gate of its own, enabled by that
port's enable at the macro pins (the BIST select included), with ``scan_en``
on the test enable. The macros' Liberty charges 1.345 pJ on each edge of each
clock pin whatever the enables do, so a port clocked in every cycle costs
3.8 mW at 709 ps. Ungated, the 17 macros took 124 of the workload's 185 mW and
the static drop reached 7.3% (run 003 in runs/). A gated port holds its read
data exactly as an idle one does, so the function is unchanged.

Pipeline and the 18-cycle bound
-------------------------------

Every stage is one clock. We count latency in rising edges of ``clk``, from
the edge at which the beat holding a triangle's last index transfers on
``cmd`` (edge 0, which loads the command register) to the edge at which the
triangle transfers on ``tri``. Every register on the hit path is in the
table.

.. list-table::
   :header-rows: 1

   * - stage
     - registers
     - loaded at edge
   * - command register
     - 1
     - 0
   * - tag, restart and previous-beat compare
     - 1
     - 1
   * - slot resolution, window check, allocation
     - 1
     - 2
   * - assembly and deal (the lookup register feeds the assembler while the
       queue is empty)
     - 1
     - 3
   * - cull-record address and read
     - 2
     - 4 and 5
   * - cull unit (edges, three-stage area multiply, compares and decision)
     - 5
     - 6 to 10
   * - retire merge (result FIFO bypassed while empty), attribute address
       and read, output register
     - 3
     - 11 to 13
   * - triangle completed at index position 0 of the beat, on ``tri``
     - 14
     - transfers at 14
   * - triangle completed at index position 3 of the beat, on ``tri``
     - 17
     - transfers at 17

The table is for one lane, where the assembler walks one index position a
clock. The triangle completed at index position ``i`` of a beat (``i`` from
0) leaves at edge ``14 + i``, so a strip's first beat, whose triangles are
completed at positions 2 and 3, leaves them at 16 and 17. Against
the bound of 18, under the conditions given in Hillock-CCV interface (section
Latency and throughput), one cycle is spare. The lane part of this count
(seven cycles from deal to result) is the one given in Hillock-CCV
arithmetic. The two macro reads on the path rest on a clock-to-output of
218 ps from the macros' typical-only Liberty, so their slack is an estimate
until a slow view exists, and sign-off derates those macros by 10%.

The lookup runs more than one beat ahead of the assembler only while the
assembler waits for a vertex or misses are still out, so that the index
queue hides the fetch latency, or while ``tri`` is stalled. We keep the
stream open while misses are out because, at one lane, closing it whenever
the assembler was busy held unique indices to 619 new vertices per 1,000
clocks.

At one lane, in every other case, the command input takes a beat only if
the assembler can start it in time. It keeps a count of the index positions
that the assembler still has to walk, and charges a beat two clocks of
transit before it can reach the assembler. A beat taken at the next edge
would start walking once that count has run out. ``cmd_ready`` is high only
while that start is at most three clocks away (which leaves the beat's last
triangle on ``tri`` 18 edges after it), after the clocks that the entries
waiting in the result FIFOs and the output skid register take at the merge,
one each. A command at the current edge counts as a whole beat, and it is
taken from the late transfer itself so that an idle port keeps ``cmd_ready``
high. This takes a strip beat every four clocks, the rate at which its
triangles are decided, and never two 4-index beats back to back. The retire
stage reports the waiting entries and a stalled port a clock late, from
registers beside the ``tri`` pins.

At two and three lanes the lanes decide more triangles a clock than ``tri``
carries whenever more than half of them survive, and which survive is known
only at the end of the lane, about ten clocks after the deal. With the merge
backlog in the rule above, the survivor rate fell to between 375 and 820 per
1,000 clocks, because the backlog was seen only after the beats that made it.
There ``cmd_ready`` is instead high while three things hold. After this
clock's walk, at most 8 index positions (16 at three lanes, so that the walk
across beats keeps three positions a clock) wait ahead of the assembler, a
beat taken at the current edge counted as four. At most ``10 * LANES``
entries are in the lanes or wait in the result FIFOs, as the assembler's
credits showed a clock before. And a beat taken at the next edge would start
its walk in time. For this the command input keeps a second count of the
walk ahead, in steps at ``LANES`` a clock. The assembler takes a step for
each of a beat's four positions, present or not, and walks into the next
beat only past the fourth, so every beat costs four steps. A packet takes a
clock of its own and can end the clock of the beat before it, so it costs
``2 * LANES - 1``. The count is kept like the one-lane count, with two clocks
of transit and never below the queued work. The triangle at position ``p``
of a beat whose walk starts ``W`` steps late is dealt ``(W + p) / LANES``
clocks late (rounded down) and leaves at edge 14 plus that, so the bound
holds for ``W`` up to ``5 * LANES - 4``. The count is read three clocks
before the beat can reach the assembler, so ``cmd_ready`` is high only while
it is at most ``8 * LANES - 4`` (20 at three lanes), less four for a beat or
``2 * LANES - 1`` for a packet at the current edge. A strip with two of
every three triangles culled is decided at three a clock under these rules.

With these rules a hit triangle can queue behind survivors that were decided
after its beat was taken, and the retire stage keeps such a queue moving one
survivor a clock. At more than one lane its FIFOs hold survivors alone,
stored in turn across the FIFOs, and a culled triangle or mark-only entry is
dropped as it leaves its lane. What it releases goes with the survivor
before it when that survivor arrives in the same clock or is the last one
stored, else with the next survivor. Once no survivor is stored, it goes
through the merge register alone. So ``tri`` is busy in every cycle while a
decided survivor waits, and a hit triangle that leaves after its bound does
so behind a busy port. In the bench's runs at two and three lanes (``make
lanes-bench``, run 016) the latest hit triangle left 33 and 52 edges after
its beat, against the limit of 64.

While ``tri_ready`` was low at the last edge that the command input sees,
``cmd_ready`` holds the stream only once more than 4 index positions (8 at
two lanes, 16 at three) wait ahead of the assembler, counted as above, so
that the block fills its lanes as section Back-pressure of Hillock-CCV
interface states. Lanes never stall. The assembler deals an entry to a lane
only while the lane has fewer than 16 entries in flight, which are those in
the lane and, at one lane, those in its result FIFO or, at more lanes, its
survivors in the FIFOs. A dropped entry gives its place back as it leaves
the lane. No result FIFO then holds more than 16 entries, and back-pressure
from ``tri_ready`` stops at the assembler.

Vertex cache and slot protocol
------------------------------

Slots 0 to 61 form a FIFO ring with one allocation pointer ``P``. Slots 62 and
63 are fan anchors. They sit outside the ring and outside the release mark,
and they are never looked up. Each slot has a tag (a 32-bit index and a tag
valid bit), a vertex valid bit, a free bit and the 13-bit number of its latest
occurrence. After reset every slot is free with no tag and no valid vertex,
``P`` is 0, and both anchors are idle.

Occurrences and the release mark
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every index that is looked up in the ring gets the next 13-bit occurrence
number, merged duplicates included. Restart indices and fan first indices
get none. A slot records the number of its latest occurrence whenever it is
allocated or hit.

The assembler tags every triangle with a release value, the highest
occurrence that no later triangle will use. Where indices form no triangle
(a restart, an ending packet, trailing list indices, a one- or two-index
primitive) it sends a mark-only entry instead. Every strip or fan that held at
least one index, and every list that ends inside a triangle, ends with exactly
one mark-only entry, whose release value is its last ring occurrence. A list
that ends on a whole triangle needs none, because that triangle released its
last index. The retire stage moves the release mark to each entry's value as
the entry leaves the merge, culled or not. At more than one lane a culled
triangle or mark-only entry moves it together with a survivor next to it,
or alone once no survivor is stored (section Pipeline and the 18-cycle
bound). An entry's value is never behind an earlier entry's, so a survivor's
own value covers the dropped entries before it, and it also carries the fan
anchors that they free.

.. list-table::
   :header-rows: 1

   * - entry
     - release value
   * - list triangle ``(v3i, v3i+1, v3i+2)``
     - occurrence of ``v3i+2``
   * - strip triangle from ``vi``, ``vi+1``, ``vi+2``
     - occurrence of ``vi``
   * - fan triangle ``(v0, vi+1, vi+2)``
     - occurrence of ``vi+1``
   * - mark-only entry at the end of a primitive
     - the primitive's last ring occurrence, unchanged mark if it had none

A slot's free bit clears when the slot is allocated or hit. It sets once the
mark has reached the slot's occurrence and the vertex is valid. "Reached" is a
13-bit modular compare (``mark - occurrence`` below 4096). That is exact
because at most about 2,130 occurrences are in flight (512 queue entries of
four indices and about 20 beats in the pipelines), under half the counter's
range. Once a slot is free its number is no longer compared, so an idle slot
with an old number can never read as busy after the counter wraps. A hit and
a mark that both reach one slot in one cycle leave it busy, since the hit
brings a newer occurrence.

Lookup and allocation
~~~~~~~~~~~~~~~~~~~~~

A beat's ring lookups are resolved in two stages. The compare stage compares
each index with the 62 ring tags and with the previous beat's indices, and
merges equal indices inside the beat. The allocation stage resolves a slot
for each index, applies the hit window, counts the misses, checks that the
slots to allocate are free, and advances the pointer. That loop (miss count
and pointer advance) closes in one cycle. The previous beat is the entry that
is in the allocation stage in the cycle of the compare. A configuration packet
or an empty cycle there means that there is no previous beat, and the tags are
then current.

In the allocation cycle the indices of a beat are resolved in order, index 0
first.

1. An index that merged with an earlier index of the beat takes that index's
   resolved slot.
2. Otherwise an index that matched one of the previous beat's indices takes
   the slot that the previous beat resolved for it. This overrides a tag
   match.
3. Otherwise a tag match on slot ``s`` is rejected when ``s`` is one of the
   slots that the previous beat allocated in its own allocation cycle
   (``P - a`` to ``P - 1``, where ``a`` is its miss count). The compare read
   the old tag of such a slot.
4. The hit window is then applied to the slot resolved by rules 2 and 3. A
   resolved slot among the eight ring slots from the pointer (``P`` to
   ``P + 7``, modulo 62) is taken as a miss, and its tag is cleared.
5. Every other index is a miss. The misses take ``P``, ``P + 1`` and so on in
   index order, their tags are written, and ``P`` advances by the miss count.

Every slot that a beat allocates must be free, or the whole beat waits in the
allocation stage and the compare stage holds behind it. Nothing changes the
tags while a beat waits. The match vector of every ring lookup has at most one
bit set, and the RTL asserts it. That holds because an index is never in two
slots: rule 2 keeps a repeat from taking a second slot, rule 3 catches a tag
that is being overwritten, and rule 4 clears the tag of a slot whose index
moves.

For example, let ``P`` be 10 with slot 10 free and still tagged A. Beat N is
``[B]``, a miss, and takes slot 10. In that cycle beat N+1, ``[A]``, is in
the compare and still sees tag A in slot 10. In its allocation cycle ``P`` is
11 and slot 10 is the slot that beat N allocated, so rule 3 makes A a miss in
slot 11.

The window is eight because of the worst single hit. Let a hit be the last
index of a beat that allocates three slots. The hit's occurrence is released
only when the triangle starting at it retires, and if the next beat carries
one index, that triangle needs the first index of the beat after, which may
allocate four. Those three beats take at most 3 + 1 + 4 = 8 slots from ``P``,
so none of them can need the hit's slot and wait on it. Because the window is
applied to the resolved slot in every beat, an index that is reused beat after
beat is judged again each time. For example, a strip of beats ``[m m m h]``
with each ``m`` new puts ``h`` in slot 3 with ``P`` at 4. Each later beat takes
slot 3 through rule 2 while ``P`` gains three a beat, until the window reaches
slot 3 and ``h`` moves to a new slot. The beat that would need slot 3 comes
later, after the triangles that held it have retired.

Fan anchors
~~~~~~~~~~~

A fan's first index is always fetched into an anchor, even when the ring holds
it, and every other index is looked up only in the ring. Anchor occurrences
take no part in the previous-beat match or the in-beat merge, in either
direction. A ring index that equals the previous beat's anchored index does
not take the anchor, and an anchored index never takes a ring slot.

Each anchor has a busy bit, set when a fan's first index is fetched into it
and cleared when the mark-only entry that ends that fan retires. Fans take the
anchors in turn, 62 first after reset. When a fan start inside a beat finds
its anchor busy, the beat is split there. The indices and restarts before it
go on, and only the rest waits. The rest is then looked up as the next beat,
with the part that went on as its previous beat. This cannot deadlock,
because the fan that holds the anchor has ended earlier in the stream, and
that end has gone on. A one-index fan is legal and forms no triangle.

For example, fan A starts with ``[a0 a1 a2 a3]`` and takes anchor 62. The next
beat is ``[R b0 R c0]``, with ``R`` the restart index. Then ``b0`` takes anchor
63, and ``c0`` needs 62 while fan A is still in flight. The beat is split
before ``c0``, so the first ``R`` ends fan A, ``b0 R`` forms a one-index fan
that releases 63, and ``c0`` takes 62 once fan A's mark-only entry retires.

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

A viewport packet changes vertex results, so it stalls the lookup until every
outstanding miss is written, then loads the viewport in the vertex input and
clears every ring tag. It also ends the open primitive, as a restart does, so
no triangle mixes two viewports. The packet goes on through the index queue
to the assembler to end the primitive there. Other packets pass through the
index queue to the assembler, which sends each down every lane as a pipeline
entry. Each stage that reads the packet's state keeps its own copy and
updates it as the entry passes, so a packet applies between the same two
triangles in every lane. Which packets end the open primitive is given in
Hillock-CCV interface (section Configuration packets).

The cull mode is held in four places in each lane's cull unit: the stage-1
configuration register, which every packet overwrites, the three stages of
the cull-mode delay line (stages 2 to 4) and the decision stage's own copy.
Release 1.1 added the discard bit to each of the last four, one register a
copy, and release 1.2 has the same registers in its RTL, so that discard
applies between the same two triangles as the other cull-mode bits.
Taking discard straight from the stage-1 register at the decision would
not do, because a packet right behind a cull-mode packet overwrites that
register a cycle later. A cull-mode packet with discard
followed at once by a scissor packet would then decide with discard 0.

Slot reads and writes
~~~~~~~~~~~~~~~~~~~~~

A slot's valid bit is set the cycle after its write, and the assembler deals a
triangle only on valid slots, so no macro is read and written at one address
in one cycle. The macro models return X for that case so that simulation
shows it. At most one miss per slot is outstanding, because a slot is
allocated only while free, and free needs the vertex to be valid.

Fetch round trip
~~~~~~~~~~~~~~~~

We call T the number of clocks from the edge at which a miss transfers on
``miss`` to the edge at which its vertex transfers on ``vtx``. When every
index is new, each one takes the ring slot of the index 62 allocations before
it. That slot is freed when the strip triangle starting at the old index
retires, which waits for the vertex of the index two allocations later. So a
slot is freed T + 29 clocks after the miss of that later index transfers, and
a miss transfers 3 clocks after its beat allocates at the earliest.

.. list-table::
   :header-rows: 1

   * - step
     - clocks
   * - allocation to the miss transfer (miss queue, miss port register)
     - 3
   * - vertex transfer to valid (port register, receiver, vertex unit of 15,
       vertex write)
     - 18
   * - deal, cull-record read and cull unit
     - 8
   * - retire merge, release mark, free bit
     - 3

A beat waits until the last slot that it allocates is free, and its misses
then go out one a clock. The old triangle of that last slot ends 60
allocations before the beat's last new index, which is at most three after
its first. So with ``miss_ready`` and ``tri_ready`` high, each miss transfers
no later than T + 32 clocks after the miss 57 new indices before it or one
clock after the miss just before it, whichever is later. The block takes one
new vertex a clock up to T = 25, and at least 57 in every T + 32 clocks
beyond. Fourteen beats of four new indices and one beat of one, repeated,
reach that bound.

Streams of one shape do better. With four new indices in every beat, the old
triangle ends at the fourth index of the beat 15 beats back, whose miss went
out 3 clocks after that beat's first, so 60 new vertices take T + 35 clocks.
With one new index a beat, 60 take T + 32 clocks.

.. list-table::
   :header-rows: 1

   * - new indices in each beat
     - one new vertex a clock up to
     - new vertices a clock beyond
     - per 1,000 clocks at T = 100
   * - four
     - T = 25
     - 60 / (35 + T)
     - 444
   * - one
     - T = 28
     - 60 / (32 + T)
     - 455
   * - any
     - T = 25
     - at least 57 / (32 + T)
     - at least 431

The bench's fetch model answers with T = 28 in its unique-index run, whose
beats bring four new indices each, and the run reads 951. With
``+round_trip=T`` the same run reads 1,000 at T = 25, 983 at T = 26 and 441
at T = 100 (the simulator on the RTL of commit b758f7b). The 29 and the 3 follow the vertex unit's 15 stages
and the register counts above, so a change there moves every threshold by the
same number of clocks.

Model checking
~~~~~~~~~~~~~~

The protocol is checked in Murphi before its RTL, in a message model (lookup,
miss, return, credit, release) and a pipeline model that runs the lookup
stages cycle by cycle with a ring larger than the hit window and both
anchors. They check ownership, data, order and deadlock, and each
counterexample becomes a bench case.

Resets
------

``rst_n`` is the reset of the core clock domain. It is asynchronous at the pin,
passes a two-flop synchronizer and resets the ``clk`` registers that hold
control state synchronously through ``core_reset``, because no ASAP7 scan flop
has an asynchronous reset. In test mode (the SCAN instruction)
``core_reset`` is taken from ``rst_n`` directly. ``jtag_trst_n`` resets the
TAP asynchronously. The TAP's registers are non-scan flops and stay out of
the chains, so that the SCAN instruction survives a shift.

``rst_n`` alone clears every ``clk`` register that holds control state: the
valid bits, pointers and counters of the queues, the lookup, the lanes and
retire, the slot state (tag valid, vertex valid and free bits, the pointer
and both anchors), the configuration (to the state in Hillock-CCV
interface), the credit counter and the BIST controller. A BIST run in
progress stops. Registers that only carry data behind a valid bit are not
reset, only their valid bits are: the tags and occurrence numbers, the entry
and packet payloads, the lanes' pipeline data, and the cull unit's stage-1
packet register and cull-mode delay line. The synchronizers are not reset
either and follow their inputs.
The TAP keeps its state, so the current instruction and the BIST request
stay. A request that is still high starts a new run as soon as the core is
idle after the reset, which is at once.

``jtag_trst_n`` alone puts the TAP in Test-Logic-Reset with IDCODE as the
instruction, test mode off and the BIST request low. The core runs on. A BIST
run in progress ends early, because its request has fallen. The BIST
controller still clears the tags and valid bits, and reports no result.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - derivation
   * - ``rst_n``
     - 4 ``clk`` cycles low, with ``clk`` running
     - one cycle in which the fall may miss the first synchronizer stage,
       two for the synchronizer, one synchronous clear
   * - ``jtag_trst_n``
     - one TCK period (20 ns) low with ``jtag_tms`` high at its release, or
       five TCK cycles with ``jtag_tms`` high, and after power-up before
       ``rst_n`` first rises
     - the clear is asynchronous, TMS high keeps the controller in
       Test-Logic-Reset through the release, and five TCK cycles with TMS
       high reach that state from any state. The TAP has no power-up reset.
       Until it is reset, a test mode that powered up on takes the core reset
       from the pin past its synchronizer, so the core's registers can leave
       reset on different edges, and a BIST request that powered up high
       starts a run.

Every register that ``rst_n`` clears resets in the same edge, so the fourth
edge clears every valid bit and handshake at once. The BIST request reaches
the core through a two-flop synchronizer, so one TCK period (28 ``clk``
cycles) covers its fall with a wide margin.

No port accepts a transfer while the logic behind it is in reset. The port
states during and after each reset, with the return of the eight vertex
credits, are given in Hillock-CCV interface (section Reset at the ports).
Vertex fetch and raster setup are in the core clock domain and must be reset
by the same ``rst_n``, so that no vertex, credit or triangle from before a
reset is seen after it. The bench's
partner models reset with the block.

BIST does not reset the core. A request waits until the core is idle: no
miss outstanding, the queues and lanes empty, no primitive open and every
slot free, with no command transferring in that cycle. While the run lasts,
``cmd_ready`` is low. At its end every tag and valid bit is cleared, since
the macros' contents are gone, and the free bits stay set. A draw that is
still open must be ended (a restart index or a topology packet) before BIST
can start, because the block has no other end-of-draw signal.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
   * - ``clk``
     - ``clk``
     - 709 ps in ``func``, ``capture`` and ``bist``, 4 ns in ``shift``
   * - ``tck``
     - ``jtag_tck``
     - 20 ns, asynchronous to ``clk``

Each mode has its own constraints and case analysis. Test mode is the output
of the TAP's SCAN decode register, and the BIST select is the output of the
BIST controller's active register, which drives every wrapper's BIST port.

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk``
     - ``scan_en``
     - test mode
     - BIST select
   * - ``func``
     - 709 ps
     - 0
     - 0
     - 0
   * - ``shift``
     - 4 ns
     - free
     - 1
     - free
   * - ``capture``
     - 709 ps
     - 0
     - 1
     - 0
   * - ``bist``
     - 709 ps
     - 0
     - 0
     - 1

Three signals cross between ``tck`` and ``clk``. The BIST request is a level
from the TAP and is synchronized in the BIST controller. BIST done is
synchronized in the TAP, and the pass bit and the failing macro are loaded
once, at the first TCK edge at which the synchronized done is high. That is
safe because they are set no later than done rises and hold until done falls,
and the load comes two TCK edges after that. A core reset clears them with
done, while the synchronized done still reads high for two or three TCK edges,
so they are never loaded again until done has fallen and risen. Test mode is static while
``clk`` runs in a test mode, since the instruction is loaded before the test
clocks start.

Test
----

Sixteen scan chains hold every ``clk`` flip-flop. Flops are swapped to scan
flops after the floorplan and stitched by placement after global placement.
Spare flops have their clock pins tied, so they are not on ``clk``, and they
stay out of the chains until a metal fix uses them (section Release 1.2).
Each chain is a strip of the die that starts and ends at the south edge and
bends around the macro columns. Chain lengths stay within 1% of each other
and no stitch is longer than 30 um. At about 14,000 flops a chain holds about
880 flops, so lengths may differ by at most eight. A lockup latch goes wherever
a chain changes clock or edge. With the TAP outside the chains none is
expected, and the chain report gives the count. A synchronizer's stages are
stitched one after the other, first stage first, and no chain ends on a first
stage. Every clock gate takes ``scan_en`` on its test enable. Note that
ASAP7's scan flop has only an inverted output, so a chain may invert between
flops, and the chain order view gives each stitch's polarity.

The BIST runs March C- on all 3 x LANES + 14 macros (17 at one lane) in parallel, through the
wrappers' BIST ports. Each 1R1W is written through its write port and read
through its read port. A write follows its read by one cycle, with a
one-cycle gap at each change of direction, so no 1R1W is read and written at
one address in one cycle. Each wrapper compares its read data and returns one
registered fail bit, and the first macro to fail is recorded. A run takes a few thousand ``clk`` cycles and
is set by the 256-word single-port macros (ten operations a word, one a
cycle, about 2,560 cycles).

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Its
instructions and data registers (IDCODE, BYPASS, SCAN and the 8-bit BIST
register) are given in Hillock-CCV interface (section Test access port). The
IDCODE's version field (bits 31:28) is 1 in release 1.0, 2 in release 1.1
and 3 in release 1.2, so that a tester can tell the dies apart. From release
1.2 on, the version is captured from four revision cells, so that a metal fix
can change it (section Release 1.2).

Floorplan
---------

Data enters on the west and north and leaves on the east, so the die is laid
out in three columns.

.. list-table::
   :header-rows: 1

   * - column
     - holds
   * - west
     - command input, tag lookup, miss queue, index queue control and
       assembler, with the two queue macros standing upright in one stack at
       the column's east side, pins facing west to the lookup
   * - middle
     - the assembler's deal registers in a channel at the west side, the
       lanes' six cull-record macros in one upright stack, pins facing west
       to the deal registers (lane 0's three at the south end), the vertex
       input and both vertex units along the north edge, and the lanes' cull
       units as horizontal bands below them
   * - east
     - the twelve attribute macros in two upright stacks of six, pins facing
       east, and the retire stage with the 768 output registers between the
       eastern stack and the east pins

.. figure:: figures/ccv_floorplan.png
   :width: 90%

   Floorplan of the ``ccv`` level in run 005, with the data flow

The figure shows the floorplan as run 005 built it. The shaded regions are
the fences of the first global placement, sized as the floorplan script sizes
them from the unit areas in its report (west 6,082 um2, vertex 3,978 um2,
lane 0 1,274 um2, east 1,004 um2, at 52.9% cell density outside the macros).
At one lane the vertex band takes about two thirds of the middle column,
since the vertex units hold three times the area of the cull logic. Macros
and pins are drawn where that run's layout has them. The script
doc/figures/ccv_floorplan.py drew the figure from the final DEF and the
floorplan report of run 005; drawn again from those of run 008, the
signed-off layout, it gives a byte-identical picture, since the macros, the
pins and the floorplan's unit areas did not move.

The twelve attribute macros fill the two stacks in corner and word order
from the south: the western stack holds corner 0's words 0 to 3 and corner
1's words 0 and 1, and the eastern stack corner 1's words 2 and 3 and corner
2's words 0 to 3. Corner ``c``'s macros so sit in the ``c``-th third of the
height, beside that corner's ``tri_data`` pins.

Outline
~~~~~~~

The outline is a rectangle sized from the cell count for 62% starting
utilization, cells and macros over the core, and no more than 1.3 times as
tall as it is wide. It was fixed at RTL freeze (commit c0e8afe, the macro
port clock gates) at a die of 161.892 x 205.740 um and a core of
159.732 x 203.580 um, 1.27:1, from the synthesized area of that commit. The sizes below assume 85,000
cells and are refined with the count of the first synthesis.

.. list-table::
   :header-rows: 1

   * - item
     - area
   * - ``fakeregfile_64x64``, 8.36 x 28.0 um, 18 of them
     - 4,213 um2
   * - ``fakeram_256x128``, 16.72 x 84.0 um, 2 of them
     - 2,809 um2
   * - macros
     - 7,022 um2
   * - cells, 85,000 at an average of 0.113 um2
     - 9,613 um2
   * - core at 62%
     - 26,831 um2

The average cell area assumes one cell in six is a flop (``DFFHQNx1``,
1.08 x 0.27 um, 0.292 um2) and the rest average 0.077 um2, a mix between
``NAND2xp5`` (0.216 x 0.27 um, 0.058 um2), ``AOI22xp5`` (0.087 um2),
``XOR2xp5`` (0.131 um2) and ``FAx1`` (0.204 um2), as the ASAP7 LEFs give them.
After the first synthesis the synthesized cell area replaces this estimate:

``core area = (cell area + 7,022 um2) / 0.62``, ``height = 185 um``,
``width = core area / 185 um``

The height is fixed by the 168-um macro stacks plus a channel of about 8 um
above and below for the vertex write bus and the south pins. At 85,000 cells
the core is 145 um wide and 185 um tall, 1.28:1. The rule holds for 82,200 to
125,500 cells (ratio 1.3 down to 1.0). Below that range, as with one lane, the
stacks must be split to keep the ratio. Scan flops add about 1,000 um2 after
the floorplan (0.073 um2 more per flop for ``SDFHx1``), about four points of
utilization. The die adds a margin of 2 um on each side of the core for the
pins.

Column widths follow each column's share of the cells at the average density
of the free area, ``(0.62 x 26,831 - 7,022) / (26,831 - 7,022)``, which is 48%.
A lane is about 40% of 85,000 cells (34,000, as dropping a lane takes 40% off),
so the lanes hold 68,000, the west column about 12,000 and the east column
about 4,000, with 1,000 in the TAP and BIST at the south edge. The east column
is then widened to fit both stacks, a channel and the output registers.

.. list-table::
   :header-rows: 1

   * - column
     - x (um)
     - width (um)
     - macros
     - local cell density
   * - west
     - 0 to 31
     - 31
     - 2 queue
     - about 55%
   * - middle
     - 31 to 117
     - 86
     - 6 cull record
     - about 60% in the lane bands
   * - east
     - 117 to 145
     - 28
     - 12 attribute
     - about 45%, mostly flops

The vertex strip takes about the north third of the middle column, assuming a
vertex unit is a third of a lane. Lane 1's upper cull-record macros then sit
beside the vertex strip, which suits their write port.

Pins and macros
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - count
     - layers
   * - west
     - ``cmd_*`` in the north part, ``miss_*`` below them
     - 174
     - M4, M6
   * - north
     - ``vtx_*`` over the middle column
     - 152
     - M5
   * - east
     - ``tri_data`` by corner, corner 0 in the south third, with
       ``tri_valid``, ``tri_ready`` and ``tri_flags`` at mid-height
     - 774
     - M4, M6
   * - south
     - ``clk`` and ``rst_n`` at the middle, ``jtag_*`` beside them,
       ``scan_in[i]`` and ``scan_out[i]`` together at the foot of chain
       ``i``'s strip
     - 40
     - M5

The east edge carries 774 pins in 185 um, about 2.1 a micron on each of M4
and M6, one every ten M4 tracks (0.048 um pitch) and seven M6 tracks
(0.064 um pitch). North pins stay on M5 to keep clear of the M7 bands.

Once the block has routed, the pins are frozen where that layout has them.
Their layers and shapes are kept in a pin file written from the final
layout, and the floorplan places every pin from it instead of running the
pin placer, so that a later netlist cannot move them. The floorplan check
fails when a placed pin differs from the file.

Macro pins are on M4 along one long edge (the west edge in R0), so the queue
and cull-record macros are placed R0 and the attribute macros MY, each pin
edge facing its logic. Every macro gets a 1 um halo, and the 4-um strip in
front of each pin edge is held at 50% placement density so that hold repair
finds room for about five buffers an input. A 64x64 has 78 live inputs
(the mask is tied), so five ``BUFx2`` (0.073 um2) each take 28 um2 of its
112-um2 strip. A 256x128 has 138 inputs, which take 50 um2 of its 336 um2.
The hold need at the macro pins (about 50 ps an input at every corner) rests
on the typical-only macro Liberty and is an estimate.

Routing layers and M7 bands
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Signals route on M1 to M7. M8 and M9 carry only the supply. A third of the M7
tracks are kept for the top's global buses, in evenly spaced bands across the
whole block that carry routing blockages. M7 runs north to south at a
0.064-um pitch, so 145 um holds 2,265 tracks. We use six bands of 126 tracks
(8.06 um), centred at ``(k + 0.5) W / 6`` for ``k`` from 0 to 5, which is
33.4% of the tracks and leaves 16.1 um of M7 between bands. For another width
the bands stay at six, each ``W / 18`` wide, rounded to whole tracks.

Power grid
----------

The grid runs M1 rails and M2 followpins on every row, M5 to M7 straps, and
an M8 and M9 mesh under the chip's 50-um bump array, VDD and VSS
alternating. Sign-off feeds it from the bump pads on M9, each pad a set of
source points across its footprint.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - strap width
     - pitch of each rail
   * - M1, M2
     - horizontal
     - 0.018 um
     - 0.54 um, VDD and VSS on alternate row edges
   * - M5
     - vertical
     - 0.12 um
     - 5.4 um, 2.7 um over the east column, 1.62 um over each macro
   * - M6
     - horizontal
     - 0.288 um
     - 5.4 um, 2.7 um over the east column
   * - M7
     - vertical
     - 0.544 um
     - 10.8 um, 5.4 um over the east column, only between the M7 bands
   * - M8
     - horizontal
     - 2.0 um (the layer's maximum)
     - 6.25 um, VDD and VSS 3.125 um apart
   * - M9
     - vertical
     - 2.0 um
     - 6.25 um, VDD and VSS 3.125 um apart

The M8 and M9 pitch divides the bump pitch by eight, so a strap pair is
centred under every bump and two straps of the pad's rail lie wholly under
each 16-um pad. Both carry source points, seven along each strap. Over a
macro, M5 straps at 1.62 um give each of its M4 supply rails five or six cuts,
where the core's 5.4-um pitch gave one or two.

Power estimate
~~~~~~~~~~~~~~

Peak load is full-rate strips with half the triangles culled, which is the
workload run. The first power run on the routed design measured 185 mW at TT,
124 mW of it at the macros' clock pins (section Memories). With the port
clocks gated it measured 94 mW: 30 mW in the macros (1.8 mW for each
attribute file at a read duty of 43%, 3.5 mW for each cull record at 86%, and
little in the SRAMs) and the rest in the logic. The first estimate, below, was
at least 58 mW at TT. The macros take 31 mW
(18 x 1.5 mW for the 64x64 and 2 x 2.0 mW for the 256x128), and the logic at
least 27 mW. That is about 2.2 W/mm2 over the core. The twelve attribute
macros put 18 mW into the east column, 6.4 W/mm2 over their own area. These
are estimates. The logic figure is replaced by the power of the workload
run's activity once the netlist exists.

The limit is 3% per rail at 1.25 times peak load. Static drop is linear in
the load current, and the 1.25 scales every current alike, so 3% at 1.25
times peak is 3 / 1.25 = 2.4% at peak, the workload's own load. Sign-off
checks 2.4% on the workload's activity. At 0.7 V that is 16.8 mV, with 83 mA a
rail at 58 mW.

Strap sizing
~~~~~~~~~~~~

Over a 145 x 185 um core, the 50-um array gives twelve bumps, six a rail, so
each bump feeds about 4,470 um2, a disc of radius R = 38 um, with 14 mA. We
treat the mesh as a sheet fed at the pad. A strap mesh with straps of width
``w`` at pitch ``p`` per rail has a sheet resistance of ``Rsq p / w``, and the
drop from a pad of radius ``r0`` to the edge of its uniformly loaded disc is
``I Rsq_mesh / (2 pi) (ln(R / r0) - 1/2)``.

M8 and M9 are about 0.35 ohm a square in the kit's extraction rules, so our
straps give 0.35 x 8 / 2 = 1.4 ohm a square. With source points across a pad
16 um wide (r0 = 8 um) the mesh drops 3.2 mV, 0.46%. One source point a pad
(r0 near 1 um) would read 1.4%, and narrow stock straps at a wider pitch
several times more, which is how a plain mesh scales to 3.4 to 6.8% from the
kit's measured case. The M5 to M7 straps and the M1 and M2 rails add about
0.2% by the same kind of estimate (a uniformly loaded strap between feeds
drops ``i r d^2 / 8``), dominated by M6 where the M7 bands leave gaps of up
to 16 um. The attribute macros, at three times the average density, get the
M5 to M7 straps at half the pitch.

We share the 2.4% as 1.0% for M8 and M9, 0.8% for M5 to M7 and their vias, and
0.6% for the rails and cell pins. The estimate of about 0.7% leaves margin for
the power figure, which is a lower bound, and for the sheet model. The drop
is run on the first floorplan at the estimated peak and recorded with the
runs. The sheet model proved optimistic for the macros, whose current entered
through one or two cuts a rail, and the power estimate low by a factor of
three. The grid stage's own drop analysis now takes the kit's sheet and cut
resistances and the measured load. On the layout of run 002, loaded with the
158 mW of sign-off's instance table (of its 185 mW), it read 50.4 mV where
sign-off read 51.2 mV. On the floorplan of the gated design it read 1.58%, well
under sign-off's figure on the routed design, since the rough placement spreads
the cells more evenly than the placer does, so it serves to compare grids and
not as a margin. Sign-off's drop on the gated design is 2.10% on VDD and
2.34% on VSS (run 003), worst at the south-east attribute macros, where the
nearest VSS bumps stand 50 um away. The pad size and the array's offset are assumptions until the chip
gives them (Hillock-CCV integration notes).

Clock tree
----------

``clk`` enters at the middle of the south edge and climbs a trunk on M5 up
the middle of the die, with branches on M6 across the columns. The macros'
clock pins hang on the register tree, not a macro tree of their own, so each
macro is clocked with the flops beside it. A macro's port clock gates take
the place of its clock buffer: they leave the clock net while the tree is
built and are then driven from the net above a nearby leaf. Each lane has its own clock gates
(``ccv_clock_gate``) per pipeline group, placed with their registers. The
registers on all four edges' ports must stay within the sign-off's window
around the mean arrival (on ASAP7, 5% of the period or 30 ps). We expect an
insertion delay of about 300 ps, an estimate that the first tree replaces.
``tck`` gets a small tree of its own for the TAP at the south edge, and
``scan_en`` a buffer tree from the south edge.

Release 1.1 ECO
---------------

Release 1.1 (``ccv_eco1``) changes the function of the signed-off 1.0 level
in one point, the discard bit, and steps the IDCODE's version. It is made as
an ECO on 1.0's routed database, as a block is changed once its layout is
closed. The floorplan, pins, ports and placed cells stay where they are, and
only the cells and wires that the change needs are added, resized or
rerouted.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.0
     - release 1.1
   * - cull-mode bit 5
     - ignored
     - discard, every triangle culled ahead of every other rule
   * - IDCODE
     - ``32'h1C5C_0001``
     - ``32'h2C5C_0001``
   * - cull-mode copies that hold bit 5
     - stage-1 configuration register
     - that register, delay-line stages 2 to 4 and the decision stage
   * - scan flops (``LANES`` = 1)
     - 17,510, in ten chains of 1,094 and six of 1,095
     - 17,514, in six chains of 1,094 and ten of 1,095
   * - shift cycles to load every chain
     - 1,095
     - 1,095

In the tree of tag ``v1.1`` the RTL and scripts of 1.0 stay as they are, so
that ``make`` rebuilds 1.0's database and sign-off unchanged. Every change to
the RTL, testbench, test cases, reference model and own checks is a patch in
eco/ccv_eco1/ of that tree, and ``make eco-tree`` applies the patches in
order to a copy of the tree in build/ccv_eco1/tree. The own checks of the
copy expect the new IDCODE, for one. Both releases are rebuilt from that tag
(section Release 1.2).

Before the ECO, the patched RTL is synthesized and compared with 1.0's
synthesized netlist, so that the proof of the ECO's netlist against the
patched RTL only has the changed cones to decide. The ECO then adds to the
routed netlist, in free sites beside their fan-in, the four new registers on
the lane's stage clocks, the discard term on the inputs of the survive and
flag registers, and the changed IDCODE capture on ``tck``. Each new register
is a scan flop stitched into a chain of 1,094 flops with a stitch of 30 um or
less, so the longest chain stays at 1,095 and the tester's shift count does
not change. The touched nets are rerouted incrementally, and setup and hold
on the new paths are repaired with new or resized cells only.

The four registers hang on separate gated leaf nets, and their direct paths
cross those nets with about 28 ps of skew against a hold margin of 5 ps at
FF, so they need hold repair as well as new stitches. Free sites near the
decision stage and the TAP are few at 1.0's utilization, so a new cell may
land far from its fan-in.

The ECO has its own sign-off configuration with the same limits as ``ccv``.
Its frozen table holds ports, placement (no cell of 1.0 moved or removed),
pins, pin order and outline to 1.0's routed database. The clock tree is not
frozen, since the new flops join its leaf nets. Its own targets are the cells
added and the nets rerouted. Release 1.1 goes out when its whole sign-off
passes, every own check passes on the ECO's final database, netlist and chain
order, and the 1.0 level built from the same tree still signs off.

Release 1.2
-----------

Release 1.1 is the block as the chip integrates it today, but its base
layers hold no spare cells, so a fix found after tapeout would need a whole
new mask set. Release 1.2 is the base that goes to tapeout. It has 1.1's
function, built afresh from the RTL, with spare-cell clusters placed among
the logic and an IDCODE version that a metal-only change can step, so that
later fixes (the first would be release 1.3) need new metal masks only. The
ports, pins, outline, macro places, floorplan, bump array and M7 bands are
those of 1.0 and 1.1, and every target of 1.0 must be met again.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.1
     - release 1.2
   * - discard
     - ECO cells on 1.0's layout, from a patch of the RTL
     - ordinary RTL, synthesized with the rest
   * - IDCODE
     - ``32'h2C5C_0001``, a constant
     - ``32'h3C5C_0001``, version from four revision cells
   * - layout
     - 1.0's, with 20 cells added and 52 nets rerouted
     - placed and routed anew on the same floorplan
   * - spare cells
     - none
     - 99 clusters of 16 cells (1,584 cells)
   * - scan flops (``LANES`` = 1)
     - 17,514, in six chains of 1,094 and ten of 1,095
     - 17,514, in six chains of 1,094 and ten of 1,095

Revision cells
~~~~~~~~~~~~~~

The TAP captures IDCODE bit ``28 + b`` from revision cell ``b``
(``ccv_revision_bit`` in ``g_version[b]`` of ``ccv_tap``). Each revision
cell holds a ``TIEHIx1`` and a ``TIELOx1`` and passes on the net of the tie
that matches its bit. The other tie drives nothing and is placed beside it.
A metal fix steps the version by moving the wire of each changing bit from
one tie to the other, as the example in Hillock-CCV interface (section Test
access port) shows.

Left alone, synthesis would fold the constant into the capture logic and
drop the ties. Equivalence, the bench and the four-state run would all still
pass, and the fault would show only when a metal fix moved a wire and the
IDCODE stayed. So both ties and both nets of every revision cell are
dont_touch in synthesis, and the layout sets dont_touch on them by name at
every stage, since a Verilog netlist carries none. The unconnected tie is
placed explicitly. An own check reads the final database and traces each
version bit's capture input to its tie, with a tie of the other value
beside it. The TAP register map and the netlist TAP tests read the version
from these cells rather than from the TAP's parameter, so that they give a
die's version after a metal fix too.

Spare cells
~~~~~~~~~~~

Every point of the standard-cell rows, judged on a 5 um grid, must lie
within 20 um (Manhattan) of a spare of each type. Spare cells are placed in
clusters on a lattice over the standard-cell area to meet that. Lattice rows
are 16 um apart, clusters are 32 um apart within a row, and every other row
is offset by 16 um. In coordinates turned by 45 degrees this is a square
lattice, so no point lies more than 16 um from a lattice point, and the other
4 um cover the spread of a cluster's cells and their legalization. The
clusters are planned against a 2.5 um grid from the corner of the core,
which holds every 5 um grid from the corner or from its middle.

The lattice alone leaves the narrow channels between the macro stacks and
the rows along the core's edges out of reach. Extra clusters go where they
cover most of what is left. A cluster takes three rows of 3.2 um where there
is room, else six rows of 1.7 um or seven of 1.4 um, which fit the
channels beside the index queue and between the attribute stacks. Those
narrow clusters spread further along the channel, so they are planned for
12.5 um. Release 1.2 has 65 clusters on the lattice and 34 in the channels
and along the edges, 99 in all.

.. list-table::
   :header-rows: 1

   * - cell
     - count in a cluster
     - typical use in a fix
   * - ``SDFHx1``
     - 2
     - a new register, of the design's own scan flop type
   * - ``NAND2x1``, ``NOR2x1``, ``INVx1``
     - 2 each
     - small logic changes
   * - ``AOI22x1``, ``OAI22x1``, ``XOR2x1``
     - 1 each
     - a select, a compare bit
   * - ``BUFx12f``
     - 1
     - a buffer strong enough for a long net
   * - ``BUFx2``
     - 1
     - a hold buffer, of the kind hold repair uses
   * - ``ICGx1``
     - 1
     - a clock gate for new registers
   * - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     - the cluster's constants

A cluster takes 8.6 um of row (2.32 um2). Every spare is RVT (``_R``),
because most of the logic and every hold buffer is RVT, so a spare can stand
in for the cell it replaces without changing the threshold mix, and RVT
idles at the lowest leakage. The 99 clusters hold 1,584 cells, 1.5% of the
block's cells. A lattice of about 60 clusters would be 1% of them, and the
channels between the macros take the rest.

Every spare input is tied low to its cluster's ``TIELOx1`` net and every
output is left open. The flops' and the clock gate's clock pins are tied
too, so that they join no clock tree, and the spare flops join no scan chain.
Instance names start with ``spare_`` and give the cluster and the cell. The
gates are dont_touch, set by name at every stage. The flops are not, because
a dont_touch flop stops the clock-tree builder. The clock-tree, repair,
chain and own scripts pass over ``spare_*`` cells. The clock-tree stage in
particular reads the output net of every clock gate, which a spare's lacks.

The placement stage stitches the chains on the legal places of the flops,
after a first repair, and then creates the clusters before a second repair
and legal placement. Created earlier, they would have no nets during the
timing-driven placement, which scatters such cells by density. Stitched on
the global placement instead, as in release 1.0, a flop that legal placement
moved out of a macro channel made a stitch of 34 um. Repair and
the placer can also remove or move cells without fanout, so the spares are
counted after every stage. An own check reads the final database and fails
on a cluster that is missing, a spare input that is not tied, a spare
output that is connected, a spare flop on a clock net or in a chain, or a
grid point farther than 20 um from a spare of each type.

A metal fix that uses a spare flop clocks it from its nearest leaf net and
stitches it into a chain, first into the chains of 1,094 flops. The longest
chain may then grow to 1,096 flops, still within 1%, so the integration
notes give the shift count of each release. A spare used as a hold buffer
is counted with hold repair's buffers by the cell-mix check.

Checks with spares
~~~~~~~~~~~~~~~~~~

The equivalence proofs pair registers, and a spare flop has no partner and
no reader. The proofs therefore read the final netlist without the
``spare_*`` cells, once the spare check has shown them unconnected, as the
scan outputs are already left out.

Layout and sign-off
~~~~~~~~~~~~~~~~~~~

The flow runs on the same floorplan, pin file, macro places and blockages,
inside the frozen outline, and starting utilization is read at the
floorplan as before. The grid's straps may be strengthened if the fresh
placement's drop needs it, since the VSS drop had 0.06 points of margin in
1.0. Figures of 1.0 are the reference, and a margin that shrinks is listed
in the run record with its cause. A check holds the LEF's pins to 1.1's.

Release 1.2 is the ``ccv`` level. signoff/ccv.toml signs it off against the
same locked limits, and its figures are recorded anew in runs/signoff.csv.
signoff/ccv_eco1.limits.toml stays in the tree because the lock check wants
every locked file. Releases 1.0 and 1.1 are rebuilt from tag ``v1.1``,
which reproduced both byte for byte in runs 010 and 011. A build of tag
``v1.0`` writes dated GDS headers and cannot match 1.0's manifest.
