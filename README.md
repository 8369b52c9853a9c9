# evb: event builder of the calorimeter readout concentrator

`evb` merges the zero-suppressed fragments of eight front-end links into whole
events and streams them to the uplink serializer, one 64-bit word per cycle
over valid/ready. Events are assembled in a 2,048-word ring buffer of eight
RM_IHPSG13_1P_256x64_c2_bm_bist macros, interleaved on the low address bits.
The block runs at 120 MHz on IHP SG13G2, with a 40 MHz bunch clock from the
same PLL, full scan on 16 chains and clock gating.

![Final placement](doc/evb_eco2_layout.png)

The picture shows the final placement of release 1.3 (run r20), each cell
coloured by its unit: link decoders orange, FIFOs light blue, write lanes
green, the crossbar's arbiters yellow, the allocator pink, the bank slices
white in their channels, the readout red-orange, configuration and fast
commands lilac, clock buffers red, and unnamed gates of flat synthesis grey
(the grey blocks west of the channel mouths are the write select). The
5,781 cells that release 1.3 added to release 1.2's layout are marked in
magenta (sign-off counts 5,582, since it leaves out the 199 antenna diodes): the 99 spare groups on their 180 µm grid and along the middle of
the two macro channels, with their clock gates and tree buffers between
them. The eight macros are dark blue in facing pairs in the north-east, the
links enter on the west edge, the output interface is on the east edge, and
the keep-out for the serializer PLL is the empty south-east corner. It is
made from the final DEF by `make eco2-picture`
(`scripts/layout_picture.py`); `make eco1-picture` and `make picture` draw
the layouts of releases 1.2 and 1.1.

## Status

Release 1.3 is run r20. It adds a pool of spare cells as a placement ECO on
the routed database of release 1.2. `make signoff SIGNOFF_FLAGS=--record
THREADS=8` on a clean clone of `77623a6` under the project folder rebuilt
releases 1.1 and 1.2 byte for byte and gave **SIGNOFF PASS** on
`signoff/evb.toml` (29 checks, lock compared) and `signoff/evb_eco1.toml`
(30 checks). Release 1.3's sign-off in that run passed 29 checks and failed
its goals check only on a stale `signoff/pending` row for the power goal
that it had met (37.734 mW against 38.5 mW). With the row removed (commit
`4abf6b6`), `signoff run signoff/evb_eco2.toml --release` on the same clone
gave **SIGNOFF PASS evb_eco2** with 31 checks, the record compared
(`runs/r20_signoff.txt`, *Run record*, section 5.6). Every project script of releases 1.1,
1.2 and 1.3 passed in r20. Run r21 repeated the whole run on a clean clone
of `46b614c`, with the reset-assertion check added to the scripts: it
rebuilt the final DEFs of all three releases byte for byte and gave
**SIGNOFF PASS** on `signoff/evb.toml` (29 checks, lock compared),
`signoff/evb_eco1.toml` (30 checks) and `signoff/evb_eco2.toml` (30 checks),
with the same figures as r20 (`runs/r21_signoff.txt`, *Run record*, section
5.9). The kit's extra-rule decks then ran once on
release 1.3's layout through the sign-off command and passed DRC with 862
rules and no marker in any of the nine decks (`runs/r20_extra_decks.txt`,
*Run record*, section 5.8). Two targets of the specification that the
sign-off command does not judge stay in `signoff/pending`: no global-route
overflow, still missed by a few tracks, and the clock tree's slow-corner
slew aim at release 1.1's buffer inputs and bank gates. The design is
therefore not declared signed off against its full list of targets.

**RTL.** The RTL was frozen at commit `89a4883` for release 1.0, and release
1.1 changed it in two places for power (*Event Builder Specification*,
sections 3.3 and 5.1). Release 1.2 leaves `rtl/` and `tb/` as they are: its
change of the RTL, the testbench and the model stands as patches in `eco/`,
which make applies to a copy under `build/eco1` (section 14 of the
specification). Ports, pins, pin order and outline are unchanged. The
patched synthesis has 38,650 standard cells against release 1.1's 38,390.
Release 1.3 changes no logic: its spare cells are tied off, and it is
signed off against release 1.2's patched sources and synthesis.

