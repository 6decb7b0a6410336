# Magway-ILC

Magway-ILC is a six-axis wafer-stage servo controller with learned feedforward, built as a full chip on IHP SG13G2
with a 120 MHz core clock. Every 50 us it takes one frame of positions and setpoints on a 16-bit input link, runs a
PID and two notch biquads per axis and a 6x6 decoupling matrix, adds the learned feedforward and sends six 24-bit
force commands on a forwarded output link. Between scans its learning lanes rewrite the feedforward traces as
Q(f + L e). Configuration is over SPI, and MBIST of the 14 SRAM macros runs from JTAG.

![Magway-ILC 1.0: pad ring with bond pads, the 14 SRAM macros and the placed cells](runs/release_chip.png)

**Release 1.0** is commit 08494e5, with the RTL of commit ae07015. One `make signoff` from a fresh clone of that
commit with an empty build folder built the chip on the 3.04 x 2.64 mm die, ran `signoff` in all four modes at
the three corners, ran both power workloads, wrote the hand-off views and the scan definition, ran the three
netlist simulations and every one of the project's own measurements, and ran `signoff` at the release bars after
the main run (run record Release 1.0 sign-off). The verdicts were:

```
make signoff THREADS=6 ROUTE_THREADS=10 SIGNOFF_THREADS=8 RECORD=1 RELEASE=1 RELEASE_THREADS=8
    SIGNOFF OPEN magway_ilc (not signed off): 27 passed; open: electrical; not applicable: lock, frozen,
        rebuilt, levels, faults, record
signoff run signoff/magway_ilc.toml --release
    SIGNOFF FAIL magway_ilc (not signed off): 28 passed; failed: electrical; not applicable: lock, frozen,
        rebuilt, levels, faults
```

`make signoff` fails: besides the release bars, which fail while any item is open, the skew
measurement and the netlist shift simulation failed. Every other part passed.

Release 1.0 is **not signed off**. Setup and hold are met in every mode at every corner with sign-off's 5% OCV
and 250 ps of uncertainty, and LVS, DRC, antennas, equivalence, the register-by-register proof against the RTL,
crossings, clocks, power, IR, coverage and mutants pass; every pad has its bond pad. Slew and capacitance (42 and
26 pins over at the slow corner), the core skew at the slow corner (0.711 ns against 0.6 ns) and the netlist shift
simulation's capture compare are missed, and `signoff/pending` lists each with its figure and cause.

The release note (Magway-ILC 1.0 release notes) lists the delivered views, both verdicts and every pending row
with its figure. The RTL was frozen at commit 8703646. It changed after the freeze at commits 28cf1e7 and ae07015,
which give each strip its own copies of the sequencer's source selects, byte masks and address registers; the
reason is the slow-corner setup miss of the third routed chip (run record Setup at the slow corner).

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
| `make gds` | the clock tree, global routing with its repair, detailed routing, two ECO rounds, fill, the final views and the GDS with seal ring and metal fill |
| `make signoff` | everything above from the checkout, then `signoff` on both power workloads with their IR summaries, the hand-off views, the scan definition, the measurements and the netlist simulations; `RECORD=1` writes `runs/signoff.csv`, and `RELEASE=1` adds a run at the release bars, which compares its figures with that record and so follows the main run when both are given |
| `make handoff` | GDS, abstract LEF, Liberty and SPEF at the slow, typical and fast corners, the final and the simulation netlist, each mode's constraints and the scan definition, in `build/flow/handoff` |
| `make measure` | the project's own measurements (utilization, skew, hold buffers, shift groups, TopMetal2 spacing, clock slew) |
| `make sims` | the netlist simulations of scan shift and capture, MBIST and the four-state reset |
| `make model` | the Murphi models of the trace sequencer (outside CI) |
| `make unit` | the unit benches of the RTL |

Results go to `build/`, and each flow stage reruns when the content of its inputs changes.

## Targets

Figures of the routed chip come from the release run (run record Release 1.0 sign-off): `make signoff` from a
fresh clone of commit 08494e5, with the RTL of commit ae07015.

