# Peterhead-DPD

Peterhead-DPD is a dynamic-error predistorter for one transmit channel of an
RF-sampling DAC. It takes eight 16-bit samples per core cycle from the digital
upconverter, adds a correction looked up from each sample's transition between
5-bit MSB codes, and drives the DAC's 40 cells with eight phase bits each. A
2,048-sample capture and 70 correlators measure the residual error seen by the
observation receiver, so that firmware can update the eight correction tables
between bursts. The block is one flat level on ASAP7 at 1.2288 GHz, with ten
SRAMs around a central lane-to-cell mapper.

![routed layout](doc/layout_routed.png)

The picture shows the routed block (243.54 x 121.77 um): the capture SRAMs in
the west column, the eight table SRAMs in four facing pairs along the north
edge with their lane channels, the correlator banks west and east of the
mapper's register bank, and the DAC output registers along the south edge.
The placed design is in `doc/layout.png`.

## Status

**Release 1.1 is at commit `ff2c171`** and adds `SATURATION`, one sticky
saturation flag per DAC phase, as an ECO on the routed database of release 1.0
(specification, section Release 1.1 ECO; run record
`runs/eco_release_1_1.rst`). `make signoff SIGNOFF_FLAGS=--release` from a
clean checkout of that commit rebuilt release 1.0 from the RTL with the routed
DEF and all 13 views at the SHA-256 sums of its release run, signed it off
again, built the ECO on it, and ran
`signoff run signoff/peterhead_dpd_eco1.toml --release`: SIGNOFF PASS, 30
checks passed (frozen, lock and record among them; antenna, rebuilt, levels
and faults not applicable), with nothing pending. Every own check passed on
both layouts.
The ECO adds 84 cells, moves, removes and resizes none, and routes 205 nets
again. Its netlist is proved equal to the patched RTL. The release notes
(`doc/release_notes.rst`) list the 1.1 views with their sums.

**Release 1.0 is at commit `9d523b6`.** `make signoff SIGNOFF_FLAGS=--release`
from a clean checkout of that commit rebuilt the block from the RTL, and
`signoff run signoff/peterhead_dpd.toml --release` ended in SIGNOFF PASS (29
checks passed, the lock and record checks among them; frozen, antenna,
rebuilt, levels and faults not applicable), with nothing pending. The layout
is the one signed off and recorded at commit `15b0f5b`
(`runs/fourth_full_pass.rst`). The RTL of release 1.0 is frozen by the lock,
and release 1.1 changes it only through the patches in `eco/`.
`signoff/pending` is empty and therefore absent.

Closed in release 1.1: the saturation flags with their specification, testbench
runs and model, the ECO stage on the frozen 1.0 database with its own sign-off
configuration and frozen table, and the 1.1 hand-off views with the same
checks as 1.0.

Closed in release 1.0: the clock slew limit on every tree pin at every
corner, the SRAM enables checked at the macro pins, the hold margins of the
SRAM views, the updated locked limits with the frozen outline, plain hand-off
SDC checked against the source constraints, the abstract and timing models
tried under a chip-level harness, and an order dependence in the testbench that
failed two capture runs under the event-driven simulator.

Open points, none of them a failing check:

- Every slack through an SRAM rests on the SRAMs' typical-only view derated by
  10%, and their power on the configuration's figures, so those figures are
  **estimates**. The hold margins that the view's error calls for are derived
  in the specification (section SRAM views and hold) and met by 72.8 ps and
  147.9 ps.
- Control mutants that hold an SRAM chip enable at 1 survive the sign-off
  command's mutant check, two in release 1.0 and one in release 1.1. Its
  testbench may not look inside the design, and none of them changes a port.
  The own check `make enables` catches each of them.
- The plan counted 40 to 60 cells for the ECO before repeaters. The mapped
  change has 66 cells and 9 flops, since it keeps every 1.0 net and takes the
  registers' inverted outputs, and 84 with repeaters and hold buffers.
