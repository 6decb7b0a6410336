# Magway-ILC

Magway-ILC is a six-axis wafer-stage servo controller with learned feedforward, built as a full chip on IHP SG13G2
with a 120 MHz core clock. Every 50 us it takes one frame of positions and setpoints on a 16-bit input link, runs a
PID and two notch biquads per axis and a 6x6 decoupling matrix, adds the learned feedforward and sends six 24-bit
force commands on a forwarded output link. Between scans its learning lanes rewrite the feedforward traces as
Q(f + L e). Configuration is over SPI, and MBIST of the 14 SRAM macros runs from JTAG.

![Magway-ILC: pad ring with bond pads, the 14 SRAM macros and the placed cells](runs/chain_chip.png)

The last full build is the chain run, the build of commit 32ff14b (run record Skew balance). A fresh clone of
commit 0e3b259, with an empty build folder, home directory and environment, built the chip from synthesis to
detailed routing; a fresh clone of commit 32ff14b, whose flow differs only in the ECO scripts, took that build
folder, so make found every stage up to detailed routing up to date (their inputs are the same, and the
detailed-route database is byte for byte that of the skew balance run), and ran the ECO, GDS and `make signoff`,
which ran `signoff` in all four modes at the three corners, both power workloads, the hand-off views, the scan
definition, the three netlist simulations, every one of the project's own measurements and then `signoff` at the
release bars. The verdicts were:

```
make signoff THREADS=6 ROUTE_THREADS=8 SIGNOFF_THREADS=8 RECORD=1 RELEASE=1
    SIGNOFF PASS magway_ilc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    signoff: measure        passed   8 passed, 0 failed
    signoff: release        passed   SIGNOFF PASS magway_ilc: 29 passed; not applicable: lock, frozen, rebuilt,
        levels, faults
    signoff: every part passed
```

The chain run is signed off, at the release bars too. The core-domain skew is met at every corner, 0.518 ns at the slow corner against
0.6 ns, and hold in `capture` is met from every test-mode input (0.070 ns at the slow corner from `scan_in[7]`).
`runs/signoff.csv` holds its figures.

**Release 1.0** is commit 08494e5 and is not signed off. Its slew and capacitance (42 and 26 pins over at the
slow corner), its core skew at the slow corner (0.711 ns against 0.6 ns) and its netlist shift simulation missed.
The release note (Magway-ILC 1.0 release notes) lists its delivered views, verdicts and pending rows. The RTL was
frozen at commit 8703646. It changed after the freeze at commits 28cf1e7 and ae07015, which give each strip its
own copies of the sequencer's source selects, byte masks and address registers, for the slow-corner setup miss of
the third routed chip (run record Setup at the slow corner), and at commit 90403b6, which mends five faults
against the interface and IEEE 1149.1 (run record Interface mends).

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
| `make gds` | the clock tree, global routing with its repair and a second balance of the tree on the global routes, detailed routing, ECO rounds until one leaves the design as it is (at most six), fill, the final views and the GDS with seal ring and metal fill |
| `make signoff` | everything above from the checkout, then `signoff` on both power workloads with their IR summaries, the hand-off views, the scan definition, the measurements and the netlist simulations; `RECORD=1` writes `runs/signoff.csv`, and `RELEASE=1` adds a run at the release bars, which compares its figures with that record and so follows the main run when both are given |
| `make handoff` | GDS, abstract LEF, Liberty and SPEF at the slow, typical and fast corners, the final and the simulation netlist, each mode's constraints and the scan definition, in `build/flow/handoff` |
| `make measure` | the project's own measurements (utilization, skew, hold buffers, shift groups, TopMetal2 spacing, clock slew) |
| `make sims` | the netlist simulations of scan shift and capture, MBIST and the four-state reset |
| `make model` | the Murphi models of the trace sequencer (outside CI) |
| `make unit` | the unit benches of the RTL |

Results go to `build/`, and each flow stage reruns when the content of its inputs changes.

