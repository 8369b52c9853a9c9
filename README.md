# evb: event builder of the calorimeter readout concentrator

`evb` merges the zero-suppressed fragments of eight front-end links into whole
events and streams them to the uplink serializer, one 64-bit word per cycle
over valid/ready. Events are assembled in a 2,048-word ring buffer of eight
RM_IHPSG13_1P_256x64_c2_bm_bist macros, interleaved on the low address bits.
The block runs at 120 MHz on IHP SG13G2, with a 40 MHz bunch clock from the
same PLL, full scan on 16 chains and clock gating.

![Final placement](doc/evb_eco2_layout.png)

The picture shows the final placement of release 2.0 (run r24), each cell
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

Release 2.0 is run r24: `make signoff SIGNOFF_FLAGS=--record THREADS=8` on
a clean clone of `649c336` under the project folder, 129 min. It gave
**SIGNOFF PASS** on `signoff/evb.toml`, the flow's layout (29 checks, lock
compared: setup +0.616 ns, hold +0.078 ns, 37.96 mW, 51,108 placed cells),
and **SIGNOFF PASS** on `signoff/evb_eco2.toml`, the released layout with the
spare pool (30 checks: the frozen start kept, no cell moved, 5,534 added, setup +0.546 ns, hold +0.082 ns, 38.07 mW, 1,144,353 µm²) (`runs/r24_signoff.txt`, *Run record*, section
6.8). Every project script and fault case passed on both layouts but the chain rule of `make spare-reach`, which still allowed the `clk` chains one flip-flop apart; with the rule of one group and one flip-flop (`78fb6ed`) the check passed on r24's release layout. CI (`.ci/run`, empty HOME) passed on a clean clone of
`649c336` in 37 min 39 s, with the bench's mutants at 100 % and 100 % and
coverage at 100 % of lines and 99.70 % of branches. Two targets of the
specification that the sign-off command does not judge stay in
`signoff/pending`: no global-route overflow, missed by a few tracks with
free tracks beside them, and the clock tree's slow-corner slew aim at inputs
of its own buffers. The design is therefore not declared signed off against
its full list of targets.

**RTL.** The frozen sources are those of release 1.1 (`rtl/`, `tb/`,
`design.json`, RTL of commit `89a4883` with two power changes). The RTL, the
testbench and the model of the current release stand as patches in `eco/`
(`rtl.patch`, `tb.patch`, `design.patch`), which make applies to a copy in
`build/src`. The flow, the bench and every check read that copy. Release
2.0's patch holds the event counter of release 1.2 and the tag rules of
release 2.0 (*Event Builder Interface*, section 7). Ports, pins, pin order
and outline are unchanged since release 1.0. The synthesized netlist holds
40,989 standard cells.

Table 1 gives each target against its measured result in release 2.0 and in
release 1.3. Every figure of the release 2.0 column comes from run r24
(`runs/r24_signoff.txt`, commit `649c336`), and every figure of the
release 1.3 column from run r20 (commit `77623a6`), unless the row names
another source. Earlier releases' figures are in `runs/README.rst`.

