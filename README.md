# Magway-ILC

Magway-ILC is a six-axis wafer-stage servo controller with learned feedforward, built as a full chip on IHP SG13G2
with a 120 MHz core clock. Every 50 us it takes one frame of positions and setpoints on a 16-bit input link, runs a
PID and two notch biquads per axis and a 6x6 decoupling matrix, adds the learned feedforward and sends six 24-bit
force commands on a forwarded output link. Between scans its learning lanes rewrite the feedforward traces as
Q(f + L e). Configuration is over SPI, and MBIST of the 14 SRAM macros runs from JTAG.

![Magway-ILC: pad ring with bond pads, the 14 SRAM macros and the placed cells](runs/closure_chip.png)

The current build is commit 74e37de, with the RTL of commit ae07015 (run record Closure run). `make signoff` built
the chip on the 3.04 x 2.64 mm die, ran `signoff` in all four modes at the three corners, ran both power
workloads, wrote the hand-off views and the scan definition, ran the three netlist simulations and every one of
the project's own measurements. The verdict was:

```
make signoff THREADS=6 ROUTE_THREADS=10 SIGNOFF_THREADS=8 RECORD=1
    SIGNOFF FAIL magway_ilc (not signed off): 26 passed; failed: clocks, electrical; not applicable: lock, frozen,
        rebuilt, levels, faults, record
```

The build is **not signed off**. Setup, hold, slew, capacitance and fanout pass in every mode at every corner,
and LVS, DRC, antennas, equivalence, the proof against the RTL, crossings, power, IR, coverage and mutants pass.
Two items fail. `clocks` fails on the clock-pin slew at the typical corner, 171 ps against 150 ps at 7 of
6,847 clock pins in the MBIST collar of `u_err[1]`, where the clock balance on the routed parasitics took out
the buffer at the end of a padding chain (`signoff/pending`). `electrical` fails only because its pending row
still stood although nothing under it failed; the row is now gone. Every one of the project's own scripts and
simulations passed, so `make signoff` failed on the sign-off verdict alone.

That run reused the stages up to detailed routing from a fresh clone of commit 062cc0f, whose inputs to those
stages are the same, and reran the ECO onward at 74e37de; the run record gives the steps. The release bars were
not run on this build.

**Release 1.0** is commit 08494e5 and is not signed off. Its slew and capacitance (42 and 26 pins over at the
slow corner), its core skew at the slow corner (0.711 ns against 0.6 ns) and its netlist shift simulation missed.
The release note (Magway-ILC 1.0 release notes) lists its delivered views, verdicts and pending rows. The RTL was
frozen at commit 8703646. It changed after the freeze at commits 28cf1e7 and ae07015, which give each strip its
own copies of the sequencer's source selects, byte masks and address registers; the reason is the slow-corner
setup miss of the third routed chip (run record Setup at the slow corner).

## Documents

| Document | Contents |
|---|---|
| [doc/interface.rst](doc/interface.rst) | pins, frames, number formats, registers, memory map, resets, modes |
| [doc/specification.rst](doc/specification.rst) | units, memories, update, clocks, test, floorplan, model checking |
| [doc/integration.rst](doc/integration.rst) | pins by side, board and tester timing, MBIST over JTAG, start-up, power |
| [doc/release.rst](doc/release.rst) | release 1.0: delivered views, verdict, pending rows |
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
| `make gds` | the clock tree, global routing with its repair and a second balance of the tree on the global routes, detailed routing, three ECO rounds, fill, the final views and the GDS with seal ring and metal fill |
| `make signoff` | everything above from the checkout, then `signoff` on both power workloads with their IR summaries, the hand-off views, the scan definition, the measurements and the netlist simulations; `RECORD=1` writes `runs/signoff.csv`, and `RELEASE=1` adds a run at the release bars, which compares its figures with that record and so follows the main run when both are given |
| `make handoff` | GDS, abstract LEF, Liberty and SPEF at the slow, typical and fast corners, the final and the simulation netlist, each mode's constraints and the scan definition, in `build/flow/handoff` |
| `make measure` | the project's own measurements (utilization, skew, hold buffers, shift groups, TopMetal2 spacing, clock slew) |
| `make sims` | the netlist simulations of scan shift and capture, MBIST and the four-state reset |
| `make model` | the Murphi models of the trace sequencer (outside CI) |
| `make unit` | the unit benches of the RTL |