Table 1 gives each target against its measured result in release 1.3 and in
release 1.2. Every figure of the release 1.3 column comes from run r20
(`runs/r20_signoff.txt`, commit `77623a6`), and every
figure of the release 1.2 column from run r18 (commit `44400fd`), unless the
row names another source. Release 1.1's figures are in section 3.9 of
`runs/README.rst`, and those of release 1.0 before it.

| Target | Requirements or goal | Release 1.3 (r20) | Release 1.2 (r18) |
|---|---|---|---|
| Setup, 120 MHz, 5 % OCV, extracted | slack >= 0; goal >= 0.5 ns | +0.618 ns (func, slow), +17.710 ns (shift) | +0.686 ns (func, slow), +17.721 ns (shift) |
| Hold, every corner and mode | slack >= 0; goal >= 0.05 ns | +0.082 ns (fast), +0.292 ns (slow) | +0.073 ns (fast), +0.237 ns (slow) |
| Reset recovery and removal | slack >= 0 | met in every mode and corner (sign-off slack) | recovery +3.907 ns (slow), removal +0.294 ns (fast) |
| Clock uncertainty | 250 ps setup, 50 ps hold | as specified in both modes | as specified in both modes |
| Port budgets | links 3.3 ns in, `out_*` 3.75 ns, `fcmd` 12.5 ns | as specified | as specified; port register skew 0.155 ns |
| Clock tree | fanout 8, SRAM clock 0.8 ns early, slew at most 150 ps (typical) | skew 0.525 ns, insertion 1.756 ns (slow); slew 87 ps (typical, sign-off); the spare flip-flops at the ungated ones' depth but 146 ps later at the fast corner; new clock pins within 147.6 ps at the slow corner (`make clock-slew`) | skew 0.285 ns, insertion 1.731 ns (slow); SRAM lead 0.54 to 0.82 ns; slew 146 ps at the flip-flops of one new clock leaf, 74 ps elsewhere |
| Read latency, request to output port | at most 5 cycles | 5 cycles (latency check on the same RTL), and the measurement on the release 1.3 netlist passes | 5 cycles on every word of the sustained run with the output never stalled, patched RTL and ECO netlist |
| Next-event allocation | one cycle | the same RTL as release 1.2 | one reservation per cycle by design; back-to-back header-only events in the bench |
| Event rate | at most 3.0 cycles per event | 3.00 (bench); the measurement on the release 1.3 netlist passes | 3.00 (bench), 2.999 (measurement) |
| Event counter (release 1.2) | ECR and `EVENT_COUNT` as *Event Builder Interface*, section 10.2 | the same RTL as release 1.2; wrap bench on the release 1.3 netlist (65,544 events) passes | bench 16 of 16 with the counter's cases; wrap from 65,535 to 0 on the patched RTL and the ECO netlist (`make eco1-wrap`) |
| Power, sustained workload | goal <= 38.5 mW | 37.73 mW (root gate of the spare tree) | 37.49 mW |
| Static IR drop | 3 % per rail | 0.139 % (1.67 mV) on VDD, supplies ideal at the TopMetal1 pins | 0.139 % (1.66 mV) on VDD, supplies ideal at the TopMetal1 pins |
| Bench, coverage, mutants | 90 % of lines and branches | 16 of 16; 100 % lines, 99.69 % branches; mutants 100 % | 16 of 16; 100 % lines, 99.69 % branches; mutants 30 of 30 and 20 of 20 |
| Scan | 16 chains, every flop | 16 chains shift 11,143 flops; chains 0 to 14 hold 742 or 743, with the 396 spare flops | 16 chains shift 10,747 flops (chain 12 holds the 43 new ones) |
| No control output unknown after reset | four-state simulation | pass, 401 words | pass, 401 words |
| Withdrawn 512x64 shape | absent from library list and netlist | absent | absent |
| Keep-out, TopMetal2, pins, macros, layers | empty keep-out, no TopMetal2 shape | all pass; utilization 47.0 % with the pool's 5,292 cells left out (`--pool`) | all pass |
| DRC, LVS | no marker | 0 markers; LVS pass; extra-rule decks: no marker in 862 rules, all nine decks complete (`runs/r20_extra_decks.txt`) | 0 markers in 590 rules; LVS pass (483,287 instances, 49,425 nets); extra-rule decks: eight of nine without a marker, the ninth stopped by the time-out (`runs/r18_extra_decks.txt`) |
| Global routing | no overflow before detailed routing | release 1.2's routes kept; the ECO's incremental global route of 2,063 nets leaves 4 tracks over the adjusted capacity on 4 gcell edges, within free tracks, and its detailed route ends with 0 violations | release 1.1's routes kept; the ECO's incremental global route of 564 nets adds no track over capacity, and its detailed route ends with 0 violations |
| Reset assertion | every register output and output port, `out_valid` among them, within 5 ns at the slow corner | 4.475 ns at a register output, 4.322 ns at `out_last`; 3,409 registers cleared, every other clear pin tied high (`make reset-assertion` on r20's layout, run after r20) | 4.431 ns, 4.270 ns (`make reset-assertion` on r20's rebuild of release 1.2, byte-identical to r18) |
| Reset-tree noise | no clear net over its noise margin | 1,589 nets within their margins at each corner, `make reset-noise` | 1,517 nets within their margins at each corner, `make reset-noise` |
| Timing views against flat timing | within 25 ps | every quantity within 3.9 ps at every corner, `rst_n`'s latency-free bound apart, `make check-liberty` (3,564 open spare outputs passed over) | no quantity beyond 25 ps at any corner; every quantity within 3.9 ps on r20's rebuild of the same layout, `rst_n`'s latency-free bound apart, `make check-liberty` |
| ECO: `[frozen]` | ports, pins, pin order, outline and placement kept | pass against release 1.2: ports, pins, pin order, outline and placement kept | pass; 23 replaced cells under `except` |
| ECO: cells moved, added, nets rerouted | moved 0; added <= 734, rerouted <= 1,054 (twice the estimate) | 0 moved; 5,582 added (goal at most 6,273), none removed; 3,686 rerouted | 0; 430 added (23 removed); 665 rerouted |
| Size | about 29,000 cells as placed; goal <= 48,215 + 734 for the ECO | 54,403 placed cells (goal at most 54,895, `make eco2-cell-goal`) | 48,622 placed cells (`make eco1-cell-goal`) |
| Cell area | goal <= 1,050,000 µm² | 1,120,178 µm² (goal at most 1,120,927 µm²) | 1,042,875 µm² |
| Outline | 3:2, fixed at RTL freeze | 2,491.68 by 1,663.20 µm, unchanged | 2,491.68 by 1,663.20 µm, unchanged |
| Starting utilization | 47 % | 46.6 % (outline of RTL freeze) | 46.6 % (outline of RTL freeze) |