| Target | Requirements or goal | Release 2.0 (r24) | Release 1.3 (r20) |
|---|---|---|---|
| Setup, 120 MHz, 5 % OCV, extracted | slack >= 0; goal >= 0.5 ns | +0.546 ns (func, slow), +17.554 ns (shift); flow's layout +0.616 ns | +0.618 ns (func, slow), +17.710 ns (shift) |
| Hold, every corner and mode | slack >= 0; goal >= 0.05 ns | +0.082 ns (fast), +0.268 ns (slow); flow's layout +0.078 ns | +0.082 ns (fast), +0.292 ns (slow) |
| Reset recovery and removal | slack >= 0 | met in every mode and corner (sign-off slack) | met in every mode and corner |
| Clock uncertainty | 250 ps setup, 50 ps hold | as specified in both modes | as specified in both modes |
| Port budgets | links 3.3 ns in, `out_*` 3.75 ns, `fcmd` 12.5 ns | as specified; port register skew 0.096 ns | as specified |
| Clock tree | fanout 8, SRAM clock 0.8 ns early, slew at most 150 ps (typical) | skew 0.583 ns, insertion 1.829 ns (slow); slew 81 ps (typical, sign-off); the spare steps' clock pins within 131.2 ps at the slow corner (`make clock-slew`, worst at `spare_gate_root/CLK`); the spare flip-flops at the ungated ones' depth | skew 0.525 ns, insertion 1.756 ns (slow); slew 87 ps (typical, sign-off) |
| Read latency, request to output port | at most 5 cycles | 5 cycles (`make latency`), and the measurement on the release's netlist passes | 5 cycles, measurement passes |
| Next-event allocation | one cycle | one reservation per cycle by design; back-to-back header-only events in the bench | as release 2.0 |
| Event rate | at most 3.0 cycles per event | 3.00 (bench); 2.999 (measurement on the release's netlist) | 3.00 (bench); measurement passes |
| Tag rules | *Event Builder Interface*, section 7 | bench 16 of 16 with `rejoin`, `early_head`, `stale`, `held_late`, `stale_second` and `sweep`; `long_depth` and the run list at depths 10 and 12 pass (`make bench-depth`) | faults of the rules shown in *Run record*, section 6.1 |
| Event counter | ECR and `EVENT_COUNT` as *Event Builder Interface*, section 10.2 | wrap bench on the RTL and the release's netlist (`make counter-wrap`) passes | wrap bench passes |
| Power, sustained workload | goal <= 38.5 mW | 38.07 mW; flow's layout 37.96 mW | 37.73 mW |
| Static IR drop | 3 % per rail | 0.127 % (1.53 mV) on VDD, supplies ideal at the TopMetal1 pins | 0.139 % (1.67 mV) |
| Bench, coverage, mutants | 90 % of lines and branches | 16 of 16; 100 % lines, 99.70 % branches; mutants 100 % and 100 % | 16 of 16; 100 % lines, 99.69 % branches; mutants 100 % |
| Scan | 16 chains, every flop | 16 chains shift 11,177 flops; chains 0 to 14 hold 742 to 747, with the 396 spare flops | 16 chains shift 11,143 flops |
| No control output unknown after reset | four-state simulation | pass, 401 words, on the release's netlist | pass, 401 words |
| Withdrawn 512x64 shape | absent from library list and netlist | absent | absent |
| Keep-out, TopMetal2, pins, macros, layers | empty keep-out, no TopMetal2 shape | all pass on the release's final DEF | all pass |
| DRC, LVS | no marker | 0 markers; LVS pass; extra-rule decks not run on this layout | 0 markers; LVS pass; extra-rule decks without a marker |
| Global routing | no overflow before detailed routing | flow's route 9 tracks over the adjusted capacity on 9 gcell edges, none short of tracks; the spare steps' incremental route of 1,969 nets 2 tracks over on 2 edges, with free tracks; detailed routes with 0 violations (in `signoff/pending`) | 4 tracks over on 4 edges in the incremental route |
| Reset assertion | every register output and output port within 5 ns at the slow corner | 4.746 ns at a register output (a spare flip-flop), 4.149 ns at `out_data[49]`; 3,443 registers cleared (`make reset-assertion`) | 4.475 ns at a register output, 4.322 ns at `out_last` |
| Reset-tree noise | no clear net over its noise margin | 1,605 nets within their margins at each corner, `make reset-noise` | 1,589 nets within their margins |
| Timing views against flat timing | within 25 ps | every quantity within 25 ps at every corner (`make check-liberty`), on the release and on the flow's layout | every quantity within 3.9 ps |
| Spare steps: `[frozen]` | ports, pins, pin order, outline and placement of the flow's layout kept | pass against the flow's layout: ports, pins, pin order, outline and placement kept | pass against release 1.2 |
| Spare steps: cells moved, added | moved 0; added <= 6,273 | 0 moved; 5,534 added (sign-off's count), none removed; 3,533 nets routed again | 0 moved; 5,582 added |
| Size | about 29,000 cells as placed (about 51,500 by the specification); goals 51,890 and 58,163 | 56,840 placed cells (goal at most 58,163, `make eco2-cell-goal`); the flow's layout 51,108 (goal at most 51,890) | 54,403 placed cells |
| Cell area | goals <= 1,081,055 µm² (flow's layout) and <= 1,159,107 µm² (release) | 1,144,353 µm² (release), 1,067,509 µm² (flow's layout) | 1,120,178 µm² |
| Outline | 3:2, fixed at RTL freeze | 2,491.68 by 1,663.20 µm, unchanged | unchanged |
| Starting utilization | 47 % | 46.1 % (flow's layout, sign-off) | 46.6 % |

The IR-drop figure is the block's own drop with ideal supplies at its pins.
In the chip the chip's grid adds its own drop, so the 3 % is shared between
the levels (*Event Builder Integration Notes*, section 9). The requirements'
29,000 cells is corrected to about 51,500 by the specification (section
4.1), from the netlist and the kit's rules.

## Release 2.0

Release 2.0 mends the event building's tag rules (*Event Builder
Interface*, section 7) and lays the block out again from its RTL:

- A timed-out link that comes back a few cycles behind the others joins
  again within three events, up to 36 cycles behind at the reset values.
  Before, a link two or more cycles behind stayed out for good.
- A lone stale, early, far or corrupted header costs only its own fragment.
  It no longer times out paused links, runs the builder ahead of the traffic
  or builds a tag twice, with eight, two or one links enabled.
- The pressure level of the header queues is held at 14 entries, and
  `FIFO_DEPTH` is 8, 10 or 12. The lags of *Event Builder Interface*, Table
  9, hold at each of them, and 62-word fragments in a row cost no other link
  a header at depth 12.
- The spare steps' final step reads the `fix` step's database, so the hold
  repair in sign-off's view reaches the final views.

The bench's runs `rejoin`, `early_head` and `stale` (with `tags`,
`held_late`, `stale_second` and `sweep` in one entry of the sign-off list)
and `long_depth` (`make bench-depth`, at depths 8, 10 and 12) give the
inputs of each fault. They failed on release 1.3's
RTL and pass on release 2.0's (*Run record*, section 6.3). Five design
review rounds worked the new rules (*Event Builder Design Review*, cases 9.1
to 13.12).

`make gds` builds the flow's layout of the patched sources in `build/evb`,
and `make eco2-build` adds the spare pool of release 1.3 to it in
`build/eco2` (*Event Builder Specification*, section 15), whose final
database is the release. `signoff/evb.toml` signs off the flow's layout and
holds the locked limits, and `signoff/evb_eco2.toml` the release, with a
`[frozen]` table whose start is the flow's final DEF. `make signoff` runs
both, and `make handoff` builds the release's hand-off views in
`build/eco2/handoff`. The new layout means new base layers, so release 2.0
is not a metal-only change of release 1.3, and its own final database is the
base of later metal-only changes.

The event counter ECO's layout steps and patch scripts (`eco/eco1.mk`,
`eco/patch.mk`, `eco/settings.tcl`, `eco/logic.tcl`, `eco/place.tcl`,
`eco/trees.tcl`, `eco/buffer.tcl`, `eco/route.tcl`, `eco/repair.tcl`,
`scripts/eco_patch.py`, `scripts/eco_patch_def.tcl`,
`scripts/eco_patch_tcl.py`, `signoff/evb_eco1.toml`) are no longer needed by
this layout. They stay in
the tree, outside the build and CI, and run at commit `ed05ea3`.

