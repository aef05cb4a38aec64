# Hillock-CCV

Hillock-CCV is the clip-cull-viewport front end of a desktop GPU. It looks up
four indices a clock in a 64-slot post-transform vertex cache, fetches the
misses, maps returned vertices to 16.8 fixed-point screen space, assembles
lists, strips and fans, culls (rasterizer discard, trivial reject, back face,
zero area, scissor, small primitive) and sends survivors in order on a
768-bit bus. It is one flat level, `ccv`, in ASAP7 at 709 ps (1.41 GHz at
SS, 0.63 V, 100 C), with `LANES` = 1, 17 macros, full scan in 16 chains,
March C- BIST and an IEEE 1149.1 TAP.

Main holds release 1.3, the base that goes to tapeout in place of 1.2:
release 1.2's design with four corrections to its RTL, placed and routed
afresh by the same flow on the same floorplan and pins. At one lane,
`cmd_ready` now holds the stream whenever a beat taken at the next edge could
not have its hit triangles on `tri` within 18 edges, counting the entries
that wait at the merge after a stall; at two and three lanes the assembler's
walk goes on into the next beat, so three lanes decide three triangles a
clock; the TAP loads the BIST result once per rise of done, so a core reset
between a run and its read no longer reads done with pass 0; and the cull
unit's packet check waits for the first packet after reset. Release 1.2's
spare-cell plan (98 clusters on this netlist) and revision cells stay, and
the IDCODE stays `32'h3C5C_0001` (version 3, as 1.2). After run 015 the RTL
changed at two and three lanes only, where the latency bound now holds in
the bench's lane runs: the retire stage's FIFOs hold survivors alone, and
the command input bounds the assembler's walk ahead (run 016). At one lane
synthesis gives run 015's netlist byte for byte. The specification is
doc/plan.rst, doc/interface.rst and doc/arithmetic.rst, each stating every
release, the review table doc/design_review.rst, and the integration notes
doc/integration.rst.

![routed ccv level, release 1.3](doc/figures/ccv_layout.png)

The picture is release 1.3's layout, drawn from the final DEF of run 015's
build (SHA-256 d9e0d0480c39f545…) by flow/ccv/picture.py (`make picture`):
placed cells in grey, the 17 macros named by unit, the 98 spare-cell clusters
in magenta, pins coloured by interface, routing and supply hidden.

**Status.** Release 1.3 is signed off by run 015 (runs/015-release-1.3.rst):
a clean checkout of fca702d through one `make signoff SYNTH_THREADS=8
PNR_THREADS=8 SIGNOFF_THREADS=8 RUN=015 SIGNOFF_FLAGS=--record` from
07:29 to 09:31 on 2026-12-26 (2 hours 2 minutes, its processes at most 33.5 GB
together, no swap): the level and its hand-off in 10.5 minutes, all 20 own
checks passed in 6 more, and the whole sign-off, in all four modes (1
hour 45 minutes at `-j 8`), ended in
**SIGNOFF PASS** (29 checks passed; frozen, antenna, rebuilt, levels and record not applicable). It wrote runs/signoff.csv anew, committed
unedited in 5eda775. The run with the release bars
(`SIGNOFF_FLAGS=--release`, which holds a build to that file) has not been
made on 1.3, and no tag is set for it yet. The commits after fca702d change
runs/signoff.csv, the documents, the run records, tools/, the release named
by the TAP map check (scripts/tap_map.py and its fault test, whose map and
verdict are unchanged), the bench's cases and CI's lane runs, and the RTL at
two and three lanes (e58bd85, b96ae6b). At one lane synthesis of b96ae6b
gives run 015's netlist byte for byte (SHA-256 d21c7507e5eaaacf…), and the
equivalence checker proves that netlist equal to b96ae6b's RTL (run 016,
runs/016-lanes-latency.rst), so run 015's layout and sign-off stand for
it. Release 1.2 (`v1.2`, run 014), 1.1 (`v1.1`, run 011)
and 1.0 (`v1.0`, run 008) stay signed off.

## Releases

