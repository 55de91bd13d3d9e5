// ============================================================================
// sardinella_config.sv  Configuration registers and position-table writes
// ============================================================================

module sardinella_config (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        config_en,
    input  logic [63:0] config_word,
    output logic        opcode_unused,

    input  logic [2:0]  channel,
    output logic [15:0] scale,
    output logic [15:0] integration_length,

    output logic        table_wr_en,
    output logic [7:0]  table_wr_addr,
    output logic [31:0] table_wr_data
);

    localparam logic [3:0] OPCODE_TABLE  = 4'd1;
    localparam logic [3:0] OPCODE_SCALE  = 4'd2;
    localparam logic [3:0] OPCODE_LENGTH = 4'd3;

    logic [3:0]       opcode;
    logic [7:0]       address;
    logic [31:0]      data;
    logic [7:0][15:0] scale_q;

    assign opcode  = config_word[63:60];
    assign address = config_word[55:48];
    assign data    = config_word[31:0];

    assign opcode_unused = !(opcode == OPCODE_TABLE || opcode == OPCODE_SCALE || opcode == OPCODE_LENGTH);

    // ------------------------------------------------------------------------
    // Position table
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            table_wr_en <= 1'b0;
        end else begin
            table_wr_en <= config_en && (opcode == OPCODE_TABLE);
        end
    end

    always_ff @(posedge clk) begin
        if (config_en && (opcode == OPCODE_TABLE)) begin
            table_wr_addr <= address;
            table_wr_data <= data;
        end
    end

    // ------------------------------------------------------------------------
    // Scales and integration length
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scale_q            <= '0;
            integration_length <= 16'd2;
        end else if (config_en) begin
            if (opcode == OPCODE_SCALE) begin
                scale_q[address[2:0]] <= data[15:0];
            end
            if (opcode == OPCODE_LENGTH) begin
                integration_length <= data[15:0];
            end
        end
    end

    assign scale = scale_q[channel];

endmodule
