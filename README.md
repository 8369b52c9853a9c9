# evb: event builder of the calorimeter readout concentrator

`evb` merges the zero-suppressed fragments of eight front-end links into whole
events and streams them to the uplink serializer, one 64-bit word per cycle
over valid/ready. Events are assembled in a 2,048-word ring buffer of eight
RM_IHPSG13_1P_256x64_c2_bm_bist macros, interleaved on the low address bits.
The block runs at 120 MHz on IHP SG13G2, with a 40 MHz bunch clock from the
same PLL, full scan on 16 chains and clock gating.

![Final placement](doc/evb_layout.png)

The picture shows the final placement of run r10, each cell coloured
by its unit: link decoders orange, FIFOs light blue, write lanes green, the
crossbar's arbiters yellow, the allocator pink, the bank slices white in
their channels, the readout red-orange, configuration and fast commands
lilac, clock buffers red, and unnamed gates of flat synthesis grey (the grey
blocks west of the channel mouths are the write select). The eight macros
are dark blue in facing pairs in the north-east, the links enter on the west
edge, the output interface is on the east edge, and the keep-out for the
serializer PLL is the empty south-east corner. It is made from the final DEF
by `make picture` (`scripts/layout_picture.py`).

## Status

`make signoff` on a clean clone of commit `f39e5fe` (run r10) reached GDS and
gave **SIGNOFF PASS** in both modes at every corner, with 29 checks passed,
and every project check on the final views passed. Two targets of the
specification that the sign-off command does not judge are missed and stay
open in `signoff/pending`: the cell count and three tracks of global-route
overflow. The design is therefore not declared signed off against its full
list of targets. The sign-off run left out the kit's extra-rule DRC decks, as
a release over 10,000 cells does (section Open items).

**RTL freeze.** The RTL is frozen at the RTL of commit `89a4883`. Its
synthesized netlist has 38,300 standard cells of 0.7833 mm² (0.9387 mm² with
every flop counted as a scan flop) and eight macros of 0.7454 mm² in all.
At 47 % starting utilization these give a die of 2,491.68 by 1,663.20 µm
(46.6 % measured). Later RTL changes need a reason from a report, a review or
a failing test (*Event Builder Specification*, section 11.1).

Table 1 gives each target against its measured result. Every figure comes
from run r10 (commit `f39e5fe`, `runs/r10_signoff.txt`) unless the run column
names another. Later commits change no RTL, constraint or flow setting that
reaches the layout.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, 120 MHz, 5 % OCV, extracted | slack >= 0 | +0.847 ns (func, slow corner), +17.662 ns (shift) | r10 |
| Hold, every corner and mode | slack >= 0 | +0.039 ns (fast), +0.121 ns (slow) | r10 |
| Clock uncertainty | 250 ps setup, 50 ps hold | as specified in both modes | r10, sdc |
| Port budgets | links 3.3 ns in, `out_*` 3.75 ns, `fcmd` 12.5 ns | as specified; port register skew 0.109 ns | r10, sdc and clocks |
| Clock tree | fanout 8, SRAM clock about 0.5 ns early | skew 0.237 ns, insertion 1.695 ns (slow); SRAM lead 0.30 to 0.52 ns | r10, `make clock-report` with sign-off parasitics |
| Read latency, request to output port | at most 5 cycles | 5 cycles at most (`FIGURE read_latency_cycles_max 5`); data words take 4 | r10, `make latency` on the sustained workload |
| Next-event allocation | one cycle | one reservation per cycle by design; back-to-back header-only events in the bench | r10, bursts run |
| Event rate | at most 3.0 cycles per event | 3.00 (`bench_cycles_per_event`) | r10, workload run |
| Static IR drop | 3 % per rail | 0.10 % (1.15 mV), supplies ideal at the TopMetal1 pins | r10, sustained workload, 49.9 mW |
| Bench, coverage, mutants | 90 % of lines and branches | 16 of 16; 100 % lines, 99.7 % branches; mutants 30 of 30 and 20 of 20 | r10 |
| Scan | 16 chains, every flop | 16 chains shift 10,704 flops; 2 synchronizer first stages left off | r10, `make check-scan-chains` on the final netlist |
| No control output unknown after reset | four-state simulation | pass, 360 words | r10, `make xcheck` on the final netlist |
| Withdrawn 512x64 shape | absent from library list and netlist | absent | r10, `make check-withdrawn` |
| Keep-out, TopMetal2, pins, macros, layers | empty keep-out, no TopMetal2 shape | all pass | r10, `make check-floorplan` on the final DEF |
| DRC, LVS | no marker | 0 markers in 590 rules; LVS pass; extra-rule decks not run | r10 |
| Global routing | no overflow before detailed routing | 3 tracks over the adjusted capacity, within free tracks (missed); 0 router violations | r10 |
| Size | about 29,000 cells as placed | 51,385 placed cells (missed) | r10 |
| Starting utilization | 47 % | 46.6 % | r10, `make check-floorplan` |