The IR-drop figure is the block's own drop with ideal supplies at its pins.
In the chip the chip's grid adds its own drop, so the 3 % is shared between
the levels (*Event Builder Integration Notes*, section 9). The requirements' 29,000 cells
is corrected to about 51,500 by the specification (section 4.1), from the
netlist and the kit's rules.

## Release 1.3

Release 1.3 is run r20 at commit `77623a6`. It adds a pool of spare cells to
the routed database of release 1.2, so that a later change of the block
costs metal and via masks only, and makes that database the base that such
changes keep (*Event Builder Specification*, section 15). It also splits
the release 1.2 clock leaf whose flip-flops saw 146 ps of clock slew at the
typical corner, and balances the scan chains again. A seventh design review
round worked the new sections (*Event Builder Design Review*, cases 7.1 to
7.18), and an eighth the root gate of the spare tree (cases 8.1 to 8.11).

The pool holds 99 groups of 54 cells on a grid of 180 µm tiles over the
standard-cell area, with a line of eleven groups along each macro channel.
Each group holds a tenth of release 1.2's patch as its cells build it: 36
gates (7 inverters, 5 NAND2, 4 NOR2, 8 AOI22, 6 OAI21, 2 MUX2, 2 XOR2 and 2
buffers of size 4), two antenna diodes, four scan flip-flops with reset and
twelve ties that hold every input low, 54 cells and 691 µm². Every standard cell lies within
200 µm of a group, measured along x plus y round the macro strips
(`make spare-reach`). The spare flip-flops sit on the scan chains and on the
reset and scan-enable trees, behind 56 spare clock gates whose enable comes
from a spare flip-flop that the reset clears, so they shift in scan mode and
stand still in function mode. The gates hang one level above the ungated
clock leaves' inputs from a new tree under a root clock gate, which joins an
upper clock net with a free place and stops the whole spare tree in
function mode (run r19 measured 1.6 mW in that tree without it). No parent
of an existing leaf takes a load. A later change that uses a spare
flip-flop opens its gate and the root gate (section 15.6 of the
specification).

