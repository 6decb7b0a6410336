# Magway-ILC

Magway-ILC is a six-axis wafer-stage servo controller with learned feedforward, built as a full chip on IHP SG13G2
with a 120 MHz core clock. Every 50 us it takes one frame of positions and setpoints on a 16-bit input link, runs a
PID and two notch biquads per axis and a 6x6 decoupling matrix, adds the learned feedforward and sends six 24-bit
force commands on a forwarded output link. Between scans its learning lanes rewrite the feedforward traces as
Q(f + L e). Configuration is over SPI, and MBIST of the 14 SRAM macros runs from JTAG.

![Routed chip](runs/routed.png)

The design is **not signed off**. It has been taken from the RTL through placement, clock tree, routing, an ECO,
fill, seal ring and metal fill to a GDS on a 2.94 x 2.64 mm die, and the parts of `make signoff` have run: sign-off
in all four modes at the three corners, and every one of the project's own scripts (run record First routed chip).
The chip routes with no global overflow and no router violation. Setup at the slow corner, slew and capacitance on
some long nets, and the test-mode port timing are still missed, and `signoff/pending` lists every miss with its
figure.

The RTL is frozen from commit 8703646. A later RTL change needs a reason from a report, a review finding or a
failing test.

## Documents

| Document | Contents |
|---|---|
| [doc/interface.rst](doc/interface.rst) | pins, frames, number formats, registers, memory map, resets, modes |
| [doc/specification.rst](doc/specification.rst) | units, memories, update, clocks, test, floorplan, model checking |
| [doc/integration.rst](doc/integration.rst) | what the board and the host must provide |
| [doc/design_review.rst](doc/design_review.rst) | review findings and the tests that cover them |
| [runs/](runs/) | run table and run records |

## Tools

The project needs the `signoff` command installed on the machine. It is the project's sign-off, and only `SIGNOFF
PASS` is signed off. The project also uses Yosys with `read_slang`, OpenROAD, Verilator, KLayout, Python 3, Icarus
Verilog for the netlist simulations and Debian's `rumur` for the Murphi models, with the IHP SG13G2 kit in
`$PDK_ROOT` and its OpenROAD platform in `$FLOW_HOME`. `.ci/run` installs the Debian packages that are missing.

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

Figures of the routed chip come from the run record First routed chip: sign-off and the project's own scripts on
the layout built at commit 86d62a0 from the RTL of commit 8703646.

| Target | Limit | Measured | Run |
|---|---|---|---|
| sample latency | at most 88 cycles | 53 cycles | bench `test=workload`, commit 1dab45a |
| update of 1,024 samples, scaled to six lanes | at most 80,000 cycles | 71,277 (142,554 at three lanes) | bench `test=workload`, commit 1dab45a |
| cells | about 31,000 | 48,889 after the flow's synthesis, three lanes | run record First synthesis and the lane count |
| coverage | 90% of lines and branches | 99.5% and 98.2% | `make coverage`, commit 86d62a0 |
| mutants | 85% of all, 70% in control | 26 of 30, 20 of 20 | `signoff`, run record First routed chip |
| setup, `func` and `mbist`, slow corner | closed | -4.640 ns, 175 endpoints (missed) | run record First routed chip |
| hold, `func` and `mbist`, every corner | closed | -0.257 ns, one endpoint (missed) | run record First routed chip |
| setup and hold, `shift` and `capture` | closed | output link -12.1 ns setup, input link -3.9 ns hold (missed) | run record First routed chip |
| core-domain skew | at most 0.6 ns | 1.630 ns slow, 0.839 ns fast (missed) | run record First routed chip |
| hold buffers | at most 10% of cell area | 3.75% | run record First routed chip |
| largest shift group | at most 30% of scan flops | 20.4% | run record First routed chip |
| static IR drop, update pass | 1.6% at the workload power | VDD 0.48%, VSS 0.42% at 82.5 mW | run record First routed chip |
| static IR drop, shift with random fill | 1.6% at the workload power | VDD 0.29%, VSS 0.24% at 73.7 mW | run record First routed chip |
| utilization | 53% of the free core area | 57.5% on the 2100 um core (missed) | run record First routed chip |
| global-route overflow, router violations | none | 0, 0 | run record First routed chip |
| LVS | clean | pass | run record First routed chip |
| DRC | clean | density rules only (missed) | run record First routed chip |
| scan shift simulation, all chains | pass | 7 of 8 chains at the slow corner; capture 317 bits differ (missed) | run record First routed chip |
| MBIST simulation, all 14 macros | pass | pass | run record First routed chip |
| four-state reset simulation | no control output unknown | pass | run record First routed chip |

## Status

Closed: the specification, the reference model, the Murphi models, the full RTL at three lanes, the testbench
with its thirteen runs (twelve in the bench and the shift run as the shift power workload), the four mode
constraints, and the flow from synthesis to GDS with its ECO stage, hand-off views, measurements and netlist
simulations, run by one `make signoff`.

Open, each in `signoff/pending` with its figure: setup at the slow corner and the slew and capacitance of long
routed nets (the ECO's electrical repair ran without wire estimates), the core skew on sign-off's parasitics,
the test-mode port timing of the link and scan pins, the fill density, 15 lane registers whose next states
differ from the RTL in the formal comparison, the stagger that the tree buffered so that chain 1 fails at
slow-corner delays, the 69 port nets on TopMetal2 at the bond pads, and the utilization, for which the
specification derives a 2200 um core for the next pass.

Known weaknesses found by probes:

- In RTL simulation from a random start, an asynchronous reset that is already low at time zero makes no edge, so
  the output link's beat registers, whose divided clock stops during reset, can keep their start value until the
  third `clk` edge after reset. Netlist simulation and the silicon act on the reset's level, and `signoff`'s bench
  starts from zeros, so only the bench's own random-start runs show it.
- Below about 3 MHz on `ilink_clk` the sample latency exceeds 88 cycles, since the frame end is seen only at the next
  link clock edge; the interface states the limit at the 50 MHz link.
- Four mutants survive: three that only shift configuration shows (a capture clock gate's test enable, the
  `scan_en` pad, the group 1 stagger path) and one in the servo's matrix schedule that no input was found to expose.