## Earlier releases

Each is rebuilt and signed off from its own commit on a clean clone with
`make signoff SIGNOFF_FLAGS=--record THREADS=8`, and its record is in
`runs/README.rst`.

| Release | Commit | Run | What it is |
|---|---|---|---|
| 1.3 | `ed05ea3` | r20, r21 | release 1.2 with a pool of spare cells added as a placement ECO; SIGNOFF PASS at the release bars, extra-rule decks without a marker (*Run record*, section 5) |
| 1.2 | `ed05ea3` (`make eco1-build`) | r18 | ECR and `EVENT_COUNT`, an ECO on release 1.1's database (*Run record*, section 4) |
| 1.1 | `ed05ea3` (`make gds`) | r16 | release 1.0's RTL with two power changes, 27 % less power (*Run record*, section 3) |
| 1.0 | `cc2de71` | r13 | the first release (*Run record*, section 2) |

At `ed05ea3` one checkout builds releases 1.1, 1.2 and 1.3 in turn; run r21
rebuilt their final DEFs byte for byte.

## Open items

- `signoff/pending` lists two missed targets of the specification, so the
  design is not declared signed off against its full list of targets.
  Global routing of the flow's layout leaves 9 tracks over the adjusted
  capacity on 9 gcell edges, none short of tracks, at the south-west corner
  of bank 5, and the spare steps' incremental route of 1,969 nets leaves 2
  tracks over on 2 edges, with free tracks, before detailed routes with no
  violation (r24). The clock tree misses the specification's
  slow-corner slew aim of 150 ps at inputs of its own buffers (up to
  217.7 ps at the loads of `clknet_2_0_0_clk` in the spare steps' view of
  r24), while sign-off's typical-corner limit holds (81 ps at the typical corner in the release's sign-off).