`make eco2` runs the steps of `eco/eco2/` on release 1.2's final database,
each saving its database under `build/eco2`: the groups and their ties,
the gates and the three trees and the chains, repair of the new nets, an
incremental route, the same-net bridges and a repair held to the changed
nets and the data nets of the registers whose clock arrival moved, a hold
repair in sign-off's own view of the fast corner, and the final views.
`signoff/evb_eco2.toml` is its configuration: the same locked limits,
release 1.2's patched design and bench, a `[frozen]` table whose start is
release 1.2's final DEF, and goals from the planned pool (section 15.8 of
the specification). The record is section 5 of `runs/README.rst`.

`make handoff`, after `make signoff`, builds the hand-off views of release
1.3 in `build/eco2/handoff` from the ECO's database. The integration notes
give the pool, the base-layer freeze and the changes from release 1.2 in
section 13.

Releases 1.2 and 1.1 are rebuilt unchanged from the same checkout: `make
eco1-build` and `make gds` build their databases in `build/eco1` and
`build/evb`, and `make signoff` signs them off with `signoff/evb_eco1.toml`
and `signoff/evb.toml` before release 1.3. r20 rebuilt r18's and r16's final
DEFs byte for byte. Release 1.0 is commit `cc2de71` (run r13), whose own
checkout builds and signs it off with `make signoff`.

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
goals allow twice the estimate of 367 cells and 527 nets (*Run record*, section 4.1). It
costs 0.135 ns of setup slack on the counter's own paths, 0.46 mW and
6,002 µm² of cell area. `signoff/evb_eco1.toml` is its configuration: the
same locked limits, a `[frozen]` table whose start is release 1.1's final
DEF, and its own goals beside those of release 1.1. The record is section 4
of `runs/README.rst`.

`make handoff-eco1`, after `make signoff`, builds the hand-off views of release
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
and no marker (*Run record*, section 3.9). The record of this release, with each change, its cause and figures, and what was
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
on its layout with 862 rules (*Run record*, section 2.11). To rebuild it, check out that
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

- The spare flip-flops are clocked 146 ps after the other registers' mean
  at the fast corner (0.91 to 1.10 ns against 0.66 to 0.96 ns, on r20's
  fast parasitics in function mode), and the top branches of the spare
  tree see up to 387 ps at their inputs at the slow corner, 1,247 µm from
  the root gate's buffers (r20, `make clock-slew`). No check bounds the
  spares' arrival, and a later change that uses one must repair its own
  hold (*Event Builder Design Review*, case 8.1).
- After a scan test the root gate's enable can stay open until `rst_n` is
  asserted, which the integration notes ask for (*Event Builder Design
  Review*, case 8.9).
