// ============================================================================
// sardinella_position.sv  Antenna position, bilinear weights, cell updates
// ============================================================================

module sardinella_position (
    input  logic             clk,
    input  logic             rst_n,

    input  logic             antenna_valid,
    input  logic [5:0]       antenna_index,
    input  logic [1:0]       antenna_set,
    input  logic [7:0]       antenna_voltage,
    input  logic [15:0]      antenna_scale,

    output logic             table_rd_en,
    output logic [7:0]       table_rd_addr,
    input  logic [31:0]      table_rd_data,

    output logic             update_valid,
    output logic [3:0][7:0]  update_addr,
    output logic [3:0][11:0] update_re,
    output logic [3:0][11:0] update_im,

    output logic             busy
);

    logic             lookup_valid_q;
    logic [7:0]       lookup_voltage_q;
    logic [15:0]      lookup_scale_q;

    logic             fetch_valid_q;
    logic [7:0]       fetch_voltage_q;
    logic [15:0]      fetch_scale_q;

    logic             multiply_valid_q;
    logic [7:0]       multiply_voltage_q;

    logic             cell_valid_q;
    logic [7:0]       cell_voltage_q;
    logic [4:0]       column;
    logic [3:0]       column_fraction;
    logic [4:0]       row;
    logic [3:0]       row_fraction;

    logic [1:0]       row_step;
    logic [1:0][4:0]  row_index;
    logic [1:0]       column_step;
    logic [1:0][4:0]  column_index;
    logic [8:0]       re_far;
    logic [8:0]       im_far;
    logic [8:0]       re_near;
    logic [8:0]       im_near;

    logic             weight_valid_q;
    logic [1:0][3:0]  row_half_q;
    logic [1:0][3:0]  column_half_q;
    logic [1:0][8:0]  row_re_q;
    logic [1:0][8:0]  row_im_q;
    logic [1:0]       column_step_q;
    logic [3:0]       column_fraction_q;

    logic [1:0][11:0] part_re_far;
    logic [1:0][11:0] part_im_far;
    logic [1:0][11:0] part_re_near;
    logic [1:0][11:0] part_im_near;

    // ------------------------------------------------------------------------
    // Table lookup
    // ------------------------------------------------------------------------

    assign table_rd_en   = antenna_valid;
    assign table_rd_addr = {antenna_set, antenna_index};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lookup_valid_q <= 1'b0;
            fetch_valid_q  <= 1'b0;
        end else begin
            lookup_valid_q <= antenna_valid;
            fetch_valid_q  <= lookup_valid_q;
        end
    end

    always_ff @(posedge clk) begin
        if (antenna_valid) begin
            lookup_voltage_q <= antenna_voltage;
            lookup_scale_q   <= antenna_scale;
        end
        if (lookup_valid_q) begin
            fetch_voltage_q <= lookup_voltage_q;
            fetch_scale_q   <= lookup_scale_q;
        end
    end

    // ------------------------------------------------------------------------
    // Scaled position
    // ------------------------------------------------------------------------

    sardinella_position_multiply u_multiply_x (
        .clk        (clk),
        .coordinate (table_rd_data[31:16]),
        .scale      (fetch_scale_q),
        .cell_index (column),
        .fraction   (column_fraction)
    );

    sardinella_position_multiply u_multiply_y (
        .clk        (clk),
        .coordinate (table_rd_data[15:0]),
        .scale      (fetch_scale_q),
        .cell_index (row),
        .fraction   (row_fraction)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            multiply_valid_q <= 1'b0;
            cell_valid_q     <= 1'b0;
        end else begin
            multiply_valid_q <= fetch_valid_q;
            cell_valid_q     <= multiply_valid_q;
        end
    end

    always_ff @(posedge clk) begin
        if (fetch_valid_q) begin
            multiply_voltage_q <= fetch_voltage_q;
        end
        if (multiply_valid_q) begin
            cell_voltage_q <= multiply_voltage_q;
        end
    end

    // ------------------------------------------------------------------------
    // Footprint rows and columns by bank parity
    // ------------------------------------------------------------------------

    // Index 0 is the footprint row (column) of even parity, index 1 the odd
    // one. The step says whether it is i+1 (j+1) rather than i (j), and so
    // whether its weight factor is the fraction f or 16 - f.
    always_comb begin
        for (int parity = 0; parity < 2; parity++) begin
            row_step[parity]     = row[0] ^ parity[0];
            row_index[parity]    = row + {4'd0, row_step[parity]};
            column_step[parity]  = column[0] ^ parity[0];
            column_index[parity] = column + {4'd0, column_step[parity]};
        end
    end

    // ------------------------------------------------------------------------
    // Voltage times row factor
    // ------------------------------------------------------------------------

    // v * (16 - f) is taken as 16v - v * f, so one product serves both rows.
    assign re_far  = $signed(cell_voltage_q[7:4]) * $signed({1'b0, row_fraction});
    assign im_far  = $signed(cell_voltage_q[3:0]) * $signed({1'b0, row_fraction});
    assign re_near = {cell_voltage_q[7], cell_voltage_q[7:4], 4'd0} - re_far;
    assign im_near = {cell_voltage_q[3], cell_voltage_q[3:0], 4'd0} - im_far;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            weight_valid_q <= 1'b0;
            update_valid   <= 1'b0;
        end else begin
            weight_valid_q <= cell_valid_q;
            update_valid   <= weight_valid_q;
        end
    end

    always_ff @(posedge clk) begin
        if (cell_valid_q) begin
            for (int parity = 0; parity < 2; parity++) begin
                row_half_q[parity]    <= row_index[parity][4:1];
                column_half_q[parity] <= column_index[parity][4:1];
                row_re_q[parity]      <= row_step[parity] ? re_far : re_near;
                row_im_q[parity]      <= row_step[parity] ? im_far : im_near;
            end
            column_step_q     <= column_step;
            column_fraction_q <= column_fraction;
        end
    end

    // ------------------------------------------------------------------------
    // Times column factor
    // ------------------------------------------------------------------------

    always_comb begin
        for (int parity = 0; parity < 2; parity++) begin
            part_re_far[parity]  = $signed(row_re_q[parity]) * $signed({1'b0, column_fraction_q});
            part_im_far[parity]  = $signed(row_im_q[parity]) * $signed({1'b0, column_fraction_q});
            part_re_near[parity] = {row_re_q[parity][7:0], 4'd0} - part_re_far[parity];
            part_im_near[parity] = {row_im_q[parity][7:0], 4'd0} - part_im_far[parity];
        end
    end

    // Bank b holds the footprint cell of row parity b/2 and column parity b%2.
    always_ff @(posedge clk) begin
        if (weight_valid_q) begin
            for (int bank = 0; bank < 4; bank++) begin
                update_addr[bank] <= {row_half_q[bank / 2], column_half_q[bank % 2]};
                update_re[bank]   <= column_step_q[bank % 2] ? part_re_far[bank / 2] : part_re_near[bank / 2];
                update_im[bank]   <= column_step_q[bank % 2] ? part_im_far[bank / 2] : part_im_near[bank / 2];
            end
        end
    end

    assign busy = antenna_valid || lookup_valid_q || fetch_valid_q || multiply_valid_q
               || cell_valid_q || weight_valid_q || update_valid;

endmodule
