Hillock-CCV design review
=========================

Before design work the plan was checked by working concrete cases through it:
the slot protocol, area and pins against the floorplan, budgets across
boundaries, and the clock and power plans. Each row is a fault shown by its
failing case, with the fix that Hillock-CCV specification now carries and the
test or run that covers it. R1 to R14 came from the first pass. R15 to R20
came from a second pass over the slot protocol, the flags and the mode
changes, after the first fixes. E1 to E4 came from a review of the release
1.1 ECO plan against the released RTL and scripts, and S1 to S5 (section
Release 1.2 plan) from a review of the tapeout base with spare cells. No
requirement was eased.
The last column names the run in which that coverage last ran: run 008, the
whole sign-off of commit 30e5aba from a clean checkout on 2026-12-24 (SIGNOFF
PASS), with the own checks of ``make signoff`` and the slot-protocol model
check that its record lists. E1 to E4 were covered first by run 010, whose
sign-off of the ECO failed on the review faults alone, and last by run 011,
the whole ``make signoff`` of commit 7e3076d from a clean checkout on
2026-12-25: its own checks on the ECO's database, netlist and chain order,
and its sign-off of the ECO with the release bars (SIGNOFF PASS).

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 25 14 12

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - last run
   * - R1
     - Beats ``{10,11,12,13}`` then ``{12,11,14,13}``: the second is compared
       while the first allocates, so 11, 12 and 13 miss twice and take two
       slots each. A later lookup of 12 matches two tags and the encoder
       returns a third slot.
     - serious
     - Compare each beat with the previous beat's indices and take that
       beat's slot on a match. Assert that a ring match has at most one bit.
     - pipeline model, ``+test=review_cases``, the RTL assertion in every run
     - run 008 ``bench``; model check of run 008
   * - R2
     - A beat hits slot ``P + 6`` with its last index, the next carries one
       index and the one after four misses. The lookup waits for a slot that
       only the stalled beat can free, or overwrites a slot still in use.
     - serious
     - Every slot a beat allocates must be free. A hit among the eight slots
       from the pointer is a miss and its tag is cleared.
     - pipeline model, ``+test=review_cases``
     - run 008 ``bench``; model check of run 008
   * - R3
     - Fan A of 40 vertices, a restart, a three-vertex fan, a restart, fan C:
       C's anchor reuses A's slot while A's triangles are in flight, or a
       63-vertex fan counted in the mark pins the ring.
     - serious
     - Anchors 62 and 63 outside the ring and the mark, each with a busy bit
       cleared when its fan's mark-only entry retires. Fans take them in
       turn.
     - message model, pipeline model, ``+test=topologies``
     - run 008 ``bench``; model check of run 008
   * - R4
     - A 40-vertex mesh drawn again and again only hits, so idle slots keep
       old numbers that read as busy after the counter wraps. Two-index
       strips never release. A slot freed before its late return arrives is
       overwritten by it.
     - serious
     - 13-bit occurrences, a free bit per slot set only with the vertex
       valid, and a mark-only entry at the end of every primitive.
     - pipeline model, ``+test=workload`` (past the wrap),
       ``+test=topologies``
     - run 008 ``bench``; model check of run 008
   * - R5
     - ``rst_n`` alone with misses outstanding: vertex fetch, not reset,
       returns old vertices into slots of new indices and holds more credits
       than the buffer has. BIST, which held the core in reset, did the same.
     - serious
     - ``rst_n`` also resets vertex fetch and raster setup (integration
       rule). BIST no longer resets the core. It waits for idle, holds
       ``cmd_ready`` low and clears every tag and valid bit.
     - ``+test=resets``, ``+test=crossings``, ``+test=tap_bist``
     - run 008 ``bench``
   * - R6
     - W = NaN, or the position (0, 0, 0, 0): no compare is true, the vertex
       is mapped, and the triangle leaves with meaningless coordinates and
       needs-clip clear.
     - serious
     - Not-finite and W-not-positive bits in the cull record. NaN culls,
       infinity and W not above zero set needs-clip, and the outcode compares
       are written so that NaN sets them.
     - reference model, ``+test=special_values``
     - run 008 ``bench``
   * - R7
     - The 18-cycle bound had no spare: the fourth triangle of a beat left
       at 18 once the lane register and the three-stage multiply were
       counted. At peak load the queue filled and a hit triangle waited about
       1,000 cycles.
     - serious
     - Every register counted (first triangle 14, fourth 17). The lookup runs
       ahead only while the assembler waits for a vertex, otherwise
       ``cmd_ready`` holds the stream.
     - latency assertion on every hit triangle of the hit-only segments of
       ``+test=workload``, ``+test=survivors`` and ``+test=review_cases``
     - run 008 ``bench``
   * - R8
     - 62 slots at one new vertex a clock: a slot lives at least 34 clocks in
       the block, so the rate holds only up to a round trip of 28 clocks. At
       100 clocks it is 463 per 1,000.
     - serious
     - The specification states the round trip and ``62 / (34 + T)`` beyond
       it. The fetch model uses 28.
     - ``+test=unique``
     - run 008 ``bench``, ``goals``
   * - R9
     - 58 mW over 145 x 185 um (2.2 W/mm2, 6.4 W/mm2 over the attribute
       macros) with twelve alternating bumps drops 3.4 to 6.8% on a plain
       mesh, against 2.4%.
     - serious
     - M8 and M9 straps sized from the estimate, denser M5 to M7 over the
       east column, each pad a set of source points. The first sign-off run
       measured 185 mW and 7.3%, since every macro clock pin toggled in every
       cycle. The macro port clocks are now gated, M5 is denser over the
       macros and the mesh is at the layer's maximum width: 94 mW and 2.34%.
     - ``make ir`` on the floorplan, sign-off ``ir`` (runs 002 and 003)
     - run 008 ``ir``; drop offsets of run 008
   * - R10
     - Choosing ``LANES`` by nearest cell count picks one lane if two lanes
       come above about 106,000 cells, and one lane cannot reach the strip
       goal of 1,900.
     - serious
     - The rule stands, and a change of ``LANES`` re-locks the strip goal.
       The first synthesis chose one lane, and the goal is now 950 per 1,000
       clocks, one lane's 1,000 less 5%.
     - first synthesis run
     - run 008 ``size``, ``goals``
   * - R11
     - A packet written into a lane register in one cycle changes the
       decision of a triangle dealt a cycle earlier.
     - minor
     - Packets travel down each lane as entries and update each stage's copy
       as they pass.
     - ``+test=configs``
     - run 008 ``bench``
   * - R12
     - March C- reading and writing one 1R1W address in one cycle, which the
       macro model returns as X.
     - minor
     - Write one cycle after the read, with a one-cycle gap at each change
       of direction.
     - ``+test=tap_bist``, ``+test=bist_fault`` (a stuck bit planted in the
       macro models), ``make bist-netlist`` on the final netlist
     - run 008 ``bench``, own ``bist-netlist``
   * - R13
     - A chain ordered by placement alone ends on a synchronizer's first
       stage beside the south pins.
     - minor
     - Synchronizer stages stitched in order, first stage first, and no chain
       ends on a first stage.
     - chain report, sign-off ``crossings``
     - run 008 own chain check, ``crossings``
   * - R14
     - Runs of eight survivors then eight culled triangles hold the strip
       figure near 1,333.
     - minor
     - The workload interleaves culled and surviving triangles.
     - ``+test=workload``
     - run 008 ``bench``
   * - R15
     - Beats ``[m m m h]`` with ``h`` repeated: ``h`` always takes the
       previous beat's slot and is never judged by the window. After 21 beats
       the pointer needs ``h``'s slot, which only a triangle of the waiting
       beat can release, and the lookup hangs.
     - serious
     - Resolve the slot first (previous-beat match over tag match), then
       apply the window to the resolved slot in the allocation cycle.
     - pipeline model, ``+test=review_cases``
     - run 008 ``bench``, own ``review-faults``; model check of run 008
   * - R16
     - Pointer at 10, slot 10 free and tagged A. Beat ``[B]`` takes slot 10
       while beat ``[A]`` is compared and still sees tag A. The window then
       covers 11 to 18, so A hits and its triangle gets B's position.
     - serious
     - In the allocation cycle, reject tag matches on the slots that the
       previous beat allocated, unless the index matched that beat's own.
     - pipeline model, ``+test=review_cases``
     - run 008 ``bench``, own ``review-faults``; model check of run 008
   * - R17
     - Beats ``[a0 a1 a2 R]``, ``[b0 a0 b2 R]``, ``[c0 c1 c2 R]``: the second
       ``a0`` takes anchor 62 as an ordinary vertex, 62 is freed with the
       first fan, ``c0`` is fetched into it, and ``(b0, a0, b2)`` reads
       ``c0``. Merging ``[a0 R b0 a0]`` inside a beat fails the same way.
     - serious
     - Anchor occurrences take no part in the previous-beat match or the
       merge, in either direction. A fan's first index is always fetched into
       its anchor and other indices are looked up only in the ring.
     - pipeline model, message model, ``+test=review_cases``
     - run 008 ``bench``, own ``review-faults``; model check of run 008
   * - R18
     - Fan A holds 62, then beat ``[R b0 R c0]``: ``b0`` takes 63 and ``c0``
       waits for 62, but fan A ends only with the first ``R``, which is in
       the waiting beat. The block hangs.
     - serious
     - Split the beat at a fan start whose anchor is busy. Earlier indices
       and restarts go on, the rest waits. A one-index fan forms no triangle.
     - pipeline model, ``+test=review_cases``, ``+test=topologies``
     - run 008 ``bench``, own ``review-faults``; model check of run 008
   * - R19
     - One corner at clip (0, 0, -1, 0.5) and two inside: finite, W above
       zero, inside the guard band and not trivially rejected, so it leaves
       mapped with needs-clip clear and depth -2.
     - serious
     - Needs-clip is also set when a corner has its near or far outcode bit,
       after trivial reject.
     - reference model, ``+test=special_values``
     - run 008 ``bench``, own ``review-faults``
   * - R20
     - A strip sends ``v0 v1 v2`` and pauses. The core looks idle, BIST runs
       and clears the valid bits, and ``(v1, v2, v3)`` then waits forever. A
       viewport packet there mixes two viewports in one triangle.
     - serious
     - BIST starts only with no primitive open and every slot free. A
       viewport packet ends the open primitive, as a restart does.
     - ``+test=tap_bist``, ``+test=configs``
     - run 008 ``bench``, own ``review-faults``
   * - E1
     - The ECO was to be released on its SIGNOFF PASS alone. Four new flops
       stitched into a chain without a new chain order view, or with a 35-um
       stitch, still pass it, since sign-off does not trace scan, and the own
       checks read 1.0's build. The netlist BIST test expects IDCODE version
       1 and stops before the March.
     - serious
     - Release 1.1 needs every own check to pass on the ECO's final database,
       netlist and chain order. The own checks' expectations are part of the
       ECO's patch.
     - the ECO's ``make signoff`` with every own check on the ECO's database,
       netlist and chain order; run record 010
     - run 011 (own checks and the ECO's sign-off, SIGNOFF PASS); first run 010
   * - E2
     - The patch held the RTL and tests only. The reference model reads
       cull-mode bits 0 to 4, so discard cases expect survivors. The TAP-map
       check holds the RTL's IDCODE to the interface document and fails.
       Four new flops in a 1,095-flop chain make 1,099, while the notes tell
       the tester 1,095 shift cycles.
     - serious
     - The model and the own checks are in the patch, the documents state
       both releases, 1.1's hand-off is built from the ECO's database, and
       the new flops go into 1,094-flop chains.
     - patched bench with discard cases (``+test=configs`` segments 3 and 4,
       ``+test=special_values`` segment 1, ``+test=topologies`` segments 8
       to 12, ``+test=resets`` segments 6 to 11, ``+test=tap_bist`` segments
       6 and 7), ``make eco-handoff`` with its TAP map, chain check
     - run 011 (own checks and the ECO's sign-off, SIGNOFF PASS); first run 010
   * - E3
     - Discard placed beside the other cull-mode rules is skipped by the
       needs-clip override, which keeps a needs-clip triangle whatever the
       later culls say. A triangle with a W <= 0 corner leaves on ``tri``
       while discard is set.
     - serious
     - Discard is a rule ahead of all others and culls needs-clip triangles
       too.
     - patched bench, ``+test=special_values`` segment 1: each NaN,
       infinity, W = 0, W = -0, W < 0, guard-band and one-plane reject
       corner with discard set, clear and toggled
     - run 011 (own checks and the ECO's sign-off, SIGNOFF PASS); first run 010
   * - E4
     - Only a decision-stage bit was planned. The cull-mode bits pass a
       three-stage delay line from a register that the next packet
       overwrites a cycle later, so a cull-mode packet with discard followed
       by a scissor packet loads discard as 0. Four flops on four gated leaf
       nets are needed, with hold across about 28 ps of skew against 5 ps of
       margin at FF.
     - serious
     - A new register at every cull-mode copy after stage 1, each stitched
       and repaired for hold. The clock tree is not frozen.
     - patched bench, ``+test=configs`` segment 4: a cull-mode packet with
       and without discard, another packet the next cycle, then a strip; the
       frozen check; hold at FF
     - run 011 (own checks and the ECO's sign-off, SIGNOFF PASS); first run 010

Each fix of R15 to R20 is also held against the RTL. A copy of the RTL with
the rule taken out must fail the run that covers it, with the failure that the
case predicts, and the RTL itself must pass that run (``make review-faults``).
R17 and R20 have two such copies, one for each half of the fix. Taking out
only one condition of the BIST start (no primitive open, or every slot free)
is not shown by any run, because in the RTL either condition alone keeps BIST
waiting in those cases.

Release 1.2 plan
----------------

The plan for release 1.2 (1.1's function built afresh from the RTL, with
spare cells and a metal-programmable IDCODE version) was read against the
requirements and the released project, and each fault below was checked
against the files that it cites. Hillock-CCV specification (section Release
1.2) carries the fixes. The last column names the run in which that
coverage last ran.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 25 14 12

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - last run
   * - S1
     - The 1.1 patch was to be taken into the RTL, bench, model and cases
       only. The netlist BIST, scan-shift and four-state tests still expect
       ``32'h1C5C_0001`` and stop on 1.2's netlist. The TAP map reads the
       TAP's parameter, so after a metal fix it would give version 3 for a
       die that reads 4.
     - serious
     - The whole patch is taken in, the own checks expect
       ``32'h3C5C_0001``, and the TAP map and the netlist TAP tests read the
       version from the revision cells.
     - own ``bist-netlist``, ``scan-shift`` and ``xcheck`` on 1.2's final
       netlist; the TAP map in 1.2's hand-off
     - run 013
   * - S2
     - Synthesis builds the IDCODE capture on the constant and keeps a tie
       that drives nothing, or drops the other tie. Equivalence, the bench
       and the four-state run all still pass, and the fault shows only when
       a metal fix moves a wire and the IDCODE does not change.
     - serious
     - Both ties of every revision cell and their nets are dont_touch in
       synthesis and by name at every layout stage. An own check traces each
       version bit's capture input to its tie, with the other tie beside it.
     - revision check on the final database (``make check-revision``) and
       its bad inputs (``make check-revision-faults``); a copy of the final
       netlist with one bit's wire moved to the other tie, whose netlist TAP
       test must read the changed version (``make revision-wire``)
     - run 013
   * - S3
     - The proof of the final netlist pairs registers and refuses unread
       ones, so about 120 spare flops with no partner and no reader fail the
       equivalence step of CI on every landing.
     - serious
     - The proofs read the final netlist without the ``spare_*`` cells,
       once the spare check has shown them unconnected.
     - the final netlist proved without spare cells after the spare check;
       sign-off ``equiv`` and ``rtl`` on 1.2
     - run 013
   * - S4
     - The clock-tree stage reads the output net of every clock gate, and a
       spare clock gate's open output has none, so the stage stops. Spares
       created before the incremental timing-driven placement have no nets
       and are scattered by density.
     - serious
     - Spares are created after the scan stitch and before repair and legal
       placement. The clock-tree, repair, chain and own scripts pass over
       ``spare_*`` cells.
     - the flow through routing in CI; spare check on the final database
       (``make check-spares``), with the 5-um grid and the 20-um reach
     - run 013
   * - S5
     - 17,514 flops make six chains of 1,094 and ten of 1,095, so stitching
       spare flops only into chains of 1,094 serves six flops at most, and
       only where such a chain passes within 30 um. A fix with four
       registers in one lane then makes a chain of 1,096, and the shift
       count in the integration notes is wrong.
     - serious
     - A metal fix stitches into chains of 1,094 first and may reach 1,096,
       within 1%. The integration notes give the shift count of each
       release.
     - chain check on 1.2's final database; shift counts in Hillock-CCV
       integration notes (section Scan)
     - run 013

Smaller points were taken into the plan too. The reach is judged on a 5-um
grid, with extra clusters beside the macro stacks. Each cluster holds a
small buffer of the kind hold repair uses, counted as a hold buffer if a fix
uses it. The unconnected tie of each revision cell is placed explicitly, and
the chip times the block again with 1.2's views.
