// ============================================================================
// sardinella_readout.sv  Image readout into the output FIFO
// ============================================================================

module sardinella_readout (
    input  logic             clk,
    input  logic             rst_n,

    input  logic             start,
    input  logic [15:0]      header_length,
    input  logic             header_error,
    output logic             active,
    output logic             reading,
    output logic [10:0]      count,

    output logic [1:0]       rd_en,
    output logic [1:0][8:0]  rd_addr,
    input  logic [1:0][31:0] rd_data,

    output logic             fifo_valid,
    input  logic             fifo_ready,
    output logic [31:0]      fifo_data,
    input  logic             fifo_clearing,
    input  logic             fifo_drained
);

    // Words issued and not yet in the output FIFO, in the read pipeline or
    // the queue. Four keep one word a cycle with the registered read request.
    localparam int QUEUE_DEPTH = 4;

    // ------------------------------------------------------------------------
    // Issue
    // ------------------------------------------------------------------------

    logic        header_pending;
    logic [31:0] header_word;
    logic [13:0] sequence_number;
    logic [2:0]  reserved;
    logic        pop;
    logic        room;
    logic        pixels_left;
    logic        ahead_sent;
    logic        issue;
    logic        issue_pixel;
    logic        finished;

    logic [9:0]  word;
    logic [4:0]  pixel_row;
    logic [3:0]  column_pair;
    logic        bank;

    assign pop         = fifo_valid && fifo_ready;
    assign room        = (reserved < 3'(QUEUE_DEPTH)) || pop;
    // An image's header waits until every word ahead of it has been
    // accepted at the port. An output reset then finds at most one image in
    // the output path, and every image behind it still whole in the banks.
    assign pixels_left = !count[10];
    assign ahead_sent  = fifo_drained && (reserved == '0);
    assign issue       = active && !fifo_clearing && room &&
                         (header_pending ? ahead_sent : pixels_left);
    assign issue_pixel = issue && !header_pending;

    // Pixel word w is pixel (u, v) with u = bitrev5(w[5:1]), v = 2*w[9:6] + w[0].
    assign word        = count[9:0];
    assign column_pair = word[9:6];
    assign bank        = word[0];

    // Bit-reversed row
    always_comb begin
        for (int bit_index = 0; bit_index < 5; bit_index++) begin
            pixel_row[bit_index] = word[5 - bit_index];
        end
    end

    // Image state
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sequence_number <= '0;
            header_pending  <= 1'b0;
            active          <= 1'b0;
            count           <= '0;
        end else begin
            if (start) begin
                sequence_number <= sequence_number + 1'b1;
                count           <= '0;
            end else if (issue_pixel) begin
                count <= count + 1'b1;
            end

            // A clear drops the image whose header was issued, and one that
            // starts during the clear. An image still waiting keeps its place.
            if (fifo_clearing) begin
                if (!header_pending) begin
                    active <= 1'b0;
                end
            end else if (start) begin
                header_pending <= 1'b1;
                active         <= 1'b1;
            end else begin
                if (issue) begin
                    header_pending <= 1'b0;
                end
                if (finished) begin
                    active <= 1'b0;
                end
            end
        end
    end

    // Header word
    always_ff @(posedge clk) begin
        if (start) begin
            header_word <= {1'b0, header_error, sequence_number, header_length};
        end
    end

    // ------------------------------------------------------------------------
    // Bank read
    // ------------------------------------------------------------------------

    logic [8:0] address;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_en <= '0;
        end else begin
            rd_en[0] <= issue_pixel && !bank;
            rd_en[1] <= issue_pixel && bank;
        end
    end

    always_ff @(posedge clk) begin
        if (issue_pixel) begin
            address <= {pixel_row, column_pair};
        end
    end

    assign rd_addr[0] = address;
    assign rd_addr[1] = address;

    // ------------------------------------------------------------------------
    // Read pipeline
    // ------------------------------------------------------------------------

    // Stage 0 holds the request while the read is presented, stage 2 the
    // cycle in which its data is on rd_data. Headers ride along to keep order.
    logic [2:0]  stage_valid;
    logic [2:0]  stage_header;
    logic [2:0]  stage_bank;
    logic        arrive;
    logic [31:0] arrive_word;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= '0;
        end else if (fifo_clearing) begin
            stage_valid <= '0;
        end else begin
            stage_valid <= {stage_valid[1:0], issue};
        end
    end

    always_ff @(posedge clk) begin
        stage_header <= {stage_header[1:0], header_pending};
        stage_bank   <= {stage_bank[1:0], bank};
    end

    assign arrive      = stage_valid[2];
    assign arrive_word = stage_header[2] ? header_word : rd_data[stage_bank[2]];

    // ------------------------------------------------------------------------
    // Queue
    // ------------------------------------------------------------------------

    logic [31:0] queue [QUEUE_DEPTH];
    logic [1:0]  head;
    logic [1:0]  tail;
    logic [2:0]  queued;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head     <= '0;
            tail     <= '0;
            queued   <= '0;
            reserved <= '0;
        end else if (fifo_clearing) begin
            head     <= '0;
            tail     <= '0;
            queued   <= '0;
            reserved <= '0;
        end else begin
            if (arrive) begin
                tail <= tail + 1'b1;
            end
            if (pop) begin
                head <= head + 1'b1;
            end
            queued   <= queued + 3'(arrive) - 3'(pop);
            reserved <= reserved + 3'(issue) - 3'(pop);
        end
    end

    always_ff @(posedge clk) begin
        if (arrive) begin
            queue[tail] <= arrive_word;
        end
    end

    assign fifo_valid = (queued != '0);
    assign fifo_data  = queue[head];

    // The last word leaves when every pixel was read and nothing is reserved.
    assign finished = !header_pending && !pixels_left && (reserved == 3'(pop));
    assign reading  = active && (header_pending || pixels_left);

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    // A start arrives only once every read of the previous image was issued.
    assert property (@(posedge clk) disable iff (!rst_n)
                     start |-> !(active && (header_pending || pixels_left)))
        else $error("readout started while the previous image was still being read");

    assert property (@(posedge clk) disable iff (!rst_n) reserved <= 3'(QUEUE_DEPTH))
        else $error("readout reserved more words than the queue holds");

endmodule
