# Magway-ILC

Magway-ILC is a six-axis wafer-stage servo controller with learned feedforward, built as a full chip on IHP SG13G2
with a 120 MHz core clock. Every 50 us it takes one frame of positions and setpoints on a 16-bit input link, runs a
PID and two notch biquads per axis and a 6x6 decoupling matrix, adds the learned feedforward and sends six 24-bit
force commands on a forwarded output link. Between scans its learning lanes rewrite the feedforward traces as
Q(f + L e). Configuration is over SPI, and MBIST of the 14 SRAM macros runs from JTAG.

![Routed chip](runs/third_routed.png)

The design is **not signed off**. From a fresh clone with an empty build folder, one `make signoff` builds the
chip on the derived 3.04 x 2.64 mm die and runs sign-off in all four modes at the three corners, both power
workloads, the hand-off views, the scan definition, the netlist simulations and every one of the project's own
measurements. It reached a verdict at every mode and corner at commit 78be5e0 (run record Clean-checkout
sign-off) and again at commit b290b02, the third routed chip (run record Third routed chip). LVS, DRC, antennas,
equivalence, the register-by-register proof against the RTL, crossings, IR drop, hold in every mode, shift-mode
setup, clock-pin slew and the port rule pass, and all eight chains shift at slow-corner delays. Setup at the slow
corner (-1.486 ns), slew and capacitance on some nets and the core skew at the slow corner are still missed, and
`signoff/pending` lists every miss with its figure.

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
| `make handoff` | GDS, LEF, Liberty at both corners, netlist, SPEF at the slow, typical and fast corners, each mode's constraints and the scan definition, in `build/flow/handoff` |
| `make measure` | the project's own measurements (utilization, skew, hold buffers, shift groups, TopMetal2 spacing, clock slew) |
| `make sims` | the netlist simulations of scan shift and capture, MBIST and the four-state reset |
| `make model` | the Murphi models of the trace sequencer (outside CI) |
| `make unit` | the unit benches of the RTL |

Results go to `build/`, and each flow stage reruns when the content of its inputs changes.

## Targets

Figures of the routed chip come from the run record Third routed chip: `make signoff` from a fresh clone of
commit b290b02, with the RTL of commit 8703646.

| Target | Limit | Measured | Run |
|---|---|---|---|
| sample latency | at most 88 cycles | 53 cycles | bench `test=workload`, commit 1dab45a |
| update of 1,024 samples, scaled to six lanes | at most 80,000 cycles | 71,277 (142,554 at three lanes) | bench `test=workload`, commit 1dab45a |
| cells | about 31,000 | 48,921 after the flow's synthesis, three lanes | run record Second routed chip and the lane count |
| coverage | 90% of lines and branches | 99.5% and 98.2% | `make signoff`, run record Third routed chip |
| mutants | 85% of all, 70% in control | 26 of 30, 20 of 20 | `make signoff`, run record Third routed chip |
| setup, `func` and `mbist`, slow corner | closed | -1.486 ns, 22 endpoints (missed) | run record Third routed chip |
| hold, every mode and corner | closed | 0.047 ns at the fast corner | run record Third routed chip |
| setup, `shift` | closed | met at every corner | run record Third routed chip |
| slew and capacitance | the kit's limits | 165 and 31 pins over at the slow corner (missed) | run record Third routed chip |
| clock-pin slew, typical corner | at most 150 ps | 74 ps, none of 6,722 pins over | run record Third routed chip |
| core-domain skew | at most 0.6 ns | 0.696 ns slow (missed), 0.290 ns fast | run record Third routed chip |
| hold buffers | at most 10% of cell area | 2.21% | run record Third routed chip |
| largest shift group | at most 30% of scan flops | 20.2% | run record Third routed chip |
| static IR drop, update pass | 1.6% at the workload power | VDD 0.41%, VSS 0.33% at 74.3 mW | run record Third routed chip |
| static IR drop, shift with random fill | 1.6% at the workload power | VDD 0.27%, VSS 0.22% at 71.8 mW | run record Third routed chip |
| utilization | 53% of the free core area, within 3 points | 51.2% on the 2200 um core | run record Third routed chip |
| signals on Metal1 to Metal5 | every routed signal and clock wire | pass (own `signal_layers` check, see below) | run record Third routed chip |
| global-route overflow, router violations, antennas | none | 0, 0, 0 | run record Third routed chip |
| LVS | clean | pass | run record Third routed chip |
| DRC | clean | pass, no marker | run record Third routed chip |
| scan shift simulation, all chains | pass | pass: 8 of 8 chains at the slow corner, capture matches (0 of 14,055,675 bits in 2,113 responses), all 5,653 scan flip-flops that a capture edge can change see D change | `make sim-shift` on the third routed chip's final database |
| MBIST simulation, all 14 macros | pass | pass | run record Third routed chip |
| four-state reset simulation | no control output unknown | pass | run record Third routed chip |