The IR-drop figure is the block's own drop with ideal supplies at its pins.
In the chip the chip's grid adds its own drop, so the 3 % is shared between
the levels.

## Open items

- `signoff/pending` lists the two missed targets with their figures.
- The cell count is far over the planned 29,000, mainly in the write side and
  the FIFO read multiplexers (`runs/README.rst`, record 2.2). No reduction has
  been tried since RTL freeze.
- Global routing leaves 3 tracks over the adjusted capacity on three gcell
  edges, each within free tracks, and detailed routing ends with no
  violation (record 2.8).
- The kit's extra-rule DRC decks are left out of the whole run
  (`[decks] extra_rules = false`), because they take about two and a half
  hours on one core. They passed with no marker on the older layout of r04.
  On the current layout, the stopped run r09 had started all six, and each
  of them ended with an empty marker file (the last after 153 minutes). That
  is no verdict of the sign-off command.
- DRC density was not checked.

## Using the project

The design has one level, `evb`, so no flat timing across levels applies.

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, design, bench, mutants and coverage in the sign-off command, the flow through placement with its constraint checks, equivalence of the placed netlist with the RTL, the early sign-off, the floorplan, scan, withdrawn-shape, four-state and read latency checks with their fault cases |
| `make setup` | Removes the withdrawn RM_IHPSG13_1P_512x64_c2_bm_bist views from the installed kit |
| `make synth`, `make place` | Synthesis, then floorplan, scan, grid, global and detailed placement |
| `make congestion-place`, `make image-place`, `make picture` | Global-route overflow, a full picture, the small picture above |
| `make model` | Protocol models of the ring (outside CI) |
| `make gds` | The whole flow to the final database, DEF, netlist and GDS |
| `make signoff` | From clean to GDS, the whole sign-off run in both modes at every corner, then the clock report, read latency, floorplan, scan, four-state and withdrawn-shape checks on the final views; `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv` |
| `make handoff` | Hand-off views in `build/evb/handoff`: GDS, LEF abstract, Liberty at three corners (each written alone), SPEF, netlist and both SDC files (`doc/integration.rst`) |
| `make clock-report` | Clock insertion delay and skew of the final layout by clock and corner |
| `make latency`, `make latency-fault` | Read latency on the sustained workload, and its fault case, which must fail |

The project needs the installed sign-off command `signoff` (configuration in
`signoff/evb.toml`, locked limits in `signoff/evb.limits.toml`), the IHP SG13G2
PDK and OpenROAD-flow-scripts' ihp-sg13g2 platform, Verilator, Yosys,
OpenROAD, KLayout and the Debian package rumur. The synthesis, layout,
simulation and equivalence tools and every command that is specific to them
are described in `tools/README.rst`.

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking and budgets
- `doc/interface.rst`: ports, formats, registers and rules, enough to verify from
- `doc/design_review.rst`: the review rounds and their fixes
- `doc/integration.rst`: notes for chip integration
- `runs/README.rst`: the run table and the records of each run
- `tb/README.rst`: the bench runs, what each checks and the known misses
- `models/README.rst`: the protocol models
