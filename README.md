# Peterhead-DPD

Peterhead-DPD is a dynamic-error predistorter for one transmit channel of an
RF-sampling DAC. It takes eight 16-bit samples per core cycle from the digital
upconverter, adds a correction looked up from each sample's transition between
5-bit MSB codes, and drives the DAC's 40 cells with eight phase bits each. A
2,048-sample capture and 70 correlators measure the residual error seen by the
observation receiver, so that firmware can update the eight correction tables
between bursts. The block is one flat level on ASAP7 at 1.2288 GHz, with ten
SRAMs around a central lane-to-cell mapper.

![placed layout](doc/layout.png)

The picture shows the placed block (243.54 x 121.77 um): the capture SRAMs in
the west column, the eight table SRAMs in four facing pairs along the north
edge with their lane channels, the correlator banks west and east of the
mapper's register bank, and the DAC output registers along the south edge.
The 78 groups of spare cells are drawn in green. The routed design is in
`doc/layout_routed.png`.

## Releases

| Release | Commit | Content |
|---|---|---|
| 2.0 | `61de8c1` | saturation flags in the RTL, 78 spare-cell groups, new layout in the 1.0 outline, `ID` 0x50440200 |
| 1.1 | `ff2c171` | `SATURATION` as an ECO on the routed 1.0 database, `ID` 0x50440110 |
| 1.0 | `9d523b6` | first release, `ID` 0x50440100 |

`make signoff` builds the release of the commit that is checked out. Releases
1.0 and 1.1 build from their commits; the ECO of 1.1 is no longer on this
branch.

## Status

**Release 2.0 is at commit `61de8c1`.** `make signoff SIGNOFF_FLAGS=--release`
from a clean checkout of that commit, with an empty build folder, built the
block from the RTL to the GDS in 39 minutes, passed every own check, and
`signoff run signoff/peterhead_dpd.toml --release` ended in SIGNOFF PASS (29
checks passed, lock and record among them; frozen, antenna, rebuilt, levels
and faults not applicable), with nothing pending
(`runs/release_2_0_signoff.txt`). The figures it compared were recorded in a
run of their own, since the sign-off command refuses to record in a release
run. Release 2.0 takes the per-phase saturation flags into the RTL, adds spare
cells for metal-only ECOs and lays the block out again with the outline, pins,
pin order and macro places of release 1.0; its abstract LEF equals 1.0's byte
for byte. The drc check ran under eight further seeds on the same GDS: no
marker beyond the stock rules, 187 of the 325 windows covered together. The
release notes (`doc/release_notes.rst`) list the views with their sums, and
the run record is `runs/release_2_0.rst`. `signoff/pending` is empty and
therefore absent.

Closed in release 2.0: the flags in the RTL with every 1.1 bench case and one
new case, coverage and mutants on the new RTL, the spare stage with its
don't-touch handling through stitching and the clock tree, the floorplan
check's utilization, group and distance rules on the spares, the sign-off
command's equivalence, netlist, electrical, LVS and grid checks with spares,
timing closed with the margins of 1.0, and the integration notes' changes and
list of spares (`doc/spare_cells.csv`).

Open points, none of them a failing check:

- Every slack through an SRAM rests on the SRAMs' typical-only view derated by
  10%, and their power on the configuration's figures, so those figures are
  **estimates**. The hold margins that the view's error calls for are derived
  in the specification (section SRAM views and hold) and met by 72.3 ps and
  148.0 ps.
- Control mutant 103, which holds lane 1's table SRAM enable at 1, survives
  the sign-off command's mutant check. Its testbench may not look inside the
  design, and the fault changes no port. The own check `make enables` catches
  it (5,006 errors in the workload run).
- The plan counted about 70 spare groups. The grid's points along the macro
  keep-outs and the strip's row give 78 (1,170 cells, 154.7 um2), which keeps
  every standard cell within 15 um of a group (worst 14.01 um).
- The drc check runs on a fifth of the die's windows a run. Nine draws covered
  187 of the 325 windows; the 138 never drawn lie mostly over the SRAMs and
  hold 13 of the 78 spare groups.
- No metal-only ECO has used the spares yet, so the don't-touch handling of an
  ECO is specified but has not run.
- The planned size is 31,000 cells, the trial synthesis at `CORR_WIDTH` 8,
  the largest width allowed. The first estimate was 50,000 cells; the
  correlator banks, datapath and control came out smaller than estimated, and
  nothing was added or removed to meet it (`runs/synthesis_counts.rst`).
  Release 2.0 synthesizes to 31,087 cells.

## Targets and results

Figures are from the release run of commit `61de8c1` and its own checks,
which rebuilt the layout of the first 2.0 run bit for bit, unless the source
column says otherwise. Figures
marked (estimate) rest on the SRAMs' typical-only view.