The specification's rule that signals route on Metal1 to Metal5 is measured by the project's `signal_layers`
script alone. It reads the final DEF and fails on any routed signal or clock wire or via above Metal5. Sign-off
does not judge the rule, since its layer count takes in the ports, and this chip's ports are the kit's bond pads,
drawn up to TopMetal2. The script runs in every `make signoff` and fails the run when it fails.

## Status

Closed: the specification, the reference model, the Murphi models, the full RTL at three lanes, the testbench
with its thirteen runs (twelve in the bench and the shift run as the shift power workload), the four mode
constraints, and the flow from synthesis to GDS on the derived outline, with its ECO stage, own fill, hand-off
views, measurements and netlist simulations, run by one `make signoff`.

Open, each in `signoff/pending` with its figure: setup at the slow corner and the slew and capacitance of some
nets, behind fanout buffers that the ECO sizes with no wire load on the nets it creates; and the core skew at the
slow corner.

Known weaknesses found by probes:

- The shift simulation finds a hold miss at capture only where its patterns change the data at the capture edge. It
  captures a serial pattern, 512 weighted random loads with the link and SPI pins moving and 16 directed loads, all
  put straight into the flip-flops and run for four capture cycles, and compares the 2,113 responses with its
  zero-delay run. The directed loads set up the enables that random loads rarely reach: the SPI slave at the last
  bit of a register or trace write and in the address field, the input link at a frame's end marker and at the last
  beat of each axis, and the last sample of a scan with learning on. The registers behind each enable are loaded
  with the complement of their next value. In `make sim-shift` on the third routed chip's final database all 5,653
  scan flip-flops that a capture edge can change see their D change, so a hold miss at any of them is seen if it
  corrupts that change. A late clock on the sixteen output link beat registers fails the simulation
  (`make sim-shift-fails`). The other 999 cannot change, and the script names why: 998 by structure, and Booth
  digit 6 of the servo's matrix multiplier by its logic, because a 12-bit coefficient half never recodes to a two
  in that digit.
- In RTL simulation from a random start, an asynchronous reset that is already low at time zero makes no edge, so
  the output link's beat registers, whose divided clock stops during reset, can keep their start value until the
  third `clk` edge after reset. Netlist simulation and the silicon act on the reset's level, and `signoff`'s bench
  starts from zeros, so only the bench's own random-start runs show it.
- Below about 3 MHz on `ilink_clk` the sample latency exceeds 88 cycles, since the frame end is seen only at the next
  link clock edge; the interface states the limit at the 50 MHz link.
- Two mutants survive, and neither changes an output of the RTL under any input. One holds the test enable of the
  `u_ff[2]` capture clock gate low. The macro's output changes only after a read, which the gate's own enable
  registers, so the extra pulses of test mode reload the same word, and only a netlist with chains, where that
  register shifts, tells the two apart. The other starts matrix column 0 in block 0 of a sample as well. Those
  products reach the accumulator ring and the coefficient hold register, but block 1 restarts every row from its
  feedforward and reloads the hold register before each use, and the previous sample's forces have left the ring
  by then. The `scan_en` pad and stagger path mutants are caught by the bench run `test_access`, which times the
  output pins against the stagger in shift.
