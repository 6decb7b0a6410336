# Synthesis
yosys -import

set platform $::env(PLATFORM_DIR)
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set cell_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set out_dir $::env(FLOW_OUT)

# Read the kit cells as black boxes
read_liberty -lib $cell_lib
read_liberty -lib $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro $::env(SRAM_MACROS) {
    read_liberty -lib $sram_dir/${macro}_slow_1p08V_125C.lib
}

# Read the RTL, leaving its assertions to the benches
read_slang --top $::env(TOP) --keep-hierarchy --extern-modules --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top $::env(TOP)

# Keep every pad, including those of scan inputs that only the scan stage connects
setattr -set keep 1 t:sg13g2_IOPad*

# Keep the registers whose signals the RTL marks (* keep *): the sequencer's per-strip copies of its source
# selects and byte masks, which synthesis would otherwise merge back into one register each
yosys proc
select -set kept_registers w:* a:keep %i %ci1 t:\$*dff* %i
setattr -set keep 1 @kept_registers
tee -o $out_dir/synth_kept.txt select -count @kept_registers

# Elaborate, keeping the module boundaries until mapping is done, so that every cell carries its unit's name
synth -top $::env(TOP) -run :fine

# Keep the registers that hold a constant only after their first clock edge. The lanes' carry-save rows and the
# servo's multipliers have such bits (no reset, constant input), and replacing them by their constant is only
# sequentially equivalent: the register-by-register proof against the RTL then fails on the sums behind them.
opt -fast -full -keepdc
memory_map
opt -full -keepdc
techmap
opt -fast -purge -keepdc

# Name every register after the signal it drives, so that equivalence and scan reports read like the RTL
splitnets
yosys rename -wire t:*DFF*

# Map flops and logic
set dont_use {sg13g2_IOPad* sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate*}
set dont_use_args {}
foreach cell $dont_use {
    lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt

setundef -zero
abc -liberty $cell_lib {*}$dont_use_args -D $::env(ABC_PERIOD_PS) -script "+strash;dch;map -B 0.9;topo;stime -c;upsize -c;dnsize -c"

# Tie constants, name the mapped cells and flatten
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
yosys rename -enumerate -pattern cell_% t:sg13g2_*
flatten
opt_clean -purge
splitnets -ports
insbuf -buf sg13g2_buf_1 A X
opt_clean -purge
check -assert -noinit -mapped

# Report and write
tee -o $out_dir/synth_stat.txt stat -liberty $cell_lib
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
