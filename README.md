# evb: event builder of the calorimeter readout concentrator

`evb` merges the zero-suppressed fragments of eight front-end links into whole
events and streams them to the uplink serializer, one 64-bit word per cycle
over valid/ready. Events are assembled in a 2,048-word ring buffer of eight
RM_IHPSG13_1P_256x64_c2_bm_bist macros, interleaved on the low address bits.
The block runs at 120 MHz on IHP SG13G2, with a 40 MHz bunch clock from the
same PLL, full scan on 16 chains and clock gating.

![Final placement](doc/evb_layout.png)

The picture shows the final placement of run r16 (release 1.1), each cell
coloured by its unit: link decoders orange, FIFOs light blue, write lanes
green, the crossbar's arbiters yellow, the allocator pink, the bank slices
white in their channels, the readout red-orange, configuration and fast
commands lilac, clock buffers red, and unnamed gates of flat synthesis grey
(the grey blocks west of the channel mouths are the write select). The eight
macros are dark blue in facing pairs in the north-east, the links enter on
the west edge, the output interface is on the east edge, and the keep-out for
the serializer PLL is the empty south-east corner. It is made from the final
DEF by `make picture` (`scripts/layout_picture.py`).

## Status

Release 1.1 is commit `abb368b`, run r16. `make signoff SIGNOFF_FLAGS=--record`
on a clean clone reached GDS and gave **SIGNOFF PASS** in both modes at every
corner, with 29 checks passed and the goals of release 1.1 met, and every
project script on the final views passed: the clock, reset, cell and power
reports with their fault cases, the placed-cell goal, the same-net gap check,
the reset-tree noise check, read latency and the sustained-run measurement,
floorplan, scan shift, four-state, withdrawn shape, and the hand-off views
with the SDC, abstract and timing-view checks and their fault cases
(`runs/r16_signoff.txt`). On the same clone `signoff run signoff/evb.toml
--release` then gave **SIGNOFF PASS** with 30 checks passed, the record check
included (`runs/r16_release.txt`). One target that the sign-off
command does not judge, no global-route overflow, is still missed by two
tracks and stays in `signoff/pending`, so the design is not declared signed
off against its full list of targets.

**RTL.** The RTL was frozen at commit `89a4883` for release 1.0. Release 1.1
changes it in two places for power, with the reason from the power report
(*Event Builder Specification*, sections 3.3 and 5.1): each link's pin data
register loads only valid words, and the configuration registers are clocked
only when they can change. Ports, outline and function are unchanged. The
synthesized netlist has 38,390 standard cells, 289 of them clock gates. The
outline stays the one of RTL freeze, 2,491.68 by 1,663.20 µm, which the
locked limits hold as a goal.

Table 1 gives each target against its measured result in release 1.1 and in
release 1.0. Every figure of the release 1.1 column comes from run r16
(commit `abb368b`, `runs/r16_signoff.txt`), and every figure of the release
1.0 column from run r13 (commit `cc2de71`), unless the row names another
source.