- Release 1.1's clock tree misses the specification's slow-corner slew aim
  of 150 ps at inputs of its own buffers and at four clock gates of the
  banks, while sign-off's typical-corner limit holds. On r20's parasitics,
  release 1.2's layout has 166 buffer inputs over the aim (up to 246 ps) and
  its bank gates reach 206 ps. It is listed in `signoff/pending`. The aim
  binds the clock pins on and below the ECOs' clock cells (`make
  clock-slew`), and every register clock pin of release 1.3 is within it
  (139.5 ps).
- Release 1.3 makes release 1.1's tree slower at the slow corner, which no
  check bounds. Of the 170 pins over the aim on both layouts in r20, every
  one is slower on release 1.3 (by 0.01 to 14.6 ps, 3.4 ps on average),
  nine more buffer inputs cross the aim (up to 158 ps), the worst buffer
  input goes from 246.4 to 255.5 ps and the worst bank gate from 205.7 to
  220.3 ps. The spare tree's top inputs reach 387 ps. The existing clock
  nets carry more capacitance in release 1.3's slow parasitics: the net
  above the worst buffer input 3.9 % more, and some leaf nets of the gated
  clocks up to 28 % more, mostly coupling to the ECO's new wires beside
  them (r20's sign-off parasitics of both releases compared net by net).
- `eco1_clock_leaf_2` keeps its parent, and its input sees 229 ps at the
  slow corner on release 1.2's layout and 240 ps on release 1.3's (r20).
  `eco1_clock_leaf_5` keeps its parent 519 µm away. Their loads' clock pins
  are within the aim, and a new branch for the first moved its loads' clock
  by 157 ps in a trial (*Run record*, section 5.2).
- The ECO moves the fast-corner clock arrival of the existing registers by
  +7.1 ps on average and up to +22.9 ps in r20. The repair opens their data
  nets, but no bound is set (*Run record*, section 5.3). Sign-off's reference register for the port
  budgets moves with the new registers, which is why the `fix` step reads
  sign-off's own timing of the repaired layout.
- `eco/eco2/buffer.tcl` and `route.tcl` repeat release 1.2's steps with
  other step names, since release 1.2's scripts stay as they are.
- The ECO keeps one mark, so two ECRs before the first marked event reaches
  the output buffer restart the count once, at the later mark (*Event Builder
  Interface*, section 10.2). The bench does not check which of the free
  candidates an ECR marks, only that the count restarts at exactly one, and
  an ECR in the first used crossing after reset can give the count of an
  ignored one (`tb/README.rst` in the patched copy, section 6).
- `signoff/pending` lists two missed targets of the specification, the
  clock tree's slow-corner slew aim above and global-route overflow. Global
  routing of release 1.1 leaves two tracks over the adjusted capacity on two
  gcell edges at the ECO stage, at the south-west corner of bank 5, within
  free tracks, and detailed routing ends with no violation. Release 1.2 keeps
  those routes and adds no track over capacity; release 1.3's incremental
  route leaves four tracks over on four edges, with free tracks, before a
  detailed route with no violation. Wider and moved write select regions and narrower rail
  via stacks took the first routes' overflow down by a third and moved the
  last tracks there from the select regions' edge (*Run record*, section 3.4).
- The reset-noise check is a model of the project's own, since the layout
  tool has no noise analysis of routed wires. It errs high by about 2x against
  ngspice on the worst nets, and leaves out the skewed model corners, scan
  shift and the nets that are constant in operation. Sign-off's parasitics
  write the coupling of most reset-tree nets as 0 (*Run record*, section 3.6).
- The timing views cannot hold `rst_n`'s latency-free bound, which the chip
  must check flat, and cover functional mode only (*Event Builder Integration
  Notes*, section 11).
- 2,307 flip-flops still run at the full clock rate in release 1.3
  (11.80 mW in r20), most of them in the allocator and the scatter lanes,
  whose enables synthesis does not gate (*Run record*, section 3.3).
- DRC density was not checked, since the block has no metal fill.
- The sign-off command notes what it leaves out (`runs/r20_signoff_notes.txt`).
  Its routing check skips some LEF58_ENCLOSURE rules of the LEF and holds
  nets with a non-default rule to the LEF's spacing, not to that rule's.
  Power leaves out glitches, since the activity comes from a run without
  cell delays. IR drop is static, with ideal supplies at the pins. The
  equivalence checks compare function mode only and not the scan outputs,
  the SRAMs are black boxes to DRC and LVS, the corners scale the nominal
  extraction by 1.12 and 0.88, and the crossings check is structural.
- The hand-off SDC follows sign-off's reading of an output's reference
  register, which is optimistic by that register's arrival spread (0.176 ns
  at the slow corner in r13) (*Event Builder Integration Notes*, section 11).

## Using the project

The design has one level, `evb`, so no flat timing across levels applies.
The make targets and commands below build and check it.

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, design, bench, mutants and coverage in the sign-off command, the event counter ECO's lock, design and bench on its patched copy and the spare-cell ECO's lock and design, beside the flow through placement with its constraint checks, equivalence of the placed netlist with the RTL, the early sign-off, the floorplan, scan, withdrawn-shape, four-state, read latency and measurement checks with their fault cases |
| `make setup` | Removes the withdrawn RM_IHPSG13_1P_512x64_c2_bm_bist views from the installed kit |
| `make synth`, `make place` | Synthesis, then floorplan, scan, grid, global and detailed placement with the reset tree |
| `make gds` | The whole flow to the final database, DEF, netlist and GDS, with the ECO stage that repairs the routed layout |
| `make signoff` | From clean to GDS, the whole sign-off run of release 1.1 in both modes at every corner, then the clock, reset, cell and power reports, the cell goal, gap, noise and reset-assertion checks, read latency, measurement, floorplan, scan, four-state and withdrawn-shape checks and the hand-off views with their checks, each with its fault case; then the event counter ECO and the spare-cell ECO, each sign-off run one at a time beside the previous release's scripts, and the same scripts on their layouts with the patch check, the wrap bench, the spare reach and the clock slew; `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv` |
| `signoff run signoff/evb.toml --release` | The release bars, after `make signoff` |
| `signoff run signoff/evb.toml --only drc -D decks=extra --out DIR` | DRC with the kit's extra-rule decks as well (about three hours) |
| `make handoff` | Hand-off views of release 1.3 in `build/eco2/handoff` (GDS, LEF abstract, Liberty at three corners, SPEF, netlist, SDC of each mode and corner), after a sign-off run (`doc/integration.rst`); `make handoff-views` makes those of release 1.1 in `build/evb/handoff`, and `make handoff-eco1` those of release 1.2 in `build/eco1/handoff` |
| `make check-handoff-sdc`, `make check-abstract` | The hand-off SDC against the project's by port slack, and the abstract against the final DEF, each with a `-fault` case |
| `make clock-report`, `make reset-report` | Clock insertion delay and skew, and the reset tree's shape and insertion delay, by corner |
| `make cell-report`, `make cell-goal` | Placed cells by unit and the cells that each layout stage adds; the placed cells against the goal of 48,600 |
| `make power-report` | The power check's table by unit and cell kind, with the flip-flops at full and gated clock rate, after a sign-off run |
| `make reset-assertion` | Delay from the falling edge of `rst_n` to every register output and output port at the slow corner, on sign-off's parasitics, against 5 ns; `-fault` loads the reset tree's root net twenty times over |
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
| `make eco1-cell-goal`, `make eco1-picture` | The event counter ECO's placed cells against its goal, and its picture |
| `make eco2-build`, `make eco2` | The spare-cell ECO's steps on release 1.2's database to its final views in `build/eco2`, with sign-off's timing run for the `fix` step |
| `make eco2-signoff` | After `make eco2-build`, the ECO's sign-off and project scripts (part of `make signoff`) |
| `signoff run signoff/evb_eco2.toml --release` | The release bars of release 1.3, after `make signoff` |
| `make spare-reach`, `make clock-slew` | Reach, contents, ties, gates and chains of the spare groups, and the clock slew at the slow and typical corners in both modes, each with a `-fault` case |
| `make eco2-cell-goal`, `make eco2-picture` | The placed cells of release 1.3 against its goal, and the picture above |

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