| Target | Specification | Measured | Source |
|---|---|---|---|
| samples per cycle, sustained workload | at least 8 | 8, busy from 3,559.2 to 7,678.9 ns | bench `+test=workload` |
| latency, input to DAC | at most 10 cycles, constant | 7 | bench `+test=workload` |
| first read of a new saturation flag | 5 or 6 core cycles by the phase of `aclk` | 5 and 6, every lane | bench `+test=saturation` |
| `clk` setup at SS, 813.8 ps, 5% OCV, 25 ps uncertainty | slack ≥ 0 | +27.7 ps (1.0: +20.6) | sign-off, slack |
| hold at FF, 8 ps uncertainty | slack ≥ 0 | +7.52 ps (1.0: +7.85) | sign-off, slack |
| SRAM hold margins | 20 ps in at SS, 32 ps out at FF | 92.3 ps, 180.0 ps (estimate) | `make hold_paths` |
| scan shift at 200 MHz | slack ≥ 0 | +618.6 ps setup at SS | sign-off, slack |
| port-register skew | 40.7 ps (build target 25 ps per group at SS) | 11.7 ps; groups 1.0 to 9.8 ps at SS | sign-off, clocks; `make clock_report` |
| clock slew | 60 ps at TT in sign-off, 60 ps on every pin at every corner in the SDC | 28.6 ps at the registers at TT; 40.1 ps at SS | sign-off, clocks; `make clock_report` |
| `aclk` mean arrival against `clk` | within 30 ps | 5.0 to 6.3 ps | `make clock_report` |
| static IR drop | at most 3% per rail | 1.15% (8.08 mV) (estimate) | sign-off, ir |
| SLVT share | at most 28% | 5.2% | `scripts/slvt_share.py`, routed DEF |
| utilization after the spare stage | about 48.5% | 48.61% (1.0: 47.99%) | `scripts/check_floorplan.py` |
| spare cells | about 70 groups, every cell within about 15 um of one | 78 groups, 1,170 cells, 154.7 um2; worst 14.01 um | `scripts/check_floorplan.py` |
| outline, pins, pin order | those of release 1.0 | equal; abstract LEF equal byte for byte | sign-off, goals; `runs/release_2_0.rst` |
| signal layers | M1 to M7 | M2 to M7 | sign-off, routing |
| DRC, LVS | no marker beyond a stock block's | none | sign-off, drc and lvs |
| cells | planned 31,000 (first estimate 50,000), ceiling 62,000 | 31,087 synthesized, 37,634 placed with 1,170 spares | sign-off, size |
| power at TT over the workload | none set | 71.6 mW, 62.7 mW of it in the SRAMs (estimate) | sign-off, power |
| mapper paths | reported at hand-off | setup +150.8 ps at SS, hold +24.5 ps at FF; longest path 165.6 um | `make mapper_report`, `doc/integration.rst` |
| hand-off SDC against the source | equal slacks | within 0.001 ps, both modes, SS, TT and FF | `make handoff` |
| coverage; mutants | 90% of lines and branches; 85% of all, 70% of control | 100% lines, 98.7% branches; 30 of 30, 19 of 20 | sign-off, coverage and mutants |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes, release notes, layout pictures, list of spare cells |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench and simulation models of the SRAMs and the clock gate |
| `model/` | Python reference model and its unit tests |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | layout stages as Tcl scripts, the spare stage `flow/spares.tcl` among them, with their make includes |
| `tools/` | everything that names the implementation tools: synthesis script, make include, equivalence job, simulator targets; see `tools/README.rst` |
| `scripts/` | generators and the project's own checks |
| `tests/` | test inputs the project writes (`tests/cases/`), scan shift, reset and SRAM enable checks, the chip-level harness |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | table of runs (`runs/runs.rst`) and a record of each run that decided something |

## Tools needed

- `signoff`, the sign-off command: only its SIGNOFF PASS signs the design off.
- The synthesis, layout, simulation and equivalence tools named in
  `tools/README.rst`, OpenROAD, KLayout, Verilator, Python 3, GNU make, and
  ImageMagick for the pictures.
- The ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

## Commands

The test command, which CI runs:

```
make ci
```

It runs the reference model's tests, the sign-off command's lock, design,
bench, coverage and mutant checks, the SRAM enable check on the RTL, the
layout flow through detailed placement with the spare stage (which stops on an
unconstrained endpoint, an SDC name that matches nothing, an illegal macro or
an unconnected supply), equivalence of the placed netlist with the RTL, the
early sign-off run on the placed DEF, and the floorplan, spare, pin order and
scan rules. It ends with a count of passed and failed steps.

`make signoff` builds the block from the RTL to the GDS, runs the whole
sign-off, and then the project's own checks: scan shift through every routed
chain, the four-state reset run and the SRAM enable check of the RTL and the
routed netlist, the floorplan, spare, pin order, scan and Vt rules on the
routed DEF, the clock skew and slew report and the hold path report at SS, TT
and FF, and then `make handoff`. That writes the GDS, abstract LEF, Liberty at
SS, TT and FF, netlist, SPEF and the SDC of each mode and corner into
`build/handoff/`, reads each view back, checks the SDC against the source
constraints, times the block from its abstract and models under a harness
top, and writes the mapper report. `make signoff SIGNOFF_FLAGS=--release`
holds the sign-off run to the release bars, which compare its figures with
`runs/signoff.csv`. The sign-off command writes that record only in a run of
its own (`signoff run signoff/peterhead_dpd.toml --record`), never in a
release run.

`$PYTHON_EXE scripts/drc_windows.py FOLDER...` places the windows that each
drc run wrote on the die's grid and counts those that the runs cover together.
`python3 scripts/spare_list.py DEF -o doc/spare_cells.csv` writes the list of
spares.
