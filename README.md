# evb: event builder of the calorimeter readout concentrator

`evb` merges the zero-suppressed fragments of eight front-end links into whole
events and streams them to the uplink serializer, one 64-bit word per cycle
over valid/ready. Events are assembled in a 2,048-word ring buffer of eight
RM_IHPSG13_1P_256x64_c2_bm_bist macros, interleaved on the low address bits.
The block runs at 120 MHz on IHP SG13G2, with a 40 MHz bunch clock from the
same PLL, full scan on 16 chains and clock gating.

![Placed layout](doc/evb_layout.png)

The picture shows the placed block: links on the west edge, the macro array
in facing pairs in the north-east, the output interface on the east edge and
the keep-out for the serializer PLL in the south-east corner. It is made by
`make picture`.

## Status

The design is **not signed off**. The RTL, testbench, constraints and the
flow from synthesis to a routed GDS are in place at full size. One whole
sign-off run was made on the routed layout r04; every check it finished
passed except the electrical, bench and gate-level items listed below, and
its DRC extra-rule decks had not finished. The later layout, built from
commit `b8c1ded`, passed the timing and layout checks that were run on it.

Table 1 gives each target against the latest measured result and the run
that gave it. Rows marked b8c1ded come from `make ci` and `make gds` on a
clean clone of commit `b8c1ded`, followed by the sign-off command with
`--only slack,electrical,clocks,routing,antenna,placement,macros,grid,power,ir`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, slow corner 1.08 V 125 C, 5 % OCV, 120 MHz | slack >= 0 | +0.286 ns | b8c1ded, routed and extracted |
| Hold, slow and fast corners | slack >= 0 | +0.040 ns (fast), +0.146 ns (slow) | b8c1ded |
| Clock uncertainty | 250 ps setup, 50 ps hold | as specified in both modes | early sign-off, sdc PASS |
| Port budgets | links 3.3 ns in, `out_*` 3.75 ns, `fcmd` 12.5 ns | as specified; port register skew 0.091 ns | sdc PASS (r04), clocks PASS (b8c1ded) |
| Read latency, request to output port | at most 5 cycles | 5 cycles at most (`FIGURE read_latency_cycles_max 5`); data words take 4 | tests/latency on the sustained workload, commit 89a4883 |
| Next-event allocation | one cycle | one reservation per cycle by design; back-to-back header-only events in the bench | bursts run |
| Event rate | at most 3.0 cycles per event | 3.00 | bench workload run |
| Static IR drop | 3 % per rail | 0.07 % (0.84 mV), supplies ideal at the TopMetal1 pins | b8c1ded, workload activity, 49.7 mW |
| Withdrawn 512x64 shape | absent from library list and netlist | absent | make check-withdrawn |
| DRC, LVS | no marker | LVS passed; DRC main decks without marker, extra-rule decks unfinished | r04 whole run |
| Size | about 29,000 cells as placed | 50,128 placed cells (missed) | b8c1ded |
| Starting utilization | 47 % | 46.6 % | make check-floorplan, b8c1ded |

The IR-drop figure is the block's own drop with ideal supplies at its pins.
In the chip the chip's grid adds its own drop, so the 3 % is shared between
the levels.

## Open items

- `signoff/pending` lists every check that is not yet met, with its figure.
- The stalls and seeds runs pass for seeds 1 to 60 at every start fill; 5
  seeds between 61 and 200 still lose a word after lags beyond the
  tolerance, a limit of the bench's stimulus listed in `tb/README.rst`. The
  gate-level check has not been rerun since the bench was corrected.
- The cell count is far over the planned 29,000, mainly in the write side and
  the FIFO read multiplexers (`runs/README.rst`).
- Global routing leaves 962 tracks of overflow within free tracks at the
  route stage, and detailed routing ends with no violation.
- RTL freeze has not been declared.

## Using the project

The design has one level, `evb`, so no flat timing across levels applies.

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, design, bench and mutants in the sign-off command, the flow through placement with its constraint checks, equivalence of the placed netlist with the RTL, the early sign-off, and the floorplan, scan and withdrawn-shape checks with their fault cases |
| `make setup` | Removes the withdrawn RM_IHPSG13_1P_512x64_c2_bm_bist views from the installed kit |
| `make synth`, `make place` | Synthesis, then floorplan, scan, grid, global and detailed placement |
| `make congestion-place`, `make image-place`, `make picture` | Global-route overflow, a full picture, the small picture above |
| `make model` | Protocol models of the ring (outside CI) |
| `make latency` | Read latency on the sustained workload |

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