- Five cases of the design review of the tag rules are open (*Event Builder
  Design Review*, cases 11.2, 11.8, 13.5 and 13.9, and the stall after the
  first decision in case 9.5). A late 62-word fragment of a timed-out link
  fills its lane's assignment queue and stops the decisions. Two stale
  headers during a pause time out the paused links. A link lagging 16
  crossings beside one lagging 4 joins and times out in a loop. A jump of
  exactly `TAG_WINDOW` costs each link one fragment. Round 13's fixes were
  not reviewed again, and most review cases have no bench run of their own.
- The bench's model makes its own choice where *Event Builder Interface*,
  section 7, leaves a detail open (`tb/README.rst` in the patched copy,
  section 3), and the interface does not say whether a bad head discarded as
  an event is built also flags the link in the next event.
- The spare flip-flops are clocked later than the other registers at the
  fast corner (146 ps after their mean in r20, on release 1.3's layout; not
  measured again on release 2.0's), and no check bounds their arrival. A
  later change that uses one must repair its own hold (*Event Builder Design
  Review*, case 8.1). After a scan
  test the root gate's enable can stay open until `rst_n` is asserted, which
  the integration notes ask for (case 8.9).
- The kit's extra-rule decks were not run on release 2.0's layout (about
  three hours); the last run of them was on release 1.3's layout (r20).
- Sections 15.4 and 15.8 of the specification give some figures of the spare
  tree from release 1.3's layout (runs r19 and r20, named there), which
  release 2.0 did not measure again.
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
| `signoff run signoff/evb_eco2.toml --release` | The release bars of release 2.0, after `make signoff` (`signoff/evb.toml` for the flow's layout) |
| `signoff run signoff/evb_eco2.toml --only drc -D decks=extra --out DIR` | DRC with the kit's extra-rule decks as well (about three hours) |
| `make handoff` | Hand-off views of release 2.0 in `build/eco2/handoff` (GDS, LEF abstract, Liberty at three corners, SPEF, netlist, SDC of each mode and corner), after a sign-off run (`doc/integration.rst`); `make handoff-views` makes those of the flow's layout in `build/evb/handoff` |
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
