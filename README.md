# Magway-ILC

Magway-ILC is a six-axis wafer-stage servo controller with learned feedforward, built as a full chip on IHP SG13G2
with a 120 MHz core clock. Every 50 us it takes one frame of positions and setpoints on a 16-bit input link, runs a
PID and two notch biquads per axis and a 6x6 decoupling matrix, adds the learned feedforward and sends six 24-bit
force commands on a forwarded output link. Between scans its learning lanes rewrite the feedforward traces as
Q(f + L e). Configuration is over SPI, and MBIST of the 14 SRAM macros runs from JTAG.

![Placed chip](runs/placed.png)

The design is **not signed off**. It has been taken through detailed placement with timing repair on a 2.82 x 2.64 mm
die. Setup is met on placement parasitics, but the placement does not route: global routing overflows by 60,724,
because the three lanes each serve one axis of each macro column and their buses cross the spine on Metal2 and
Metal4 only. The clock tree, routing, GDS and a whole `signoff` run are not done yet, and every check that needs
them is listed in `signoff/pending`.

## Documents

| Document | Contents |
|---|---|
| [doc/interface.rst](doc/interface.rst) | pins, frames, number formats, registers, memory map, resets, modes |
| [doc/specification.rst](doc/specification.rst) | units, memories, update, clocks, test, floorplan, model checking |
| [doc/integration.rst](doc/integration.rst) | what the board and the host must provide |
| [doc/design_review.rst](doc/design_review.rst) | review findings and the tests that cover them |
| [runs/](runs/) | run table and run records |

## Tools

The project needs the `signoff` command installed on the machine. It is the project's sign-off, and only
`SIGNOFF PASS` is signed off. The project also uses Yosys with `read_slang`, OpenROAD, Verilator, KLayout,
Python 3 and Debian's `rumur` for the Murphi models, with the IHP SG13G2 kit in `$PDK_ROOT` and its OpenROAD
platform in `$FLOW_HOME`. `.ci/run` installs the Debian packages that are missing.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, unit benches, `signoff` lock, design, bench, coverage and mutants, the flow through placement, `signoff --early` on the placed database, the floorplan check, and the bad inputs of the floorplan, scan and flow checks |
| `make bench` | `signoff run --only lock,design,bench` |
| `make place` | synthesis, floorplan, macros, scan flops, grid, global placement, scan chains, timing repair, detailed placement |
| `make gds` | the clock tree, global and detailed routing, the ECO stage, fill, the final views and the GDS with seal ring and metal fill |
| `make signoff` | everything above from the checkout, then `signoff` on both power workloads, the hand-off views, the scan definition, the measurements and the netlist simulations |
| `make handoff` | GDS, LEF, Liberty at both corners, netlist, SPEF, each mode's constraints and the scan definition, in `build/flow/handoff` |
| `make measure` | the project's own measurements (utilization, skew, hold buffers, shift groups, TopMetal2 spacing, clock slew) |
| `make sims` | the netlist simulations of scan shift and capture, MBIST and the four-state reset |
| `make model` | the Murphi models of the trace sequencer (outside CI) |
| `make unit` | the unit benches of the RTL |

Results go to `build/`, and each flow stage reruns when the content of its inputs changes.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| sample latency | at most 88 cycles | 53 cycles | bench `test=workload`, commit 1dab45a |
| update of 1,024 samples, scaled to six lanes | at most 80,000 cycles | 71,277 (142,554 at three lanes) | bench `test=workload`, commit 1dab45a |
| cells | about 31,000 | 48,893 after the flow's synthesis, three lanes | run record First synthesis and the lane count |
| coverage | 90% of lines and branches | 99.4% and 98.1% | `make coverage`, commit 77ff691 |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 | `make mutants`, commit 04ab22f |
| placed setup slack, slow corner, placement parasitics | no worse than -0.42 ns | 0.000 ns (before repair -0.613) | run record Placement with timing repair, commit 0dafe12 |
| placed setup slack, slow corner, after global route | no worse than -0.42 ns | -19.48 ns, from detours around an overflow of 60,724 (missed) | run record Placement with timing repair, commit 0dafe12 |
| setup and hold, every mode, slow and fast | closed | not measured (no clock tree) | |
| core-domain skew | at most 0.6 ns | not measured (no clock tree) | |
| hold buffers | at most 10% of cell area | not measured (no hold repair) | |
| largest shift group | at most 30% of scan flops | 20.4% | run record Placement with timing repair, commit 0dafe12 |
| static IR drop, both workloads | at most 2% at 1.25 times the power | not measured | |
| utilization | 53% of the free core area | 54.0% before the clock tree | run record Placement with timing repair, commit 0dafe12 |

## Status

Closed: the specification, the reference model, the Murphi models, the full RTL at three lanes, the testbench
with its twelve runs, coverage and mutants, the four mode constraints, and the flow through detailed placement on
the designed floorplan.

Open: the routability of the floorplan at three lanes (the lane placement against the macro columns, see
run record Placement with timing repair); the clock tree, routing, GDS and the whole sign-off run (`signoff/pending`), whose stages
exist as scripts (`flow/cts.tcl`, `flow/route.tcl`, `flow/finish.tcl`, `flow/eco.tcl`) but have not produced a
routed chip; the shift-mode IR workload; the netlist simulations of scan, MBIST and the four-state reset, which
exist as scripts (`scripts/sim/`) but have not run on a final netlist.

Known weaknesses found by probes:

- In RTL simulation from a random start, an asynchronous reset that is already low at time zero makes no edge, so
  the output link's beat registers, whose divided clock stops during reset, can keep their start value until the
  third `clk` edge after reset. Netlist simulation and the silicon act on the reset's level, and `signoff`'s bench
  starts from zeros, so only the bench's own random-start runs show it.
- Below about 3 MHz on `ilink_clk` the sample latency exceeds 88 cycles, since the frame end is seen only at the next
  link clock edge; the interface states the limit at the 50 MHz link.
- Four mutants survive: three that only shift configuration shows (a capture clock gate's test enable, the
  `scan_en` pad, the group 1 stagger path) and one in the servo's matrix schedule that no input was found to expose.
