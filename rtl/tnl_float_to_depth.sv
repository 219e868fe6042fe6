// F24 to U0.24 depth

module tnl_float_to_depth
    import tnl_pkg::*;
(
    input  logic [23:0] value,
    output logic [23:0] depth
);

    // Shift the significand from the top of the word
    // Exponent 126 puts the significand in bits 23:8, so exponents 118 to 126
    // and those below 118 share one right shift.
    logic [7:0] shift;

    assign shift = 8'd126 - value[22:15];

    always_comb begin
        if (value[23] || value[22:15] == 8'd0) begin
            depth = 24'd0;
        end else if (value[22:15] >= 8'd127) begin
            depth = 24'hFFFFFF;
        end else if (shift > 8'd23) begin
            depth = 24'd0;
        end else begin
            depth = {1'b1, value[14:0], 8'd0} >> shift[4:0];
        end
    end

endmodule
