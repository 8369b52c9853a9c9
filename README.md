# evb: event builder of the calorimeter readout concentrator

`evb` merges the zero-suppressed fragments of eight front-end links into whole
events and streams them to the uplink serializer, one 64-bit word per cycle
over valid/ready. Events are assembled in a 2,048-word ring buffer of eight
RM_IHPSG13_1P_256x64_c2_bm_bist macros, interleaved on the low address bits.
The block runs at 120 MHz on IHP SG13G2, with a 40 MHz bunch clock from the
same PLL, full scan on 16 chains and clock gating.

![Final placement](doc/evb_eco1_layout.png)

The picture shows the final placement of release 1.2 (run r18), each cell
coloured by its unit: link decoders orange, FIFOs light blue, write lanes
green, the crossbar's arbiters yellow, the allocator pink, the bank slices
white in their channels, the readout red-orange, configuration and fast
commands lilac, clock buffers red, and unnamed gates of flat synthesis grey
(the grey blocks west of the channel mouths are the write select). The 430
cells that the event counter ECO added to release 1.1's layout are marked in
magenta, most of them beside the readout and the allocator. The eight macros
are dark blue in facing pairs in the north-east, the links enter on the west
edge, the output interface is on the east edge, and the keep-out for the
serializer PLL is the empty south-east corner. It is made from the final DEF
by `make eco1-picture` (`scripts/layout_picture.py`); `make picture` draws
release 1.1's layout (`doc/evb_layout.png`).

## Status

Release 1.2 is run r18, made on commit `44400fd`. It adds the ECR fast
command and the `EVENT_COUNT` register as a functional ECO on the routed
database of release 1.1. `make signoff SIGNOFF_FLAGS=--record THREADS=8` on a
clean clone rebuilt release 1.1 and gave **SIGNOFF PASS** on
`signoff/evb.toml`, then built the ECO and gave **SIGNOFF PASS** on
`signoff/evb_eco1.toml`, with the `[frozen]` check and the ECO's goals met
(`runs/r18_signoff.txt`). Every project script on both layouts passed but the
power report on the ECO's, which did not know the ECO's cell names; commit
`f0e5429` gives them classes, and the report and its fault cases then passed
on r18's build. On the same clone, at `f0e5429`, `signoff run --release`
gave **SIGNOFF PASS** on both configurations (`runs/r18_release.txt`). The
commits after `f0e5429` change only documents and the run record. One
target that the sign-off command does not judge, no global-route overflow,
is still missed by two tracks in release 1.1's layout, which the ECO keeps,
and stays in `signoff/pending`, so the design is not declared signed off
against its full list of targets.

**RTL.** The RTL was frozen at commit `89a4883` for release 1.0, and release
1.1 changed it in two places for power (*Event Builder Specification*,
sections 3.3 and 5.1). Release 1.2 leaves `rtl/` and `tb/` as they are: its
change of the RTL, the testbench and the model stands as patches in `eco/`,
which make applies to a copy under `build/eco1` (section 14 of the
specification). Ports, pins, pin order and outline are unchanged. The
patched synthesis has 38,650 standard cells against release 1.1's 38,390.

Table 1 gives each target against its measured result in release 1.2 and in
release 1.1. Every figure of the release 1.2 column comes from run r18
(`runs/r18_signoff.txt`), and every figure of the release
1.1 column from run r16 (commit `abb368b`), unless the row names another
source. Release 1.0's figures are in section 3 of `runs/README.rst`.

