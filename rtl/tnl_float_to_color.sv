// F24 to U4.12 color

module tnl_float_to_color
    import tnl_pkg::*;
(
    input  logic [23:0] value,
    output logic [15:0] color
);

    logic [7:0] shift;

    assign shift = 8'd130 - value[22:15];

    always_comb begin
        if (value[23] || value[22:15] == 8'd0) begin
            color = 16'd0;
        end else if (value[22:15] >= 8'd131) begin
            color = 16'hFFFF;
        end else if (shift > 8'd15) begin
            color = 16'd0;
        end else begin
            color = {1'b1, value[14:0]} >> shift[3:0];
        end
    end

endmodule