- The planned size is 31,000 cells, the trial synthesis at `CORR_WIDTH` 8,
  the largest width allowed. The first estimate was 50,000 cells; the
  correlator banks, datapath and control came out smaller than estimated, and
  nothing was added or removed to meet it (`runs/synthesis_counts.rst`).

## Targets and results

All figures are from the sign-off run of commit `15b0f5b` unless the source
column says otherwise; the release run of commit `9d523b6` gave the same
figures on the same layout. Figures marked (estimate) rest on the SRAMs'
typical-only view.

| Target | Specification | Measured | Source |
|---|---|---|---|
| samples per cycle, sustained workload | at least 8 | 8, busy from 3,559.2 to 7,678.9 ns | bench `+test=workload` |
| latency, input to DAC | at most 10 cycles, constant | 7 | bench `+test=workload` |
| `clk` setup at SS, 813.8 ps, 5% OCV, 25 ps uncertainty | slack ≥ 0 | +20.6 ps | sign-off, slack |
| hold at FF, 8 ps uncertainty | slack ≥ 0 | +7.85 ps | sign-off, slack |
| SRAM hold margins | 20 ps in at SS, 32 ps out at FF | 92.8 ps, 179.9 ps (estimate) | `make hold_paths` |
| scan shift at 200 MHz | slack ≥ 0 | +549.3 ps setup at SS | sign-off, slack |
| port-register skew | 40.7 ps (build target 25 ps per group at SS) | 15.6 ps; groups 1.5 to 14.0 ps at SS | sign-off, clocks; `make clock_report` |
| clock slew | 60 ps at TT in sign-off, 60 ps on every pin at every corner in the SDC | 29.5 ps at the registers at TT; 45.9 ps on the tree at SS | sign-off, clocks; `make clock_report` |
| `aclk` mean arrival against `clk` | within 30 ps | 0.7 to 2.2 ps in functional mode, at most 8.2 ps in scan shift | `make clock_report` |
| static IR drop | at most 3% per rail | 1.16% (8.1 mV) (estimate) | sign-off, ir |
| SLVT share | at most 28% | 5.5% | `scripts/slvt_share.py`, routed DEF |
| utilization at floorplan | 48% | 47.98% | `scripts/check_floorplan.py` |
| outline | 2:1, die area 29,600 to 29,700 um2 | 243.54 x 121.77 um, 29,656 um2 | sign-off, goals |
| signal layers | M1 to M7 | M2 to M7 | sign-off, routing |
| DRC, LVS | no marker beyond a stock block's | none | sign-off, drc and lvs |
| cells | planned 31,000 (first estimate 50,000), ceiling 62,000 | 31,007 synthesized, 35,773 placed | sign-off, size |
| power at TT over the workload | none set | 71.3 mW, 62.7 mW of it in the SRAMs (estimate) | sign-off, power |
| mapper paths | reported at hand-off | setup +194.7 ps at SS, hold +25.9 ps at FF; longest path 197.6 um | `make mapper_report`, `doc/integration.rst` |
| hand-off SDC against the source | equal slacks | within 0.001 ps, both modes, SS, TT and FF | `make handoff` |
| coverage | 90% of lines and branches | 100% lines, 98.6% branches | sign-off, coverage |

## Release 1.1 ECO

![ECO nets and cells](doc/layout_eco.png)

The ECO's nets and cells over the release 1.0 layout: each flag beside its
lane under the table SRAMs, the read terms and the request flag beside the
register block in the west, next to the capture SRAMs.

