# evb: event builder of the calorimeter readout concentrator

`evb` merges the zero-suppressed fragments of eight front-end links into whole
events and streams them to the uplink serializer, one 64-bit word per cycle
over valid/ready. Events are assembled in a 2,048-word ring buffer of eight
RM_IHPSG13_1P_256x64_c2_bm_bist macros, interleaved on the low address bits.
The block runs at 120 MHz on IHP SG13G2, with a 40 MHz bunch clock from the
same PLL, full scan on 16 chains and clock gating.

![Final placement](doc/evb_eco2_layout.png)

The picture shows the final placement of release 2.3 (run r31), each cell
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

Release 2.3 is run r31: `make signoff SIGNOFF_FLAGS=--record THREADS=8
SIGNOFF_THREADS=12` on a clean clone of `c20a355` under the project folder
(*Run record*, section 9.4, `runs/r31_signoff.txt`). It gave **SIGNOFF OPEN** on
`signoff/evb.toml`, the flow's layout, and **SIGNOFF OPEN** on
`signoff/evb_eco2.toml`, the release with the spare pool. The only check
that failed in each is the project's power goal of 38.5 mW: 38.865 mW on
the flow's layout and 38.988 mW on the release, both listed in
`signoff/pending`, so **release 2.3 is not signed off at its goals**. Every
limit of the specification passed: setup +0.620 ns and hold +0.070 ns on
the release (0.677 ns and 0.069 ns on the flow's layout), the bench
(16 of 16), coverage (100 % of lines, 99.71 % of branches), mutants,
routing, DRC and LVS, the frozen start kept, 0 cells moved and 5,533
added. Two targets of the specification that the sign-off command does not
judge also stay in `signoff/pending`: no global-route overflow, missed by a
few tracks with free tracks beside them, and the clock tree's slow-corner
slew aim at inputs of its own buffers.

Every project check passed on both layouts in r31 but the release's clock
slew, whose spare gate `spare_gate_51` sees 157.9 ps at the slow corner
against the aim of 150 ps (in `signoff/pending`). The others passed: the cell goals
(51,754 against 51,890 and 57,485 against 58,163), the reset assertion
(4.974 ns on the release), the spare reach, `make bench-depth` at depths
8, 10 and 12 (27 runs), the measurement, the hand-off views and the
rest. Release 2.3 mends three faults of release 2.2's tag rules (below).

**RTL.** The frozen sources are those of release 1.1 (`rtl/`, `tb/`,
`design.json`, RTL of commit `89a4883` with two power changes). The RTL, the
testbench and the model of the current release stand as patches in `eco/`
(`rtl.patch`, `tb.patch`, `design.patch`), which make applies to a copy in
`build/src`. The flow, the bench and every check read that copy. Release
2.3's patch holds the event counter of release 1.2, release 2.2's rule of a
full header queue (*Event Builder Interface*, section 6) and the tag rules
of release 2.3 (section 7 there). Ports, pins, pin order and outline are
unchanged since release 1.0. The synthesized netlist holds 41,607
standard cells.

Table 1 gives each target against its measured result in release 2.3 and in
release 2.2. Every figure of the release 2.3 column comes from run r31
(`runs/r31_signoff.txt`, commit `c20a355`), and every figure of the
release 2.2 column from run r28 (commit `6287934`), unless the row names
another source. Earlier releases' figures are in `runs/README.rst`.

| Target | Requirements or goal | Release 2.3 (r31) | Release 2.2 (r28) |
|---|---|---|---|
| Setup, 120 MHz, 5 % OCV, extracted | slack >= 0; goal >= 0.5 ns | +0.620 ns (func, slow), +17.416 ns (shift); flow's layout +0.677 ns | +0.765 ns (func, slow), +17.492 ns (shift); flow's layout +0.770 ns |
| Hold, every corner and mode | slack >= 0; goal >= 0.05 ns | +0.070 ns (fast), +0.224 ns (slow); flow's layout +0.069 ns | +0.072 ns (fast), +0.177 ns (slow); flow's layout +0.064 ns |
| Reset recovery and removal | slack >= 0 | met in every mode and corner (sign-off slack) | met in every mode and corner (sign-off slack) |
| Clock uncertainty | 250 ps setup, 50 ps hold | as specified in both modes | as specified in both modes |
| Port budgets | links 3.3 ns in, `out_*` 3.75 ns, `fcmd` 12.5 ns | as specified; port register skew 0.073 ns | as specified; port register skew 0.109 ns |
| Clock tree | fanout 8, SRAM clock 0.8 ns early, slew at most 150 ps (typical) | skew 0.490 ns (slow, sign-off); slew 76.2 ps (typical, sign-off); flow's layout skew 0.337 ns; the spare steps' clock pins within **157.9 ps at the slow corner at `spare_gate_51/CLK`, over the aim of 150 ps** (in `signoff/pending`) (`make clock-slew`) | skew 0.415 ns, insertion 2.186 ns (slow); slew 80.5 ps (typical, sign-off); flow's layout skew 0.258 ns; the spare steps' clock pins within 92.6 ps at the slow corner (`make clock-slew`, worst at `spare_38_flop_1/CLK`) |
| Read latency, request to output port | at most 5 cycles | 5 cycles (`make latency`) on both layouts | 5 cycles (`make latency`) on both layouts |
| Next-event allocation | one cycle | as release 2.0 | as release 2.0 |
| Event rate | at most 3.0 cycles per event | 3.00 (bench); 2.999 (measurement on the RTL and on both netlists) | 3.00 (bench); 2.999 (measurement on the RTL and on both netlists) |
| Tag rules | *Event Builder Interface*, section 7 | bench 16 of 16 with `lead_rejoin`, `lone_ahead`, `dead_jump`, `slow_jump`, `quiet_links` and `pair_lag` in the tags entry beside the runs of release 2.2; the run list and `long_depth` at depths 8, 10 and 12 pass (`make bench-depth`, 27 runs); open review cases below | bench 16 of 16 with `queue_full` in the overflow entry beside the runs of release 2.1; the run list and `long_depth` at depths 8, 10 and 12 pass (`make bench-depth`, 27 runs); open review cases below |
| Event counter | ECR and `EVENT_COUNT` as *Event Builder Interface*, section 10.2 | wrap bench on the RTL and on the flow's and the release's netlists passes (`make counter-wrap`) | wrap bench on the RTL and on the flow's and the release's netlists passes (`make counter-wrap`) |
| Power, sustained workload | goal <= 38.5 mW | **38.988 mW, over the goal** (sign-off goal fails, in `signoff/pending`); **flow's layout 38.865 mW, over the goal** | **38.596 mW, over the goal** (sign-off goal fails); flow's layout 38.476 mW |
| Static IR drop | 3 % per rail | 0.143 % (1.72 mV) on VDD, supplies ideal at the TopMetal1 pins | 0.114 % (1.36 mV) on VDD, supplies ideal at the TopMetal1 pins |
| Bench, coverage, mutants | 90 % of lines and branches | 16 of 16; 100 % lines, 99.71 % branches; mutants 100 % and 95 % (release), 100 % and 95 % (flow's layout) | 16 of 16; 100 % lines, 99.71 % branches; mutants 100 % and 100 % (release) |
| Scan | 16 chains, every flop | 16 chains shift 11,198 flops with the spare flops; flow's layout 16 chains shift 10,802 flops | chains 0 to 14 hold 743 to 748 flops, 11,189 in all with the 396 spare flops; flow's layout 16 chains shift 10,793 flops |
| No control output unknown after reset | four-state simulation | pass, 401 words, on the release's and the flow's netlists | pass, 401 words, on the release's and the flow's netlists |
| Withdrawn 512x64 shape | absent from library list and netlist | absent | absent |
| Keep-out, TopMetal2, pins, macros, layers | empty keep-out, no TopMetal2 shape | all pass on the release's and the flow's final DEFs | all pass on the release's and the flow's final DEFs |
| DRC, LVS | no marker | 0 markers; LVS pass; extra-rule decks not run on this layout | 0 markers; LVS pass; extra-rule decks not run on this layout |
| Global routing | no overflow before detailed routing | flow's route 10 tracks over the adjusted capacity on 8 gcell edges, 0 short of tracks; detailed routes with 0 violations (in `signoff/pending`) | flow's route 6 tracks over the adjusted capacity on 6 gcell edges, none short of tracks; the spare steps' incremental route of 1,955 nets 28 tracks over before its reroute, none over 100 % after; detailed routes with 0 violations (in `signoff/pending`) |
| Reset assertion | every register output and output port within 5 ns at the slow corner | 4.974 ns at a register output, 4.409 ns at a port on the release; flow's layout 4.873 ns and 4.353 ns (`make reset-assertion`) | 4.611 ns at a register output, 4.176 ns at a port on the release; flow's layout 4.544 ns and 4.124 ns (`make reset-assertion`) |
| Reset-tree noise | no clear net over its noise margin | 1,616 nets within their margins at each corner on the release; flow's layout 1,544 | 1,593 nets within their margins at each corner on the release; flow's layout 1,526 |
| Timing views against flat timing | within 25 ps | every quantity within 25 ps at every corner on the release and on the flow's layout (`make check-liberty`) | every quantity within 25 ps at every corner on the release and on the flow's layout (`make check-liberty`) |
| Spare steps: `[frozen]` | ports, pins, pin order, outline and placement of the flow's layout kept | pass against the flow's layout | pass against the flow's layout |
| Spare steps: cells moved, added | moved 0; added <= 6,273 | 0 moved; 5,533 added (sign-off's count), none removed | 0 moved; 5,511 added (sign-off's count), none removed |
| Size | about 29,000 cells as placed (about 51,500 by the specification); goals 51,890 and 58,163 | 57,485 placed cells (goal 58,163, `make eco2-cell-goal`); the flow's layout 51,754 (goal 51,890, `make cell-goal`) | 57,530 placed cells (goal 58,163, `make eco2-cell-goal`); the flow's layout 51,821 (goal 51,890, `make cell-goal`) |
| Cell area | goals <= 1,081,055 µm² (flow's layout) and <= 1,159,107 µm² (release) | 1,153,361 µm² (release); 1,076,293 µm² (flow's layout), both within their goals | 1,151,872 µm² (release); 1,075,426 µm² (flow's layout), both within their goals |
| Outline | 3:2, fixed at RTL freeze | 2,491.68 by 1,663.20 µm, unchanged | 2,491.68 by 1,663.20 µm, unchanged |
| Starting utilization | 47 % | 47.6 % (floorplan check) | 47.8 % (floorplan check); 46.3 % placed (flow's layout, sign-off) |

The IR-drop figure is the block's own drop with ideal supplies at its pins.
In the chip the chip's grid adds its own drop, so the 3 % is shared between
the levels (*Event Builder Integration Notes*, section 9). The requirements'
29,000 cells is corrected to about 51,500 by the specification (section
4.1), from the netlist and the kit's rules.

## Release 2.3

Release 2.3 mends three faults of release 2.2's tag rules (*Event Builder
Interface*, section 7) and lays the block out again from its RTL:

- A timed-out link that came back 3 or 4 cycles ahead of the others held
  each head alone while it was early, and that head was stray as soon as it
  came due, so the link never rejoined. Such a head is now checked as an
  early head is: it waits for the link's next header, which must confirm it.
- A single link whose tags ran 15 to `TAG_WINDOW` crossings ahead filled its
  header queue behind its early heads, and once they came due its queue
  alone met the pressure condition and timed out the other seven lanes for
  good. The pressure condition now needs at least half of the waited-for
  lanes that are not quiet.
- Seven links that jumped ahead inside the window beside a dead eighth
  waited for the allocation timer and overflowed their header queues. A
  wait now also ends when every waited-for lane with a head holds an early
  head, every one without a head is quiet, and the first outnumber the
  second (the early condition).

A lane without a head is quiet when it had none at the last decision
either, or once the allocation timer has reached 6, so that a link a few
cycles behind a jump is still waited for and links that have stopped do
not keep the others from the pressure condition (design review round 17,
cases 17.1 and 17.2). The bench's runs `lead_rejoin`, `lone_ahead` and
`dead_jump` give the inputs of the three faults and fail on release 2.2's
RTL, `slow_jump` and `quiet_links` those of the two review cases, and
`pair_lag` a lag of 13 crossings with two links enabled, which the half
rule made the only case where one queue decides. All pass on release 2.3's
RTL at depths 8, 10 and 12 (*Run record*, sections 9.1 to 9.3).

The first sign-off of the new layout, r30, failed on one Metal2 shape of
the routed repair's same-net bridges, 0.115 µm wide, which a wider bridge
made needless. The bridges of wide runs are now placed first, and a narrow
one only where its gap is still open (*Run record*, section 9.3). The
power goal stays missed on both layouts, 38.865 and 38.988 mW against
38.5 mW, and stands in `signoff/pending`.

`make gds` builds the flow's layout of the patched sources in `build/evb`,
and `make eco2-build` adds the spare pool of release 1.3 to it in
`build/eco2` (*Event Builder Specification*, section 15), whose final
database is the release. `signoff/evb.toml` signs off the flow's layout and
holds the locked limits, and `signoff/evb_eco2.toml` the release, with a
`[frozen]` table whose start is the flow's final DEF. `make signoff` runs
both, and `make handoff` builds the release's hand-off views in
`build/eco2/handoff`. Release 2.3's layout is new, so it is not a
metal-only change of release 2.2, and its own final database is the base of
later metal-only changes. Releases 2.0 to 2.2 have no ECO scripts of their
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

- The power goal of 38.5 mW is missed on both layouts: 38.988 mW on the
  release and 38.865 mW on the flow's layout (r31), so both sign-offs fail
  on that goal, which `signoff/pending` lists. Every limit of the
  specification holds. Release 2.2 drew 38.596 mW and 38.476 mW (r28), and
  release 2.0 38.07 mW and 37.96 mW (r24). Most of the spread between
  layouts is in the clock tree, whose large buffers and wire follow the
  placement of the registers (*Run record*, sections 8.2 and 9.3). No
  change aimed at the tree was tried, and against release 2.2 the power
  figure has got worse.
- `signoff/pending` also lists two missed targets of the specification.
  Global routing of the flow's layout leaves 10 tracks over the adjusted capacity on 8 gcell edges, 0 short of tracks, before a detailed
  route with no violation (r31). The clock tree missed the specification's
  slow-corner slew aim of 150 ps at inputs of its own buffers in r24
  (217.7 ps), which was not measured again, while sign-off's typical-corner
  limit holds (76.2 ps in r31).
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
  would (case 17.3). The quiet lanes of release 2.3 were not reviewed
  again after round 17.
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
- The kit's extra-rule decks were not run on release 2.1's or 2.2's final
  layout. A run of them on r25's release layout had not ended after more
  than four hours and was stopped.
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
| `signoff run signoff/evb_eco2.toml --release` | The release bars of release 2.1, after `make signoff` (`signoff/evb.toml` for the flow's layout) |
| `signoff run signoff/evb_eco2.toml --only drc -D decks=extra --out DIR` | DRC with the kit's extra-rule decks as well (about three hours) |
| `make handoff` | Hand-off views of release 2.1 in `build/eco2/handoff` (GDS, LEF abstract, Liberty at three corners, SPEF, netlist, SDC of each mode and corner), after a sign-off run (`doc/integration.rst`); `make handoff-views` makes those of the flow's layout in `build/evb/handoff` |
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
