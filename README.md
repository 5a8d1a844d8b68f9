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

The picture shows the placed design: capture SRAMs in the west column, the
eight table SRAMs in four facing pairs along the north edge, and the DAC
output registers along the south edge.

## Status

The design is **not signed off**. The RTL, testbench, constraints and the
layout flow through detailed placement are in place; the clock tree, routing
and the whole sign-off run are open. See *Targets and results* and
`signoff/pending`.

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| samples per cycle (sustained workload) | at least 8 | see `runs/` | bench `+test=workload` |
| latency, input to DAC | at most 10 cycles | see `runs/` | bench `+test=workload` |
| core clock at SS, placed (ideal clocks) | 813.8 ps, WNS no worse than −41 ps | +19.8 ps | `runs/first_placement.rst` |
| control clock at SS, placed | 1627.6 ps | +290.6 ps | `runs/first_placement.rst` |
| cells, CORR_WIDTH 8 | planned 50,000 | 31,007 at synthesis | `runs/synthesis_counts.rst` |
| utilization at floorplan | 48% | 47.98% | `runs/first_placement.rst` |
| outline | 2:1 | 243.54 x 121.77 um | `flow/floorplan_settings.tcl` |
| SLVT share | at most 28% | 6.8% placed | `scripts/slvt_share.py` |
| static IR drop | at most 3% per rail | 0.81% VDD, 1.07% VSS (layout tool's estimate) | `runs/first_placement.rst` |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, layout pictures |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench and simulation models of the SRAMs and the clock gate |
| `model/` | Python reference model and its unit tests |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | layout stages as Tcl scripts, with the make include |
| `tools/` | everything that names the implementation tools: synthesis script, make include, equivalence job, simulator targets; see `tools/README.rst` |
| `scripts/` | generators and the project's own checks |
| `tests/` | test inputs the project writes (`tests/cases/`), scan and reset benches |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | table of runs and a record of each run that decided something |

## Tools needed

- `signoff`, the sign-off command: only its SIGNOFF PASS signs the design off.
- The synthesis, layout, simulation and equivalence tools named in
  `tools/README.rst`, OpenROAD and KLayout for pictures and the GDS, Verilator,
  Python 3, GNU make.
- The ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

## Test command

```
make ci
```

runs the reference model's tests, the sign-off command's lock, design, bench,
coverage and mutant checks, the layout flow through detailed placement (which stops on
an unconstrained endpoint, an SDC name that matches nothing, an illegal macro
or an unconnected supply), equivalence of the placed netlist with the RTL, the
early sign-off run on the placed DEF, and the floorplan and scan rules. It ends
with a count of passed and failed steps.
