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

The block is **signed off**: `signoff run signoff/peterhead_dpd.toml` ended
in SIGNOFF PASS on the layout of commit `3df408f` (28 checks passed; frozen,
antenna, rebuilt, levels, faults and record not applicable), and the project's
own checks of `make signoff` passed on the same layout. The RTL is frozen at
that commit, unchanged since `a8e534a` (`runs/third_full_pass.rst`).
`signoff/pending` is empty and therefore absent. A `make signoff` from a clean
checkout of commit `faf0fa4` rebuilt the layout, gave SIGNOFF PASS with the
record check passing (29 checks), and passed all its own checks (6 passed, 0
failed, 30 minutes).

Open points, none of them a failing check:

- Hold at FF has 5.7 ps of slack, and every slack through the SRAMs rests on
  their typical-only view derated by 10%, so those figures are estimates.
- The planned size is 31,000 cells, the trial synthesis at `CORR_WIDTH` 8,
  the largest width allowed. The first estimate was 50,000 cells; the
  correlator banks, datapath and control came out smaller than estimated, and
  nothing was added or removed to meet it (`runs/synthesis_counts.rst`).
- Two control mutants survive: an SRAM chip enable stuck at 1, which only adds
  idle reads that no port shows.
- The abstract and timing models have not been used at a chip level or
  compared with flat chip timing (`doc/integration.rst`).

## Targets and results

All figures are from the sign-off run of commit `3df408f` unless the source
column says otherwise.

| Target | Specification | Measured | Source |
|---|---|---|---|
| samples per cycle, sustained workload | at least 8 | 8 | bench `+test=workload` |
| latency, input to DAC | at most 10 cycles | 7 | bench `+test=workload` |
| `clk` setup at SS, 813.8 ps, 5% OCV, 25 ps uncertainty | slack ≥ 0 | +21.5 ps | sign-off, slack |
| hold at FF, 8 ps uncertainty | slack ≥ 0 | +5.7 ps | sign-off, slack |
| scan shift at 200 MHz | slack ≥ 0 | +655.4 ps setup at SS | sign-off, slack |
| port-register skew | 40.7 ps (build target 25 ps per group at SS) | 8.6 ps; groups 4.5 to 8.9 ps at SS | sign-off, clocks; `make clock_report` |
| clock slew at TT | 60 ps (build target 50 ps at the leaves) | 28.7 ps at the leaves, 41.5 ps on the tree | sign-off, clocks; `make clock_report` |
| `aclk` mean arrival against `clk` | within 30 ps | 0.1 to 0.9 ps | `make clock_report` |
| static IR drop | at most 3% per rail | 1.16% (8.1 mV) | sign-off, ir |
| SLVT share | at most 28% | 6.0% | `scripts/slvt_share.py`, routed DEF |
| utilization at floorplan | 48% | 47.98% | `scripts/check_floorplan.py` |
| outline | 2:1 | 243.54 x 121.77 um | sign-off goals |
| signal layers | M1 to M7 | M2 to M7 | sign-off, routing |
| DRC, LVS | no marker beyond a stock block's | none | sign-off, drc and lvs |
| cells | planned 31,000 (first estimate 50,000), ceiling 62,000 | 31,007 synthesized, 35,822 placed | sign-off, size |
| power at TT over the workload | none set | 71.4 mW, 62.7 mW of it in the SRAMs | sign-off, power |
| mapper paths, worst slack at SS | reported at hand-off | +184.7 ps, longest net 121.7 um | `make mapper_report`, `doc/integration.rst` |
| coverage | 90% of lines and branches | 100% lines, 98.6% branches | sign-off, coverage |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes, layout pictures |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench and simulation models of the SRAMs and the clock gate |
| `model/` | Python reference model and its unit tests |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | layout stages as Tcl scripts, with their make includes |
| `tools/` | everything that names the implementation tools: synthesis script, make include, equivalence job, simulator targets; see `tools/README.rst` |
| `scripts/` | generators and the project's own checks |
| `tests/` | test inputs the project writes (`tests/cases/`), scan shift and reset benches |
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
bench, coverage and mutant checks, the layout flow through detailed placement
(which stops on an unconstrained endpoint, an SDC name that matches nothing,
an illegal macro or an unconnected supply), equivalence of the placed netlist
with the RTL, the early sign-off run on the placed DEF, and the floorplan and
scan rules. It ends with a count of passed and failed steps.

`make signoff` rebuilds the block from the RTL to the GDS, runs the whole
sign-off, and then the project's own checks: scan shift through every routed
chain, the four-state reset run of the RTL and the routed netlist, the
floorplan, scan and Vt rules on the routed DEF, and the clock skew and slew
report at SS, TT and FF. `make handoff` writes the GDS, abstract LEF, Liberty
at SS, TT and FF, netlist, SPEF and SDC into `build/handoff/`.