| Target | Requirements or goal | Release 1.1 (r16) | Release 1.0 (r13) |
|---|---|---|---|
| Setup, 120 MHz, 5 % OCV, extracted | slack >= 0; goal of 1.1 >= 0.5 ns | +0.821 ns (func, slow), +17.721 ns (shift) | +1.251 ns, +17.619 ns |
| Hold, every corner and mode | slack >= 0; goal of 1.1 >= 0.05 ns | +0.071 ns (fast), +0.235 ns (slow) | +0.074 ns, +0.229 ns |
| Reset recovery and removal | slack >= 0 | recovery +3.896 ns (slow), removal +0.292 ns (fast) | +3.583 ns, +0.278 ns |
| Clock uncertainty | 250 ps setup, 50 ps hold | as specified in both modes | as specified |
| Port budgets | links 3.3 ns in, `out_*` 3.75 ns, `fcmd` 12.5 ns | as specified; port register skew 0.157 ns | as specified; 0.105 ns |
| Clock tree | fanout 8, SRAM clock early (0.8 ns in 1.1, 0.5 ns in 1.0) | skew 0.282 ns, insertion 1.727 ns (slow); SRAM lead 0.54 to 0.82 ns; slew 74 ps (typical) | 0.227 ns, 1.757 ns; 0.46 to 0.51 ns; 55 ps |
| Read latency, request to output port | at most 5 cycles | 5 cycles on every word of the sustained run with the output never stalled, RTL and final netlist (`runs/r16_measure.rst`) | the same |
| Next-event allocation | one cycle | one reservation per cycle by design; back-to-back header-only events in the bench | the same |
| Event rate | at most 3.0 cycles per event | 3.00 (bench), 2.999 (measurement) | the same |
| Power, sustained workload | goal of 1.1 <= 38.5 mW | 37.03 mW | 50.57 mW |
| Static IR drop | 3 % per rail | 0.139 % (1.66 mV) on VDD, 0.097 % on VSS, supplies ideal at the TopMetal1 pins | 0.099 %, 0.074 % |
| Bench, coverage, mutants | 90 % of lines and branches | 16 of 16; 100 % lines, 99.66 % branches; mutants 30 of 30 and 20 of 20 | the same |
| Scan | 16 chains, every flop | 16 chains shift 10,704 flops; the 2 synchronizer first stages are left off | the same |
| No control output unknown after reset | four-state simulation | pass, 401 words, link 0 silent at first | pass, 360 words |
| Withdrawn 512x64 shape | absent from library list and netlist | absent | absent |
| Keep-out, TopMetal2, pins, macros, layers | empty keep-out, no TopMetal2 shape | all pass | all pass |
| DRC, LVS | no marker | 0 markers in 590 rules; LVS pass; with the extra-rule decks 0 markers in 862 rules (`runs/r16_extra_decks.txt`) | 0 in 590, 0 in 862 with the extra-rule decks; LVS pass |
| Global routing | no overflow before detailed routing | 2 tracks over the adjusted capacity on 2 gcell edges at the ECO stage, 1 at the route stage, within free tracks; 0 router violations | 1 track |
| Reset-tree noise | no clear net over its noise margin (goal of 1.1) | worst 0.362 of the supply against 0.451 (fast), `make reset-noise` | not checked |
| Timing views against flat timing | within 25 ps (goal of 1.1) | every port and clock pin within 3.9 ps at every corner, `rst_n`'s latency-free bound apart, `make check-liberty` | not checked |
| Size | about 29,000 cells as placed; goal of 1.1 <= 48,600 | 48,215 placed cells (`make cell-goal`) | 50,485 |
| Cell area | goal of 1.1 <= 1,050,000 µm² | 1,036,873 µm² | 1,065,508 µm² |
| Outline | 3:2, fixed at RTL freeze | 2,491.68 by 1,663.20 µm (4,144,162 µm², goal at most 4,144,200) | the same |
| Starting utilization | 47 % | 46.6 % (outline of RTL freeze) | 46.6 % |

The IR-drop figure is the block's own drop with ideal supplies at its pins.
In the chip the chip's grid adds its own drop, so the 3 % is shared between
the levels (*Event Builder Integration Notes*). The requirements' 29,000 cells
is corrected to about 51,500 by the specification (section 4.1), from the
netlist and the kit's rules.

## Release 1.1

Release 1.1 is commit `abb368b`, run r16, made on the RTL of release 1.0 with
the two power changes above. It recovers 27 % of the power (50.57 to
37.03 mW), 2,270 placed cells and 28,635 µm² of cell area on the same outline,
at every target of the requirements, and adds three checks: the reset-tree
noise, the timing views against flat timing, and the same-net gaps that the
ECO stage bridges. The ECO stage names no cell any more. `make signoff` on a
clean checkout gave SIGNOFF PASS with every project script passing, and
`signoff run signoff/evb.toml --release` on the same checkout gave SIGNOFF
PASS. The one missed target of the specification, global-route overflow,
stays open in `signoff/pending`, so the design is not declared signed off. The
extra-rule decks, which a release of this size leaves out, were run once on
the same layout through the sign-off command, which passed DRC with 862 rules
and no marker (record 3.9). The record of this release, with each change, its cause and figures, and what was
tried and dropped, is section 3 of `runs/README.rst`.

`make handoff`, after `make signoff`, builds the hand-off views in
`build/evb/handoff`: the routed GDS, the routed netlist with its scan chains,
the nominal SPEF, Liberty views at the slow, typical and fast corners (each
written in a run of its own on sign-off's parasitics of that corner), the LEF
abstract, and a stand-alone SDC for each mode and corner. None of them is
committed. The integration notes are in `doc/integration.rst`.

## Release 1.0

Release 1.0 is commit `cc2de71`, run r13, with the RTL of `89a4883`: SIGNOFF
PASS with every project script passing, and SIGNOFF PASS at `--release`
(`runs/r13_signoff.txt`, `runs/r13_release.txt`). The extra-rule decks passed
on its layout with 862 rules (record 2.11). To rebuild it, check out that
commit on a clean clone and run the same commands:

```
git checkout cc2de71
make signoff SIGNOFF_FLAGS=--record THREADS=8
signoff run signoff/evb.toml --release
```

The testbench of `cc2de71` is identical to the locked one. `make gds
THREADS=8` on a clean clone of `cc2de71` rebuilt r13's final DEF byte for byte
on this machine during release 1.1.

## Open items

- `signoff/pending` lists one missed target: global routing leaves two tracks
  over the adjusted capacity on two gcell edges at the ECO stage, at the
  south-west corner of bank 5, within free tracks, and detailed routing ends
  with no violation. Wider and moved write select regions and narrower rail
  via stacks took the first routes' overflow down by a third and moved the
  last tracks there from the select regions' edge (record 3.4).
- The reset-noise check is a model of the project's own, since the layout
  tool has no noise analysis of routed wires. It errs high by about 2x against
  ngspice on the worst nets, and leaves out the skewed model corners, scan
  shift and the nets that are constant in operation. Sign-off's parasitics
  write the coupling of most reset-tree nets as 0 (record 3.6).
- The timing views cannot hold `rst_n`'s latency-free bound, which the chip
  must check flat, and cover functional mode only (*Event Builder Integration
  Notes*, section 11).
- 2,264 flip-flops still run at the full clock rate (11.6 mW), most of them
  in the allocator and the scatter lanes, whose enables synthesis does not
  gate (record 3.3).
- DRC density was not checked, since the block has no metal fill. The reset's
  assertion delay (within 5 ns) is not checked by any run.
- The hand-off SDC follows sign-off's reading of an output's reference
  register, which is optimistic by that register's arrival spread (0.176 ns
  at the slow corner in r13) (*Event Builder Integration Notes*, section 11).

