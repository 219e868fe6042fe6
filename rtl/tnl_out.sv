// Output unit

module tnl_out
    import tnl_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // vertex fields
    input  logic        res_valid,
    input  logic        res_ctx,
    input  logic [3:0]  res_dest,
    input  logic [23:0] res_value,
    input  logic        recip_valid,
    input  logic        recip_ctx,
    input  logic [23:0] recip_value,
    input  logic        color_valid,
    input  logic        color_ctx,
    input  logic        color_draw_last,
    input  logic [47:0] color_acc,

    // per-draw constants
    input  logic        const_push,
    input  logic [1:0]  const_index,
    input  logic [95:0] const_data,
    output logic        const_room,

    // credits and status
    output logic [1:0]  out_credit,
    output logic        out_empty,

    // vertex beats
    output logic        ob_valid,
    input  logic        ob_ready,
    output logic [63:0] ob_data,
    output logic        ob_last,
    output logic        vertex_sent,

    // respin point
    (* keep *) output logic color_over_one
);

    // Vertex queue, four entries per context
    logic [1:0][3:0][2:0][23:0] coordinate;
    logic [1:0][3:0][23:0]      inverse_w;
    logic [1:0][3:0][47:0]      light;
    logic [1:0][3:0]            draw_last;
    logic [1:0][3:0][2:0]       has_coordinate;
    logic [1:0][3:0]            has_inverse;
    logic [1:0][3:0]            has_color;

    // Write positions per context and field
    logic [1:0][2:0][1:0] coordinate_write;
    logic [1:0][1:0]      inverse_write;
    logic [1:0][1:0]      color_write;

    // Start position of the projection
    logic                 start_ctx;
    logic [1:0][1:0]      start_entry;
    logic [1:0]           start_axis;
    logic [1:0]           start_constant;
    logic [1:0]           start_index;

    // Last started vertex, while its draw_last is still unknown
    logic                 pending;
    logic                 pending_ctx;
    logic [1:0]           pending_entry;

    // Leave position of the output beats
    logic                 leave_ctx;
    logic [1:0][1:0]      leave_entry;
    logic [1:0]           leave_index;
    logic [1:0]           leave_constant;

    // Pipeline and output events
    logic                 stall;
    logic                 issue;
    logic                 leave;
    logic                 ob_last_beat;

    assign start_index = start_entry[start_ctx];
    assign pending_ctx = !start_ctx;
    assign pending_entry = start_entry[pending_ctx] - 2'd1;
    assign leave_index = leave_entry[leave_ctx];

    // Decode the field writes
    logic [1:0][2:0] coordinate_take;
    logic [1:0]      inverse_take;
    logic [1:0]      color_take;

    for (genvar c = 0; c < 2; c++) begin : g_take
        for (genvar axis = 0; axis < 3; axis++) begin : g_axis
            assign coordinate_take[c][axis] = res_valid && (res_ctx == 1'(c)) && (res_dest == DEST_CLIP_X + 4'(axis));
        end

        assign inverse_take[c] = recip_valid && (recip_ctx == 1'(c));
        assign color_take[c] = color_valid && (color_ctx == 1'(c));
    end

    // Store the fields, one clock gate each
    for (genvar c = 0; c < 2; c++) begin : g_queue_ctx
        for (genvar e = 0; e < 4; e++) begin : g_queue_entry
            logic [2:0] coordinate_load;
            logic       inverse_load;
            logic       color_load;
            logic       inverse_clk;
            logic       color_clk;
            logic [23:0] inverse_word;
            logic [47:0] light_word;
            logic        draw_last_bit;

            for (genvar axis = 0; axis < 3; axis++) begin : g_axis
                logic        coordinate_clk;
                logic [23:0] coordinate_word;

                assign coordinate_load[axis] = coordinate_take[c][axis] && (coordinate_write[c][axis] == 2'(e));

                tnl_clock_gate u_gate (
                    .clk         (clk),
                    .enable      (coordinate_load[axis]),
                    .test_enable (scan_en),
                    .gated_clk   (coordinate_clk)
                );

                always_ff @(posedge coordinate_clk) begin
                    coordinate_word <= res_value;
                end

                assign coordinate[c][e][axis] = coordinate_word;
            end

            assign inverse_load = inverse_take[c] && (inverse_write[c] == 2'(e));
            assign color_load = color_take[c] && (color_write[c] == 2'(e));

            tnl_clock_gate u_inverse_gate (
                .clk         (clk),
                .enable      (inverse_load),
                .test_enable (scan_en),
                .gated_clk   (inverse_clk)
            );

            always_ff @(posedge inverse_clk) begin
                inverse_word <= recip_value;
            end

            tnl_clock_gate u_color_gate (
                .clk         (clk),
                .enable      (color_load),
                .test_enable (scan_en),
                .gated_clk   (color_clk)
            );

            always_ff @(posedge color_clk) begin
                light_word <= color_acc;
                draw_last_bit <= color_draw_last;
            end

            assign inverse_w[c][e] = inverse_word;
            assign light[c][e] = light_word;
            assign draw_last[c][e] = draw_last_bit;

            // Flag the arrived fields until the vertex leaves
            logic free;
            logic [2:0] coordinate_flags;
            logic       inverse_flag;
            logic       color_flag;

            assign free = leave && (leave_ctx == 1'(c)) && (leave_index == 2'(e));

            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    coordinate_flags <= '0;
                    inverse_flag <= 1'b0;
                    color_flag <= 1'b0;
                end else if (free) begin
                    coordinate_flags <= '0;
                    inverse_flag <= 1'b0;
                    color_flag <= 1'b0;
                end else begin
                    coordinate_flags <= coordinate_flags | coordinate_load;
                    inverse_flag <= inverse_flag || inverse_load;
                    color_flag <= color_flag || color_load;
                end
            end

            assign has_coordinate[c][e] = coordinate_flags;
            assign has_inverse[c][e] = inverse_flag;
            assign has_color[c][e] = color_flag;
        end
    end

    // Advance write positions
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            coordinate_write <= '0;
            inverse_write <= '0;
            color_write <= '0;
        end else begin
            for (int c = 0; c < 2; c++) begin
                for (int axis = 0; axis < 3; axis++) begin
                    if (coordinate_take[c][axis]) begin
                        coordinate_write[c][axis] <= coordinate_write[c][axis] + 2'd1;
                    end
                end

                if (inverse_take[c]) begin
                    inverse_write[c] <= inverse_write[c] + 2'd1;
                end

                if (color_take[c]) begin
                    color_write[c] <= color_write[c] + 2'd1;
                end
            end
        end
    end

    assign out_empty = (has_coordinate == '0) && (has_inverse == '0) && (has_color == '0);

    // Store the per-draw constants
    logic [3:0][2:0][23:0] scale;
    logic [3:0][2:0][23:0] offset;
    logic [3:0][3:0][23:0] base_color;
    logic [1:0]            constant_write;
    logic [2:0]            constant_count;
    logic                  constant_release;

    for (genvar e = 0; e < 4; e++) begin : g_constant
        logic [2:0] row_load;
        logic [2:0] row_clk;
        logic [2:0][23:0] scale_row;
        logic [2:0][23:0] offset_row;
        logic [3:0][23:0] color_row;

        for (genvar row = 0; row < 3; row++) begin : g_row
            assign row_load[row] = const_push && (const_index == 2'(row)) && (constant_write == 2'(e));

            tnl_clock_gate u_gate (
                .clk         (clk),
                .enable      (row_load[row]),
                .test_enable (scan_en),
                .gated_clk   (row_clk[row])
            );
        end

        always_ff @(posedge row_clk[0]) begin
            scale_row <= const_data[71:0];
        end

        always_ff @(posedge row_clk[1]) begin
            offset_row <= const_data[71:0];
        end

        always_ff @(posedge row_clk[2]) begin
            color_row <= const_data;
        end

        assign scale[e] = scale_row;
        assign offset[e] = offset_row;
        assign base_color[e] = color_row;
    end

    // Count the constant entries in use
    // An entry is counted from its first row, so that const_room falls before
    // the parser can start a fifth draw.
    assign constant_release = leave && ob_last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            constant_write <= '0;
            constant_count <= '0;
        end else begin
            if (const_push && const_index == 2'd2) begin
                constant_write <= constant_write + 2'd1;
            end

            if (const_push && const_index == 2'd0 && !constant_release) begin
                constant_count <= constant_count + 3'd1;
            end else if (constant_release && !(const_push && const_index == 2'd0)) begin
                constant_count <= constant_count - 3'd1;
            end
        end
    end

    assign const_room = constant_count < 3'd4;

    // Issue one axis of the start vertex per cycle
    // A new vertex waits until the previous one's draw_last is known, because
    // it selects the constant entry that the new vertex uses.
    logic field_ready;
    logic last_axis;
    logic start_has_color;
    logic pending_resolves;

    assign field_ready = has_coordinate[start_ctx][start_index][start_axis] && has_inverse[start_ctx][start_index]
                      && (start_axis != 2'd0 || !pending);
    assign issue = field_ready && !stall;
    assign last_axis = start_axis == 2'd2;
    assign start_has_color = has_color[start_ctx][start_index];
    assign pending_resolves = pending && has_color[pending_ctx][pending_entry];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_ctx <= 1'b0;
            start_entry <= '0;
            start_axis <= '0;
            start_constant <= '0;
            pending <= 1'b0;
        end else begin
            if (issue && !last_axis) begin
                start_axis <= start_axis + 2'd1;
            end

            if (issue && last_axis) begin
                start_axis <= '0;
                start_entry[start_ctx] <= start_index + 2'd1;
                start_ctx <= !start_ctx;
            end

            if (issue && last_axis && start_has_color) begin
                start_constant <= start_constant + 2'(draw_last[start_ctx][start_index]);
            end else if (pending_resolves) begin
                start_constant <= start_constant + 2'(draw_last[pending_ctx][pending_entry]);
            end

            if (issue && last_axis && !start_has_color) begin
                pending <= 1'b1;
            end else if (pending_resolves) begin
                pending <= 1'b0;
            end
        end
    end

    // Advance the projection valid bits
    logic       valid_0;
    logic       valid_1;
    logic       valid_2;
    logic       valid_3;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_0 <= 1'b0;
            valid_1 <= 1'b0;
            valid_2 <= 1'b0;
            valid_3 <= 1'b0;
        end else if (!stall) begin
            valid_0 <= issue;
            valid_1 <= valid_0;
            valid_2 <= valid_1;
            valid_3 <= valid_2;
        end
    end

    // Read the coordinate and 1/w
    logic [23:0] operand_coordinate;
    logic [23:0] operand_inverse;
    logic [1:0]  axis_0;
    logic [1:0]  constant_0;
    logic        operand_clk;

    tnl_clock_gate u_operand_gate (
        .clk         (clk),
        .enable      (issue),
        .test_enable (scan_en),
        .gated_clk   (operand_clk)
    );

    always_ff @(posedge operand_clk) begin
        operand_coordinate <= coordinate[start_ctx][start_index][start_axis];
        operand_inverse <= inverse_w[start_ctx][start_index];
        axis_0 <= start_axis;
        constant_0 <= start_constant;
    end

    // Divide by w and read the scale
    logic [23:0] normalized;
    logic [23:0] scale_1;
    logic [1:0]  axis_1;
    logic [1:0]  constant_1;
    logic        advance_0;
    logic        stage_1_clk;

    assign advance_0 = valid_0 && !stall;

    tnl_float_mul #(
        .STAGES (1)
    ) u_normalize (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (advance_0),
        .a       (operand_coordinate),
        .b       (operand_inverse),
        .product (normalized)
    );

    tnl_clock_gate u_stage_1_gate (
        .clk         (clk),
        .enable      (advance_0),
        .test_enable (scan_en),
        .gated_clk   (stage_1_clk)
    );

    always_ff @(posedge stage_1_clk) begin
        scale_1 <= scale[constant_0][axis_0];
        axis_1 <= axis_0;
        constant_1 <= constant_0;
    end

    // Scale and read the offset
    logic [23:0] scaled;
    logic [23:0] offset_2;
    logic [1:0]  axis_2;
    logic        advance_1;
    logic        stage_2_clk;

    assign advance_1 = valid_1 && !stall;

    tnl_float_mul #(
        .STAGES (1)
    ) u_scale (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (advance_1),
        .a       (normalized),
        .b       (scale_1),
        .product (scaled)
    );

    tnl_clock_gate u_stage_2_gate (
        .clk         (clk),
        .enable      (advance_1),
        .test_enable (scan_en),
        .gated_clk   (stage_2_clk)
    );

    always_ff @(posedge stage_2_clk) begin
        offset_2 <= offset[constant_1][axis_1];
        axis_2 <= axis_1;
    end

    // Add the offset
    logic [23:0] mapped;
    logic [1:0]  axis_3;
    logic        advance_2;

    assign advance_2 = valid_2 && !stall;

    tnl_float_add #(
        .STAGES (1)
    ) u_offset (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (advance_2),
        .a       (scaled),
        .b       (offset_2),
        .sum     (mapped)
    );

    always_ff @(posedge clk) begin
        if (advance_2) begin
            axis_3 <= axis_2;
        end
    end

    // Convert to screen coordinates
    logic [15:0] screen;
    logic [23:0] depth;
    logic [15:0] screen_x;
    logic [15:0] screen_y;
    logic        screen_clk;

    tnl_float_to_screen u_screen (
        .value  (mapped),
        .screen (screen)
    );

    tnl_float_to_depth u_depth (
        .value (mapped),
        .depth (depth)
    );

    tnl_clock_gate u_screen_gate (
        .clk         (clk),
        .enable      (valid_3 && axis_3 != 2'd2),
        .test_enable (scan_en),
        .gated_clk   (screen_clk)
    );

    always_ff @(posedge screen_clk) begin
        if (axis_3 == 2'd0) begin
            screen_x <= screen;
        end else begin
            screen_y <= screen;
        end
    end

    // Compute the leaving vertex's color
    logic [3:0][15:0] base;
    logic [3:0][15:0] channel;
    logic [47:0]      leave_light;
    logic             color_compute;
    logic             color_ready;
    logic [31:0]      color_rgba;
    logic             color_over;
    logic             color_last;
    logic             color_clk;

    assign leave_light = light[leave_ctx][leave_index];

    for (genvar k = 0; k < 4; k++) begin : g_base
        tnl_float_to_color u_base (
            .value (base_color[leave_constant][k]),
            .color (base[k])
        );
    end

    for (genvar k = 0; k < 3; k++) begin : g_channel
        logic [16:0] total;

        assign total = {1'b0, base[k]} + {1'b0, leave_light[16*k +: 16]};
        assign channel[k] = total[16] ? 16'hFFFF : total[15:0];
    end

    assign channel[3] = base[3];
    assign color_compute = has_color[leave_ctx][leave_index] && !color_ready && !(ob_valid && ob_last_beat);

    tnl_clock_gate u_color_gate (
        .clk         (clk),
        .enable      (color_compute),
        .test_enable (scan_en),
        .gated_clk   (color_clk)
    );

    always_ff @(posedge color_clk) begin
        for (int k = 0; k < 4; k++) begin
            color_rgba[8*k +: 8] <= (channel[k] >= 16'h1000) ? 8'hFF : channel[k][11:4];
        end
        color_over <= (channel[0] > 16'h1000) || (channel[1] > 16'h1000) || (channel[2] > 16'h1000) || (channel[3] > 16'h1000);
        color_last <= draw_last[leave_ctx][leave_index];
    end

    // Send the two beats
    // Only a z at stage 3 stalls, and it holds the whole projection, because
    // x and y wait for it in the screen registers.
    logic output_free;
    logic load_beat_0;
    logic load_beat_1;
    logic output_clk;

    assign output_free = !ob_valid || ob_ready;
    assign load_beat_0 = output_free && ob_last_beat && valid_3 && (axis_3 == 2'd2);
    assign load_beat_1 = output_free && !ob_last_beat && color_ready;
    assign stall = valid_3 && (axis_3 == 2'd2) && !load_beat_0;
    assign leave = ob_valid && ob_ready && ob_last_beat;

    tnl_clock_gate u_output_gate (
        .clk         (clk),
        .enable      (load_beat_0 || load_beat_1),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk) begin
        if (load_beat_1) begin
            ob_data <= {color_rgba, 8'h00, inverse_w[leave_ctx][leave_index]};
        end else begin
            ob_data <= {8'h00, depth, screen_y, screen_x};
        end
    end

    // The beat flag starts high, so that a beat 0 loads first
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ob_valid <= 1'b0;
            ob_last_beat <= 1'b1;
            ob_last <= 1'b0;
            color_ready <= 1'b0;
        end else begin
            if (load_beat_0 || load_beat_1) begin
                ob_valid <= 1'b1;
                ob_last_beat <= load_beat_1;
                ob_last <= load_beat_1 && color_last;
            end else if (ob_ready) begin
                ob_valid <= 1'b0;
            end

            if (color_compute) begin
                color_ready <= 1'b1;
            end else if (load_beat_1) begin
                color_ready <= 1'b0;
            end
        end
    end

    // Retire the vertex after its second beat
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            leave_ctx <= 1'b0;
            leave_entry <= '0;
            leave_constant <= '0;
            out_credit <= '0;
            vertex_sent <= 1'b0;
        end else begin
            if (leave) begin
                leave_entry[leave_ctx] <= leave_index + 2'd1;
                leave_ctx <= !leave_ctx;
            end

            if (constant_release) begin
                leave_constant <= leave_constant + 2'd1;
            end

            out_credit <= {leave && leave_ctx, leave && !leave_ctx};
            vertex_sent <= leave;
        end
    end

    // Flag a color above 1.0 for the respin
    assign color_over_one = leave && color_over;

endmodule
