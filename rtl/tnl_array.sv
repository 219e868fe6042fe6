// Dot-product array and light accumulator

module tnl_array
    import tnl_pkg::*;
(
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    // bank words and operation
    // verilator lint_off UNUSEDSIGNAL
    input  logic [3:0][31:0] bank_rd_data,
    // verilator lint_on UNUSEDSIGNAL
    input  logic             op_valid,
    input  logic             op_ctx,
    input  logic [3:0]       op_dest,
    input  logic             op_end,
    input  logic             op_draw_last,
    input  logic             op_diffuse_off,
    input  logic [95:0]      op_b,

    // results
    output logic             res_valid,
    output logic             res_ctx,
    output logic [3:0]       res_dest,
    output logic [23:0]      res_value,
    output logic [23:0]      res_aux,

    // vertex colors
    output logic             color_valid,
    output logic             color_ctx,
    output logic             color_draw_last,
    output logic [47:0]      color_acc,

    // events and respin point
    output logic             parity_error,
    (* keep *) output logic  diffuse_not_positive
);

    // Reject other lane counts
    if (LANES != 2 && LANES != 4) begin : g_bad_lanes
        tnl_array_lanes_must_be_2_or_4 u_lanes_check ();
    end

    // Stage numbering
    // Stage 0 is the operand register and stage DEPTH the result register.
    // At LANES 2 a row takes two passes, so every stage after the operand
    // register holds one pass for two cycles.
    localparam int DEPTH = (LANES == 4) ? 6 : 7;
    localparam int PASSES = 4 / LANES;
    localparam int AUX_STAGE = PASSES - 1;
    localparam int SPECULAR_STAGE = PASSES + 1;

    // Shift the stage valid bits
    logic [DEPTH:0] valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid <= '0;
        end else begin
            valid <= {valid[DEPTH-1:0], op_valid};
        end
    end

    // Mark the stages that hold either pass of a row
    logic [3:0] busy;

    if (PASSES == 1) begin : g_busy_one
        assign busy = valid[3:0];
    end else begin : g_busy_two
        assign busy = valid[3:0] | valid[4:1];
    end

    // Carry the operation tags
    logic [DEPTH:0]      tag_ctx;
    logic [DEPTH:0][3:0] tag_dest;
    logic [DEPTH:0]      tag_end;
    logic [DEPTH:0]      tag_draw_last;
    logic [DEPTH:0]      tag_enable;
    logic [DEPTH:0]      tag_clk;

    assign tag_enable = {valid[DEPTH-1:0], op_valid};

    for (genvar s = 0; s <= DEPTH; s++) begin : g_tag
        tnl_clock_gate u_gate (
            .clk         (clk),
            .enable      (tag_enable[s]),
            .test_enable (scan_en),
            .gated_clk   (tag_clk[s])
        );

        if (s == 0) begin : g_first
            always_ff @(posedge tag_clk[s]) begin
                tag_ctx[s] <= op_ctx;
                tag_dest[s] <= op_dest;
                tag_end[s] <= op_end;
                tag_draw_last[s] <= op_draw_last;
            end
        end else begin : g_next
            always_ff @(posedge tag_clk[s]) begin
                tag_ctx[s] <= tag_ctx[s-1];
                tag_dest[s] <= tag_dest[s-1];
                tag_end[s] <= tag_end[s-1];
                tag_draw_last[s] <= tag_draw_last[s-1];
            end
        end
    end

    // Load the lane operands
    // Bank data arrives after the falling edge, so it reaches the operand
    // registers through one multiplexer at most.
    logic [LANES-1:0][26:0] operand_a;
    logic [LANES-1:0][23:0] operand_b;
    logic [LANES-1:0][23:0] product;
    logic [LANES-1:0]       operand_clk;

    if (PASSES == 1) begin : g_operands_one
        for (genvar k = 0; k < LANES; k++) begin : g_lane
            logic [26:0] word_a;
            logic [23:0] word_b;

            tnl_clock_gate u_gate (
                .clk         (clk),
                .enable      (op_valid),
                .test_enable (scan_en),
                .gated_clk   (operand_clk[k])
            );

            always_ff @(posedge operand_clk[k]) begin
                word_a <= bank_rd_data[k][26:0];
                word_b <= op_b[24*k +: 24];
            end

            assign operand_a[k] = word_a;
            assign operand_b[k] = word_b;
        end
    end else begin : g_operands_two
        // Hold words 2 and 3 for the second pass
        logic [1:0][26:0] held_a;
        logic [1:0][23:0] held_b;
        logic             held_clk;

        tnl_clock_gate u_held_gate (
            .clk         (clk),
            .enable      (op_valid),
            .test_enable (scan_en),
            .gated_clk   (held_clk)
        );

        always_ff @(posedge held_clk) begin
            held_a[0] <= bank_rd_data[2][26:0];
            held_a[1] <= bank_rd_data[3][26:0];
            held_b[0] <= op_b[48 +: 24];
            held_b[1] <= op_b[72 +: 24];
        end

        for (genvar k = 0; k < LANES; k++) begin : g_lane
            logic [26:0] word_a;
            logic [23:0] word_b;

            tnl_clock_gate u_gate (
                .clk         (clk),
                .enable      (op_valid || valid[0]),
                .test_enable (scan_en),
                .gated_clk   (operand_clk[k])
            );

            always_ff @(posedge operand_clk[k]) begin
                word_a <= valid[0] ? held_a[k] : bank_rd_data[k][26:0];
                word_b <= valid[0] ? held_b[k] : op_b[24*k +: 24];
            end

            assign operand_a[k] = word_a;
            assign operand_b[k] = word_b;
        end
    end

    // Multiply in each lane
    for (genvar k = 0; k < LANES; k++) begin : g_multiplier
        tnl_float_mul #(
            .STAGES (2)
        ) u_multiplier (
            .clk     (clk),
            .scan_en (scan_en),
            .enable  (busy[1:0]),
            .a       (operand_a[k][23:0]),
            .b       (operand_b[k]),
            .product (product[k])
        );
    end

    // Check the parity of each A word
    logic [LANES-1:0] parity_bad;
    logic             parity_event;

    for (genvar k = 0; k < LANES; k++) begin : g_parity
        assign parity_bad[k] = (^{operand_a[k][24], operand_a[k][7:0]})
                            || (^{operand_a[k][25], operand_a[k][15:8]})
                            || (^{operand_a[k][26], operand_a[k][23:16]});
    end

    assign parity_event = busy[0] && (parity_bad != '0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            parity_error <= 1'b0;
        end else begin
            parity_error <= parity_event;
        end
    end

    // Add the products in pairs
    logic [23:0] pair_sum_low;

    tnl_float_add #(
        .STAGES (2)
    ) u_pair_low (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (busy[3:2]),
        .a       (product[0]),
        .b       (product[1]),
        .sum     (pair_sum_low)
    );

    if (PASSES == 1) begin : g_tree_one
        logic [23:0] pair_sum_high;

        tnl_float_add #(
            .STAGES (2)
        ) u_pair_high (
            .clk     (clk),
            .scan_en (scan_en),
            .enable  (busy[3:2]),
            .a       (product[2]),
            .b       (product[3]),
            .sum     (pair_sum_high)
        );

        tnl_float_add #(
            .STAGES (2)
        ) u_total (
            .clk     (clk),
            .scan_en (scan_en),
            .enable  (valid[5:4]),
            .a       (pair_sum_low),
            .b       (pair_sum_high),
            .sum     (res_value)
        );
    end else begin : g_tree_two
        // Keep the first pair sum for the partial-sum adder
        logic [23:0] partial_sum;
        logic        partial_clk;

        tnl_clock_gate u_partial_gate (
            .clk         (clk),
            .enable      (valid[4]),
            .test_enable (scan_en),
            .gated_clk   (partial_clk)
        );

        always_ff @(posedge partial_clk) begin
            partial_sum <= pair_sum_low;
        end

        tnl_float_add #(
            .STAGES (2)
        ) u_total (
            .clk     (clk),
            .scan_en (scan_en),
            .enable  (valid[6:5]),
            .a       (partial_sum),
            .b       (pair_sum_low),
            .sum     (res_value)
        );
    end

    // Carry the specular exponent beside the tree
    logic [DEPTH:AUX_STAGE][23:0] aux;

    assign aux[AUX_STAGE] = operand_a[LANES-1][23:0];

    for (genvar s = AUX_STAGE + 1; s <= DEPTH; s++) begin : g_aux
        always_ff @(posedge tag_clk[s]) begin
            aux[s] <= aux[s-1];
        end
    end

    // Drive the results
    assign res_valid = valid[DEPTH];
    assign res_ctx = tag_ctx[DEPTH];
    assign res_dest = tag_dest[DEPTH];
    assign res_aux = aux[DEPTH];

    // Delay the diffuse flag for the respin
    // The flag runs beside lane 2's specular product and is high in the cycle
    // in which that product enters the adder tree. It drives nothing here.
    logic [SPECULAR_STAGE:0] diffuse_off;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            diffuse_off <= '0;
        end else begin
            diffuse_off <= {diffuse_off[SPECULAR_STAGE-1:0], op_valid && op_diffuse_off};
        end
    end

    assign diffuse_not_positive = diffuse_off[SPECULAR_STAGE];

    // Convert the light term to U4.12
    logic [15:0] light_term;

    tnl_float_to_color u_light_term (
        .value (res_value),
        .color (light_term)
    );

    // Accumulate light per context
    logic [1:0][2:0][15:0] accumulator;
    logic [2:0][15:0]      accumulated;
    logic                  vertex_end;
    logic                  light_dest;
    logic [1:0]            accumulator_load;
    logic [1:0]            accumulator_clk;

    for (genvar channel = 0; channel < 3; channel++) begin : g_channel
        logic        hit;
        logic [16:0] total;

        assign hit = res_dest == (DEST_RED + 4'(channel));
        assign total = {1'b0, accumulator[res_ctx][channel]} + {1'b0, (hit ? light_term : 16'd0)};
        assign accumulated[channel] = total[16] ? 16'hFFFF : total[15:0];
    end

    assign vertex_end = res_valid && tag_end[DEPTH];
    assign light_dest = (res_dest == DEST_RED) || (res_dest == DEST_GREEN) || (res_dest == DEST_BLUE);

    for (genvar c = 0; c < 2; c++) begin : g_context
        logic [2:0][15:0] channels;

        assign accumulator_load[c] = res_valid && (res_ctx == 1'(c)) && (tag_end[DEPTH] || light_dest);

        tnl_clock_gate u_gate (
            .clk         (clk),
            .enable      (accumulator_load[c]),
            .test_enable (scan_en),
            .gated_clk   (accumulator_clk[c])
        );

        // Clear at the vertex's last result, else add the term
        always_ff @(posedge accumulator_clk[c] or negedge rst_n) begin
            if (!rst_n) begin
                channels <= '0;
            end else if (tag_end[DEPTH]) begin
                channels <= '0;
            end else begin
                channels <= accumulated;
            end
        end

        assign accumulator[c] = channels;
    end

    // Send the color with the vertex's last result
    logic color_clk;

    tnl_clock_gate u_color_gate (
        .clk         (clk),
        .enable      (vertex_end),
        .test_enable (scan_en),
        .gated_clk   (color_clk)
    );

    always_ff @(posedge color_clk) begin
        color_ctx <= res_ctx;
        color_draw_last <= tag_draw_last[DEPTH];
        color_acc <= accumulated;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            color_valid <= 1'b0;
        end else begin
            color_valid <= vertex_end;
        end
    end

endmodule
