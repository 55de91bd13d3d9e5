// ============================================================================
// sardinella_power.sv  Power accumulator lanes and image bank ports
// ============================================================================

module sardinella_power #(
    parameter int PATHS = 2
) (
    input  logic                   clk,
    input  logic                   rst_n,

    input  logic [PATHS-1:0]       pixel_valid,
    input  logic [PATHS-1:0][9:0]  pixel_index,
    input  logic [PATHS-1:0][15:0] pixel_re,
    input  logic [PATHS-1:0][15:0] pixel_im,
    input  logic                   pixel_first,

    input  logic [1:0]             readout_rd_en,
    input  logic [1:0][8:0]        readout_rd_addr,

    output logic [1:0]             image_rd_en,
    output logic [1:0][8:0]        image_rd_addr,
    input  logic [1:0][31:0]       image_rd_data,
    output logic [1:0]             image_wr_en,
    output logic [1:0][8:0]        image_wr_addr,
    output logic [1:0][31:0]       image_wr_data,

    output logic                   busy
);

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------

    logic [PATHS-1:0]       lane_read_en;
    logic [PATHS-1:0]       lane_read_bank;
    logic [PATHS-1:0][8:0]  lane_read_addr;
    logic [PATHS-1:0]       lane_write_en;
    logic [PATHS-1:0]       lane_write_bank;
    logic [PATHS-1:0][8:0]  lane_write_addr;
    logic [PATHS-1:0][31:0] lane_write_data;
    logic [PATHS-1:0]       lane_busy;

    for (genvar lane = 0; lane < PATHS; lane++) begin : g_lane
        sardinella_power_lane u_lane (
            .clk         (clk),
            .rst_n       (rst_n),
            .pixel_valid (pixel_valid[lane]),
            .pixel_index (pixel_index[lane]),
            .pixel_re    (pixel_re[lane]),
            .pixel_im    (pixel_im[lane]),
            .pixel_first (pixel_first),
            .read_en     (lane_read_en[lane]),
            .read_bank   (lane_read_bank[lane]),
            .read_addr   (lane_read_addr[lane]),
            .read_data   (image_rd_data),
            .write_en    (lane_write_en[lane]),
            .write_bank  (lane_write_bank[lane]),
            .write_addr  (lane_write_addr[lane]),
            .write_data  (lane_write_data[lane]),
            .busy        (lane_busy[lane])
        );
    end

    assign busy = |lane_busy;

    // ------------------------------------------------------------------------
    // Bank ports
    // ------------------------------------------------------------------------

    // The readout reads only while first-frame pixels are written, and those
    // issue no reads, so the read port needs no arbitration.
    always_comb begin
        image_rd_en   = '0;
        image_rd_addr = '0;
        image_wr_en   = '0;
        image_wr_addr = '0;
        image_wr_data = '0;
        for (int lane = 0; lane < PATHS; lane++) begin
            if (lane_read_en[lane]) begin
                image_rd_en[lane_read_bank[lane]]   = 1'b1;
                image_rd_addr[lane_read_bank[lane]] = lane_read_addr[lane];
            end
            if (lane_write_en[lane]) begin
                image_wr_en[lane_write_bank[lane]]   = 1'b1;
                image_wr_addr[lane_write_bank[lane]] = lane_write_addr[lane];
                image_wr_data[lane_write_bank[lane]] = lane_write_data[lane];
            end
        end
        for (int bank = 0; bank < 2; bank++) begin
            if (readout_rd_en[bank]) begin
                image_rd_en[bank]   = 1'b1;
                image_rd_addr[bank] = readout_rd_addr[bank];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    for (genvar bank = 0; bank < 2; bank++) begin : g_check
        logic [PATHS:0] readers;
        logic [PATHS-1:0] writers;

        for (genvar lane = 0; lane < PATHS; lane++) begin : g_requester
            assign readers[lane] = lane_read_en[lane] && (lane_read_bank[lane] == 1'(bank));
            assign writers[lane] = lane_write_en[lane] && (lane_write_bank[lane] == 1'(bank));
        end
        assign readers[PATHS] = readout_rd_en[bank];

        assert property (@(posedge clk) disable iff (!rst_n) $onehot0(readers))
            else $error("two reads on image bank %0d", bank);
        assert property (@(posedge clk) disable iff (!rst_n) $onehot0(writers))
            else $error("two writes on image bank %0d", bank);
    end

endmodule