| Target | Requirements or goal | Release 1.2 (r18) | Release 1.1 (r16) |
|---|---|---|---|
| Setup, 120 MHz, 5 % OCV, extracted | slack >= 0; goal >= 0.5 ns | +0.686 ns (func, slow), +17.721 ns (shift) | +0.821 ns, +17.721 ns |
| Hold, every corner and mode | slack >= 0; goal >= 0.05 ns | +0.073 ns (fast), +0.237 ns (slow) | +0.071 ns, +0.235 ns |
| Reset recovery and removal | slack >= 0 | recovery +3.907 ns (slow), removal +0.294 ns (fast) | +3.896 ns, +0.292 ns |
| Clock uncertainty | 250 ps setup, 50 ps hold | as specified in both modes | as specified |
| Port budgets | links 3.3 ns in, `out_*` 3.75 ns, `fcmd` 12.5 ns | as specified; port register skew 0.155 ns | as specified; 0.157 ns |
| Clock tree | fanout 8, SRAM clock 0.8 ns early, slew at most 150 ps (typical) | skew 0.285 ns, insertion 1.731 ns (slow); SRAM lead 0.54 to 0.82 ns; slew 146 ps at the flip-flops of one new clock leaf, 74 ps elsewhere | 0.282 ns, 1.727 ns; 0.54 to 0.82 ns; 74 ps |
| Read latency, request to output port | at most 5 cycles | 5 cycles on every word of the sustained run with the output never stalled, patched RTL and ECO netlist | the same |
| Next-event allocation | one cycle | one reservation per cycle by design; back-to-back header-only events in the bench | the same |
| Event rate | at most 3.0 cycles per event | 3.00 (bench), 2.999 (measurement) | the same |
| Event counter (release 1.2) | ECR and `EVENT_COUNT` as *Event Builder Interface*, section 10.2 | bench 16 of 16 with the counter's cases; wrap from 65,535 to 0 on the patched RTL and the ECO netlist (`make eco1-wrap`) | not present |
| Power, sustained workload | goal <= 38.5 mW | 37.49 mW | 37.03 mW |
| Static IR drop | 3 % per rail | 0.139 % (1.66 mV) on VDD, supplies ideal at the TopMetal1 pins | 0.139 % |
| Bench, coverage, mutants | 90 % of lines and branches | 16 of 16; 100 % lines, 99.69 % branches; mutants 30 of 30 and 20 of 20 | 16 of 16; 100 %, 99.66 %; the same |
| Scan | 16 chains, every flop | 16 chains shift 10,747 flops (chain 12 holds the 43 new ones) | 10,704 |
| No control output unknown after reset | four-state simulation | pass, 401 words | pass, 401 words |
| Withdrawn 512x64 shape | absent from library list and netlist | absent | absent |
| Keep-out, TopMetal2, pins, macros, layers | empty keep-out, no TopMetal2 shape | all pass | all pass |
| DRC, LVS | no marker | 0 markers in 590 rules; LVS pass (483,287 instances, 49,425 nets); extra-rule decks: eight of nine without a marker, the ninth stopped by the time-out (`runs/r18_extra_decks.txt`) | 0 in 590, 0 in 862 with the extra-rule decks; LVS pass |
| Global routing | no overflow before detailed routing | release 1.1's routes kept; the ECO's incremental global route of 564 nets adds no track over capacity, and its detailed route ends with 0 violations | 2 tracks over the adjusted capacity at the ECO stage, within free tracks |
| Reset-tree noise | no clear net over its noise margin | 1,517 nets within their margins at each corner, `make reset-noise` | 1,510 nets |
| Timing views against flat timing | within 25 ps | every quantity within 3.9 ps at every corner (ports within 3.2 ps), `rst_n`'s latency-free bound apart, `make check-liberty` | within 3.9 ps |
| ECO: `[frozen]` | ports, pins, pin order, outline and placement kept | pass; 23 replaced cells under `except` | not applicable |
| ECO: cells moved, added, nets rerouted | moved 0; added <= 734, rerouted <= 1,054 (twice the estimate) | 0; 430 added (23 removed); 665 rerouted | not applicable |
| Size | about 29,000 cells as placed; goal <= 48,215 + 734 for the ECO | 48,622 placed cells (`make eco1-cell-goal`) | 48,215 (goal 48,600) |
| Cell area | goal <= 1,050,000 µm² | 1,042,875 µm² | 1,036,873 µm² |
| Outline | 3:2, fixed at RTL freeze | 2,491.68 by 1,663.20 µm, unchanged | the same |
| Starting utilization | 47 % | 46.6 % (outline of RTL freeze) | 46.6 % |

