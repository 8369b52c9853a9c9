# evb: event builder of the calorimeter readout concentrator

`evb` merges the zero-suppressed fragments of eight front-end links into whole
events and streams them to the uplink serializer, one 64-bit word per cycle
over valid/ready. Events are assembled in a 2,048-word ring buffer of eight
RM_IHPSG13_1P_256x64_c2_bm_bist macros, interleaved on the low address bits.
The block runs at 120 MHz on IHP SG13G2, with a 40 MHz bunch clock from the
same PLL, full scan on 16 chains and clock gating.

![Final placement](doc/evb_eco2_layout.png)

The picture shows the final placement of release 2.4 (run r32), each cell
coloured by its unit: link decoders orange, FIFOs light blue, write lanes
green, the crossbar's arbiters yellow, the allocator pink, the bank slices
white in their channels, the readout red-orange, configuration and fast
commands lilac, clock buffers red, and unnamed gates of flat synthesis grey.
The cells of the spare pool, which the spare steps add to the flow's layout,
are marked in magenta: the 99 spare groups on their 180 µm grid and along the
middle of the two macro channels, with their clock gates and tree buffers.
The eight macros are dark blue in facing pairs in the north-east, the links
enter on the west edge, the output interface is on the east edge, and the
keep-out for the serializer PLL is the empty south-east corner. It is made
from the final DEF by `make eco2-picture` (`scripts/layout_picture.py`), and
`make picture` draws the flow's layout before the spare steps.

## Status

Release 2.4 is run r32: `make signoff SIGNOFF_FLAGS=--record THREADS=8
SIGNOFF_THREADS=12` on a clean clone of `f298e19` under the project folder
(*Run record*, section 10.4, `runs/r32_signoff.txt`); later commits change
documents only. It gave **SIGNOFF OPEN** on `signoff/evb.toml`, the flow's
layout, and **SIGNOFF OPEN** on `signoff/evb_eco2.toml`, the release with
the spare pool. The only check that failed in each is the project's power
goal of 38.5 mW: 38.734 mW on the flow's layout and 38.858 mW on the
release, both listed in `signoff/pending`, so **release 2.4 is not signed
off at its goals**. Every limit of the specification passed in the
sign-off: setup +0.647 ns and hold +0.071 ns on the release (+0.641 ns and
+0.060 ns on the flow's layout), the bench (16 of 16), coverage (100 % of
lines, 99.72 % of branches), mutants, routing, DRC and LVS, the frozen
start kept, 0 cells moved and 5,529 added. Two targets of the
specification that the sign-off command does not judge also stay in
`signoff/pending`: no global-route overflow, missed by a few tracks with
free tracks beside them, and the clock tree's slow-corner slew aim at
inputs of its own buffers.

Three project checks failed in r32, each listed in `signoff/pending`: the
flow layout's cell goal (52,230 placed cells against 51,890), the
release's reset assertion, which reaches 36 spare flip-flops' outputs after
5 ns (the last at 5.756 ns, every working register within 4.928 ns), and
the release's reset noise, where one reset net exceeds its margin by 0.008
of the supply at the fast corner. The others passed, among them the
release's cell goal (57,957 against 58,163), the clock slew of the spare
steps (95.9 ps), the spare reach, `make bench-depth` at depths 8, 10 and 12
(27 runs), the measurement (2.999 cycles per event), the latency and the
hand-off views. Release 2.4 mends two faults of release 2.3's tag rules
(below).

**RTL.** The frozen sources are those of release 1.1 (`rtl/`, `tb/`,
`design.json`, RTL of commit `89a4883` with two power changes). The RTL, the
testbench and the model of the current release stand as patches in `eco/`
(`rtl.patch`, `tb.patch`, `design.patch`), which make applies to a copy in
`build/src`. The flow, the bench and every check read that copy. Release
2.4's patch holds the event counter of release 1.2, release 2.2's rule of a
full header queue (*Event Builder Interface*, section 6) and the tag rules
of release 2.4 (section 7 there). Ports, pins, pin order and outline are
unchanged since release 1.0. The synthesized netlist holds 42,043
standard cells.

