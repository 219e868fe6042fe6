// F24 adder

module tnl_float_add
    import tnl_pkg::*;
#(
    parameter int STAGES = 2
) (
    input  logic              clk,
    input  logic              scan_en,
    input  logic [STAGES-1:0] enable,
    input  logic [23:0]       a,
    input  logic [23:0]       b,
    output logic [23:0]       sum
);

    // Reject other stage counts
    if (STAGES != 1 && STAGES != 2) begin : g_bad_stages
        tnl_float_add_stages_must_be_1_or_2 u_stage_check ();
    end

    // Order the operands by magnitude
    // A zero operand takes a zero significand, whatever its fraction bits.
    logic        a_nonzero;
    logic        b_nonzero;
    logic [15:0] significand_a;
    logic [15:0] significand_b;
    logic        a_larger;
    logic [7:0]  difference_ab;
    logic [7:0]  difference_ba;

    assign a_nonzero = a[22:15] != 8'd0;
    assign b_nonzero = b[22:15] != 8'd0;
    assign significand_a = a_nonzero ? {1'b1, a[14:0]} : 16'd0;
    assign significand_b = b_nonzero ? {1'b1, b[14:0]} : 16'd0;
    assign a_larger = a[22:0] >= b[22:0];
    assign difference_ab = a[22:15] - b[22:15];
    assign difference_ba = b[22:15] - a[22:15];

    // Select x and y
    logic        sign_x_in;
    logic [7:0]  exponent_x_in;
    logic [15:0] significand_x;
    logic [15:0] significand_y;
    logic [7:0]  difference;

    assign sign_x_in = a_larger ? a[23] : b[23];
    assign exponent_x_in = a_larger ? a[22:15] : b[22:15];
    assign significand_x = a_larger ? significand_a : significand_b;
    assign significand_y = a_larger ? significand_b : significand_a;
    assign difference = a_larger ? difference_ab : difference_ba;

    // Align y
    logic [15:0] aligned_y;

    assign aligned_y = (difference > 8'd15) ? 16'd0 : (significand_y >> difference[3:0]);

    // Register the aligned operands at two stages
    // The add waits for the second stage, which leaves the first stage room
    // for a gate on an operand, as the respin puts on lane 2's exponent.
    logic        sign_x;
    logic [7:0]  exponent_x;
    logic        subtract;
    logic [15:0] operand_x;
    logic [15:0] operand_y;
    logic [STAGES-1:0] gated_clk;

    for (genvar i = 0; i < STAGES; i++) begin : g_gate
        tnl_clock_gate u_gate (
            .clk         (clk),
            .enable      (enable[i]),
            .test_enable (scan_en),
            .gated_clk   (gated_clk[i])
        );
    end

    if (STAGES == 2) begin : g_operand_register
        always_ff @(posedge gated_clk[0]) begin
            sign_x <= sign_x_in;
            exponent_x <= exponent_x_in;
            subtract <= a[23] ^ b[23];
            operand_x <= significand_x;
            operand_y <= aligned_y;
        end
    end else begin : g_operand_wire
        assign sign_x = sign_x_in;
        assign exponent_x = exponent_x_in;
        assign subtract = a[23] ^ b[23];
        assign operand_x = significand_x;
        assign operand_y = aligned_y;
    end

    // Add or subtract significands
    logic [16:0] total;

    assign total = subtract ? ({1'b0, operand_x} - {1'b0, operand_y}) : ({1'b0, operand_x} + {1'b0, operand_y});

    // Normalize a carry
    logic [7:0]  exponent_up;
    logic        saturate;

    assign exponent_up = exponent_x + 8'd1;
    assign saturate = exponent_x == 8'd255;

    // Normalize a difference
    logic        shift_8;
    logic        shift_4;
    logic        shift_2;
    logic        shift_1;
    logic [15:0] step_8;
    logic [15:0] step_4;
    logic [15:0] step_2;
    logic [14:0] step_1;
    logic [3:0]  leading_zeros;
    logic [7:0]  exponent_down;
    logic        flush;

    assign shift_8 = total[15:8] == 8'd0;
    assign step_8 = shift_8 ? {total[7:0], 8'd0} : total[15:0];
    assign shift_4 = step_8[15:12] == 4'd0;
    assign step_4 = shift_4 ? {step_8[11:0], 4'd0} : step_8;
    assign shift_2 = step_4[15:14] == 2'd0;
    assign step_2 = shift_2 ? {step_4[13:0], 2'd0} : step_4;
    assign shift_1 = !step_2[15];
    assign step_1 = shift_1 ? {step_2[13:0], 1'b0} : step_2[14:0];
    assign leading_zeros = {shift_8, shift_4, shift_2, shift_1};
    assign exponent_down = exponent_x - {4'd0, leading_zeros};
    assign flush = {4'd0, leading_zeros} >= exponent_x;

    // Pick the result
    logic [23:0] result;

    always_comb begin
        if (total == 17'd0) begin
            result = F24_ZERO;
        end else if (subtract) begin
            if (flush) begin
                result = F24_ZERO;
            end else begin
                result = {sign_x, exponent_down, step_1};
            end
        end else if (total[16]) begin
            if (saturate) begin
                result = {sign_x, F24_MAX[22:0]};
            end else begin
                result = {sign_x, exponent_up, total[15:1]};
            end
        end else begin
            result = {sign_x, exponent_x, total[14:0]};
        end
    end

    // Register the result
    always_ff @(posedge gated_clk[STAGES-1]) begin
        sum <= result;
    end

endmodule