| Target | Specification | Measured | Source |
|---|---|---|---|
| cells added, moved, removed, resized | at most 113, 0, 0, 0 | 84, 0, 0, 0 | ECO sign-off, frozen and goals |
| nets routed again | at most 256 (trial run and a quarter) | 205 | ECO sign-off, goals |
| placement, pins, pin order, outline | unchanged from the 1.0 routed DEF | unchanged, no exception listed | ECO sign-off, frozen |
| ECO netlist against the patched RTL | equal | equal | ECO sign-off, equiv; `make eco_equiv` |
| `clk` setup at SS; hold at FF | slack ≥ 0 | +20.72 ps; +7.84 ps (1.0: +20.61, +7.85) | ECO sign-off, slack |
| new flag paths | slack ≥ 0 | +51.2 ps setup at SS, +48.3 ps hold at FF | ECO stage timing |
| first read of a new flag | 5 or 6 core cycles by the phase of `aclk` | 5 and 6, every lane | bench `+test=saturation` |
| samples per cycle, latency | at least 8; at most 10, constant | 8; 7 | bench `+test=workload` |
| port-register skew; clock slew | 40.7 ps; 60 ps | 15.7 ps; 29.5 ps at TT, 45.5 ps on the tree at SS | ECO sign-off, clocks; `make eco_clock_report` |
| static IR drop; power | at most 3%; none set | 1.16%; 71.3 mW (estimates) | ECO sign-off, ir and power |
| coverage; mutants | 90%; 85% of all, 70% of control | 100% lines, 98.7% branches; 30 of 30, 19 of 20 | ECO sign-off |
| mapper paths | reported | setup +194.6 ps at SS, hold +25.9 ps at FF | `make eco_handoff` |

Figures are from the ECO sign-off with `--record` at commit `a9f335e`, which
the release run at `ff2c171` rebuilt bit for bit.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes, layout pictures |
| `rtl/` | SystemVerilog RTL of release 1.0, one module per file, frozen by the lock |
| `eco/` | release 1.1: patches to the RTL, testbench, reset check and model, the ECO's added logic, its design file |
| `tb/` | top-level testbench and simulation models of the SRAMs and the clock gate |
| `model/` | Python reference model and its unit tests |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | layout stages as Tcl scripts, with their make includes; the ECO stage `flow/eco.tcl` |
| `tools/` | everything that names the implementation tools: synthesis script, make include, equivalence job, simulator targets; see `tools/README.rst` |
| `scripts/` | generators and the project's own checks |
| `tests/` | test inputs the project writes (`tests/cases/`), scan shift, reset and SRAM enable checks, the chip-level harness |
| `signoff/` | sign-off configurations of release 1.0 and of the ECO, and the locked limits |
| `runs/` | table of runs (`runs/runs.rst`) and a record of each run that decided something |

## Tools needed

- `signoff`, the sign-off command: only its SIGNOFF PASS signs the design off.
- The synthesis, layout, simulation and equivalence tools named in
  `tools/README.rst`, OpenROAD, KLayout, Verilator, Python 3, GNU make, GNU
  patch for the release 1.1 sources, and ImageMagick for the pictures.
- The ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

## Commands

The test command, which CI runs:

```
make ci
```

It runs the reference model's tests, the sign-off command's lock, design,
bench, coverage and mutant checks, the SRAM enable check on the RTL, the
patched model's tests and the ECO configuration's lock, design, bench,
coverage and mutant checks on the patched copy, the
layout flow through detailed placement (which stops on an unconstrained
endpoint, an SDC name that matches nothing, an illegal macro or an unconnected
supply), equivalence of the placed netlist with the RTL, the early sign-off
run on the placed DEF, and the floorplan, pin order and scan rules. It ends
with a count of passed and failed steps.

`make signoff` rebuilds the block from the RTL to the GDS, runs the whole
sign-off, and then the project's own checks: scan shift through every routed
chain, the four-state reset run and the SRAM enable check of the RTL and the
routed netlist, the floorplan, pin order, scan and Vt rules on the routed DEF,
the clock skew and slew report and the hold path report at SS, TT and FF, and
then `make handoff`. That writes the GDS, abstract LEF, Liberty at SS, TT and
FF, netlist, SPEF and the SDC of each mode and corner into `build/handoff/`,
reads each view back, checks the SDC against the source constraints, times the
block from its abstract and models under a harness top, and writes the mapper
report.
It then checks the release 1.0 DEF and views against their sums, builds the
release 1.1 ECO on the 1.0 routed database (`make eco`), proves its netlist
equal to the patched RTL, signs it off with `signoff/peterhead_dpd_eco1.toml`,
and runs the same own checks and hand-off on the ECO layout, with the views
in `build/eco/handoff/`.