Table 1 gives each target against its measured result in release 2.4 and in
release 2.3. Every figure of the release 2.4 column comes from run r32
(`runs/r32_signoff.txt`, commit `f298e19`), and every figure of the
release 2.3 column from run r31 (commit `c20a355`), unless the row names
another source. Earlier releases' figures are in `runs/README.rst`.

| Target | Requirements or goal | Release 2.4 (r32) | Release 2.3 (r31) |
|---|---|---|---|
| Setup, 120 MHz, 5 % OCV, extracted | slack >= 0; goal >= 0.5 ns | +0.647 ns (func, slow), +17.629 ns (shift); flow's layout +0.641 ns | +0.620 ns (func, slow), +17.416 ns (shift); flow's layout +0.677 ns |
| Hold, every corner and mode | slack >= 0; goal >= 0.05 ns | +0.071 ns (fast), +0.264 ns (slow); flow's layout +0.060 ns | +0.070 ns (fast), +0.224 ns (slow); flow's layout +0.069 ns |
| Reset recovery and removal | slack >= 0 | met in every mode and corner (sign-off slack) | met in every mode and corner (sign-off slack) |
| Clock uncertainty | 250 ps setup, 50 ps hold | as specified in both modes | as specified in both modes |
| Port budgets | links 3.3 ns in, `out_*` 3.75 ns, `fcmd` 12.5 ns | as specified; port register skew 0.114 ns | as specified; port register skew 0.073 ns |
| Clock tree | fanout 8, SRAM clock 0.8 ns early, slew at most 150 ps (typical) | skew 0.534 ns (slow, sign-off); slew 76.1 ps (typical, sign-off); flow's layout skew 0.292 ns; the spare steps' clock pins within 95.9 ps at the slow corner (`make clock-slew`, worst at `spare_36_flop_3/CLK`) | skew 0.490 ns (slow, sign-off); slew 76.2 ps (typical, sign-off); flow's layout skew 0.337 ns; the spare steps' clock pins within **157.9 ps at the slow corner at `spare_gate_51/CLK`, over the aim of 150 ps** (in `signoff/pending`) (`make clock-slew`) |
| Read latency, request to output port | at most 5 cycles | 5 cycles (`make latency`) on both layouts | 5 cycles (`make latency`) on both layouts |
| Next-event allocation | one cycle | as release 2.0 | as release 2.0 |
| Event rate | at most 3.0 cycles per event | 3.00 (bench); 2.999 (measurement on the RTL and on both netlists) | 3.00 (bench); 2.999 (measurement on the RTL and on both netlists) |
| Tag rules | *Event Builder Interface*, section 7 | bench 16 of 16 with `gap_return` and `silent_jump` in the tags entry beside the runs of release 2.3; the run list and `long_depth` at depths 8, 10 and 12 pass (`make bench-depth`, 27 runs); `skewed_early` fails and stays out of the list; open review cases below | bench 16 of 16 with `lead_rejoin`, `lone_ahead`, `dead_jump`, `slow_jump`, `quiet_links` and `pair_lag` in the tags entry beside the runs of release 2.2; the run list and `long_depth` at depths 8, 10 and 12 pass (`make bench-depth`, 27 runs); open review cases below |
| Event counter | ECR and `EVENT_COUNT` as *Event Builder Interface*, section 10.2 | wrap bench on the RTL and on the flow's and the release's netlists passes (`make counter-wrap`) | wrap bench on the RTL and on the flow's and the release's netlists passes (`make counter-wrap`) |
| Power, sustained workload | goal <= 38.5 mW | **38.858 mW, over the goal** (sign-off goal fails, in `signoff/pending`); **flow's layout 38.734 mW, over the goal** | **38.988 mW, over the goal** (sign-off goal fails, in `signoff/pending`); **flow's layout 38.865 mW, over the goal** |
| Static IR drop | 3 % per rail | 0.175 % (2.10 mV) on VDD, supplies ideal at the TopMetal1 pins | 0.143 % (1.72 mV) on VDD, supplies ideal at the TopMetal1 pins |
| Bench, coverage, mutants | 90 % of lines and branches | 16 of 16; 100 % lines, 99.72 % branches; mutants 100 % and 90 % (control, two survivors) on both layouts | 16 of 16; 100 % lines, 99.71 % branches; mutants 100 % and 95 % (release), 100 % and 95 % (flow's layout) |
| Scan | 16 chains, every flop | 16 chains shift 11,218 flops with the spare flops; flow's layout 16 chains shift 10,822 flops | 16 chains shift 11,198 flops with the spare flops; flow's layout 16 chains shift 10,802 flops |
| No control output unknown after reset | four-state simulation | pass, 401 words, on the release's and the flow's netlists | pass, 401 words, on the release's and the flow's netlists |
| Withdrawn 512x64 shape | absent from library list and netlist | absent | absent |
| Keep-out, TopMetal2, pins, macros, layers | empty keep-out, no TopMetal2 shape | all pass on the release's and the flow's final DEFs | all pass on the release's and the flow's final DEFs |
| DRC, LVS | no marker | 0 markers; LVS pass; extra-rule decks not run on this layout | 0 markers; LVS pass; extra-rule decks not run on this layout |
| Global routing | no overflow before detailed routing | flow's route 11 tracks over the adjusted capacity on 11 gcell edges, 0 short of tracks; detailed routes with 0 violations (in `signoff/pending`) | flow's route 10 tracks over the adjusted capacity on 8 gcell edges, 0 short of tracks; detailed routes with 0 violations (in `signoff/pending`) |
| Reset assertion | every register output and output port within 5 ns at the slow corner | **5.756 ns at a spare flip-flop's output on the release, 36 spare flip-flops over 5 ns** (in `signoff/pending`); working registers within 4.928 ns, ports 4.445 ns; flow's layout 4.654 ns and 4.382 ns (`make reset-assertion`) | 4.974 ns at a register output, 4.409 ns at a port on the release; flow's layout 4.873 ns and 4.353 ns (`make reset-assertion`) |
| Reset-tree noise | no clear net over its noise margin | **one net of the release 0.008 of the supply over its margin at the fast corner** (in `signoff/pending`); 1,595 nets within their margins at the slow and typical corners; flow's layout 1,534 at each corner | 1,616 nets within their margins at each corner on the release; flow's layout 1,544 |
| Timing views against flat timing | within 25 ps | every quantity within 25 ps at every corner on the release and on the flow's layout (`make check-liberty`) | every quantity within 25 ps at every corner on the release and on the flow's layout (`make check-liberty`) |
| Spare steps: `[frozen]` | ports, pins, pin order, outline and placement of the flow's layout kept | pass against the flow's layout | pass against the flow's layout |
| Spare steps: cells moved, added | moved 0; added <= 6,273 | 0 moved; 5,529 added (sign-off's count), none removed | 0 moved; 5,533 added (sign-off's count), none removed |
| Size | about 29,000 cells as placed (about 51,500 by the specification); goals 51,890 and 58,163 | 57,957 placed cells (goal 58,163, `make eco2-cell-goal`); **the flow's layout 52,230, over its goal of 51,890** (`make cell-goal`, in `signoff/pending`) | 57,485 placed cells (goal 58,163, `make eco2-cell-goal`); the flow's layout 51,754 (goal 51,890, `make cell-goal`) |
| Cell area | goals <= 1,081,055 µm² (flow's layout) and <= 1,159,107 µm² (release) | 1,154,974 µm² (release); 1,078,563 µm² (flow's layout), both within their goals | 1,153,361 µm² (release); 1,076,293 µm² (flow's layout), both within their goals |
| Outline | 3:2, fixed at RTL freeze | 2,491.68 by 1,663.20 µm, unchanged | 2,491.68 by 1,663.20 µm, unchanged |
| Starting utilization | 47 % | 47.7 % (floorplan check) | 47.6 % (floorplan check) |

The IR-drop figure is the block's own drop with ideal supplies at its pins.
In the chip the chip's grid adds its own drop, so the 3 % is shared between
the levels (*Event Builder Integration Notes*, section 9). The requirements'
29,000 cells is corrected to about 51,500 by the specification (section
4.1), from the netlist and the kit's rules.

## Release 2.4

Release 2.4 mends two faults of release 2.3's tag rules (*Event Builder
Interface*, section 7) and lays the block out again from its RTL:

- A link that fell silent for more than `TAG_WINDOW` crossings and came
  back in step presented a far head at every decision, since the builder
  had waited for it. The head was discarded as the event was built, the
  builder waited for the next one, and the link was missing from every
  later event. Once a waited-for lane has lost a far head, its next far head
  within 14 crossings is now kept as an unconfirmed early head is, so the
  link loses only its first fragment after a gap of up to 12 crossings.
  A single far header between correct ones still costs only itself, since
  the header behind it makes it stray.
- Links that jumped ahead inside the window beside four or more silent
  links waited for the allocation timer and overflowed their header
  queues, because the early condition needed them to outnumber the silent
  lanes. It now needs two or more lanes with early heads, and a single link
  whose tags run ahead still never meets it.

The bench's runs `gap_return` and `silent_jump` give the inputs of the two
faults, with more windows, gaps and groups of silent links, and a single
header 2 to 1,000 crossings ahead that must cost only itself. Both fail on
release 2.3's RTL and pass on release 2.4's at depths 8, 10 and 12 (*Run
record*, section 10.1). Design review rounds 18 and 19 worked the rules.
A first form of the far-head rule, a timeout after two far discards in a
row, was replaced after round 18, and a kept head was limited to 14
crossings after round 19. The early condition on two lanes still times out
links that have only paused for more than 6 cycles beside two links whose
tags run ahead (cases 18.1 and 19.3), which the jump beside silent links
needs, and that stays open with the other open cases below.

`make gds` builds the flow's layout of the patched sources in `build/evb`,
and `make eco2-build` adds the spare pool of release 1.3 to it in
`build/eco2` (*Event Builder Specification*, section 15), whose final
database is the release. `signoff/evb.toml` signs off the flow's layout and
holds the locked limits, and `signoff/evb_eco2.toml` the release, with a
`[frozen]` table whose start is the flow's final DEF. `make signoff` runs
both, and `make handoff` builds the release's hand-off views in
`build/eco2/handoff`. Release 2.4's layout is new, so it is not a
metal-only change of release 2.3, and its own final database is the base of
later metal-only changes. Releases 2.0 to 2.3 have no ECO scripts of their
own, and `make signoff` at each release's commit below rebuilds it.

The event counter ECO's layout steps and patch scripts (`eco/eco1.mk`,
`eco/patch.mk`, `eco/settings.tcl`, `eco/logic.tcl`, `eco/place.tcl`,
`eco/trees.tcl`, `eco/buffer.tcl`, `eco/route.tcl`, `eco/repair.tcl`,
`scripts/eco_patch.py`, `scripts/eco_patch_def.tcl`,
`scripts/eco_patch_tcl.py`, `signoff/evb_eco1.toml`) are no longer needed by
this layout. They stay in the tree, outside the build and CI, and run at
commit `ed05ea3`.

