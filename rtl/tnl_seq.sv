// Sequencer

module tnl_seq
    import tnl_pkg::*;
(
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_en,

    // control
    input  logic              run,
    input  logic              ucode_wr_valid,
    input  logic [7:0]        ucode_wr_addr,
    input  logic [63:0]       ucode_wr_data,
    output logic              seq_idle,

    // vertex beats
    input  logic              vtx_valid,
    output logic              vtx_ready,
    input  logic [47:0]       vtx_data,
    input  logic              vtx_beat_last,
    input  logic              vtx_draw_last,

    // draw descriptors
    input  logic              draw_valid,
    output logic              draw_ready,
    input  logic [7:0]        draw_entry,
    input  logic [3:0]        draw_lights,
    input  logic              draw_normals,
    input  logic [2:0]        draw_version,

    // version tables
    input  logic [2:0]        base_version,
    input  logic [7:0]        slot_live,
    input  logic [7:0][2:0]   slot_version,
    input  logic [7:0][63:0]  slot_mask,
    input  logic              port0_wr_valid,
    input  logic [8:0]        port0_wr_addr,
    output logic              vertex_done_valid,
    output logic [2:0]        vertex_done_version,

    // bank read port
    output logic              bank_rd_en,
    output logic [8:0]        bank_rd_addr,

    // output credits
    input  logic [1:0]        out_credit,

    // operand stage
    output logic              op_valid,
    output logic              op_ctx,
    output logic [3:0]        op_dest,
    output logic              op_end,
    output logic              op_draw_last,
    output logic              op_diffuse_off,
    output logic [95:0]       op_b,

    // writebacks
    input  logic              res_valid,
    input  logic              res_ctx,
    input  logic [3:0]        res_dest,
    input  logic [23:0]       res_value,
    input  logic              spec_valid,
    input  logic              spec_ctx,
    input  logic [23:0]       spec_value
);

    localparam int SETS = 3;

    // Draw descriptor
    logic              draw_held_q;
    logic [7:0]        draw_entry_q;
    logic [3:0]        draw_lights_q;
    logic [2:0]        draw_version_q;
    logic              draw_normals_q;
    logic              draw_take;

    // Vertex loading
    logic              loading_q;
    logic [1:0]        beat_q;
    logic [1:0]        load_set_q;
    logic              load_ctx_q;
    logic              beat_take;
    logic              vertex_start;
    logic              direct_start;
    logic              queue_push;
    logic              can_start;
    logic [1:0]        next_load_set;

    // Vertex waiting for its busy context
    logic              queue_valid_q;
    logic              queue_ctx_q;
    logic [1:0]        queue_set_q;
    logic [7:0]        queue_entry_q;
    logic [3:0]        queue_lights_q;
    logic [2:0]        queue_version_q;

    // Vertex register sets
    logic [SETS-1:0]            set_position_q;
    logic [SETS-1:0]            set_complete_q;
    logic [SETS-1:0]            set_draw_last_q;
    logic [SETS-1:0]            set_normals_q;
    logic [SETS-1:0][3:0]       beat_write;
    logic [SETS-1:0][3:0][47:0] beat_word;
    logic [3:0][47:0]           op_words;

    // Output credits
    logic [1:0][2:0]   credit_q;

    // Contexts
    logic [1:0]        ctx_pickup;
    logic [1:0]        ctx_pickup_issue;
    logic [1:0]        ctx_pickup_wait;
    logic [1:0][1:0]   ctx_pickup_set;
    logic [1:0][3:0]   ctx_pickup_lights;
    logic [1:0][2:0]   ctx_pickup_version;
    logic [1:0]        ctx_entry_valid;
    logic [7:0]        next_entry;
    (* keep = "true" *) logic [1:0]      ctx_issue_en;
    (* keep = "true" *) logic [1:0][7:0] ctx_issue_addr;
    (* keep = "true" *) logic [1:0]      ctx_wait_en;
    (* keep = "true" *) logic [1:0][7:0] ctx_wait_addr;
    logic [1:0][63:0]  ctx_fetch_data;
    logic [1:0]        ctx_position_ready;
    logic [1:0]        ctx_vertex_ready;
    logic [1:0]        ctx_vertex_loaded;
    logic [1:0]        ctx_ready;
    (* keep = "true" *) logic [1:0]      ctx_grant;
    logic [1:0]        ctx_active;
    logic [1:0][1:0]   ctx_set;
    logic [1:0][2:0]   ctx_version;
    logic [1:0]        ctx_is_dot;
    logic [1:0]        ctx_ends;
    logic [1:0][2:0]   ctx_src;
    logic [1:0]        ctx_source_position;
    logic [1:0]        ctx_source_normal;
    logic [1:0]        ctx_source_eye;
    logic [1:0]        ctx_source_light;
    logic [1:0][3:0]   ctx_dest;
    logic [1:0][8:0]   ctx_bank_addr;
    logic [1:0]        ctx_res_write;
    logic [1:0]        ctx_spec_write;
    logic [1:0][71:0]  ctx_eye_normal;
    logic [1:0][47:0]  ctx_light_terms;
    logic [1:0]        ctx_diffuse_off;
    logic [1:0]        ctx_finish;

    // Version tables shared by both lookups
    logic [7:0][2:0]   slot_distance;
    logic [7:0][7:0]   outranks;
    logic [7:1][7:1]   outranks_q;

    // Issue
    logic              younger_q;
    logic              pair_wait_q;
    logic              issue_dot;
    logic              issue_ctx;

    // Operand stage
    logic              op_valid_q;
    logic              op_ctx_q;
    logic [1:0]        op_set_q;
    logic              op_source_position_q;
    logic              op_source_normal_q;
    logic              op_source_eye_q;
    logic              op_source_light_q;
    logic [3:0]        op_dest_q;
    logic              op_end_q;
    logic              op_draw_last_q;
    logic              done_valid_q;
    logic [2:0]        done_version_q;
    logic [95:0]       op_position;
    logic [95:0]       op_normal;

    // Microcode macros
    logic [31:0]       ucode_hi_rdata0;
    logic [31:0]       ucode_hi_rdata1;
    logic [31:0]       ucode_lo_rdata0;
    logic [31:0]       ucode_lo_rdata1;
    (* keep = "true" *) logic       port0_grant;
    (* keep = "true" *) logic       port0_wait_en;
    (* keep = "true" *) logic [7:0] port0_wait_addr;

    // Keep one copy of each port's select, so that each can be placed at
    // its own macro
    (* dont_touch = "true" *) logic       fetch_enable_hi0;
    (* dont_touch = "true" *) logic       fetch_enable_hi1;
    (* dont_touch = "true" *) logic       fetch_enable_lo0;
    (* dont_touch = "true" *) logic       fetch_enable_lo1;
    (* dont_touch = "true" *) logic [7:0] fetch_address_hi0;
    (* dont_touch = "true" *) logic [7:0] fetch_address_hi1;
    (* dont_touch = "true" *) logic [7:0] fetch_address_lo0;
    (* dont_touch = "true" *) logic [7:0] fetch_address_lo1;

    // Read a set's flag, taking the last set for the unused index
    function automatic logic set_flag(input logic [SETS-1:0] flags, input logic [1:0] index);
        case (index)
            2'd0:    return flags[0];
            2'd1:    return flags[1];
            default: return flags[2];
        endcase
    endfunction

    // Take a descriptor whenever none is held
    assign draw_ready = !draw_held_q;
    assign draw_take  = draw_valid && !draw_held_q;

    // Start a vertex only with RUN, a credit and an empty queue. The queue
    // empties only when the last vertex of the set to be loaded finishes, so
    // the set is free, and the contexts take their vertices in order.
    assign can_start    = !loading_q && !queue_valid_q && run && (credit_q[load_ctx_q] != 3'd0) && draw_held_q;
    assign vtx_ready    = loading_q || can_start;
    assign beat_take    = vtx_valid && vtx_ready;
    assign vertex_start = beat_take && !loading_q;
    assign direct_start = vertex_start && !ctx_active[load_ctx_q];
    assign queue_push   = vertex_start && ctx_active[load_ctx_q];

    assign next_load_set = (load_set_q == 2'(SETS - 1)) ? 2'd0 : load_set_q + 2'd1;

    // Hold the descriptor until its draw's last beat
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            draw_held_q <= 1'b0;
        end else if (draw_take) begin
            draw_held_q <= 1'b1;
        end else if (beat_take && vtx_beat_last && vtx_draw_last) begin
            draw_held_q <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (draw_take) begin
            draw_entry_q   <= draw_entry;
            draw_lights_q  <= draw_lights;
            draw_version_q <= draw_version;
            draw_normals_q <= draw_normals;
        end
    end

    // Count beats into the loading set
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            loading_q  <= 1'b0;
            beat_q     <= 2'd0;
            load_set_q <= 2'd0;
            load_ctx_q <= 1'b0;
        end else if (beat_take) begin
            if (vtx_beat_last) begin
                loading_q  <= 1'b0;
                beat_q     <= 2'd0;
                load_set_q <= next_load_set;
                load_ctx_q <= !load_ctx_q;
            end else begin
                loading_q <= 1'b1;
                beat_q    <= beat_q + 2'd1;
            end
        end
    end

    // Queue a started vertex whose context is still busy
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_valid_q <= 1'b0;
            queue_ctx_q   <= 1'b0;
            queue_set_q   <= 2'd0;
        end else if (queue_push) begin
            queue_valid_q <= 1'b1;
            queue_ctx_q   <= load_ctx_q;
            queue_set_q   <= load_set_q;
        end else if (|ctx_pickup) begin
            queue_valid_q <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (queue_push) begin
            queue_entry_q   <= draw_entry_q;
            queue_lights_q  <= draw_lights_q;
            queue_version_q <= draw_version_q;
        end
    end

    // Track the words in each set
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            set_position_q  <= '0;
            set_complete_q  <= '0;
            set_draw_last_q <= '0;
            set_normals_q   <= '0;
        end else begin
            for (int s = 0; s < SETS; s++) begin
                if (beat_take && (load_set_q == 2'(s))) begin
                    set_position_q[s]  <= (beat_q != 2'd0);
                    set_complete_q[s]  <= vtx_beat_last;
                    set_draw_last_q[s] <= vtx_draw_last;
                    set_normals_q[s]   <= draw_normals_q;
                end
            end
        end
    end

    // Write each beat into its own clock-gated word pair
    for (genvar s = 0; s < SETS; s++) begin : g_set
        for (genvar k = 0; k < 4; k++) begin : g_beat
            logic        word_clk;
            logic [47:0] word_q;

            assign beat_write[s][k] = beat_take && (load_set_q == 2'(s)) && (beat_q == 2'(k));

            tnl_clock_gate u_gate (
                .clk         (clk),
                .enable      (beat_write[s][k]),
                .test_enable (scan_en),
                .gated_clk   (word_clk)
            );

            always_ff @(posedge word_clk) begin
                word_q <= vtx_data;
            end

            assign beat_word[s][k] = word_q;
        end
    end

    // Count output credits
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            credit_q <= {3'd4, 3'd4};
        end else begin
            for (int c = 0; c < 2; c++) begin
                credit_q[c] <= credit_q[c] + {2'd0, out_credit[c]} - {2'd0, vertex_start && (load_ctx_q == 1'(c))};
            end
        end
    end

    // Hand each context its next vertex, straight from the descriptor or
    // from the queue once the context finishes its current one. The pickup
    // is given for both outcomes of the context's grant, so that the grant
    // stays the last select of the row register.
    assign next_entry = queue_valid_q ? queue_entry_q : draw_entry_q;

    always_comb begin
        for (int c = 0; c < 2; c++) begin
            ctx_finish[c]      = ctx_grant[c] && ctx_ends[c];
            ctx_entry_valid[c] = queue_valid_q ? (queue_ctx_q == 1'(c)) : (draw_held_q && (load_ctx_q == 1'(c)));
            if (queue_valid_q) begin
                ctx_pickup_issue[c]   = (queue_ctx_q == 1'(c)) && (!ctx_active[c] || ctx_ends[c]);
                ctx_pickup_wait[c]    = (queue_ctx_q == 1'(c)) && !ctx_active[c];
                ctx_pickup_set[c]     = queue_set_q;
                ctx_pickup_lights[c]  = queue_lights_q;
                ctx_pickup_version[c] = queue_version_q;
            end else begin
                ctx_pickup_issue[c]   = direct_start && (load_ctx_q == 1'(c));
                ctx_pickup_wait[c]    = direct_start && (load_ctx_q == 1'(c));
                ctx_pickup_set[c]     = load_set_q;
                ctx_pickup_lights[c]  = draw_lights_q;
                ctx_pickup_version[c] = draw_version_q;
            end
            ctx_pickup[c] = ctx_grant[c] ? ctx_pickup_issue[c] : ctx_pickup_wait[c];
        end
    end

    // Remember which context holds the younger vertex
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            younger_q <= 1'b1;
        end else if (ctx_pickup[0]) begin
            younger_q <= 1'b0;
        end else if (ctx_pickup[1]) begin
            younger_q <= 1'b1;
        end
    end

    // Find the words of each context's set
    always_comb begin
        for (int c = 0; c < 2; c++) begin
            ctx_position_ready[c]  = set_flag(set_position_q, ctx_set[c]) ||
                                     (beat_take && (load_set_q == ctx_set[c]) && (beat_q == 2'd1));
            ctx_vertex_ready[c]    = set_flag(set_complete_q, ctx_set[c]) ||
                                     (beat_take && (load_set_q == ctx_set[c]) && vtx_beat_last);
            ctx_vertex_loaded[c]   = set_flag(set_complete_q, ctx_set[c]);
            ctx_res_write[c]       = res_valid && (res_ctx == 1'(c));
            ctx_spec_write[c]      = spec_valid && (spec_ctx == 1'(c));
        end
    end

    // Prepare the version tables for both lookups
    always_comb begin
        slot_distance = '0;
        for (int s = 1; s <= 7; s++) begin
            slot_distance[s] = slot_version[s] - base_version;
        end
    end

    // Order the slots by distances one cycle old, and register the order
    // itself so that no compare is left in the lookup. No table change
    // alters the order among the slots that a vertex can see.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            outranks_q <= '0;
        end else begin
            for (int s = 1; s <= 7; s++) begin
                for (int t = 1; t <= 7; t++) begin
                    outranks_q[s][t] <= (slot_distance[t] > slot_distance[s]);
                end
            end
        end
    end

    always_comb begin
        outranks = '0;
        for (int s = 1; s <= 7; s++) begin
            outranks[s][7:1] = outranks_q[s];
        end
    end

    // Run the two vertex contexts
    assign ctx_fetch_data[0] = {ucode_hi_rdata1, ucode_lo_rdata1};
    assign ctx_fetch_data[1] = {ucode_hi_rdata0, ucode_lo_rdata0};

    for (genvar c = 0; c < 2; c++) begin : g_ctx
        tnl_seq_context u_ctx (
            .clk             (clk),
            .rst_n           (rst_n),
            .scan_en         (scan_en),
            .pickup_issue    (ctx_pickup_issue[c]),
            .pickup_wait     (ctx_pickup_wait[c]),
            .pickup_set      (ctx_pickup_set[c]),
            .pickup_lights   (ctx_pickup_lights[c]),
            .pickup_version  (ctx_pickup_version[c]),
            .entry_valid     (ctx_entry_valid[c]),
            .entry           (next_entry),
            .flush           (ucode_wr_valid),
            .fetch_issue_en  (ctx_issue_en[c]),
            .fetch_issue_addr(ctx_issue_addr[c]),
            .fetch_wait_en   (ctx_wait_en[c]),
            .fetch_wait_addr (ctx_wait_addr[c]),
            .fetch_data      (ctx_fetch_data[c]),
            .position_ready  (ctx_position_ready[c]),
            .vertex_ready    (ctx_vertex_ready[c]),
            .vertex_loaded   (ctx_vertex_loaded[c]),
            .base_version    (base_version),
            .slot_live       (slot_live),
            .slot_distance   (slot_distance),
            .outranks        (outranks),
            .slot_mask       (slot_mask),
            .port0_wr_valid  (port0_wr_valid),
            .port0_wr_addr   (port0_wr_addr),
            .ready           (ctx_ready[c]),
            .grant           (ctx_grant[c]),
            .active          (ctx_active[c]),
            .set_index       (ctx_set[c]),
            .version         (ctx_version[c]),
            .is_dot          (ctx_is_dot[c]),
            .ends            (ctx_ends[c]),
            .src             (ctx_src[c]),
            .dest            (ctx_dest[c]),
            .bank_addr       (ctx_bank_addr[c]),
            .res_write       (ctx_res_write[c]),
            .res_dest        (res_dest),
            .res_value       (res_value),
            .spec_write      (ctx_spec_write[c]),
            .spec_value      (spec_value),
            .eye_normal      (ctx_eye_normal[c]),
            .light_terms     (ctx_light_terms[c]),
            .diffuse_off     (ctx_diffuse_off[c])
        );
    end

    // Fetch context 0 on port 1 and context 1 on port 0. A load takes port 0
    // only while the sequencer is idle and halted, so it joins the waiting
    // side of context 1's select.
    assign port0_grant     = ctx_grant[1] && !ucode_wr_valid;
    assign port0_wait_en   = ucode_wr_valid || ctx_wait_en[1];
    assign port0_wait_addr = ucode_wr_valid ? ucode_wr_addr : ctx_wait_addr[1];

    // Select each port's address at its own macro. The layout places these
    // muxes at the address pins, so that only the grant crosses to them.
    assign fetch_enable_hi0  = port0_grant ? ctx_issue_en[1] : port0_wait_en;
    assign fetch_address_hi0 = port0_grant ? ctx_issue_addr[1] : port0_wait_addr;
    assign fetch_enable_hi1  = ctx_grant[0] ? ctx_issue_en[0] : ctx_wait_en[0];
    assign fetch_address_hi1 = ctx_grant[0] ? ctx_issue_addr[0] : ctx_wait_addr[0];
    assign fetch_enable_lo0  = port0_grant ? ctx_issue_en[1] : port0_wait_en;
    assign fetch_address_lo0 = port0_grant ? ctx_issue_addr[1] : port0_wait_addr;
    assign fetch_enable_lo1  = ctx_grant[0] ? ctx_issue_en[0] : ctx_wait_en[0];
    assign fetch_address_lo1 = ctx_grant[0] ? ctx_issue_addr[0] : ctx_wait_addr[0];

    tnl_sram_256x32 u_ucode_hi (
        .clk    (clk),
        .en0    (fetch_enable_hi0),
        .we0    (ucode_wr_valid),
        .wmask0 (4'b1111),
        .addr0  (fetch_address_hi0),
        .wdata0 (ucode_wr_data[63:32]),
        .rdata0 (ucode_hi_rdata0),
        .en1    (fetch_enable_hi1),
        .addr1  (fetch_address_hi1),
        .rdata1 (ucode_hi_rdata1)
    );

    tnl_sram_256x32 u_ucode_lo (
        .clk    (clk),
        .en0    (fetch_enable_lo0),
        .we0    (ucode_wr_valid),
        .wmask0 (4'b1111),
        .addr0  (fetch_address_lo0),
        .wdata0 (ucode_wr_data[31:0]),
        .rdata0 (ucode_lo_rdata0),
        .en1    (fetch_enable_lo1),
        .addr1  (fetch_address_lo1),
        .rdata1 (ucode_lo_rdata1)
    );

    // Issue the older vertex first, and at LANES 2 every second cycle
    assign ctx_grant[0] = ctx_ready[0] && !pair_wait_q && (younger_q || !ctx_ready[1]);
    assign ctx_grant[1] = ctx_ready[1] && !pair_wait_q && (!younger_q || !ctx_ready[0]);
    assign issue_ctx    = ctx_grant[1];
    assign issue_dot    = (ctx_grant[0] && ctx_is_dot[0]) || (ctx_grant[1] && ctx_is_dot[1]);

    assign bank_rd_en   = issue_dot;
    assign bank_rd_addr = ctx_bank_addr[issue_ctx];

    if (LANES == 2) begin : g_pair
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                pair_wait_q <= 1'b0;
            end else begin
                pair_wait_q <= issue_dot;
            end
        end
    end else begin : g_single
        assign pair_wait_q = 1'b0;
    end

    // Decode each context's B operand source ahead of the grant. A vertex
    // without normals selects no source for them, since its set still holds
    // an older vertex's normal words, so it reads zero like sources 4 to 7.
    always_comb begin
        for (int c = 0; c < 2; c++) begin
            ctx_source_position[c] = (ctx_src[c] == SRC_POSITION);
            ctx_source_normal[c]   = (ctx_src[c] == SRC_NORMAL) && set_flag(set_normals_q, ctx_set[c]);
            ctx_source_eye[c]      = (ctx_src[c] == SRC_EYE);
            ctx_source_light[c]    = (ctx_src[c] == SRC_LIGHT);
        end
    end

    // Register the operand stage
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            op_valid_q           <= 1'b0;
            op_ctx_q             <= 1'b0;
            op_set_q             <= 2'd0;
            op_source_position_q <= 1'b0;
            op_source_normal_q   <= 1'b0;
            op_source_eye_q      <= 1'b0;
            op_source_light_q    <= 1'b0;
            op_dest_q            <= 4'd0;
            op_end_q             <= 1'b0;
            op_draw_last_q       <= 1'b0;
            done_valid_q         <= 1'b0;
            done_version_q       <= 3'd0;
        end else begin
            op_valid_q   <= issue_dot;
            done_valid_q <= |ctx_finish;
            if (|ctx_grant) begin
                op_ctx_q             <= issue_ctx;
                op_set_q             <= ctx_set[issue_ctx];
                op_source_position_q <= ctx_source_position[issue_ctx];
                op_source_normal_q   <= ctx_source_normal[issue_ctx];
                op_source_eye_q      <= ctx_source_eye[issue_ctx];
                op_source_light_q    <= ctx_source_light[issue_ctx];
                op_dest_q            <= ctx_dest[issue_ctx];
                op_end_q             <= ctx_ends[issue_ctx];
                op_draw_last_q       <= set_flag(set_draw_last_q, ctx_set[issue_ctx]);
                done_version_q       <= ctx_version[issue_ctx];
            end
        end
    end

    // Select the B operand
    always_comb begin
        case (op_set_q)
            2'd0:    op_words = beat_word[0];
            2'd1:    op_words = beat_word[1];
            default: op_words = beat_word[2];
        endcase
    end

    assign op_position = {op_words[1], op_words[0]};
    assign op_normal   = {op_words[3], op_words[2]};

    assign op_b = ({96{op_source_position_q}} & op_position) |
                  ({96{op_source_normal_q}}   & op_normal) |
                  ({96{op_source_eye_q}}      & {F24_ZERO, ctx_eye_normal[op_ctx_q]}) |
                  ({96{op_source_light_q}}    & {F24_ZERO, ctx_light_terms[op_ctx_q], F24_ONE});

    assign op_valid            = op_valid_q;
    assign op_ctx              = op_ctx_q;
    assign op_dest             = op_dest_q;
    assign op_end              = op_end_q;
    assign op_draw_last        = op_draw_last_q;
    assign op_diffuse_off      = op_source_light_q && ctx_diffuse_off[op_ctx_q];
    assign vertex_done_valid   = done_valid_q;
    assign vertex_done_version = done_version_q;

    // Idle also waits for every output credit, so no result is still on its way
    assign seq_idle = !ctx_active[0] && !ctx_active[1] && !queue_valid_q && !vtx_valid && (credit_q[0] == 3'd4) && (credit_q[1] == 3'd4);

endmodule