## Targets

Figures of the routed chip come from the chain run (run record Skew balance): commit 32ff14b, RTL of commit
90403b6, from synthesis to `make signoff` as told above. "Chain run" below names it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| sample latency | at most 88 cycles | 53 cycles | chain run (bench `test=workload`) |
| update of 1,024 samples, scaled to six lanes | at most 80,000 cycles | 71,277 (142,554 at three lanes) | chain run (bench `test=workload`) |
| cells | about 31,000 | 49,237 after the flow's synthesis, three lanes | chain run |
| coverage | 90% of lines and branches | 99.5% and 98.2% | chain run |
| mutants | 85% of all, 70% in control | 28 of 30, 20 of 20 | chain run |
| setup, `func` and `mbist`, slow corner | closed | met: 0 ns at a lockup latch that borrows | chain run |
| hold, every mode and corner | closed | met: 0.063 ns at the worst (fast corner, `func`, `mbist` and `capture`); in `capture` 0.070 ns at the slow corner and 0.088 ns at the typical corner | chain run |
| setup, `shift` and `capture` | closed | met at every corner | chain run |
| slew, capacitance and fanout | the kit's limits | none over | chain run |
| clock-pin slew, typical corner | at most 150 ps | passed (64 ps at the worst register) | chain run |
| core-domain skew | at most 0.6 ns | 0.518 ns slow, 0.345 ns typical, 0.256 ns fast | chain run |
| hold buffers, every delay cell off the clock network and every buffer of `repair_timing -hold` | at most 10% of cell area | 3.76% (2,426 cells) | chain run |
| largest shift group | at most 30% of scan flops | 21.7% | chain run |
| static IR drop, update pass | 1.6% at the workload power | VDD 0.42%, VSS 0.34% at 73.8 mW | chain run |
| static IR drop, shift with random fill | 1.6% at the workload power | VDD 0.28%, VSS 0.22% at 72.4 mW | chain run |
| utilization | 53% of the free core area, within 3 points | 52.8% on the 2200 um core | chain run |
| die area | at most 8,025,600 um2 | 8,025,600 um2 (3040 x 2640 um) | chain run |
| bond pads | one on each of the 89 pads | 89 of 89 | chain run |
| signals on Metal1 to Metal5 | every routed signal and clock wire | pass (own `signal_layers` check, see below) | chain run |
| global-route overflow, router violations, antennas | none | 0, 0, 0 | chain run |
| LVS | clean | pass | chain run |
| DRC | clean | pass, no marker counted (see below) | chain run |
| scan shift simulation, all chains | pass | pass: 8 of 8 chains shift at the slow corner, 0 of 14,457,473 capture bits differ from the zero-delay run | chain run |
| MBIST simulation, all 14 macros | pass | pass (18 checks) | chain run |
| four-state reset simulation | no control output unknown | pass (16 checks) | chain run |

The cell count of about 31,000 is the plan's estimate. Three lanes come nearest it in the first synthesis, which
counts 36,700 cells (run record First synthesis and the lane count); the flow's synthesis maps for delay and counts
49,237. Sign-off's DRC did not count 1,154 markers inside the kit's I/O cells, where a bond pad meets its pad cell
(`Pad.fR_M2` to `Pad.fR_TM2`), since it reads those cells as black boxes. Equivalence and the proof against the RTL compare only with `test_mode` and `scan_en`
at 0 and leave the `scan_out` outputs out.

The specification's rule that signals route on Metal1 to Metal5 is measured by the project's `signal_layers`
script alone. It reads the final DEF and fails on any routed signal or clock wire or via above Metal5. Sign-off
does not judge the rule, since its layer count takes in the ports, and this chip's ports are the kit's bond pads,
drawn up to TopMetal2. The script runs in every `make signoff` and fails the run when it fails.

## Status