## Earlier releases

Each is rebuilt and signed off from its own commit on a clean clone with
`make signoff SIGNOFF_FLAGS=--record THREADS=8`, and its record is in
`runs/README.rst`.

| Release | Commit | Run | What it is |
|---|---|---|---|
| 2.3 | `6167aaf` | r31 | three faults of release 2.2's tag rules mended, laid out again; SIGNOFF OPEN on both layouts on the power goal alone (*Run record*, section 9) |
| 2.2 | `ebccc04` | r28, r29 | a full header queue takes no header, hold repair only where an end misses its margin, laid out again; SIGNOFF PASS on the flow's layout (r29), SIGNOFF FAIL on the release's power goal (r28) (*Run record*, section 8) |
| 2.1 | `ffb17ff` | r27 | three faults of release 2.0's tag rules mended, laid out again; SIGNOFF FAIL on one goal of the project's own in each sign-off (*Run record*, section 7) |
| 2.0 | `d9b73f3` | r24 | new tag rules, laid out again from the RTL; SIGNOFF PASS on both layouts (*Run record*, section 6) |
| 1.3 | `ed05ea3` | r20, r21 | release 1.2 with a pool of spare cells added as a placement ECO; SIGNOFF PASS at the release bars, extra-rule decks without a marker (*Run record*, section 5) |
| 1.2 | `ed05ea3` (`make eco1-build`) | r18 | ECR and `EVENT_COUNT`, an ECO on release 1.1's database (*Run record*, section 4) |
| 1.1 | `ed05ea3` (`make gds`) | r16 | release 1.0's RTL with two power changes, 27 % less power (*Run record*, section 3) |
| 1.0 | `cc2de71` | r13 | the first release (*Run record*, section 2) |

