// Netlist simulation controls and counters

package sim_checks;

    // scan_enable mirrors the scan_en pin, set by the testbench
    bit scan_enable = 1'b0;
    bit checks_active = 1'b0;
    int unsigned shift_edges = 0;
    int unsigned functional_captures = 0;
    int unsigned test_resets = 0;

endpackage
