// Special-function unit

module tnl_sfu
    import tnl_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // array results
    input  logic        res_valid,
    input  logic        res_ctx,
    input  logic [3:0]  res_dest,
    input  logic [23:0] res_value,
    input  logic [23:0] res_aux,

    // reciprocal of w
    output logic        recip_valid,
    output logic        recip_ctx,
    output logic [23:0] recip_value,

    // specular power
    output logic        spec_valid,
    output logic        spec_ctx,
    output logic [23:0] spec_value
);

    logic take_recip;
    logic take_spec;

    assign take_recip = res_valid && (res_dest == DEST_CLIP_W);
    assign take_spec = res_valid && (res_dest == DEST_SPECULAR);

    // Carry the context of each result beside both pipelines
    logic [4:1] stage_ctx;

    always_ff @(posedge clk) begin
        stage_ctx <= {stage_ctx[3:1], res_ctx};
    end

    // Track the reciprocal stages
    logic [4:1] recip_stage;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            recip_stage <= '0;
        end else begin
            recip_stage <= {recip_stage[3:1], take_recip};
        end
    end

    assign recip_valid = recip_stage[4];
    assign recip_ctx = stage_ctx[4];

    // Look up the seed fraction
    logic [14:0] seed_fraction;

    always_comb begin
        case (res_value[14:8])
            7'd0: seed_fraction = 15'd32512;
            7'd1: seed_fraction = 15'd32008;
            7'd2: seed_fraction = 15'd31512;
            7'd3: seed_fraction = 15'd31023;
            7'd4: seed_fraction = 15'd30542;
            7'd5: seed_fraction = 15'd30068;
            7'd6: seed_fraction = 15'd29600;
            7'd7: seed_fraction = 15'd29140;
            7'd8: seed_fraction = 15'd28687;
            7'd9: seed_fraction = 15'd28240;
            7'd10: seed_fraction = 15'd27799;
            7'd11: seed_fraction = 15'd27365;
            7'd12: seed_fraction = 15'd26937;
            7'd13: seed_fraction = 15'd26515;
            7'd14: seed_fraction = 15'd26099;
            7'd15: seed_fraction = 15'd25689;
            7'd16: seed_fraction = 15'd25284;
            7'd17: seed_fraction = 15'd24885;
            7'd18: seed_fraction = 15'd24492;
            7'd19: seed_fraction = 15'd24103;
            7'd20: seed_fraction = 15'd23720;
            7'd21: seed_fraction = 15'd23343;
            7'd22: seed_fraction = 15'd22970;
            7'd23: seed_fraction = 15'd22602;
            7'd24: seed_fraction = 15'd22239;
            7'd25: seed_fraction = 15'd21880;
            7'd26: seed_fraction = 15'd21527;
            7'd27: seed_fraction = 15'd21178;
            7'd28: seed_fraction = 15'd20833;
            7'd29: seed_fraction = 15'd20493;
            7'd30: seed_fraction = 15'd20156;
            7'd31: seed_fraction = 15'd19825;
            7'd32: seed_fraction = 15'd19497;
            7'd33: seed_fraction = 15'd19173;
            7'd34: seed_fraction = 15'd18854;
            7'd35: seed_fraction = 15'd18538;
            7'd36: seed_fraction = 15'd18226;
            7'd37: seed_fraction = 15'd17918;
            7'd38: seed_fraction = 15'd17614;
            7'd39: seed_fraction = 15'd17313;
            7'd40: seed_fraction = 15'd17016;
            7'd41: seed_fraction = 15'd16722;
            7'd42: seed_fraction = 15'd16432;
            7'd43: seed_fraction = 15'd16145;
            7'd44: seed_fraction = 15'd15861;
            7'd45: seed_fraction = 15'd15581;
            7'd46: seed_fraction = 15'd15304;
            7'd47: seed_fraction = 15'd15030;
            7'd48: seed_fraction = 15'd14759;
            7'd49: seed_fraction = 15'd14491;
            7'd50: seed_fraction = 15'd14227;
            7'd51: seed_fraction = 15'd13965;
            7'd52: seed_fraction = 15'd13706;
            7'd53: seed_fraction = 15'd13450;
            7'd54: seed_fraction = 15'd13196;
            7'd55: seed_fraction = 15'd12946;
            7'd56: seed_fraction = 15'd12698;
            7'd57: seed_fraction = 15'd12453;
            7'd58: seed_fraction = 15'd12211;
            7'd59: seed_fraction = 15'd11971;
            7'd60: seed_fraction = 15'd11733;
            7'd61: seed_fraction = 15'd11499;
            7'd62: seed_fraction = 15'd11266;
            7'd63: seed_fraction = 15'd11036;
            7'd64: seed_fraction = 15'd10809;
            7'd65: seed_fraction = 15'd10583;
            7'd66: seed_fraction = 15'd10361;
            7'd67: seed_fraction = 15'd10140;
            7'd68: seed_fraction = 15'd9922;
            7'd69: seed_fraction = 15'd9705;
            7'd70: seed_fraction = 15'd9491;
            7'd71: seed_fraction = 15'd9280;
            7'd72: seed_fraction = 15'd9070;
            7'd73: seed_fraction = 15'd8862;
            7'd74: seed_fraction = 15'd8657;
            7'd75: seed_fraction = 15'd8453;
            7'd76: seed_fraction = 15'd8252;
            7'd77: seed_fraction = 15'd8052;
            7'd78: seed_fraction = 15'd7854;
            7'd79: seed_fraction = 15'd7659;
            7'd80: seed_fraction = 15'd7465;
            7'd81: seed_fraction = 15'd7273;
            7'd82: seed_fraction = 15'd7082;
            7'd83: seed_fraction = 15'd6894;
            7'd84: seed_fraction = 15'd6707;
            7'd85: seed_fraction = 15'd6522;
            7'd86: seed_fraction = 15'd6339;
            7'd87: seed_fraction = 15'd6158;
            7'd88: seed_fraction = 15'd5978;
            7'd89: seed_fraction = 15'd5800;
            7'd90: seed_fraction = 15'd5623;
            7'd91: seed_fraction = 15'd5448;
            7'd92: seed_fraction = 15'd5275;
            7'd93: seed_fraction = 15'd5103;
            7'd94: seed_fraction = 15'd4933;
            7'd95: seed_fraction = 15'd4764;
            7'd96: seed_fraction = 15'd4597;
            7'd97: seed_fraction = 15'd4432;
            7'd98: seed_fraction = 15'd4267;
            7'd99: seed_fraction = 15'd4105;
            7'd100: seed_fraction = 15'd3943;
            7'd101: seed_fraction = 15'd3783;
            7'd102: seed_fraction = 15'd3625;
            7'd103: seed_fraction = 15'd3467;
            7'd104: seed_fraction = 15'd3312;
            7'd105: seed_fraction = 15'd3157;
            7'd106: seed_fraction = 15'd3004;
            7'd107: seed_fraction = 15'd2852;
            7'd108: seed_fraction = 15'd2701;
            7'd109: seed_fraction = 15'd2552;
            7'd110: seed_fraction = 15'd2404;
            7'd111: seed_fraction = 15'd2257;
            7'd112: seed_fraction = 15'd2111;
            7'd113: seed_fraction = 15'd1967;
            7'd114: seed_fraction = 15'd1824;
            7'd115: seed_fraction = 15'd1682;
            7'd116: seed_fraction = 15'd1541;
            7'd117: seed_fraction = 15'd1401;
            7'd118: seed_fraction = 15'd1262;
            7'd119: seed_fraction = 15'd1125;
            7'd120: seed_fraction = 15'd988;
            7'd121: seed_fraction = 15'd853;
            7'd122: seed_fraction = 15'd719;
            7'd123: seed_fraction = 15'd586;
            7'd124: seed_fraction = 15'd454;
            7'd125: seed_fraction = 15'd323;
            7'd126: seed_fraction = 15'd193;
            7'd127: seed_fraction = 15'd64;
        endcase
    end

    // Form the seed
    // A zero w takes the largest seed, so that the Newton step below
    // saturates to 7FFFFF, the result for a zero w.
    logic [7:0]  seed_exponent;
    logic [23:0] seed_in;

    assign seed_exponent = 8'd253 - res_value[22:15];

    always_comb begin
        if (res_value[22:15] == 8'd0) begin
            seed_in = F24_MAX;
        end else if (res_value[22:15] >= 8'd253) begin
            seed_in = F24_ZERO;
        end else begin
            seed_in = {res_value[23], seed_exponent, seed_fraction};
        end
    end

    // Register w and the seed
    logic [23:0] recip_w;
    logic [23:0] seed;
    logic        seed_clk;

    tnl_clock_gate u_seed_gate (
        .clk         (clk),
        .enable      (take_recip),
        .test_enable (scan_en),
        .gated_clk   (seed_clk)
    );

    always_ff @(posedge seed_clk) begin
        recip_w <= res_value;
        seed <= seed_in;
    end

    // Estimate w * y0
    logic [23:0] estimate;
    logic [23:0] estimate_seed;
    logic        estimate_clk;

    tnl_float_mul #(
        .STAGES (1)
    ) u_estimate (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (recip_stage[1]),
        .a       (recip_w),
        .b       (seed),
        .product (estimate)
    );

    tnl_clock_gate u_estimate_gate (
        .clk         (clk),
        .enable      (recip_stage[1]),
        .test_enable (scan_en),
        .gated_clk   (estimate_clk)
    );

    always_ff @(posedge estimate_clk) begin
        estimate_seed <= seed;
    end

    // Subtract the estimate from 2.0
    logic [23:0] correction;
    logic [23:0] correction_seed;
    logic        correction_clk;

    tnl_float_add #(
        .STAGES (1)
    ) u_correction (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (recip_stage[2]),
        .a       (F24_TWO),
        .b       ({~estimate[23], estimate[22:0]}),
        .sum     (correction)
    );

    tnl_clock_gate u_correction_gate (
        .clk         (clk),
        .enable      (recip_stage[2]),
        .test_enable (scan_en),
        .gated_clk   (correction_clk)
    );

    always_ff @(posedge correction_clk) begin
        correction_seed <= estimate_seed;
    end

    // Refine y0 by the correction
    tnl_float_mul #(
        .STAGES (1)
    ) u_refined (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (recip_stage[3]),
        .a       (correction_seed),
        .b       (correction),
        .product (recip_value)
    );

    // Track the specular stages
    logic [3:1] spec_stage;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            spec_stage <= '0;
        end else begin
            spec_stage <= {spec_stage[2:1], take_spec};
        end
    end

    assign spec_valid = spec_stage[3];
    assign spec_ctx = stage_ctx[3];

    // Classify the input x
    logic x_not_positive;
    logic x_at_least_one;

    assign x_not_positive = res_value[23] || (res_value[22:15] == 8'd0);
    assign x_at_least_one = res_value[22:15] >= 8'd127;

    // Quantize the exponent n to floor(16 * n)
    logic [7:0]  exponent_shift;
    logic [11:0] exponent_shifted;
    logic [11:0] exponent_quantized;

    assign exponent_shift = 8'd138 - res_aux[22:15];
    assign exponent_shifted = 12'({1'b1, res_aux[14:0]} >> exponent_shift[3:0]);

    always_comb begin
        if (res_aux[23] || res_aux[22:15] == 8'd0) begin
            exponent_quantized = 12'd0;
        end else if (res_aux[22:15] >= 8'd135) begin
            exponent_quantized = 12'd4095;
        end else if (exponent_shift > 8'd15) begin
            exponent_quantized = 12'd0;
        end else begin
            exponent_quantized = exponent_shifted;
        end
    end

    // Look up the log2 fraction
    logic [7:0] log_fraction;

    always_comb begin
        case (res_value[14:9])
            6'd0: log_fraction = 8'd0;
            6'd1: log_fraction = 8'd5;
            6'd2: log_fraction = 8'd11;
            6'd3: log_fraction = 8'd16;
            6'd4: log_fraction = 8'd22;
            6'd5: log_fraction = 8'd27;
            6'd6: log_fraction = 8'd33;
            6'd7: log_fraction = 8'd38;
            6'd8: log_fraction = 8'd43;
            6'd9: log_fraction = 8'd48;
            6'd10: log_fraction = 8'd53;
            6'd11: log_fraction = 8'd58;
            6'd12: log_fraction = 8'd63;
            6'd13: log_fraction = 8'd68;
            6'd14: log_fraction = 8'd73;
            6'd15: log_fraction = 8'd77;
            6'd16: log_fraction = 8'd82;
            6'd17: log_fraction = 8'd87;
            6'd18: log_fraction = 8'd91;
            6'd19: log_fraction = 8'd96;
            6'd20: log_fraction = 8'd100;
            6'd21: log_fraction = 8'd104;
            6'd22: log_fraction = 8'd109;
            6'd23: log_fraction = 8'd113;
            6'd24: log_fraction = 8'd117;
            6'd25: log_fraction = 8'd121;
            6'd26: log_fraction = 8'd125;
            6'd27: log_fraction = 8'd129;
            6'd28: log_fraction = 8'd134;
            6'd29: log_fraction = 8'd138;
            6'd30: log_fraction = 8'd141;
            6'd31: log_fraction = 8'd145;
            6'd32: log_fraction = 8'd149;
            6'd33: log_fraction = 8'd153;
            6'd34: log_fraction = 8'd157;
            6'd35: log_fraction = 8'd161;
            6'd36: log_fraction = 8'd164;
            6'd37: log_fraction = 8'd168;
            6'd38: log_fraction = 8'd172;
            6'd39: log_fraction = 8'd175;
            6'd40: log_fraction = 8'd179;
            6'd41: log_fraction = 8'd182;
            6'd42: log_fraction = 8'd186;
            6'd43: log_fraction = 8'd189;
            6'd44: log_fraction = 8'd193;
            6'd45: log_fraction = 8'd196;
            6'd46: log_fraction = 8'd200;
            6'd47: log_fraction = 8'd203;
            6'd48: log_fraction = 8'd206;
            6'd49: log_fraction = 8'd209;
            6'd50: log_fraction = 8'd213;
            6'd51: log_fraction = 8'd216;
            6'd52: log_fraction = 8'd219;
            6'd53: log_fraction = 8'd222;
            6'd54: log_fraction = 8'd225;
            6'd55: log_fraction = 8'd229;
            6'd56: log_fraction = 8'd232;
            6'd57: log_fraction = 8'd235;
            6'd58: log_fraction = 8'd238;
            6'd59: log_fraction = 8'd241;
            6'd60: log_fraction = 8'd244;
            6'd61: log_fraction = 8'd247;
            6'd62: log_fraction = 8'd250;
            6'd63: log_fraction = 8'd253;
        endcase
    end

    // Negate log2 of x, with 8 fraction bits
    // Only x below 1.0 reaches the power, so the integer part 127 - e is
    // positive and fits 7 bits.
    logic [6:0]  log_integer;
    logic [14:0] negative_log_in;

    assign log_integer = 7'(8'd127 - res_value[22:15]);
    assign negative_log_in = {log_integer, 8'd0} - {7'd0, log_fraction};

    // Register the decoded inputs
    logic        decode_zero;
    logic        decode_one;
    logic [14:0] negative_log;
    logic [11:0] quantized;
    logic        decode_clk;

    tnl_clock_gate u_decode_gate (
        .clk         (clk),
        .enable      (take_spec),
        .test_enable (scan_en),
        .gated_clk   (decode_clk)
    );

    always_ff @(posedge decode_clk) begin
        decode_zero <= x_not_positive;
        decode_one <= x_at_least_one || (exponent_quantized == 12'd0);
        negative_log <= negative_log_in;
        quantized <= exponent_quantized;
    end

    // Scale the log by the exponent and drop six bits
    logic        product_zero;
    logic        product_one;
    logic [26:6] scaled_log;
    logic        product_clk;

    tnl_clock_gate u_product_gate (
        .clk         (clk),
        .enable      (spec_stage[1]),
        .test_enable (scan_en),
        .gated_clk   (product_clk)
    );

    always_ff @(posedge product_clk) begin
        product_zero <= decode_zero;
        product_one <= decode_one;
        scaled_log <= 21'((27'(negative_log) * 27'(quantized)) >> 6);
    end

    // Look up the exp2 fraction
    logic [5:0]  power_index;
    logic [13:0] power_fraction;

    assign power_index = scaled_log[11:6];

    always_comb begin
        case (power_index)
            6'd0: power_fraction = 14'd0;
            6'd1: power_fraction = 14'd16031;
            6'd2: power_fraction = 14'd15681;
            6'd3: power_fraction = 14'd15336;
            6'd4: power_fraction = 14'd14994;
            6'd5: power_fraction = 14'd14656;
            6'd6: power_fraction = 14'd14322;
            6'd7: power_fraction = 14'd13991;
            6'd8: power_fraction = 14'd13664;
            6'd9: power_fraction = 14'd13340;
            6'd10: power_fraction = 14'd13020;
            6'd11: power_fraction = 14'd12703;
            6'd12: power_fraction = 14'd12390;
            6'd13: power_fraction = 14'd12080;
            6'd14: power_fraction = 14'd11773;
            6'd15: power_fraction = 14'd11470;
            6'd16: power_fraction = 14'd11170;
            6'd17: power_fraction = 14'd10873;
            6'd18: power_fraction = 14'd10580;
            6'd19: power_fraction = 14'd10289;
            6'd20: power_fraction = 14'd10002;
            6'd21: power_fraction = 14'd9718;
            6'd22: power_fraction = 14'd9436;
            6'd23: power_fraction = 14'd9158;
            6'd24: power_fraction = 14'd8883;
            6'd25: power_fraction = 14'd8611;
            6'd26: power_fraction = 14'd8342;
            6'd27: power_fraction = 14'd8075;
            6'd28: power_fraction = 14'd7812;
            6'd29: power_fraction = 14'd7551;
            6'd30: power_fraction = 14'd7293;
            6'd31: power_fraction = 14'd7038;
            6'd32: power_fraction = 14'd6786;
            6'd33: power_fraction = 14'd6536;
            6'd34: power_fraction = 14'd6289;
            6'd35: power_fraction = 14'd6045;
            6'd36: power_fraction = 14'd5804;
            6'd37: power_fraction = 14'd5565;
            6'd38: power_fraction = 14'd5328;
            6'd39: power_fraction = 14'd5094;
            6'd40: power_fraction = 14'd4863;
            6'd41: power_fraction = 14'd4634;
            6'd42: power_fraction = 14'd4408;
            6'd43: power_fraction = 14'd4184;
            6'd44: power_fraction = 14'd3962;
            6'd45: power_fraction = 14'd3743;
            6'd46: power_fraction = 14'd3526;
            6'd47: power_fraction = 14'd3312;
            6'd48: power_fraction = 14'd3099;
            6'd49: power_fraction = 14'd2890;
            6'd50: power_fraction = 14'd2682;
            6'd51: power_fraction = 14'd2477;
            6'd52: power_fraction = 14'd2273;
            6'd53: power_fraction = 14'd2072;
            6'd54: power_fraction = 14'd1874;
            6'd55: power_fraction = 14'd1677;
            6'd56: power_fraction = 14'd1482;
            6'd57: power_fraction = 14'd1290;
            6'd58: power_fraction = 14'd1100;
            6'd59: power_fraction = 14'd911;
            6'd60: power_fraction = 14'd725;
            6'd61: power_fraction = 14'd541;
            6'd62: power_fraction = 14'd358;
            6'd63: power_fraction = 14'd178;
        endcase
    end

    // Form the power's exponent
    // The exponent is 127 - k for a zero index and 126 - k otherwise, with
    // k = scaled_log[26:12].
    logic [15:0] power_drop;
    logic [7:0]  power_exponent;
    logic        power_flush;

    assign power_drop = {1'b0, scaled_log[26:12]} + {15'd0, power_index != 6'd0};
    assign power_flush = power_drop >= 16'd127;
    assign power_exponent = 8'd127 - power_drop[7:0];

    // Register the power
    logic [23:0] power;
    logic        power_clk;

    tnl_clock_gate u_power_gate (
        .clk         (clk),
        .enable      (spec_stage[2]),
        .test_enable (scan_en),
        .gated_clk   (power_clk)
    );

    always_ff @(posedge power_clk) begin
        if (product_zero) begin
            power <= F24_ZERO;
        end else if (product_one) begin
            power <= F24_ONE;
        end else if (power_flush) begin
            power <= F24_ZERO;
        end else begin
            power <= {1'b0, power_exponent, power_fraction, 1'b0};
        end
    end

    assign spec_value = power;

endmodule