At `ed05ea3` one checkout builds releases 1.1, 1.2 and 1.3 in turn; run r21
rebuilt their final DEFs byte for byte.

## Open items

- The power goal of 38.5 mW is missed on both layouts: 38.858 mW on the
  release and 38.734 mW on the flow's layout (r32), so both sign-offs fail
  on that goal, which `signoff/pending` lists. Every limit of the
  specification holds. Release 2.3 drew 38.988 mW and 38.865 mW (r31),
  release 2.2 38.596 mW and 38.476 mW (r28), and release 2.0 38.07 mW and
  37.96 mW (r24). Most of the spread between layouts is in the clock tree,
  whose large buffers and wire follow the placement of the registers (*Run
  record*, sections 8.2 and 9.3). No change aimed at the tree was tried.
- Three project checks fail on release 2.4's layouts (r32), each in
  `signoff/pending`, and no repair was made: the flow layout's cell goal
  (52,230 placed cells against 51,890; the netlist holds 436 more cells
  than release 2.3's), the release's reset assertion at 36 spare
  flip-flops (up to 5.756 ns against 5 ns; working registers and ports
  within 5 ns) and the release's reset noise at the fast corner (one net at
  0.489 of the supply against its margin of 0.481). Against release 2.3 the
  placed cells, the cell area and the reset assertion are worse.
