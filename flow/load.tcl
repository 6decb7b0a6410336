# Kit views
set platform $::env(PLATFORM_DIR)
set out_dir $::env(FLOW_OUT)
set_thread_count $::env(THREADS)

# Read the slow and fast timing views
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $platform/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
# The macros' views are run-time copies whose A_DOUT load limit reads 0.064 pF, the top of their delay tables,
# in place of the kit's 6.4e-14 pF, which no cell can meet and which stops the resizer
foreach macro $::env(SRAM_MACROS) {
    read_liberty -corner slow $out_dir/lib/${macro}_slow_1p08V_125C.lib
    read_liberty -corner fast $out_dir/lib/${macro}_fast_1p32V_m55C.lib
}
