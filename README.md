# Magway-ILC

Magway-ILC is a six-axis wafer-stage servo controller with learned feedforward, built as a full chip on IHP SG13G2
with a 120 MHz core clock. Every 50 us it takes one frame of positions and setpoints on a 16-bit input link, runs a
PID and two notch biquads per axis and a 6x6 decoupling matrix, adds the learned feedforward and sends six 24-bit
force commands on a forwarded output link. Between scans its learning lanes rewrite the feedforward traces as
Q(f + L e). Configuration is over SPI, and MBIST of the 14 SRAM macros runs from JTAG.

![Magway-ILC: pad ring with bond pads, the 14 SRAM macros and the placed cells](runs/skew_chip.png)

The last full build is the skew balance run (run record Skew balance). One fresh clone of commit ee48139, with an
empty build folder, built the chip from synthesis to GDS and ran `make signoff`, which ran `signoff` in all four
modes at the three corners, both power workloads, the hand-off views, the scan definition, the three netlist
simulations and every one of the project's own measurements. The verdict was:

```
make signoff THREADS=6 ROUTE_THREADS=8 SIGNOFF_THREADS=8 RECORD=1 RELEASE=1
    SIGNOFF FAIL magway_ilc (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, rebuilt,
        levels, faults, record
    fail hold/capture/slow_1p08V_125C: -0.21702 ns (at least 0), scan_in[7] to
        u_core.u_ilink.u_fifo.storage[0][4]$_DFFE_PP_/SCD; 1 of 24124 endpoints miss, by 0.217 ns in all
    fail hold/capture/typ_1p20V_25C: -0.065743 ns (at least 0), scan_in[7] to
        u_core.u_ilink.u_fifo.storage[0][4]$_DFFE_PP_/SCD; 1 of 24124 endpoints miss, by 0.06574 ns in all
    signoff: measure        passed   8 passed, 0 failed
```

The core-domain skew is met: 0.515 ns at the slow corner against 0.6 ns. Every other check of `signoff` passed,
and so did every measurement and netlist simulation, but the build is not signed off: one hold path in
`capture` misses at the slow and typical corners. A later ECO round's repair had put a buffer beside the
`scan_in[7]` pad, and only the first round timed the test-mode inputs in `capture`. Commit bbe1ba0 times them again
in every later round. Its build, from the first ECO round on, ended its last round with the input short again and
was stopped before GDS and sign-off (run record Skew balance). The release bars were started on the skew balance
run and stopped unfinished, to give the machine to that build. `runs/signoff.csv` still holds the figures of the
mends run, the last build that `signoff` passed (run record Interface mends).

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