- `signoff/pending` also lists two missed targets of the specification.
  Global routing of the flow's layout leaves 11 tracks over the adjusted
  capacity on 11 gcell edges, 0 short of tracks, before a detailed route
  with no violation (r32). The clock tree missed the specification's
  slow-corner slew aim of 150 ps at inputs of its own buffers in r24
  (217.7 ps), which was not measured again, while sign-off's typical-corner
  limit holds (76.1 ps in r32).
- The early condition on two lanes times out links that have only paused
  for more than 6 cycles, for example behind a 10-word fragment, while two
  or more links run ahead within the window (*Event Builder Design
  Review*, cases 18.1 and 19.3); a jump beside four or more silent links
  needs the wait to end that soon. A single link whose tags run ahead still
  meets the pressure condition once its heads come due while all other
  lanes are quiet (cases 18.3 and 19.2). A jump of most links by at most 14
  crossings beyond a window below 14, spread over two crossings, is
  followed late (case 19.4). Five or more links back from a common gap
  outvote the others and drop their backlog (case 19.5). Two far headers in
  a row from a link two cycles late cost three fragments, and a tag error
  behind a kept head costs that head too (cases 19.7 and 19.8). The limit
  of 14 crossings on a kept head was not reviewed again.
- A single early header on a link whose headers reach the pins one or two
  cycles after the others' costs two fragments, not one. The bench run
  `skewed_early` shows it and fails at every depth; it stays out of the
  sign-off's run list (`tb/README.rst` in the patched copy, section 6).
- Two control mutants survive the bench (sign-off's mutation check passes
  at 90 %): the high flag of link 2's header queue one entry early, and the
  wrap of `keep_end` in its step at a build (*Run record*, section 10.3).
- A header that reaches a full header queue is kept or discarded by the
  cycle of the decision that frees the queue, which the ports do not show
  (*Event Builder Design Review*, case 16.3).