Results go to `build/`, and each flow stage reruns when the content of its inputs changes.

## Targets

Figures of the routed chip come from the closure run (run record Closure run): `make signoff` at commit 74e37de,
with the RTL of commit ae07015.

| Target | Limit | Measured | Run |
|---|---|---|---|
| sample latency | at most 88 cycles | 53 cycles | closure run, commit 74e37de (bench `test=workload`) |
| update of 1,024 samples, scaled to six lanes | at most 80,000 cycles | 71,277 (142,554 at three lanes) | closure run, commit 74e37de (bench `test=workload`) |
| cells | about 31,000 | 49,234 after the flow's synthesis, three lanes | closure run, commit 74e37de |
| coverage | 90% of lines and branches | 99.5% and 98.2% | closure run, commit 74e37de |
| mutants | 85% of all, 70% in control | 28 of 30, 20 of 20 | closure run, commit 74e37de |
| setup, `func` and `mbist`, slow corner | closed | met: 0 ns at a lockup latch that borrows, 0.04 ns into a flip-flop (the flow's timing) | closure run, commit 74e37de |
| hold, every mode and corner | closed | 0.012 ns at the fast corner | closure run, commit 74e37de |
| setup, `shift` and `capture` | closed | met at every corner | closure run, commit 74e37de |
| slew, capacitance and fanout | the kit's limits | none over in any mode at any corner | closure run, commit 74e37de |
| clock-pin slew, typical corner | at most 150 ps | 171 ps, 7 of 6,847 pins over (missed) | closure run, commit 74e37de |
| core-domain skew | at most 0.6 ns | 0.497 ns slow, 0.324 ns typical, 0.279 ns fast | closure run, commit 74e37de |
| hold buffers | at most 10% of cell area | 3.27% | closure run, commit 74e37de |
| largest shift group | at most 30% of scan flops | 21.7% | closure run, commit 74e37de |
| static IR drop, update pass | 1.6% at the workload power | VDD 0.52%, VSS 0.35% at 74.0 mW | closure run, commit 74e37de |
| static IR drop, shift with random fill | 1.6% at the workload power | VDD 0.30%, VSS 0.23% at 72.5 mW | closure run, commit 74e37de |
| utilization | 53% of the free core area, within 3 points | 52.9% on the 2200 um core | closure run, commit 74e37de |
| die area | at most 8,025,600 um2 | 8,025,600 um2 (3040 x 2640 um) | closure run, commit 74e37de |
| bond pads | one on each of the 89 pads | 89 of 89 | closure run, commit 74e37de |
| signals on Metal1 to Metal5 | every routed signal and clock wire | pass (own `signal_layers` check, see below) | closure run, commit 74e37de |
| global-route overflow, router violations, antennas | none | 0, 0, 0 | closure run, commit 74e37de |
| LVS | clean | pass | closure run, commit 74e37de |
| DRC | clean | pass, no marker counted (see below) | closure run, commit 74e37de |
| scan shift simulation, all chains | pass | pass: 8 of 8 chains shift at the slow corner, 0 of 14,428,232 capture bits differ from the zero-delay run, all 5,778 scan flip-flops that can change see D change | closure run, commit 74e37de |
| MBIST simulation, all 14 macros | pass | pass (18 checks) | closure run, commit 74e37de |
| four-state reset simulation | no control output unknown | pass (16 checks) | closure run, commit 74e37de |

The cell count of about 31,000 is the plan's estimate. Three lanes come nearest it in the first synthesis, which
counts 36,700 cells (run record First synthesis and the lane count); the flow's synthesis maps for delay and counts
49,234. Sign-off's DRC did not count 1,154 markers inside the kit's I/O cells, where a bond pad meets its pad cell
(`Pad.fR_M2` to `Pad.fR_TM2`), since it reads those cells as black boxes, and the release-bars run, not made on this build, leaves
the kit's extra rules out above 10,000 cells. Equivalence and the proof against the RTL compare only with `test_mode`
and `scan_en` at 0 and leave the `scan_out` outputs out.

The specification's rule that signals route on Metal1 to Metal5 is measured by the project's `signal_layers`
script alone. It reads the final DEF and fails on any routed signal or clock wire or via above Metal5. Sign-off
does not judge the rule, since its layer count takes in the ports, and this chip's ports are the kit's bond pads,
drawn up to TopMetal2. The script runs in every `make signoff` and fails the run when it fails.

## Status

Closed: the specification, the reference model, the Murphi models, the full RTL at three lanes, the testbench
with its thirteen runs (twelve in the bench and the shift run as the shift power workload), the four mode
constraints, and the flow from synthesis to GDS on the derived outline, with global-route repair, a second
balance of the clock tree on the global routes, three ECO rounds, own fill, hand-off views, measurements and
netlist simulations, run by one `make signoff`. In the closure run setup and hold are met in every mode at every corner, slew,
capacitance and fanout pass everywhere, the core skew is 0.497 ns at the slow corner, the netlist shift
simulation times every cell and passes, and LVS, DRC, antennas, equivalence, the proof against the RTL,
crossings, power, IR, coverage and mutants pass.

Open, in `signoff/pending` with its figure and cause (run record Closure run):

- clock-pin slew at the typical corner: 171 ps against 150 ps at 7 clock pins of `u_err[1]`'s MBIST collar,
  where the clock balance took out the buffer that ends a padding chain and left a delay cell driving the pins.
  The balance must keep a chain's last buffer; the fix needs a new run from the ECO onward.

Known weaknesses found by probes, reasoning or the runs:

- The netlist shift simulation times every cell with one slow-corner late delay per arc from the routed
  parasitics. It models no hold time of the cells, no on-chip variation and no pad output delay, so it shows a
  race only where the delays alone make one. It finds a hold miss at capture only where its patterns change the
  data at the capture edge.
- The directed capture load that reaches the MBIST element count relies on synthesis encoding the MBIST state
  one-hot with RUN on bit 2. If a later synthesis changes that encoding, the data-change check fails and names
  `u_mbist.element[3]`.
- The shift simulation captures a serial pattern, 512 weighted random loads with the link and SPI pins moving
  and 20 directed loads, all put straight into the flip-flops and run for four capture cycles, and compares the
  2,129 responses with its zero-delay run. The directed loads set up the enables that random loads rarely reach.
- Sign-off times the stagger selects in `capture` as held by case analysis, so the path from `scan_en` to the
  stagger multiplexers' selects is not timed in any mode; the shift simulation checks that no select switches
  while a group clock is high (R6).
- In RTL simulation from a random start, an asynchronous reset that is already low at time zero makes no edge, so
  the output link's beat registers, whose divided clock stops during reset, can keep their start value until the
  third `clk` edge after reset. Netlist simulation and the silicon act on the reset's level, and `signoff`'s bench
  starts from zeros, so only the bench's own random-start runs show it.
- Below about 3 MHz on `ilink_clk` the sample latency exceeds 88 cycles, since the frame end is seen only at the next
  link clock edge; the interface states the limit at the 50 MHz link.
- Two mutants survive (run record Surviving mutants). Both are argued, not proved, to change no output of the RTL
  under any input. One holds the test enable of the `u_ff[2]` capture clock gate low: the macro's output changes
  only after a read, which the gate's own enable registers, so the extra pulses of test mode reload the same word,
  and only a netlist with chains, where that register shifts, tells the two apart. The other starts matrix column
  0 in block 0 of a sample as well: those products reach the accumulator ring and the coefficient hold register,
  but block 1 restarts every row from its feedforward and reloads the hold register before each use, and the
  previous sample's forces have left the ring by then. The `scan_en` pad and stagger path mutants are caught by
  the bench run `test_access`, which times the output pins against the stagger in shift.
- The RTL changed after its freeze at commit 8703646, at commits 28cf1e7 and ae07015, for the reason given above.
