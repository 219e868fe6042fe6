// F24 multiplier

module tnl_float_mul
    import tnl_pkg::*;
#(
    parameter int STAGES = 2
) (
    input  logic              clk,
    input  logic              scan_en,
    input  logic [STAGES-1:0] enable,
    input  logic [23:0]       a,
    input  logic [23:0]       b,
    output logic [23:0]       product
);

    // Reject other stage counts
    if (STAGES != 1 && STAGES != 2) begin : g_bad_stages
        tnl_float_mul_stages_must_be_1_or_2 u_stage_check ();
    end

    // Multiply the significands
    logic        zero_in;
    logic        sign_in;
    logic [8:0]  exponent_sum_in;
    logic [15:0] significand_a;
    logic [15:0] significand_b;
    logic [16:0] product_top_in;

    assign zero_in = (a[22:15] == 8'd0) || (b[22:15] == 8'd0);
    assign sign_in = a[23] ^ b[23];
    assign exponent_sum_in = {1'b0, a[22:15]} + {1'b0, b[22:15]};
    assign significand_a = {1'b1, a[14:0]};
    assign significand_b = {1'b1, b[14:0]};
    assign product_top_in = 17'((32'(significand_a) * 32'(significand_b)) >> 15);

    // Register the product at two stages
    logic        zero;
    logic        sign;
    logic [8:0]  exponent_sum;
    logic [16:0] product_top;
    logic [STAGES-1:0] gated_clk;

    for (genvar i = 0; i < STAGES; i++) begin : g_gate
        tnl_clock_gate u_gate (
            .clk         (clk),
            .enable      (enable[i]),
            .test_enable (scan_en),
            .gated_clk   (gated_clk[i])
        );
    end

    if (STAGES == 2) begin : g_product_register
        always_ff @(posedge gated_clk[0]) begin
            zero <= zero_in;
            sign <= sign_in;
            exponent_sum <= exponent_sum_in;
            product_top <= product_top_in;
        end
    end else begin : g_product_wire
        assign zero = zero_in;
        assign sign = sign_in;
        assign exponent_sum = exponent_sum_in;
        assign product_top = product_top_in;
    end

    // Form both exponents
    // Both candidates are formed beside the multiplier, so that its top bit
    // only selects between them at the end.
    logic [7:0] exponent_plain;
    logic [7:0] exponent_carry;
    logic       overflow_plain;
    logic       overflow_carry;
    logic       underflow_plain;
    logic       underflow_carry;

    assign exponent_plain = exponent_sum[7:0] - 8'd127;
    assign exponent_carry = exponent_sum[7:0] - 8'd126;
    assign overflow_plain = exponent_sum > 9'd382;
    assign overflow_carry = exponent_sum > 9'd381;
    assign underflow_plain = exponent_sum < 9'd128;
    assign underflow_carry = exponent_sum < 9'd127;

    // Normalize and saturate
    logic        carry;
    logic [14:0] fraction;
    logic [7:0]  exponent;
    logic        overflow;
    logic        underflow;
    logic [23:0] result;

    assign carry = product_top[16];
    assign fraction = carry ? product_top[15:1] : product_top[14:0];
    assign exponent = carry ? exponent_carry : exponent_plain;
    assign overflow = carry ? overflow_carry : overflow_plain;
    assign underflow = carry ? underflow_carry : underflow_plain;

    always_comb begin
        if (zero || underflow) begin
            result = F24_ZERO;
        end else if (overflow) begin
            result = {sign, F24_MAX[22:0]};
        end else begin
            result = {sign, exponent, fraction};
        end
    end

    // Register the result
    always_ff @(posedge gated_clk[STAGES-1]) begin
        product <= result;
    end

endmodule