## Using the project

The design has one level, `evb`, so no flat timing across levels applies.

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, design, bench, mutants and coverage in the sign-off command, beside the flow through placement with its constraint checks, equivalence of the placed netlist with the RTL, the early sign-off, the floorplan, scan, withdrawn-shape, four-state, read latency and measurement checks with their fault cases |
| `make setup` | Removes the withdrawn RM_IHPSG13_1P_512x64_c2_bm_bist views from the installed kit |
| `make synth`, `make place` | Synthesis, then floorplan, scan, grid, global and detailed placement with the reset tree |
| `make gds` | The whole flow to the final database, DEF, netlist and GDS, with the ECO stage that repairs the routed layout |
| `make signoff` | From clean to GDS, the whole sign-off run in both modes at every corner, then the clock, reset, cell and power reports, the cell goal, gap and noise checks, read latency, measurement, floorplan, scan, four-state and withdrawn-shape checks and the hand-off views with their checks, each with its fault case; `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv` |
| `signoff run signoff/evb.toml --release` | The release bars, after `make signoff` |
| `signoff run signoff/evb.toml --only drc -D decks=extra --out DIR` | DRC with the kit's extra-rule decks as well (about three hours) |
| `make handoff` | Hand-off views in `build/evb/handoff` (GDS, LEF abstract, Liberty at three corners, SPEF, netlist, SDC of each mode and corner), after a sign-off run (`doc/integration.rst`) |
| `make check-handoff-sdc`, `make check-abstract` | The hand-off SDC against the project's by port slack, and the abstract against the final DEF, each with a `-fault` case |
| `make clock-report`, `make reset-report` | Clock insertion delay and skew, and the reset tree's shape and insertion delay, by corner |
| `make cell-report`, `make cell-goal` | Placed cells by unit and the cells that each layout stage adds; the placed cells against the goal of 48,600 |
| `make power-report` | The power check's table by unit and cell kind, with the flip-flops at full and gated clock rate, after a sign-off run |
| `make reset-noise` | Peak coupled noise of every net ahead of a clear pin against its margin, at each corner, on sign-off's parasitics |
| `make check-liberty` | The hand-off timing views against flat timing of the final netlist, at each corner |
| `make gap-check` | Same-net gaps under the spacing left in the final layout |
| `make measure`, `make measure-netlist` | Read latency and event rate of the sustained run on the RTL and the final netlist |
| `make latency` | Read latency monitor on the sustained workload |
| `make congestion-place`, `make image-place`, `make picture` | Global-route overflow, a full picture, the small picture above |
| `make model` | Protocol models of the ring (outside CI) |

The project needs the installed sign-off command `signoff` (configuration in
`signoff/evb.toml`, locked limits in `signoff/evb.limits.toml`), the IHP SG13G2
PDK and OpenROAD-flow-scripts' ihp-sg13g2 platform, Verilator, Yosys,
OpenROAD, KLayout, ngspice, Python 3 with numpy (for the reset-noise check)
and the Debian package rumur. The synthesis, layout,
simulation and equivalence tools and every command that is specific to them
are described in `tools/README.rst`.

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking, budgets and the placed size
- `doc/interface.rst`: ports, formats, registers and rules, enough to verify from
- `doc/design_review.rst`: the review rounds and their fixes
- `doc/integration.rst`: notes for chip integration
- `runs/README.rst`: the run table and the records of each run
- `runs/r16_measure.rst`, `runs/r13_measure.rst`: the sustained-run measurement of releases 1.1 and 1.0
- `tb/README.rst`: the bench runs, what each checks and the known misses
- `models/README.rst`: the protocol models