- Cases of the design review of the tag rules are open (*Event Builder
  Design Review*, cases 11.2, 11.8 and 13.5, and the stall after the first
  decision in case 9.5). A late 62-word fragment of a timed-out link fills
  its lane's assignment queue and stops the decisions. Two stale headers
  during a pause time out the paused links. A link lagging 16 crossings
  beside one lagging 4 joins and times out in a loop. These were shown by
  probes in simulation outside the bench (*Run record*, section 7.3), and
  most review cases have no bench run of their own. With two links
  enabled, one whose tags run ahead still times out the other, as a lag
  would (case 17.3).
- The bench's model makes its own choice where *Event Builder Interface*,
  section 7, leaves a detail open (`tb/README.rst` in the patched copy,
  section 3). It does not follow the stop of the decisions behind a full
  in-flight table, so a link's flag is left free in the first event after a
  case whose events are matched by tag.
- The spare flip-flops are clocked later than the other registers at the
  fast corner (146 ps after their mean in r20, on release 1.3's layout; not
  measured again since), and no check bounds their arrival. A
  later change that uses one must repair its own hold (*Event Builder Design
  Review*, case 8.1). After a scan
  test the root gate's enable can stay open until `rst_n` is asserted, which
  the integration notes ask for (case 8.9).
- The kit's extra-rule decks were not run on the final layouts of
  releases 2.1 to 2.4, and no `--release` verdict was taken. A run of them
  on r25's release layout had not ended after more than four hours and was
  stopped.
- Sections 15.4 and 15.8 of the specification give some figures of the spare
  tree from release 1.3's layout (runs r19 and r20, named there), which
  later releases did not measure again.
- The ECO keeps one mark, so two ECRs before the first marked event reaches
  the output buffer restart the count once, at the later mark (*Event
  Builder Interface*, section 10.2). The bench does not check which of the
  free candidates an ECR marks.
- The reset-noise check is a model of the project's own, since the layout
  tool has no noise analysis of routed wires. It errs high by about 2x
  against ngspice on the worst nets, and leaves out the skewed model corners,
  scan shift and the nets that are constant in operation (*Run record*,
  section 3.6).
- The timing views cannot hold `rst_n`'s latency-free bound, which the chip
  must check flat, and cover functional mode only (*Event Builder
  Integration Notes*, section 11).
- 2,341 flip-flops still run at the full clock rate (11.96 mW on the flow's
  layout in r24), most of them in the allocator and the scatter lanes,
  whose enables synthesis does not gate (*Run record*, section 3.3).
- DRC density was not checked, since the block has no metal fill.
- The sign-off command leaves out some checks (`runs/r20_signoff_notes.txt`):
  some LEF58_ENCLOSURE rules and non-default rule spacing in its routing
  check, glitch power, scan-mode equivalence and the scan outputs, the SRAMs
  in DRC and LVS; IR drop is static with ideal supplies at the pins, the
  corners scale the nominal extraction by 1.12 and 0.88, and the crossings
  check is structural.
- The hand-off SDC follows sign-off's reading of an output's reference
  register, which is optimistic by that register's arrival spread
  (*Event Builder Integration Notes*, section 11).

## Using the project

