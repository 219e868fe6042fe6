// 256x32 dual-port SRAM model

module sky130_sram_1kbyte_1rw1r_32x256_8 (
    input  logic        clk0,
    input  logic        csb0,
    input  logic        web0,
    input  logic [3:0]  wmask0,
    input  logic [7:0]  addr0,
    input  logic [31:0] din0,
    output logic [31:0] dout0,
    input  logic        clk1,
    input  logic        csb1,
    input  logic [7:0]  addr1,
    output logic [31:0] dout1
);

    logic [31:0] memory [256];

    // Port 0 registers
    logic        select0;
    logic        write0;
    logic [3:0]  mask0;
    logic [7:0]  address0;
    logic [31:0] data0;

    // Port 1 registers
    logic        select1;
    logic [7:0]  address1;

    // Take controls on the rising edge, access on the falling edge
    always @(posedge clk0 or negedge clk0) begin
        if (clk0) begin
            select0 <= !csb0;
            write0 <= !web0;
            mask0 <= wmask0;
            address0 <= addr0;
            data0 <= din0;
            dout0 <= 'x;
        end else if (select0 && write0) begin
            for (int i = 0; i < 4; i++) begin
                if (mask0[i]) begin
                    memory[address0][8*i +: 8] <= data0[8*i +: 8];
                end
            end
        end else if (select0) begin
            dout0 <= memory[address0];
        end
    end

    // Read port, undefined where port 0 writes the same word
    always @(posedge clk1 or negedge clk1) begin
        if (clk1) begin
            select1 <= !csb1;
            address1 <= addr1;
            dout1 <= 'x;
        end else if (select1) begin
            if (select0 && write0 && address0 == address1) begin
                dout1 <= 'x;
            end else begin
                dout1 <= memory[address1];
            end
        end
    end

endmodule
