// ============================================================================
// sardinella_macro_monitor.svh  SRAM pin activity shared with the testbench
// ============================================================================

// Both SRAM models include this file, so the guard keeps one copy.
`ifndef SARDINELLA_MACRO_MONITOR
`define SARDINELLA_MACRO_MONITOR

package sardinella_macro_monitor_pkg;

    // ------------------------------------------------------------------------
    // Macro slots
    // ------------------------------------------------------------------------

    localparam int MACROS     = 7;
    localparam int TABLE_SLOT = 0;
    localparam int GRID_SLOT  = 1;
    localparam int IMAGE_SLOT = 5;

    // Instance names as the RTL and the netlists both spell them
    localparam string SLOT_NAMES [MACROS] = '{
        "u_table", "u_grid_bank0", "u_grid_bank1", "u_grid_bank2", "u_grid_bank3",
        "u_image_bank0", "u_image_bank1"
    };

    string instance_path  [MACROS];
    int    attached       [MACROS] = '{default: 0};
    int    unknown_macros = 0;

    // ------------------------------------------------------------------------
    // Last clock pulse of each macro
    // ------------------------------------------------------------------------

    // A macro's clock is its region's gated clock, so a pulse shows that the
    // gate was open at that core edge.
    int unsigned read_pulses   [MACROS];
    int unsigned write_pulses  [MACROS];
    bit          read_valid    [MACROS];
    int          read_address  [MACROS];
    bit          write_valid   [MACROS];
    int          write_address [MACROS];
    logic [31:0] write_data    [MACROS];

    // Select pins as they stand between clock pulses, so that a request made
    // while the gate is closed can be seen.
    bit read_request  [MACROS];
    bit write_request [MACROS];

    function automatic bit path_holds(string path, string name);
        for (int start = 0; start + name.len() <= path.len(); start++) begin
            if (path.substr(start, start + name.len() - 1) == name) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    function automatic int attach(string path);
        for (int slot = 0; slot < MACROS; slot++) begin
            if (path_holds(path, SLOT_NAMES[slot])) begin
                attached[slot]++;
                instance_path[slot] = path;
                return slot;
            end
        end
        unknown_macros++;
        return -1;
    endfunction

    function automatic void select_pins(int slot, logic read_select_n, logic write_select_n, logic write_n);
        if (slot >= 0) begin
            read_request[slot]  = (read_select_n === 1'b0);
            write_request[slot] = (write_select_n === 1'b0) && (write_n === 1'b0);
        end
    endfunction

    // Called on each falling clock edge with the inputs registered on the rising one
    function automatic void read_port(int slot, logic select_n, logic [8:0] address);
        if (slot >= 0) begin
            read_pulses[slot]++;
            read_valid[slot]   = (select_n === 1'b0);
            read_address[slot] = int'(address);
        end
    endfunction

    function automatic void write_port(int slot, logic select_n, logic write_n, logic [8:0] address,
                                       logic [31:0] data);
        if (slot >= 0) begin
            write_pulses[slot]++;
            write_valid[slot]   = (select_n === 1'b0) && (write_n === 1'b0);
            write_address[slot] = int'(address);
            write_data[slot]    = data;
        end
    endfunction

endpackage

`endif
