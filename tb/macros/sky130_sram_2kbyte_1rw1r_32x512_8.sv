// ============================================================================
// sky130_sram_2kbyte_1rw1r_32x512_8.sv  Simulation model of the kit's dual-port SRAM
// ============================================================================

// Behaviour as the kit's model: both ports register their inputs on the
// rising edge, and the write and the read take place on the falling edge.
// Read data stays until the next read. No access is printed, and every
// clock pulse is passed to the testbench's monitor instead.
`include "tb/macros/sardinella_macro_monitor.svh"

module sky130_sram_2kbyte_1rw1r_32x512_8 (
    input  logic        clk0,
    input  logic        csb0,
    input  logic        web0,
    input  logic [3:0]  wmask0,
    input  logic [8:0]  addr0,
    input  logic [31:0] din0,
    output logic [31:0] dout0,
    input  logic        clk1,
    input  logic        csb1,
    input  logic [8:0]  addr1,
    output logic [31:0] dout1
);

    logic [31:0] memory [0:511];

    logic        csb0_q;
    logic        web0_q;
    logic [3:0]  wmask0_q;
    logic [8:0]  addr0_q;
    logic [31:0] din0_q;
    logic        csb1_q;
    logic [8:0]  addr1_q;

    int slot = -1;

    initial begin
        slot = sardinella_macro_monitor_pkg::attach($sformatf("%m"));
    end

    always @(csb0 or web0 or csb1 or slot) begin
        sardinella_macro_monitor_pkg::select_pins(slot, csb1, csb0, web0);
    end

    always_ff @(posedge clk0) begin
        csb0_q   <= csb0;
        web0_q   <= web0;
        wmask0_q <= wmask0;
        addr0_q  <= addr0;
        din0_q   <= din0;
    end

    always_ff @(posedge clk1) begin
        csb1_q  <= csb1;
        addr1_q <= addr1;
    end

    always @(negedge clk0) begin
        if (!csb0_q && !web0_q) begin
            for (int lane = 0; lane < 4; lane++) begin
                if (wmask0_q[lane]) begin
                    memory[addr0_q][8*lane +: 8] <= din0_q[8*lane +: 8];
                end
            end
        end
        if (!csb0_q && web0_q) begin
            dout0 <= memory[addr0_q];
        end
        sardinella_macro_monitor_pkg::write_port(slot, csb0_q, web0_q, 9'(addr0_q), din0_q);
    end

    always @(negedge clk1) begin
        if (!csb1_q) begin
            dout1 <= memory[addr1_q];
        end
        sardinella_macro_monitor_pkg::read_port(slot, csb1_q, 9'(addr1_q));
    end

endmodule
