// F24 to S12.4 screen coordinate

module tnl_float_to_screen
    import tnl_pkg::*;
(
    input  logic [23:0] value,
    output logic [15:0] screen
);

    logic [7:0]  shift;
    logic [15:0] magnitude;

    assign shift = 8'd138 - value[22:15];

    always_comb begin
        if (value[22:15] == 8'd0) begin
            magnitude = 16'd0;
        end else if (value[22:15] >= 8'd138) begin
            magnitude = 16'd32767;
        end else if (shift > 8'd15) begin
            magnitude = 16'd0;
        end else begin
            magnitude = {1'b1, value[14:0]} >> shift[3:0];
        end
    end

    assign screen = value[23] ? -magnitude : magnitude;

endmodule