The IR-drop figure is the block's own drop with ideal supplies at its pins.
In the chip the chip's grid adds its own drop, so the 3 % is shared between
the levels (*Event Builder Integration Notes*). The requirements' 29,000 cells
is corrected to about 51,500 by the specification (section 4.1), from the
netlist and the kit's rules.

## Release 1.2

Release 1.2 is run r18 (commit `44400fd`, with the power report of
`f0e5429`). It gives chip integration an event count to cross-check the
uplink's records against the trigger: `fcmd` code `4'h2` is now ECR, and
`EVENT_COUNT` at 0x06 counts the event records that enter the output buffer,
restarted in build order by an ECR (*Event Builder Interface*, section
10.2). The change is made as an ECO on the routed database of release 1.1,
as is usual once a block's layout is released, and a sixth design review
round worked the changed sections (*Event Builder Design Review*, cases 6.1
to 6.17).

The ECO's target is `make eco1`, since `make eco` stays the name of the
flow's routed-repair stage. `make eco1` starts from release 1.1's final
database as `make gds` builds it
from the frozen scripts, and runs the steps of `eco/`, each saving its
database under `build/eco1`: the logic patch, legal sites for the new cells
with every kept cell locked, new clock, reset and scan-enable leaves and a
scan chain place, repair of the new logic alone, an incremental route of the
new and changed nets, the same-net bridges, and the final views. The logic
patch is taken from the patched synthesis and release 1.1's final netlist
(`make eco1-patch`), and proved against the patched synthesis by the
sign-off equivalence check (`make eco1-patch-check`, with a fault case). The
ECO adds 430 cells and removes 23, moves none, and routes 665 nets again; the
goals allow twice the estimate of 367 cells and 527 nets (record 4.1). It
costs 0.135 ns of setup slack on the counter's own paths, 0.46 mW and
6,002 µm² of cell area. `signoff/evb_eco1.toml` is its configuration: the
same locked limits, a `[frozen]` table whose start is release 1.1's final
DEF, and its own goals beside those of release 1.1. The record is section 4
of `runs/README.rst`.

`make handoff`, after `make signoff`, builds the hand-off views of release
1.2 in `build/eco1/handoff` from the ECO's database: the routed GDS, the
routed netlist with its scan chains, the nominal SPEF, Liberty views at the
slow, typical and fast corners (each written in a run of its own on
sign-off's parasitics of that corner), the LEF abstract, and a stand-alone
SDC for each mode and corner. None of them is committed. The abstract check
passes on them, and the frozen check shows the pins and their order
unchanged. The integration notes are in
`doc/integration.rst`, with the changes from release 1.1 in section 12.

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

Release 1.1 is rebuilt unchanged from the checkout of release 1.2, since its
RTL, testbench and scripts stay as they were: `make gds THREADS=8` builds its
database in `build/evb`, `make signoff` signs it off with
`signoff/evb.toml` before it builds the ECO, and `make handoff-views` makes
its hand-off views in `build/evb/handoff`. r18 rebuilt r16's final DEF byte
for byte.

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

- The extra-rule decks ran once on the ECO's layout through the sign-off
  command, started early in the session. Eight of the nine decks ended
  without a marker, and the ninth (`extra4`), which took 159 minutes alone on
  release 1.1's layout, was stopped by the command's time-out of 180 minutes
  while the sign-off runs of this release loaded the machine. It was not run
  again, so the extra-rule DRC of release 1.2 is not complete
  (`runs/r18_extra_decks.txt`).
- The ECO keeps one mark, so two ECRs before the first marked event reaches
  the output buffer restart the count once, at the later mark (*Event Builder
  Interface*, section 10.2). The bench does not check which of the free
  candidates an ECR marks, only that the count restarts at exactly one, and
  an ECR in the first used crossing after reset can give the count of an
  ignored one (`tb/README.rst` in the patched copy, section 6).
- The ECO puts its 43 flip-flops on scan chain 12, which now holds 756
  flip-flops against 713 or 714 on the others, so shift takes 6 % longer.
- The ECO's sixth clock leaf drives three flip-flops of the event counter
  from a parent 469 µm away, since no nearer parent of an ungated leaf had a
  free place. Their clock slew is 146 ps at the typical corner, against the
  limit of 150 ps and 74 ps everywhere else. A parent chosen by the new
  leaf's wire rather than by the nearest sibling was not tried.
- `signoff/pending` lists one missed target: global routing of release 1.1
  leaves two tracks over the adjusted capacity on two gcell edges at the ECO
  stage, at the south-west corner of bank 5, within free tracks, and detailed
  routing ends with no violation. Release 1.2 keeps those routes and adds no
  track over capacity. Wider and moved write select regions and narrower rail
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
| `make ci` | The test command: lock, design, bench, mutants and coverage in the sign-off command, the ECO's lock, design and bench on its patched copy, beside the flow through placement with its constraint checks, equivalence of the placed netlist with the RTL, the early sign-off, the floorplan, scan, withdrawn-shape, four-state, read latency and measurement checks with their fault cases |
| `make setup` | Removes the withdrawn RM_IHPSG13_1P_512x64_c2_bm_bist views from the installed kit |
| `make synth`, `make place` | Synthesis, then floorplan, scan, grid, global and detailed placement with the reset tree |
| `make gds` | The whole flow to the final database, DEF, netlist and GDS, with the ECO stage that repairs the routed layout |
| `make signoff` | From clean to GDS, the whole sign-off run of release 1.1 in both modes at every corner, then the clock, reset, cell and power reports, the cell goal, gap and noise checks, read latency, measurement, floorplan, scan, four-state and withdrawn-shape checks and the hand-off views with their checks, each with its fault case; then the ECO, its sign-off and the same scripts on its layout with the patch check and the wrap bench; `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv` |
| `signoff run signoff/evb.toml --release` | The release bars, after `make signoff` |
| `signoff run signoff/evb.toml --only drc -D decks=extra --out DIR` | DRC with the kit's extra-rule decks as well (about three hours) |
| `make handoff` | Hand-off views of release 1.2 in `build/eco1/handoff` (GDS, LEF abstract, Liberty at three corners, SPEF, netlist, SDC of each mode and corner), after a sign-off run (`doc/integration.rst`); `make handoff-views` makes those of release 1.1 in `build/evb/handoff` |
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
| `make eco1-build`, `make eco1` | The event counter ECO: the patched copy of the sources, its synthesis and patch, then the ECO's steps on release 1.1's database to its final views in `build/eco1` |
| `make eco1-signoff` | After `make eco1-build`, the ECO's sign-off and project scripts (part of `make signoff`) |
| `signoff run signoff/evb_eco1.toml --release` | The release bars of release 1.2, after `make signoff` |
| `make eco1-patch-check`, `make eco1-wrap` | The logic patch proved against the patched synthesis, and the counter's wrap bench on the patched RTL (`eco1-wrap-netlist` on a netlist), each with a `-fault` case |
| `make eco1-cell-goal`, `make eco1-picture` | The ECO's placed cells against its goal, and the picture above |

The project needs the installed sign-off command `signoff` (configuration in
`signoff/evb.toml`, locked limits in `signoff/evb.limits.toml`), the IHP SG13G2
PDK and OpenROAD-flow-scripts' ihp-sg13g2 platform, Verilator, Yosys,
OpenROAD, KLayout, ngspice, Python 3 with numpy (for the reset-noise check),
the SMT solver z3 (for the ECO's patch), GNU patch and the Debian package
rumur. The synthesis, layout,
simulation and equivalence tools and every command that is specific to them
are described in `tools/README.rst`.

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking, budgets and the placed size
- `doc/interface.rst`: ports, formats, registers and rules, enough to verify from
- `doc/design_review.rst`: the review rounds and their fixes
- `doc/integration.rst`: notes for chip integration
- `runs/README.rst`: the run table and the records of each run
- `runs/r16_measure.rst`, `runs/r13_measure.rst`: the sustained-run measurement of releases 1.1 and 1.0
- `eco/`: the ECO's patches of the RTL, testbench and design file, its layout steps and make files
- `tb/README.rst`: the bench runs, what each checks and the known misses
- `models/README.rst`: the protocol models