Closed: the specification, the reference model, the Murphi models, the full RTL at three lanes, the testbench with
its thirteen runs (twelve in the bench and the shift run as the shift power workload), the four mode constraints,
and the flow from synthesis to GDS on the derived outline, with global-route repair, a second balance of the clock
tree on the global routes, ECO rounds that repair, balance the tree again and size the test-mode inputs' delay
chains for setup and hold until one leaves the design as it is, own fill, hand-off views, measurements and netlist
simulations, run by one `make signoff`. The five interface faults of an SPI transaction cut by `rst_n`, `FRAME_COUNT` under a halt, an arm while
halted, unmapped addresses under a scan or MBIST and the TAP's update edge are mended (commit 90403b6), each with a
bench check that fails on the RTL before the mend. The hold buffer measurement counts hold cells by their role. The
chain run is signed off (`SIGNOFF PASS`): the core-domain skew is met at every corner (0.518 ns at the slow corner),
hold is met in every mode at every corner, and every measurement and netlist simulation passes.

Open:

- The chain run's stages up to detailed routing come from a fresh clone of commit 0e3b259 built from synthesis;
  the ECO onward ran in a fresh clone of commit 32ff14b with that build folder. The two commits differ only in the
  ECO scripts, and make reran every stage whose inputs changed.

Known weaknesses found by probes, reasoning or the runs:

- The ECO judges the slew and capacitance limits on the flow's extraction, with a margin of 2%. Sign-off's own
  extraction read one net 0.4% higher (301.3 fF against 300 fF, run record Slew and capacitance, fifth attempt).
- The clock balance counts a padding cell that it takes out by that cell's own delay. The load that the cell's
  fanout then puts on the net above it, and the delay this adds to the net's other branches, show only once the
  net is rerouted and extracted, so the ECO corrects them in its later rounds (run record Skew balance). Should a
  sixth ECO round still change the design, no round checks its routes, and its log says so.

- `scan_in[7]` has a narrow delay window: its chain head is a register of the input link's clock, so the functional
  crossing bound caps the delay behind its pad, while hold in `capture` needs about 3.7 ns of it at the slow corner.
  On the chain run 7 delay cells leave 0.070 ns of hold in `capture` and 0.178 ns of setup in `func` at the slow
  corner on the flow's extraction, below the ECO's aim of 0.15 ns on each side, and the ECO's log warns of it (run
  record Skew balance). The ECO's delay per cell is an estimate from one routed chain and the kit's tables.
- The test-mode and output link delay cells are dont_touch, so no repair resizes or removes them. A reroute that
  pushes a chain over either bound is mended only by a later ECO round's own adding or swapping of delay cells.

- The netlist shift simulation times every cell with one slow-corner late delay per arc from the routed
  parasitics. It models no hold time of the cells, no on-chip variation and no pad output delay, so it shows a
  race only where the delays alone make one. It finds a hold miss at capture only where its patterns change the
  data at the capture edge.
- The directed capture loads that reach the MBIST element count and the end of a run rely on synthesis encoding
  the MBIST state one-hot with RUN on bit 2. If a later synthesis changes that encoding, the data-change check
  fails and names `u_mbist.element[3]` or `u_mbist.completed`.
- The instruction register's update at the falling edge of `tck` in Update-IR shows at no pin before the next
  rising edge, so only the unit bench of the TAP checks it, on the register. The start bit's update is checked at
  the pins by the bench run `test=link_errors`.
- The shift simulation captures a serial pattern, 512 weighted random loads with the link and SPI pins moving
  and 21 directed loads, all put straight into the flip-flops and run for four capture cycles, and compares the
  2,133 responses with its zero-delay run. The directed loads set up the enables that random loads rarely reach.
  Which registers the random loads reach changes with the netlist: on the mended RTL they no longer reached the end
  of an MBIST run, which directed load 20 now covers.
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
- The RTL changed after its freeze at commit 8703646, at commits 28cf1e7, ae07015 and 90403b6, for the reasons
  given above.
