include = "signoff/magway_ilc.limits.toml"
design = "design.json"

# a full chip of about 60,000 cells on a 7.8 mm2 die: every tool gets three times its usual time
patience = 3

[files]
synth = "build/flow/1_synth_ports.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

# modes, each with its own constraints; func is the main mode
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# The board loads of 5 pF and, on the output link, 10 pF lie above the output pads' Liberty limit of 0.7 to
# 2.6 pF, while their delay tables reach 10 to 30 pF.
[[timing.macro_pin]]
name = ["g_olink_pads*.u_pad_olink_data/pad", "u_pad_olink_clk/pad", "u_pad_olink_valid/pad",
        "g_scan_pads*.u_pad_scan_out/pad", "u_pad_spi_miso/pad", "u_pad_tdo/pad", "u_pad_stat_*/pad"]
reason = "board load of 5 or 10 pF on an output pad, within the pad's delay tables but above its max_capacitance"

# The kit's SRAM views give A_DOUT a max_capacitance of 6.4e-14 pF, a unit slip for the 0.064 pF at the top
# of their own delay tables. Each A_DOUT bit drives one register placed beside the macro.
[[timing.macro_pin]]
name = ["*/A_DOUT*"]
reason = "the SRAM view's A_DOUT limit of 6.4e-14 pF is below any cell's input; the load is held to its delay tables' 0.064 pF"

# the project's behavioural SRAM models, which inject faults for the MBIST run
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/RM_IHPSG13_1P_256x64_c2_bm_bist.sv"]

# the stagger line's step delay, so that group clocks lag clk in shift on the RTL and both netlists
[sim]
models = ["tb/stagger_cells.v"]

# pad Liberty beside the kit's cells at each corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# scan is stitched by the flow
[[inserted]]
hold = { test_mode = 0, scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after floorplan and global placement"

# Power and IR are judged over the update pass alone, where every trace macro and the lanes are busy; the
# recording phase before it would dilute their switching about four times. The shift workload is the bench's
# shift run with random fill through all eight chains, judged with
#   -D "workload=+test=shift +scan_through" -D power_mode=shift -D power_from=shift_start_ns -D power_to=shift_end_ns
# and its own --out.
[vars]
workload = "test=workload"
power_mode = "func"
power_from = "update_start_ns"
power_to = "update_end_ns"

[power]
workload = "$workload"
mode = "$power_mode"
from_ns = "$power_from"
to_ns = "$power_to"
# Each supply enters the core ring beside its six pads (written by flow/power_sources.tcl)
sources.VDD = [["TopMetal1", 2647.8, 363.0], ["TopMetal2", 404.0, 2292.2], ["TopMetal2", 2636.0, 2292.2], ["TopMetal2", 392.0, 346.2], ["TopMetal2", 2647.8, 346.2], ["TopMetal1", 392.0, 460.0]]
sources.VSS = [["TopMetal2", 2632.8, 2272.0], ["TopMetal2", 528.0, 2277.2], ["TopMetal2", 2512.0, 2277.2], ["TopMetal2", 478.0, 361.2], ["TopMetal2", 2557.0, 361.2], ["TopMetal1", 407.0, 2170.0]]

# the chains' lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup0"]
reason = "lockup latch after the falling-edge registers at the head of scan chain 0, open while clk is low"

[[allow]]
what = "latch"
names = ["scan_head*"]
reason = "lockup latch ahead of a chain head in a late shift group, on the earliest group's clock, so the head never takes scan_in a cycle early"

# clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n", "spi_mosi", "spi_sclk"]
to = ["u_core.u_spi.u_pin_sync.sync_stage1"]
reason = "SPI pins, sampled in the core domain through two-register synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_ilink.u_fifo.write_gray", "u_core.u_mbist.mbist_done", "u_core.u_mbist.mbist_refused",
        "u_core.u_tap.mbist_start"]
reason = "input link FIFO's Gray write pointer, and the levels between the TAP and the MBIST controller"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_ilink.u_fifo.storage"]
reason = "FIFO words, read only behind the synchronized Gray write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_mbist.mbist_fail"]
to = ["u_core.u_tap.dr_shift"]
reason = "MBIST results, held stable while the synchronized mbist_done is high"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core.u_core_reset.reset_stage1", "u_core.u_core_reset.reset_stage2", "u_core.u_ilink_reset.reset_stage1",
      "u_core.u_ilink_reset.reset_stage2"]
modes = ["func", "mbist"]
reason = "chip reset, asserted asynchronously and released through a two-register synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "in the test modes the reset synchronizers are bypassed and rst_n is the tester's, held through shift and capture"

[[crossing]]
scheme = "reset"
from = ["u_core.u_regs.link_reset"]
reason = "the input link's reset command, released through the link domain's reset synchronizer"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "the TAP's asynchronous reset, as IEEE 1149.1 asks; the board keeps tms high, or tck stopped, while trst_n rises (Integration notes, Board timing and MBIST over JTAG), so the TAP stays in Test-Logic-Reset whichever tck edge its registers leave reset on"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["scan_head*"]
reason = "scan input, taken only in shift, where it is timed as a port of the test clock"

[[crossing]]
scheme = "other"
from = ["u_core.u_ilink.armed"]
to = ["scan_out"]
modes = ["func", "mbist"]
reason = "chain 6 ends on the input link's armed register; in the functional modes a scan output only repeats the last register of its chain, which nobody reads there, and the constraints make it a false path"