| Target | Limit | Measured | Run |
|---|---|---|---|
| sample latency | at most 88 cycles | 53 cycles | release run, commit 08494e5 (bench `test=workload`) |
| update of 1,024 samples, scaled to six lanes | at most 80,000 cycles | 71,277 (142,554 at three lanes) | release run, commit 08494e5 (bench `test=workload`) |
| cells | about 31,000 | 49,234 after the flow's synthesis, three lanes | release run, commit 08494e5 |
| coverage | 90% of lines and branches | 99.5% and 98.2% | release run, commit 08494e5 |
| mutants | 85% of all, 70% in control | 28 of 30, 20 of 20 | release run, commit 08494e5 |
| setup, `func` and `mbist`, slow corner | closed | met: 0 ns at a lockup latch that borrows, 0.052 ns into a flip-flop | release run, commit 08494e5 |
| hold, every mode and corner | closed | 0.073 ns at the fast corner | release run, commit 08494e5 |
| setup, `shift` and `capture` | closed | met at every corner | release run, commit 08494e5 |
| slew and capacitance | the kit's limits | 42 pins over slew and 26 over capacitance at the slow corner, 1 over slew at the fast (missed) | release run, commit 08494e5 |
| clock-pin slew, typical corner | at most 150 ps | 55.9 ps, none of 6,847 pins over | release run, commit 08494e5 |
| core-domain skew | at most 0.6 ns | 0.711 ns slow (missed), 0.503 ns typical, 0.396 ns fast | release run, commit 08494e5 |
| hold buffers | at most 10% of cell area | 3.24% | release run, commit 08494e5 |
| largest shift group | at most 30% of scan flops | 21.7% | release run, commit 08494e5 |
| static IR drop, update pass | 1.6% at the workload power | VDD 0.51%, VSS 0.35% at 74.3 mW | release run, commit 08494e5 |
| static IR drop, shift with random fill | 1.6% at the workload power | VDD 0.30%, VSS 0.23% at 72.8 mW | release run, commit 08494e5 |
| utilization | 53% of the free core area, within 3 points | 53.0% on the 2200 um core | release run, commit 08494e5 |
| die area | at most 8,025,600 um2 | 8,025,600 um2 (3040 x 2640 um) | release run, commit 08494e5 |
| bond pads | one on each of the 89 pads | 89 of 89 | release run, commit 08494e5 |
| signals on Metal1 to Metal5 | every routed signal and clock wire | pass (own `signal_layers` check, see below) | release run, commit 08494e5 |
| global-route overflow, router violations, antennas | none | 0, 0, 0 | release run, commit 08494e5 |
| LVS | clean | pass | release run, commit 08494e5 |
| DRC | clean | pass, no marker counted (see below) | release run, commit 08494e5 |
| scan shift simulation, all chains | pass | missed: 8 of 8 chains shift at the slow corner, but 2,918 of 14,319,800 capture bits differ from the zero-delay run and 6 scan flip-flops never see D change (see below) | release run, commit 08494e5 |
| MBIST simulation, all 14 macros | pass | pass, `done` after at most 13,189 `clk` cycles | release run, commit 08494e5 |
| four-state reset simulation | no control output unknown | pass | release run, commit 08494e5 |

The cell count of about 31,000 is the plan's estimate. Three lanes come nearest it in the first synthesis, which
counts 36,700 cells (run record First synthesis and the lane count); the flow's synthesis maps for delay and counts
49,234. Sign-off's DRC did not count 1,154 markers inside the kit's I/O cells, where a bond pad meets its pad cell
(`Pad.fR_M2` to `Pad.fR_TM2`), since it reads those cells as black boxes, and the release-bars run leaves the
kit's extra rules out above 10,000 cells. Equivalence and the proof against the RTL compare only with `test_mode`
and `scan_en` at 0 and leave the `scan_out` outputs out.

The specification's rule that signals route on Metal1 to Metal5 is measured by the project's `signal_layers`
script alone. It reads the final DEF and fails on any routed signal or clock wire or via above Metal5. Sign-off
does not judge the rule, since its layer count takes in the ports, and this chip's ports are the kit's bond pads,
drawn up to TopMetal2. The script runs in every `make signoff` and fails the run when it fails.

## Status

Closed: the specification, the reference model, the Murphi models, the full RTL at three lanes, the testbench
with its thirteen runs (twelve in the bench and the shift run as the shift power workload), the four mode
constraints, and the flow from synthesis to GDS on the derived outline, with global-route repair, two ECO rounds,
own fill, hand-off views, measurements and netlist simulations, run by one `make signoff`. In the release run setup
and hold are met in every mode at every corner, and LVS, DRC, antennas, equivalence, the proof against the RTL,
crossings, clocks, power, IR, coverage and mutants pass.

Open, each in `signoff/pending` with its figure and cause (run record Release 1.0 sign-off):

- slew and capacitance: 42 and 26 pins over at the slow corner, 9 and 11 at the typical, 1 over slew at the fast,
  on long nets of repair and placement buffers that the last ECO round leaves unchecked after routing (run record
  Slew and capacitance);
- core skew: 0.711 ns at the slow corner against 0.6 ns (run record Core-domain skew);
- the shift simulation's capture compare and data-change check (see below).

Known weaknesses found by probes, reasoning or the release run:

- The netlist shift simulation fails two of its checks on the release build. 2,918 of 14,319,800 capture bits, on
  144 registers, differ from its zero-delay run, though sign-off's capture-mode hold slack at each of those
  registers is at least 0.268 ns at the slow corner and 0.091 ns at the fast. The simulation times only the clock
  and scan-enable networks, the scan paths and the hold cells, and runs the other logic at zero delay, so a
  register clocked later than its source by more than the source's clock-to-output takes the new value. That
  this is the model and not the chip is reasoned, not shown. Six scan flip-flops never see their D change at a
  capture edge, since no directed load reaches them; on the third routed chip none was left out. Both checks stay failed, and the capture case of `make sim-shift-fails` cannot tell
  its damaged copy apart while the undamaged chip fails too.
- The shift simulation finds a hold miss at capture only where its patterns change the data at the capture edge. It
  captures a serial pattern, 512 weighted random loads with the link and SPI pins moving and 16 directed loads, all
  put straight into the flip-flops and run for four capture cycles, and compares the 2,113 responses with its
  zero-delay run. The directed loads set up the enables that random loads rarely reach.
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