The design has one level, `evb`, so no flat timing across levels applies.
The make targets and commands below build and check it.

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, design, bench, mutants and coverage in the sign-off command on the patched sources and the spare configuration's lock and design, beside the flow through placement with its constraint checks, equivalence of the placed netlist with the RTL, the early sign-off, the floorplan, scan, withdrawn-shape, four-state, read latency and measurement checks with their fault cases, and the bench at depths 10 and 12 |
| `make setup` | Removes the withdrawn RM_IHPSG13_1P_512x64_c2_bm_bist views from the installed kit |
| `make sources` | The patched copy of the sources in `build/src` (every target makes it first) |
| `make synth`, `make place` | Synthesis, then floorplan, scan, grid, global and detailed placement with the reset tree |
| `make gds` | The flow's layout to the final database, DEF, netlist and GDS, with the ECO stage that repairs the routed layout |
| `make eco2-build`, `make eco2` | The spare steps on the flow's final database to the release's final views in `build/eco2`, with sign-off's timing run for the `fix` step |
| `make signoff` | From clean, the flow's layout and the spare steps; the sign-off of the flow's layout in both modes at every corner beside nothing, then the release's sign-off beside the flow layout's clock, reset, cell and power reports, cell goal, gap, noise and reset-assertion checks, read latency, measurement, bench at other depths, floorplan, scan, four-state and withdrawn-shape checks and hand-off views with their checks, each with its fault case; then the same scripts on the release's layout with the spare reach, the clock slew and the counter's wrap bench; `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv` |
| `signoff run signoff/evb_eco2.toml --release` | The release bars of the current release, after `make signoff` (`signoff/evb.toml` for the flow's layout) |
| `signoff run signoff/evb_eco2.toml --only drc -D decks=extra --out DIR` | DRC with the kit's extra-rule decks as well (about three hours) |
| `make handoff` | Hand-off views of the current release in `build/eco2/handoff` (GDS, LEF abstract, Liberty at three corners, SPEF, netlist, SDC of each mode and corner), after a sign-off run (`doc/integration.rst`); `make handoff-views` makes those of the flow's layout in `build/evb/handoff` |
| `make check-handoff-sdc`, `make check-abstract` | The hand-off SDC against the project's by port slack, and the abstract against the final DEF, each with a `-fault` case |
| `make clock-report`, `make reset-report` | Clock insertion delay and skew, and the reset tree's shape and insertion delay, by corner |
| `make cell-report`, `make cell-goal` | Placed cells by unit and the cells that each layout stage adds; the placed cells against the goal of 51,890 (`make eco2-cell-goal`: the release against 58,163) |
| `make power-report` | The power check's table by unit and cell kind, with the flip-flops at full and gated clock rate, after a sign-off run |
| `make reset-assertion` | Delay from the falling edge of `rst_n` to every register output and output port at the slow corner, on sign-off's parasitics, against 5 ns; `-fault` loads the reset tree's root net twenty times over |
| `make reset-noise` | Peak coupled noise of every net ahead of a clear pin against its margin, at each corner, on sign-off's parasitics |
| `make check-liberty` | The hand-off timing views against flat timing of the final netlist, at each corner |
| `make gap-check` | Same-net gaps under the spacing left in the final layout |
| `make measure`, `make measure-netlist` | Read latency and event rate of the sustained run on the RTL and the final netlist |
| `make latency` | Read latency monitor on the sustained workload |
| `make bench-depth` | The bench's runs at `FIFO_DEPTH` 10 and 12, and the run of 62-word fragments in a row at 8, 10 and 12 |
| `make counter-wrap`, `make counter-wrap-netlist` | The event counter's wrap bench on the RTL and on a netlist, with a `-fault` case |
| `make spare-reach`, `make clock-slew` | Reach, contents, ties, gates and chains of the spare groups, and the clock slew at the slow and typical corners in both modes, each with a `-fault` case |
| `make congestion-place`, `make image-place`, `make picture`, `make eco2-picture` | Global-route overflow, a full picture, and the pictures of the flow's layout and of the release |
| `make model` | Protocol models of the ring (outside CI) |

The project needs the installed sign-off command `signoff` (configuration in
`signoff/evb.toml` and `signoff/evb_eco2.toml`, locked limits in
`signoff/evb.limits.toml`), the IHP SG13G2 PDK and OpenROAD-flow-scripts'
ihp-sg13g2 platform, Verilator, Yosys, OpenROAD, KLayout, ngspice, Python 3
with numpy (for the reset-noise check), GNU patch and the Debian package
rumur. The synthesis, layout, simulation and equivalence tools and every
command that is specific to them are described in `tools/README.rst`.

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking, budgets and the placed size
- `doc/interface.rst`: ports, formats, registers and rules, enough to verify from
- `doc/design_review.rst`: the review rounds and their fixes
- `doc/integration.rst`: notes for chip integration
- `runs/README.rst`: the run table and the records of each run
- `runs/r16_measure.rst`, `runs/r13_measure.rst`: the sustained-run measurement of releases 1.1 and 1.0
- `eco/`: the patches of the RTL, testbench and design file, the spare steps and their make files, and the scripts of release 1.2's ECO
- `tb/README.rst` (in the patched copy): the bench runs, what each checks and the known misses
- `models/README.rst`: the protocol models