| release | level | tag | commit | signed off by | manifest |
|---|---|---|---|---|---|
| 1.3 | `ccv` | none yet | fca702d (build); 5eda775 (record) | run 015, 2026-12-26, whole sign-off with `--record`; the release-bar run is open | runs/015-handoff-manifest-1.3.txt |
| 1.2 | `ccv` | `v1.2` | c8d7576 | run 014, 2026-12-25 | runs/014-handoff-manifest-1.2.txt (equal to run 013's) |
| 1.1 | `ccv_eco1`, an ECO on 1.0's routed level | `v1.1` | 7e3076d | run 011, 2026-12-25 | runs/011-handoff-manifest-1.1.txt |
| 1.0 | `ccv` | `v1.0` | 6db8a5f | run 008, 2026-12-24 (again by runs 010 and 011 from the 1.1 tree) | runs/009-handoff-manifest.txt |

Release 1.2 is rebuilt from a clean checkout of tag `v1.2` with `make
handoff SYNTH_THREADS=8 PNR_THREADS=8`; run 014 built it so (inside `make
signoff`) and matched run 013's 38 views.

Releases 1.0 and 1.1 are rebuilt from tag `v1.1`, whose tree builds 1.0's
level unchanged and then 1.1 as an ECO on it. Take a clean checkout of
`v1.1`, make its build/ a link to an empty folder, and run

    make handoff eco-handoff SYNTH_THREADS=8 PNR_THREADS=8

The thread counts are inputs of the layout stages, so they must be 8 to give
the released bytes. The two targets run no sign-off, so the locked limits
need not be copied in. Release 1.0's views land in build/ccv/handoff and
1.1's in build/ccv_eco1/handoff, each with its MANIFEST.txt, which
scripts/manifest_same.py (on main) holds to the released manifest:

    python3 MAIN/scripts/manifest_same.py MAIN/runs/009-handoff-manifest.txt build/ccv/handoff/MANIFEST.txt
    python3 MAIN/scripts/manifest_same.py MAIN/runs/011-handoff-manifest-1.1.txt build/ccv_eco1/handoff/MANIFEST.txt

Run 012 (runs/012-v1.1-rebuild.rst) did this from a clean checkout of
`v1.1` in 20.5 minutes, and all 37 views of each release matched. The
sign-offs of runs 008 and 011 stand on those bytes and were not run again.
A build of tag `v1.0` is not a substitute: it writes dated GDS headers, so
its GDS cannot match 1.0's manifest.

## Release 1.3: targets and results

Every figure comes from run 015 (runs/015-release-1.3.rst): the sign-off
(`signoff run signoff/ccv.toml --record`, excerpt
runs/015-signoff-excerpt-1.3.txt) and the own checks of `make signoff` on
the clean-checkout build of fca702d, unless the row names another run.
"Sign-off" names an item of the sign-off, "own" one of the project's checks.
Release 1.2's figures are run 014's.

| target | limit | release 1.3 | release 1.2, run 014 | source | state |
|---|---|---|---|---|---|
| clock, setup | 709 ps at SS, 21 ps uncertainty | +12.0 ps at SS in `func`, `capture`, `bist` (`cmd_count[2]` to the command register); `shift` +1,497 ps | +10.2 ps | sign-off `slack` | met |
| clock, hold | 8 ps uncertainty, every corner | +5.2 ps at FF in every mode, +19.3 ps at SS | +5.3 ps | sign-off `slack` | met |
| port budgets, constraints, exceptions | as 1.2 | `sdc` 39 of 39, `constrained` 33 of 33, `exceptions` 3 of 3 (18 exceptions over 5,260 of 167,504 endpoints) | the same counts, 5,208 of 167,387 | sign-off `sdc`, `constrained`, `exceptions` | met |
| clock at the ports | port registers within the skew window | sign-off `clocks` 32 of 32 (port skew 16.9 ps); own check 16.7 ps from the mean at SS (limit 30) | 13.0 ps (own) | sign-off `clocks`; own clock check | met |
| static IR drop | 2.4% at the workload | 2.14% VDD, 2.35% VSS; array moved half a pitch in x, y, both: at most 2.25% VDD, 2.13% VSS (`make ir-offsets` on run 015's build) | 2.09%, 2.33% | sign-off `ir` | met, 0.05 points of margin |
| power | estimate | 94.19 mW at the workload, `func`, TT (macros 58.9) | 93.90 mW | sign-off `power` | measured |
| strip, new vertices, survivors | 950 per kcycle each | 1,000 / 951 / 1,000 | 1,000 / 951 / 1,000 | sign-off `goals`, `bench` | met |
| latency bound | 18 edges for every hit triangle with `tri_ready` high from the second edge before its beat, later only behind a busy `tri` and within 64 | 9,853 hit triangles checked by the sign-off bench, worst 18 edges (one lane); at two and three lanes every hit triangle of the lane runs, worst 33 and 52 edges behind a busy port (run 016, b96ae6b) | checked only in segments without a stall | sign-off `bench`; own `lanes-bench` (on the RTL) | met |
| three lanes | 2,850 strip triangles per kcycle with two of three culled | 2,998 (2,000 at two lanes with goal 1,900; workload strip 2,000 at two lanes and 1,998 at three, goal 1,900; run 016) | 2,000 | own `lanes-bench` (on the RTL) | met |
| die area | at most 33,308 um2 | 33,307.7 um2, the same outline | 33,307.7 um2 | sign-off `goals` | met |
| pins | 1.1's | LEF size and 1,142 pins equal to 1.1's; 0 pins off flow/ccv/pins.txt | the same | own `lef-pins`, floorplan check | met |
| starting utilization | 62% | 62.1% | 62.0% | own floorplan check | met |
| M7 blockage | bands over the macros | 33.0% of M7 tracks in 53 bands | 33.0% | own floorplan check | met |
| SLVT share | under 28% of cells | 14.52% (15,610 of 107,475) | 13.11% | own `cell_mix` | met |
| hold buffers | under 7% of cell area | 2.58% (5,080 buffers, no spare in use) | 2.47% (4,884) | own `cell_mix` | met |
| cells | | 89,123 synthesized, 107,475 placed, 15,710 um2 | 87,886, 106,037, 15,625 um2 | sign-off `size`, `placement` | measured |
| spares | every row point within 20 um of each of 12 kinds, on a 5 um grid | 98 clusters, 1,568 cells (1.5% of cells), worst 17.7 um (tie-low), inputs tied, outputs open | 99 clusters, 1,584 cells | own `check-spares` and its bad inputs | met |
| revision cells | each version bit from its tie, the other beside it | 4 of 4, version 3 from the ties, partners 0.16 to 0.32 um away; moved wires read 7 (bit 2) and 4 (bits 0 to 2) | the same | own `check-revision`, `revision-wire` | met |
| scan | 16 chains within 1%, no stitch over 30 um | 17,527 flops in eight chains of 1,095 and eight of 1,096, longest stitch 22.7 um, 196 spare flops in no chain; shift through all 16 chains | 17,514, 1,094 to 1,095, 23.2 um | own chain check, `scan-shift` | met |
| BIST | every macro through the TAP on the final netlist | pass, IDCODE 32'h3C5C_0001, no failing macro | pass | own `bist-netlist` | met |
| routing | no DRC | 0 router markers, wire length 785,103 um; sign-off 0 opens and shorts; DRC 0 violations in 72 of 357 windows, and 0 in each of four more draws (`--seed` 2 to 5), 211 of 357 windows over the five draws | 779,265 um, 213 of 357 windows over five draws | flow `route`, sign-off `routing`, `drc` | met |
| global route | | 54 tracks over adjusted capacity, none short of real tracks | 31 | flow `grt` | listed |
| equivalence | final netlist equal to the RTL | synthesized netlist equal to the RTL; final netlist without spares equal to it, register by register; sign-off `equiv` 6 of 6, `rtl` 6 of 6 | the same | own `equiv-final`; sign-off `equiv`, `rtl` | met |
| bench | every run passes | 16 of 16 | 16 of 16 | sign-off `bench` | met |
| coverage | 90% of lines and branches | 99.8% of lines, 97.9% of branches | 99.8%, 97.5% | sign-off `coverage` | met |
| mutants | 85% of all, 70% of control | 28 of 30, 19 of 20 (seeds 2 and 3: 28 and 29 of 30, 18 and 17 of 20) | 29 of 30, 19 of 20 | sign-off `mutants`, two more draws | met |
| review faults | each planted rule fails its run | own `review-faults` 8 of 8; sign-off `faults` 8 of 8 | 8 of 8 | sign-off `faults`, own `review-faults` | met |
| gate-level runs | every bench run on both netlists | 24 of 24 | 24 of 24 | sign-off `gatesim` | met |

## Release 1.2: targets and results

Release 1.2's figures, from run 013 on the clean-checkout build of a2e02ff
unless the row names another run. Run 014's release run (c8d7576) rebuilt
the same layout byte for byte and signed it off with the release bars.
Release 1.0's figures are run 008's.

| target | limit | release 1.2 | release 1.0, run 008 | source | state |
|---|---|---|---|---|---|
| clock, setup | 709 ps at SS, 21 ps uncertainty | +10.2 ps at SS in `func`, `capture`, `bist` (tag lookup); `shift` +1,380 ps | +29.0 ps | sign-off `slack` | met, margin shrank (see run 013) |
| clock, hold | 8 ps uncertainty, every corner | +5.3 ps at FF in every mode, +19.8 ps at SS | +5.0 ps at FF | sign-off `slack` | met |
| port budgets, constraints, exceptions | as 1.0 | `sdc` 39 of 39, `constrained` 33 of 33 (nothing unconstrained), `exceptions` 3 of 3 (18 exceptions over 5,208 endpoints) | output setup +98.1 ps, hold +42.7 ps; 18 exceptions over 5,204 endpoints | sign-off `slack`, `sdc`, `constrained`, `exceptions` | met |
| clock at the ports | port registers within the skew window | sign-off `clocks` 32 of 32; own check 13.0 ps from the mean at SS (limit 30) | 15.6 ps, own 15.0 ps | sign-off `clocks`; own clock check | met |
| static IR drop | 2.4% at the workload | 2.09% VDD, 2.33% VSS; array moved half a pitch in x, y, both: at most 2.19% VDD, 2.09% VSS (`make ir-offsets` on the development build of the same DEF) | 2.10% VDD, 2.34% VSS | sign-off `ir` | met, 0.07 points of margin |
| power | estimate | 93.90 mW at the workload, `func`, TT (macros 58.9) | 94.00 mW | sign-off `power` | measured |
| strip, new vertices, survivors | 950 per kcycle each | 1,000 / 951 / 1,000 | 1,000 / 951 / 1,000 | sign-off `goals`, `bench` | met |
| die area | at most 33,308 um2 | 33,307.7 um2, the same outline | 33,307.7 um2 | sign-off `goals` | met |
| pins | 1.1's | LEF size and 1,142 pins equal to 1.1's; 0 pins off flow/ccv/pins.txt | 1,140 signal pins from the file | own `lef-pins`, floorplan check | met |
| starting utilization | 62% | 62.0% | 61.8% | own floorplan check | met |
| M7 blockage | bands over the macros | 33.0% of M7 tracks in 53 bands | 33.0% | own floorplan check | met |
| SLVT share | under 28% of cells | 13.11% (13,906 of 106,037) | 14.22% | own `cell_mix` | met |
| hold buffers | under 7% of cell area | 2.47% (4,884 buffers, no spare in use) | 2.32% (4,517) | own `cell_mix` | met |
| cells | | 87,886 synthesized, 106,037 placed, 15,625 um2 | 87,004, 102,541, 15,237 um2 | sign-off `size`, `placement` | measured |
| spares | every row point within 20 um of each of 12 kinds, on a 5 um grid | 99 clusters, 1,584 cells (1.5% of cells), worst 18.1 um (flop), inputs tied, outputs open | none | own `check-spares` and its bad inputs | met |
| revision cells | each version bit from its tie, the other beside it | 4 of 4, version 3 from the ties, partners 0.16 um away; moved wires read 7 (bit 2) and 4 (bits 0 to 2) | none | own `check-revision`, `revision-wire` | met |
| scan | 16 chains within 1%, no stitch over 30 um | 17,514 flops in six chains of 1,094 and ten of 1,095, longest stitch 23.2 um, 198 spare flops in no chain; shift through all 16 chains | 1,094 to 1,095, 21.8 um | own chain check, `scan-shift` | met |
| BIST | every macro through the TAP on the final netlist | pass, IDCODE 32'h3C5C_0001, no failing macro | pass | own `bist-netlist` | met |
| routing | no DRC | 0 router markers, wire length 779,265 um; sign-off 0 opens and shorts; DRC 0 violations in 72 of 357 windows; five draws in run 014, 0 in each, 213 of 357 windows in all | 0 markers, 769,388 um | flow `route`, sign-off `routing`, `drc` | met |
| global route | | 31 tracks over adjusted capacity, none short of real tracks | 21 | flow `grt` | listed |
| equivalence | final netlist equal to the RTL | synthesized netlist equal to the RTL; final netlist without spares equal to it, register by register; sign-off `equiv` 6 of 6, `rtl` 6 of 6 | 815 outputs, 17,598 registers | own `equiv-final`; sign-off `equiv`, `rtl` | met |
| bench | every run passes | 16 of 16 | 16 of 16 | sign-off `bench` | met |
| coverage | 90% of lines and branches | 3 of 3 items in run 013 (99.8% of lines and 97.5% of branches in the mutant branch's coverage run on the same bench) | 99.82%, 97.46% | sign-off `coverage` | met |
| mutants | 85% of all, 70% of control | 29 of 30, 19 of 20 (seeds 2 and 3: 28 and 29 of 30, 18 and 17 of 20) | 29 of 30, 19 of 20 | sign-off `mutants`, two more draws | met |
| review faults | each planted rule fails its run | own `review-faults` 8 of 8; sign-off `faults` 8 of 8 | 8 of 8 | sign-off `faults`, own `review-faults` | met |

## Release 1.1: targets and results

Release 1.1 (`ccv_eco1`) added the rasterizer discard as bit 5 of the
cull-mode packet and stepped the IDCODE's version to 2, as a functional ECO
on 1.0's routed level. It is rebuilt from tag `v1.1` (see Releases).

![release 1.1's cells](doc/figures/ccv_eco1_cells.png)

Release 1.1's cells among the 1.0 cells around them, drawn from run 010's
final DEF of the ECO by flow/ccv/eco1_picture.py at tag `v1.1`: the four
new registers at the cull-mode copies, the discard term at the survive and
flag registers, the IDCODE capture beside the TAP, and one hold buffer.

Every figure comes from run 010 (runs/010-release-1.1-eco.rst), on the ECO's
final database, unless the row says otherwise. Run 011 rebuilt that layout
byte for byte, passed the same own checks on it, and its sign-off, with the
release bars, held each recorded figure equal to run 010's. "Sign-off" names an item of
`signoff run signoff/ccv_eco1.toml`, "own" one of the project's checks in
`make signoff`, and "flow" a report of the ECO stage.

| target | limit | release 1.1, run 010 | release 1.0, run 008 | source | state |
|---|---|---|---|---|---|
| clock, setup | 709 ps at SS, 21 ps uncertainty | +29.0 ps at SS in `func`, `capture`, `bist`; `shift` +1,542.6 ps | +29.0 ps | sign-off `slack` | met |
| clock, hold | 8 ps uncertainty, every corner | +5.0 ps at FF in every mode (+8.7 TT, +16.6 SS) | +5.0 ps at FF | sign-off `slack` | met |
| new paths | no miss, 5 ps of hold kept in hand | setup +127.6 ps, hold +8.3 ps (extracted, flow); one hold buffer | none | flow `eco1` | met |
| port budgets | 285 / 390 / 320 / 355 ps, test ports 40% of TCK | output setup +96.6 ps at SS, output hold +42.6 ps at FF | output setup +98.1 ps at SS, output hold +42.7 ps at FF | sign-off `slack`, `sdc` | met |
| constraints | nothing unconstrained, every exception with a reason | 0 unconstrained endpoints in four modes; 18 exceptions over 5,208 endpoints | 18 exceptions over 5,204 endpoints | sign-off `constrained`, `exceptions` | met |
| clock at the ports | port registers within the skew window | 15.6 ps from the mean at SS (limit 35.45); clock-pin slew 27.7 ps at TT; own check 15.0 ps at SS (limit 30) | 15.6 ps | sign-off `clocks`; own clock check | met |
| static IR drop | 2.4% at the workload | 2.10% VDD, 2.34% VSS; array moved 25 um in x, y, both: at most 2.20% (run 011's record) | 2.10% VDD, 2.34% VSS | sign-off `ir` | met |
| power | estimate | 94.01 mW at the workload, `func`, TT | 94.00 mW | sign-off `power` | measured |
| strip, new vertices, survivors | 950 per kcycle each | 1,000 / 951 / 1,000 | 1,000 / 951 / 1,000 | sign-off `goals` | met |
| die area | at most 33,308 um2 | 33,307.7 um2 | 33,307.7 um2 | sign-off `goals` | met |
| frozen | ports, placement, pins, pin order, outline as 1.0 | 5 of 5, 0 changes | not applicable | sign-off `frozen` | met |
| cells added | at most 31 (19 of the change, 12 hold buffers) | 20 | not applicable | sign-off `frozen`, `goals` | met |
| nets rerouted | at most 80 | 52 | not applicable | sign-off `frozen`, `goals` | met |
| SLVT share | under 28% of cells | 14.22% (14,580 of 102,561) | 14.22% | own `cell_mix` | met |
| hold buffers | under 7% of cell area | 2.32% (4,517 buffers in runs 010 and 011, whose check did not count the ECO's one buffer; 4,518 with the check of commit 7b2f4bc on the same layout) | 2.32% | own `cell_mix` | met |
| starting utilization | 62% | 61.7%, read on the final database | 61.8% on the placed database | own floorplan check | met |
| pins | 1.0's | 0 pins off flow/ccv/pins.txt; LEF size and 1,142 pins equal 1.0's | 1,140 signal pins from the file | own floorplan check, `eco-lef-pins` | met |
| M7 blockage | bands over the macros | 33.0% of M7 tracks in 53 bands | 33.0% | own floorplan check | met |
| scan | 16 chains within 1%, no stitch over 30 um, shift count kept | 17,514 flops in chains of 1,094 (6) and 1,095 (10), new stitches 1.9 to 10.3 um, longest 21.8 um; shift through all 16 chains | 1,094 to 1,095, 21.8 um | own chain check, `scan-shift` | met |
| BIST | every macro through the TAP on the final netlist | pass, IDCODE 32'h2C5C_0001, no failing macro | pass | own `bist-netlist` | met |
| routing | no DRC | 0 router markers after the incremental route; sign-off 0 opens and shorts, wire length 769,564 um; DRC 0 violations in 72 of 357 windows | 0 markers, DRC 0 in 72 of 357 windows | flow `eco1`, sign-off `routing`, `drc` | met |
| equivalence | the ECO equal to the patched RTL | patched netlist differs from 1.0's at exactly the 11 expected points; patched netlist equal to the patched RTL; ECO netlist equal to the patched netlist; sign-off `equiv` 6 of 6, `rtl` 6 of 6 | 815 outputs, 17,598 registers | own `eco-compare`, `eco-equiv`, `eco-equiv-final`; sign-off `equiv`, `rtl` | met |
| bench | every run passes | 16 of 16, the discard segments included | 16 of 16 | sign-off `bench` | met |
| coverage | 90% of lines and branches | 99.82% of lines, 97.46% of branches | 99.82%, 97.46% | sign-off `coverage` | met |
| mutants | 85% of all, 70% of control | 29 of 30, 19 of 20 (the two survivors of 1.0) | 29 of 30, 19 of 20 | sign-off `mutants` | met |
| review faults | each planted rule fails its run | 8 of 8 in run 011's whole run (run 010's caught 3 of 8: its copies lacked the patched cases) | 8 of 8 | sign-off `faults` | met |

## Release 1.0: targets and results

These are run 008's figures, as release 1.0 was signed off. Runs 010 and
011 rebuilt 1.0 from the same tree as 1.1, byte for byte the same layout,
and signed it off again with its figures held to runs/signoff.csv (record
19 of 19, every figure equal to run 008's; run 011 with the release bars).

| target | limit | run 008 | source | state |
|---|---|---|---|---|
| clock, setup | 709 ps at SS, 21 ps uncertainty | +29.0 ps at SS in `func`, `capture`, `bist`; `shift` +1,541 ps | sign-off `slack`, 84 of 84 | met |
| clock, hold | 8 ps uncertainty, every corner | +5.0 ps at FF in every mode (+8.7 TT, +16.6 SS) | sign-off `slack` | met |
| port budgets | 285 / 390 / 320 / 355 ps, test ports 40% of TCK | output setup +98.1 ps at SS, output hold +42.7 ps at FF | sign-off `slack`, `sdc` 39 of 39 | met |
| constraints | nothing unconstrained, every exception with a reason | 0 unconstrained endpoints in four modes; 18 exceptions over 5,204 endpoints | sign-off `constrained` 33 of 33, `exceptions` 3 of 3 | met |
| clock at the ports | port registers within the skew window | 15.6 ps from the mean at SS (limit 35.45); clock-pin slew 27.7 ps at TT (limit 60) | sign-off `clocks` 32 of 32; own clock check (15.0 ps, limit 30) | met |
| static IR drop | 2.4% at the workload | 2.10% VDD, 2.34% VSS; array moved 25 um in x, y, both: at most 2.20% | sign-off `ir`; the same check on the three moved arrays | met, 0.06 points of margin |
| power | estimate | 94.00 mW at the workload, `func`, TT (macros 58.9) | sign-off `power` | measured |
| strip goal | 950 triangles per kcycle | 1,000 | sign-off `goals` | met |
| new vertices | 950 per kcycle | 951 | sign-off `goals` | met |
| survivors | 950 per kcycle | 1,000 | sign-off `goals` | met |
| die area | at most 33,308 um2 | 33,307.7 um2 | sign-off `goals` | met |
| SLVT share | under 28% of cells | 14.22% | own `cell_mix` | met |
| hold buffers | under 7% of cell area | 2.32% (4,517 buffers) | own `cell_mix` | met |
| starting utilization | 62% | 61.8% | own floorplan check | met |
| pins | frozen | 1,140 signal pins from flow/ccv/pins.txt, 0 off the file; `make pin-file` rewrote it unchanged | own floorplan check | met |
| M7 blockage | bands over the macros | 33.0% of M7 tracks in 53 bands | own floorplan check | met |
| scan | 16 chains within 1%, no stitch over 30 um | 1,094 to 1,095 flops, longest stitch 21.8 um; shift through all 16 chains, 0 wrong bits | own chain check, `scan-shift` | met |
| BIST | every macro through the TAP on the final netlist | pass, no failing macro, every macro saw the whole March | own `bist-netlist` | met |
| routing | no DRC | 0 router markers, 0 opens, 0 shorts; DRC 0 violations in 72 of 357 windows; global route 21 tracks over adjusted capacity | flow `route`, sign-off `routing`, `drc` | met; overflow listed |
| equivalence | final netlist equal to the RTL | 815 outputs and 17,598 registers proved | sign-off `rtl`, `equiv`; own `equiv-final` | met |
| back-pressure | a command waits at most 32 cycles while the block has room | asserted in every bench run | sign-off `bench` 16 of 16 | met |
| coverage | 90% of lines and branches | 99.82% of lines, 97.46% of branches | sign-off `coverage` | met |
| mutants | 85% of all, 70% of control | 29 of 30, 19 of 20 | sign-off `mutants` | met, two survivors listed below |

## Closed and open

Closed for release 1.3 (run 015): the four RTL defects of 1.2 (the latency
bound at one lane, the three-lane strip rate, the BIST register after a core
reset, the cull unit's check after reset), each with a bench test that fails
on 1.2's RTL; the crossing reasons of the BIST status and `jtag_trst_n`; the
bench's latency check widened to every beat with `tri_ready` high from the
second edge before it; runs of the bench at two and three lanes in CI; the
scan stitch's end elements; a new layout with every own check passed and a
whole sign-off in all four modes; runs/signoff.csv written anew.

Closed for release 1.2 (runs 013 and 014): the 1.1 patch folded into the
RTL, bench, cases, generator, model and own checks; the IDCODE at version 3
from four revision cells, with the revision check, its bad inputs and the
moved-wire TAP runs; spare-cell clusters with the spare check, its bad
inputs and the spare map in the hand-off; the equivalence proof of the final
netlist without its spares; the LEF's pins held to 1.1's; the hand-off and
its manifest; releases 1.0 and 1.1 rebuilt byte for byte from tag `v1.1`
(run 012); the sign-off with the release bars (run 014) and tag `v1.2`.

Closed after run 015 (run 016): the latency bound at two and three lanes,
with the survivor FIFOs in the retire stage and the walk count in the
command input, the new lane run `culled_runs` (fails on 96afcc9 at 23 and 37
edges), and `lane_hits` off the list of misses; at one lane the same
synthesized netlist as run 015 and an equivalence proof of it against the
new RTL.

Open:

- The run with the release bars on release 1.3, and its tag.
- Release 1.3 reads the IDCODE of 1.2 (version 3), so a tester cannot tell
  the two apart by it, and their shift counts differ (1,095 and 1,096).

Weaknesses found in release 1.3 and not closed:

- At two and three lanes the latency bound rests on the bench's lane runs
  and scratch runs with other generator seeds, not on a proof, and the
  64-edge limit is met in them (worst 52 edges) but not derived. Those levels
  are never synthesized or laid out.
- At three lanes the workload's strip figure reads 1,998 per kcycle (2,001
  on 96afcc9): the `tri` transfers are the same cycle for cycle, but the
  figure is measured at the command port, whose beats are now taken earlier.
- The simulator's `resets` run from an unknown power-up state fails at the
  first edges at every lane count, where `core_reset` is still unknown; CI
  runs it from random power-up states, and the sign-off bench in its own
  simulator, where it passes.

- Setup slack is +12.0 ps at SS (1.2: +10.2 ps, 1.0: +29.0 ps), now on an
  input path of the command port, and hold +5.2 ps at FF.
- The latency bound holds only for beats with `tri_ready` high from the
  second edge before their transfer, one edge earlier than 1.2 stated,
  because the command input sees the port through a register.
- The mutant `u_tap.status_valid is never reset` of the default draw
  survives: no capture can follow `jtag_trst_n` closely enough to see it. It
  is answered by a check in the TAP and a tap_bist step that holds
  `jtag_trst_n` over three TCK cycles, which failed on a copy of the RTL
  without that reset; the sign-off strips the check and still counts the
  mutant.
- Global routing ends with 54 tracks over the adjusted capacity (1.2: 31),
  none short of real tracks, and 4.1% of the die above what detailed
  routing can fill (1.2: 3.7%); detailed routing ends with no markers.

Weaknesses found in release 1.2 and still standing:

- The spares are 98 clusters and 1.5% of the cells, against about 60 and 1%
  in the plan. The lattice alone has 65 clusters; the narrow channels
  between the macro stacks and the rows along the edges take the rest to
  keep every point within 20 um.
- Ten mutant survivors of the three draws of 1.2 are answered by
  assertions, not tests, and the sign-off, which strips assertions, still
  counts them as survivors. The draws on 1.3's RTL (default, seeds 2 and 3)
  give 28, 28 and 29 of 30 and 19, 18 and 17 of 20. The BIST race that
  catches seed 3's mutant 23 of 1.2 does so because one of its delays (8 to
  21 cycles) lands in the right cycle, which the bench does not check.
- New vertices are at 951 per kcycle against the goal of 950.
- The plan's moved-wire test ("one bit's wire moved reads version 4")
  cannot hold: version 3 is `4'b0011` and 4 is `4'b0100`. The committed test
  moves bit 2 alone (reads 7) and bits 0 to 2 (reads 4).
- The revision check is structural: a capture that reached the tie only
  through logic masking it would pass. The moved-wire TAP runs cover the
  function.
- Review finding S3 did not reproduce (the paired proof with the spares in
  place also passed); the proof reads the copy without spares.
- The VSS drop margin is small (see the table).
- The Murphi models of the slot protocol are outside CI and the sign-off.
  `make model` last ran on f34b650 in run 014 (MODEL PASS); release 1.3 does
  not change their files or the slot protocol.

Weaknesses of releases 1.0 and 1.1 that still stand:

- In 1.0, global routing left 21 tracks over the adjusted capacity (none
  short of real tracks), in the tag lookup and between the attribute stacks;
  detailed routing ended with no DRC. The cause of run 005's 104 was the tag lookup
  packed at density 0.70, not the queue macros (run 007).
- Macro timing and power rest on typical-only Liberty, derated 10%, so the
  two macro reads on the hit path and the macros' 58.9 mW are estimates.
- Two mutants of the default draw survive in 1.0 (the March address reset
  in `ccv_mbist_march` and the hold path of `offset` in `ccv_assembler`).
  In release 1.2 both are shown equivalent by assertions (see above).
- The back-pressure rule is a lower bound on what the block takes. It is
  stated for one lane, and the runs at two and three lanes hold the block to
  the same capacities.
- Taking out only one of the two conditions of the BIST start (no primitive
  open, every slot free) is not shown by any run.
- The direct proof of the final netlist against the RTL ends without an
  answer after 600 s; the final netlist is proved through the synthesized
  one instead (the sign-off's own `rtl` and `equiv` checks prove both).
- Sign-off's DRC judges sampled windows (72 of 357 in run 008; at most 288
  over four draws on run 005's layout; on release 1.2's layout, 213 of 357
  over five draws in run 014; on release 1.3's, 211 of 357 over five draws
  in run 015, counted by scripts/drc_windows.py). The macros are black
  boxes there.
- The hand-off SDCs count port budgets from a named register clock pin of
  the flat netlist, which the LEF and Liberty abstracts do not carry.
- Clock-pin slew at SS reaches 38.3 ps on an adder-tree register, where the
  clock check judges slew at TT only.

Release 1.1 adds these:

- The four new registers have no partner in 1.0, so the comparison with 1.0
  cannot judge their logic. It rests on the proof against the patched RTL
  and on the patched bench; a discard taken from packet bit 6 passed the
  comparison and is caught only by the bench.
- The proofs against the RTL in mode replace end without an answer (not with
  a counterexample) on 1.0's netlist and on a netlist with a third changed
  IDCODE bit, so their bad inputs are failures by time-out.
- The cell-mix check of the released tree (v1.1) did not count the ECO's
  hold buffer, named `eco1_hold_*` (one BUFx2). The check counts it from
  commit 7b2f4bc on (4,518 buffers, 2.32%, read on the development build, whose
  ECO DEF is run 011's); no whole `make signoff` has run with it.
- Another draw of the mutants (`--seed 2`) on the patched RTL caught 24 of
  30 (under the 85% bar), with six survivors of the 30 and three of the 20
  in control logic (the earlier "nine" added the two sets), all in 1.0's
  logic (tag lookup, retire, float compare, multiplier, delay lines, index
  queue, SRAM wrapper, BIST); none fell in the new logic. Release 1.2
  answers each of them. The sign-off's own draw is
  the default one. Eight mutants planted by hand in the new logic (reset
  lost or set, never loaded, delay-line bit stuck, survive term removed,
  discard as a late rule, decision copy from stage 1 or from the delay line)
  were each caught by the patched bench, in scratch copies that are not
  kept.
- The ECO's floorplan check reads starting utilization on the final
  database, where repairs had resized some synthesized cells (61.7%, against
  61.8% on 1.0's placed database).
- (Tag `v1.1` only; main's `make signoff` runs one sign-off.) The two sign-offs of run 010's `make signoff` were lost (memory where
  their peaks met, then the session's shell), and were run again on the same
  build with the same commands. `make signoff` now waits 45 minutes between
  them, and run 011 ended both with it, but the stagger does not keep their
  memory apart: where 1.0's timing audit met 1.1's parallel checks, 46 of
  47 GB were in use and 8 GB went to the swap files added for the run. On
  this machine without swap, the two runs side by side can still be ended
  for memory; fewer threads for the second run or a longer stagger would
  lower the peak, and neither was tried.

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/ccv.toml --only
lock,design,bench,coverage,mutants`, the bench on the RTL at two and three
lanes (`make lanes-bench`; a run named in `LANES_MISSES`, none now, would be
reported as a miss and fail the target if it passed), the review rules against
their bad copies of the RTL (`make review-faults`), the flow at full size through
detailed routing and the ECO stage, the floorplan, cell-mix, chain, spare
and revision checks of the routed level, `signoff run --early` on the placed
DEF, the timing and router gate against signoff/pending, the two
equivalence proofs of the final netlist (the second without the spare
cells), the own layout checks, the spare and revision checks on bad copies
of their inputs, the hand-off checks (`make check-handoff`), and the picture
scripts and view comparisons on their bad inputs. A clean checkout of
fca702d passed `.ci/run` with an empty HOME in 19 minutes on 8 threads
(1,144 s), beside run 015's build. A clean checkout of c631e28 passed it in
1,186 s with every lane run passing, and its build's final DEF and final
netlist equal run 015's byte for byte (SHA-256 d9e0d0480c39f545… and
869eb7ab3882739d…). Later commits change only the README and the run
records.

`make signoff` builds release 1.3 from a clean checkout: the level to GDS,
its hand-off, every own check, each held to signoff/pending under its own
key, and then one sign-off run, held to runs/signoff.csv. A release run
passes `SIGNOFF_FLAGS=--release`, and `--record` writes the run's figures
to runs/signoff.csv, which is then committed. In run 015 the build to the
hand-off took 10.5 minutes, the own checks 6 more, and the sign-off 1 hour
45 minutes at `-j 8`, most of it in the per-port timing audit; the whole
`make signoff` took 2 hours 2 minutes, and its processes held at most 33.5
GB together, without swap (run 014, the release run of 1.2: 2 hours 38
minutes, 34.5 GB).

`make handoff RUN=NAME` writes the hand-off in build/ccv/handoff: the GDS,
the LEF abstract, the Liberty of each corner (each written in a session of
its own), the scan-inserted netlist, the SPEF of each corner, the SDC of each
mode with every value resolved, the chain order, the TAP register map (from
the RTL, with the IDCODE version read from the netlist's revision cells),
the spare map (every spare cell's name, type and place, by cluster) and
MANIFEST.txt with each view's sha256, the commit and the run's name. `make
lef-pins` holds the LEF's size and pins to release 1.1's
(flow/ccv/release_1.1_pins.lef, written by scripts/lef_pin_abstract.py from
1.1's hand-off LEF). `make ir-offsets` runs the sign-off's drop check with
the bump array moved half a pitch in x, y and both.

Other targets: `synth`, `floorplan`, `pdn`, `ir`, `place`, `cts`, `grt`,
`route`, `eco`, `final`, `gds`, `views`, `picture`, `pin-file`, `check`,
`cell_mix`, `check-chains`, `check-clock`, `check-spares`,
`check-spares-faults`, `spare-map`, `check-revision`,
`check-revision-faults`, `revision-wire`, `check-faults`, `check-picture`,
`view-faults`, `scan-shift`, `bist-netlist`, `xcheck`, `sims-faults`,
`review-faults`, `lanes-bench`, `equiv`, `equiv-final`, `early` and `model` (the Murphi
models of the slot protocol, outside CI; they need the Debian package
`rumur`, which the machine may lack; run 014 lists their last run). Every
layout stage saves its database and is redone only when the content of its
inputs changes. Pass the same thread counts to every call, since they are
inputs of the layout stages.

The floorplan places the pins from flow/ccv/pins.txt, so that a new netlist
leaves them where they are, and falls back to the pin placer only where that
file is missing. `make pin-file` writes it anew from the final layout, and
`make check` fails on any pin that differs from it.

The project needs the installed sign-off command `signoff` (1.6d), which is
the project's sign-off, and OpenROAD, KLayout, Verilator and the synthesis,
layout, simulation and equivalence tools named in tools/README.rst, which
says which tool runs each step and their versions.

## Layout of the repository

rtl/ (one module per file), macros/ (behavioural macro models), tb/ (the
top-level testbench), model/ (reference model and Murphi models),
tests/cases/ (generated cases with their generator), tests/bist_fault/
(BIST fault injection), tests/netlist_faults/, tests/review_faults/,
tests/check_faults/, tests/handoff_faults/, tests/picture_faults/,
tests/view_faults/, tests/spare_faults/ and tests/revision_faults/ (bad
inputs for the own checks), constraints/ (one SDC per mode), flow/ (layout
scripts by stage, flow/ccv/spares.tcl for the spare clusters), tools/,
scripts/ (own checks), signoff/ (the sign-off configuration, the locked
limits of both levels, the pending list), doc/ and runs/ (run records and
runs/signoff.csv). Release 1.1's patches, ECO stage and configuration
stay at tag `v1.1`.