Figures of the routed chip come from the skew balance run (run record Skew balance): one fresh clone of commit
ee48139, RTL of commit 90403b6, from synthesis to `make signoff`. "Skew run" below names it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| sample latency | at most 88 cycles | 53 cycles | skew run (bench `test=workload`) |
| update of 1,024 samples, scaled to six lanes | at most 80,000 cycles | 71,277 (142,554 at three lanes) | skew run (bench `test=workload`) |
| cells | about 31,000 | 49,237 after the flow's synthesis, three lanes | skew run |
| coverage | 90% of lines and branches | 99.5% and 98.2% | skew run |
| mutants | 85% of all, 70% in control | 28 of 30, 20 of 20 | skew run |
| setup, `func` and `mbist`, slow corner | closed | met: 0 ns at a lockup latch that borrows | skew run |
| hold, every mode and corner | closed | missed in `capture`: -0.217 ns at the slow corner and -0.066 ns at the typical corner, one endpoint from `scan_in[7]`; met in `func`, `mbist` and `shift` (0.078 ns at the worst) and in `capture` at the fast corner | skew run |
| setup, `shift` and `capture` | closed | met at every corner | skew run |
| slew, capacitance and fanout | the kit's limits | none over | skew run |
| clock-pin slew, typical corner | at most 150 ps | passed (64 ps at the worst register) | skew run |
| core-domain skew | at most 0.6 ns | 0.515 ns slow, 0.344 ns typical, 0.255 ns fast | skew run |
| hold buffers, every delay cell off the clock network and every buffer of `repair_timing -hold` | at most 10% of cell area | 3.79% (2,444 cells) | skew run |
| largest shift group | at most 30% of scan flops | 21.7% | skew run |
| static IR drop, update pass | 1.6% at the workload power | VDD 0.41%, VSS 0.34% at 73.8 mW | skew run |
| static IR drop, shift with random fill | 1.6% at the workload power | VDD 0.28%, VSS 0.22% at 72.4 mW | skew run |
| utilization | 53% of the free core area, within 3 points | 52.8% on the 2200 um core | skew run |
| die area | at most 8,025,600 um2 | 8,025,600 um2 (3040 x 2640 um) | skew run |
| bond pads | one on each of the 89 pads | 89 of 89 | skew run |
| signals on Metal1 to Metal5 | every routed signal and clock wire | pass (own `signal_layers` check, see below) | skew run |
| global-route overflow, router violations, antennas | none | 0, 0, 0 | skew run |
| LVS | clean | pass | skew run |
| DRC | clean | pass, no marker counted (see below) | skew run |
| scan shift simulation, all chains | pass | pass: 8 of 8 chains shift at the slow corner, 0 of 14,457,473 capture bits differ from the zero-delay run | skew run |
| MBIST simulation, all 14 macros | pass | pass (18 checks) | skew run |
| four-state reset simulation | no control output unknown | pass (16 checks) | skew run |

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
tree on the global routes, ECO rounds that repair, balance the tree again and time the test-mode inputs until one
leaves the design as it is, own fill, hand-off views, measurements and netlist simulations, run by one `make
signoff`. The five interface faults of an SPI transaction cut by `rst_n`, `FRAME_COUNT` under a halt, an arm while
halted, unmapped addresses under a scan or MBIST and the TAP's update edge are mended (commit 90403b6), each with a
bench check that fails on the RTL before the mend. The hold buffer measurement counts hold cells by their role. On
the skew run the core-domain skew is met at every corner (0.515 ns at the slow corner), and every measurement and
netlist simulation passes, as do all of `signoff`'s checks but `slack`.

Open (run record Skew balance):

- The skew run is not signed off: `signoff` fails hold in `capture` at one endpoint, from `scan_in[7]`, by 0.217 ns
  at the slow corner and 0.066 ns at the typical corner. Commit bbe1ba0 times the test-mode inputs again in every
  later ECO round. Its build, from the first ECO round on, found the miss in the fourth round and put a delay cell
  behind the input, but the fifth round's repair resized that cell into a buffer, and the sixth round, the last,
  found -0.163 ns on the flow's timing and put a cell in again with no round to check it. That build was stopped
  before GDS and sign-off. The ECO's repairs must be kept from resizing the hold delay cells.
- The release bars have not been run to the end on the skew run: they were stopped to give the machine to the
  build of commit bbe1ba0.
- The build of commit bbe1ba0 took the skew run's build folder, so its stages up to detailed routing, whose inputs
  are the same, come from the fresh clone of ee48139.

Known weaknesses found by probes, reasoning or the runs:

- The ECO judges the slew and capacitance limits on the flow's extraction, with a margin of 2%. Sign-off's own
  extraction read one net 0.4% higher (301.3 fF against 300 fF, run record Slew and capacitance, fifth attempt).
- The clock balance counts a padding cell that it takes out by that cell's own delay. The load that the cell's
  fanout then puts on the net above it, and the delay this adds to the net's other branches, show only once the
  net is rerouted and extracted, so the ECO corrects them in its later rounds (run record Skew balance). Should a
  sixth ECO round still change the design, no round checks its routes, and its log says so.

- The ECO's repairs resize delay cells into buffers of the same function: on the skew run two of the seven cells
  behind `scan_in[7]`, and on the build of commit bbe1ba0 the cell that the fourth round added there (run record
  Skew balance). `set_dont_use` keeps the repairs from choosing delay cells, not from resizing one away.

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
