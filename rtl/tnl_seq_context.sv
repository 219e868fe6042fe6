// Sequencer vertex context

module tnl_seq_context
    import tnl_pkg::*;
(
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_en,

    // next vertex, with the pickup for each outcome of the grant
    input  logic              pickup_issue,
    input  logic              pickup_wait,
    input  logic [1:0]        pickup_set,
    input  logic [3:0]        pickup_lights,
    input  logic [2:0]        pickup_version,
    input  logic              entry_valid,
    input  logic [7:0]        entry,

    // microcode port, with the address for each outcome of the grant
    input  logic              flush,
    output logic              fetch_issue_en,
    output logic [7:0]        fetch_issue_addr,
    output logic              fetch_wait_en,
    output logic [7:0]        fetch_wait_addr,
    input  logic [63:0]       fetch_data,

    // vertex words of the context's set
    input  logic              position_ready,
    input  logic              vertex_ready,
    input  logic              vertex_loaded,

    // version tables
    input  logic [2:0]        base_version,
    input  logic [7:0]        slot_live,
    input  logic [7:0][2:0]   slot_distance,
    input  logic [7:0][7:0]   outranks,
    input  logic [7:0][63:0]  slot_mask,
    input  logic              port0_wr_valid,
    input  logic [8:0]        port0_wr_addr,

    // issue
    output logic              ready,
    input  logic              grant,
    output logic              active,
    output logic [1:0]        set_index,
    output logic [2:0]        version,
    output logic              is_dot,
    output logic              ends,
    output logic [2:0]        src,
    output logic [3:0]        dest,
    output logic [8:0]        bank_addr,

    // writebacks
    input  logic              res_write,
    input  logic [3:0]        res_dest,
    input  logic [23:0]       res_value,
    input  logic              spec_write,
    input  logic [23:0]       spec_value,

    // B operands of the context's own registers
    output logic [71:0]       eye_normal,
    output logic [47:0]       light_terms,
    output logic              diffuse_off
);

    // Instruction register
    logic              instr_valid_q;
    logic [3:0]        instr_op;
    logic              instr_end;
    logic              instr_end_unlit;
    logic              instr_loop;
    logic [5:0]        instr_row;
    logic [2:0]        instr_src;
    logic              instr_reads_normal;
    logic              instr_reads_eye;
    logic              instr_reads_light;
    logic [3:0]        instr_dest;
    logic [7:0]        instr_target;

    // Fetch
    logic              fetch_live_q;
    logic [7:0]        fetch_addr_q;
    logic [7:0]        fetch_next_q;
    logic [7:0]        fetch_after_next;
    logic [7:0]        entry_next;
    logic              fetch_en;
    logic              capture;
    logic              taken;
    logic              issue_fetch_en;
    logic [7:0]        issue_fetch_addr;
    logic [7:0]        issue_fetch_next;
    logic              wait_fetch_en;
    logic [7:0]        wait_fetch_addr;
    logic [7:0]        wait_fetch_next;

    // Vertex and light loop
    logic              active_q;
    logic [7:1]        eligible_q;
    logic [7:1]        eligible_now;
    logic [7:1]        eligible_pickup;
    logic [1:0]        set_q;
    logic [2:0]        version_q;
    logic [3:0]        light_count_q;
    logic [3:0]        light_index_q;
    logic [5:0]        light_offset_q;
    logic              more_lights_q;
    logic              unlit_q;
    logic [5:0]        row;
    logic [5:0]        row_q;
    logic              pickup;
    logic [5:0]        fetch_row;
    logic              fetch_relative;
    logic [5:0]        light_offset_step;
    logic [5:0]        row_sum;
    logic [5:0]        row_stepped_sum;
    logic [5:0]        row_held;
    logic [5:0]        row_stepped;
    logic              capture_wait;
    logic              capture_issue;
    logic              row_wait_en;
    logic              row_issue_en;
    logic [5:0]        row_wait;
    logic [5:0]        row_issue;

    // Scoreboard
    logic [3:0]        eye_pending_q;
    logic [3:0]        light_pending_q;
    logic              eye_return;
    logic [1:0]        light_return;
    logic [3:0]        eye_pending_after;
    logic [3:0]        light_pending_after;
    logic              eye_issue;
    logic              light_issue;
    logic              eye_issue_q;
    logic              light_issue_q;
    logic              operand_ready;
    logic              conflict;

    // Writeback registers
    logic [2:0]        eye_write;
    logic              diffuse_write;
    logic              diffuse_clk;
    logic              specular_clk;
    logic              diffuse_positive;
    logic [2:0][23:0]  eye_q;
    logic [23:0]       diffuse_q;
    logic              diffuse_off_q;
    logic [23:0]       specular_q;

    assign pickup    = grant ? pickup_issue : pickup_wait;
    assign active    = active_q;
    assign set_index = set_q;
    assign version   = version_q;

    // Decode the instruction
    assign is_dot = (instr_op == OP_DOT);
    assign taken  = instr_loop && more_lights_q;
    assign ends   = (instr_end_unlit && unlit_q) || (instr_end && !taken);
    assign src    = instr_src;
    assign dest   = instr_dest;
    assign row    = row_q;

    // Find the delta slots that a version can see. No live slot holds the
    // base version, so a distance of zero needs no check.
    function automatic logic [7:1] visible_slots(input logic [2:0] vertex_version, input logic [2:0] base,
                                                 input logic [7:0] live, input logic [7:0][2:0] distance);
        logic [2:0] vertex_distance;
        logic [7:1] visible;
        vertex_distance = vertex_version - base;
        for (int s = 1; s <= 7; s++) begin
            visible[s] = live[s] && (distance[s] <= vertex_distance);
        end
        return visible;
    endfunction

    // Register the visible slots a cycle ahead, to keep the version compare
    // out of the issue decision. A table changes at an edge only by a merge,
    // which clears the merged slot's mask at the same edge, or by opening a
    // version that no vertex can see, so the lookup does not change. At
    // pickup they come from the new vertex's version, so its first issue
    // never reads a row of the previous vertex's version.
    assign eligible_now    = visible_slots(version_q, base_version, slot_live, slot_distance);
    assign eligible_pickup = visible_slots(pickup_version, base_version, slot_live, slot_distance);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            eligible_q <= '0;
        end else begin
            eligible_q <= pickup ? eligible_pickup : eligible_now;
        end
    end

    // Look up the row's slot
    tnl_seq_lookup u_lookup (
        .row            (row),
        .eligible       ({eligible_q, 1'b0}),
        .outranks       (outranks),
        .slot_mask      (slot_mask),
        .port0_wr_valid (port0_wr_valid),
        .port0_wr_addr  (port0_wr_addr),
        .bank_addr      (bank_addr),
        .conflict       (conflict)
    );

    // Count results that return this cycle
    assign eye_return      = res_write && (res_dest >= DEST_EYE_X) && (res_dest <= DEST_EYE_Z);
    assign light_return    = {1'b0, res_write && (res_dest == DEST_DIFFUSE)} + {1'b0, spec_write};
    assign eye_issue       = grant && is_dot && (instr_dest >= DEST_EYE_X) && (instr_dest <= DEST_EYE_Z);
    assign light_issue     = grant && is_dot && ((instr_dest == DEST_DIFFUSE) || (instr_dest == DEST_SPECULAR));

    // Check the B operand. A result that returns this cycle is written at
    // its end, in time for the operand stage of an issue in this cycle. The
    // position and sources 4 to 7 do not wait.
    assign operand_ready = (!instr_reads_normal || vertex_ready) &&
                           (!instr_reads_eye || ((eye_pending_after == 4'd0) && !eye_issue_q)) &&
                           (!instr_reads_light || ((light_pending_after == 4'd0) && !light_issue_q));

    // Hold the vertex's ending instruction until its last beat is in, so
    // that the draw's last vertex is known at the operand stage
    assign ready = active_q && instr_valid_q && position_ready && (!ends || vertex_loaded) &&
                   (!is_dot || (operand_ready && !conflict));

    // Choose the next fetch address for both outcomes of the issue decision.
    // Every candidate comes from a register, so the grant is the only late
    // select, and it is applied at the macros' address pins.
    assign fetch_after_next = fetch_next_q + 8'd1;
    assign entry_next       = entry + 8'd1;

    always_comb begin
        if (taken) begin
            issue_fetch_en   = 1'b1;
            issue_fetch_addr = instr_target;
            issue_fetch_next = instr_target + 8'd1;
        end else if (ends) begin
            issue_fetch_en   = entry_valid;
            issue_fetch_addr = entry;
            issue_fetch_next = entry_next;
        end else if (fetch_live_q) begin
            issue_fetch_en   = 1'b1;
            issue_fetch_addr = fetch_next_q;
            issue_fetch_next = fetch_after_next;
        end else begin
            issue_fetch_en   = 1'b1;
            issue_fetch_addr = fetch_addr_q;
            issue_fetch_next = fetch_next_q;
        end
    end

    // A waiting instruction reads its successor again, since the macro
    // holds read data for one cycle only
    always_comb begin
        if (instr_valid_q) begin
            wait_fetch_en   = active_q || pickup;
            wait_fetch_addr = fetch_addr_q;
            wait_fetch_next = fetch_next_q;
        end else if (fetch_live_q) begin
            wait_fetch_en   = 1'b1;
            wait_fetch_addr = fetch_next_q;
            wait_fetch_next = fetch_after_next;
        end else begin
            wait_fetch_en   = entry_valid && !active_q;
            wait_fetch_addr = entry;
            wait_fetch_next = entry_next;
        end
    end

    assign fetch_issue_en   = !flush && issue_fetch_en;
    assign fetch_issue_addr = issue_fetch_addr;
    assign fetch_wait_en    = !flush && wait_fetch_en;
    assign fetch_wait_addr  = wait_fetch_addr;

    assign fetch_en = grant ? fetch_issue_en : fetch_wait_en;
    assign capture  = fetch_live_q && (!instr_valid_q || (grant && !taken && !ends));

    // Track the fetch
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            instr_valid_q <= 1'b0;
            fetch_live_q  <= 1'b0;
        end else begin
            instr_valid_q <= !flush && (capture || (instr_valid_q && !grant));
            fetch_live_q  <= fetch_en;
        end
    end

    // Keep the fetched address and its successor
    always_ff @(posedge clk) begin
        fetch_addr_q <= grant ? issue_fetch_addr : wait_fetch_addr;
        fetch_next_q <= grant ? issue_fetch_next : wait_fetch_next;
    end

    // Take the fetched instruction, with the operand wait decoded from its
    // source so that no compare is left in the issue decision
    always_ff @(posedge clk) begin
        if (capture) begin
            instr_op           <= fetch_data[63:60];
            instr_end          <= fetch_data[59];
            instr_end_unlit    <= fetch_data[58];
            instr_loop         <= fetch_data[57];
            instr_row          <= fetch_data[53:48];
            instr_src          <= fetch_data[46:44];
            instr_reads_normal <= (fetch_data[46:44] == SRC_NORMAL);
            instr_reads_eye    <= (fetch_data[46:44] == SRC_EYE);
            instr_reads_light  <= (fetch_data[46:44] == SRC_LIGHT);
            instr_dest         <= fetch_data[43:40];
            instr_target       <= fetch_data[7:0];
        end
    end

    // Add the light offset to the row as the instruction is taken, so that
    // the issue decision starts from a register. The instruction sees the
    // offset as it stands after that edge, and a vertex that starts under a
    // waiting instruction sees offset zero. Every candidate is formed before
    // the grant, which selects last. The stepped sum holds for every offset
    // value modulo 64, since a loop that does not end the pass steps past 35.
    assign fetch_row         = fetch_data[53:48];
    assign fetch_relative    = fetch_data[56];
    assign light_offset_step = light_offset_q + 6'd5;
    assign row_sum           = fetch_row + light_offset_q;
    assign row_stepped_sum   = fetch_row + light_offset_step;
    assign row_held          = fetch_relative ? row_sum : fetch_row;
    assign row_stepped       = fetch_relative ? row_stepped_sum : fetch_row;

    // Pick the candidate when waiting
    assign capture_wait = fetch_live_q && !instr_valid_q;
    assign row_wait_en  = capture_wait || pickup_wait;

    always_comb begin
        if (!row_wait_en) begin
            row_wait = row_q;
        end else if (pickup_wait && !capture_wait) begin
            row_wait = instr_row;
        end else if (pickup_wait) begin
            row_wait = fetch_row;
        end else begin
            row_wait = row_held;
        end
    end

    // Pick the candidate when issuing
    assign capture_issue = fetch_live_q && (!instr_valid_q || (!taken && !ends));
    assign row_issue_en  = capture_issue || pickup_issue;

    always_comb begin
        if (!row_issue_en) begin
            row_issue = row_q;
        end else if (pickup_issue && !capture_issue) begin
            row_issue = instr_row;
        end else if (pickup_issue) begin
            row_issue = fetch_row;
        end else if (instr_loop) begin
            row_issue = row_stepped;
        end else begin
            row_issue = row_held;
        end
    end

    always_ff @(posedge clk) begin
        row_q <= grant ? row_issue : row_wait;
    end

    // Step the vertex and its light loop
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active_q       <= 1'b0;
            set_q          <= 2'd0;
            version_q      <= 3'd0;
            light_count_q  <= 4'd0;
            light_index_q  <= 4'd0;
            light_offset_q <= 6'd0;
            more_lights_q  <= 1'b0;
            unlit_q        <= 1'b0;
        end else if (pickup) begin
            active_q       <= 1'b1;
            set_q          <= pickup_set;
            version_q      <= pickup_version;
            light_count_q  <= pickup_lights;
            light_index_q  <= 4'd0;
            light_offset_q <= 6'd0;
            more_lights_q  <= (pickup_lights > 4'd1);
            unlit_q        <= (pickup_lights == 4'd0);
        end else if (grant) begin
            if (ends) begin
                active_q <= 1'b0;
            end
            if (instr_loop) begin
                light_index_q  <= light_index_q + 4'd1;
                light_offset_q <= light_offset_step;
                more_lights_q  <= ({1'b0, light_index_q} + 5'd2 < {1'b0, light_count_q});
            end
        end
    end

    // Count an issue into the scoreboard one cycle late, so that the count
    // does not wait for the issue decision. The issue's own bit stands in
    // for it meanwhile.
    assign eye_pending_after   = eye_pending_q - {3'd0, eye_return};
    assign light_pending_after = light_pending_q - {2'd0, light_return};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            eye_issue_q     <= 1'b0;
            light_issue_q   <= 1'b0;
            eye_pending_q   <= 4'd0;
            light_pending_q <= 4'd0;
        end else begin
            eye_issue_q     <= eye_issue;
            light_issue_q   <= light_issue;
            eye_pending_q   <= eye_pending_after + {3'd0, eye_issue_q};
            light_pending_q <= light_pending_after + {3'd0, light_issue_q};
        end
    end

    // Gate the result registers by word
    always_comb begin
        for (int k = 0; k < 3; k++) begin
            eye_write[k] = res_write && (res_dest == DEST_EYE_X + 4'(k));
        end
    end

    assign diffuse_write    = res_write && (res_dest == DEST_DIFFUSE);
    assign diffuse_positive = !res_value[23] && (res_value[22:15] != 8'd0);

    for (genvar k = 0; k < 3; k++) begin : g_eye
        logic        word_clk;
        logic [23:0] word_q;

        tnl_clock_gate u_gate (
            .clk         (clk),
            .enable      (eye_write[k]),
            .test_enable (scan_en),
            .gated_clk   (word_clk)
        );

        always_ff @(posedge word_clk) begin
            word_q <= res_value;
        end

        assign eye_q[k] = word_q;
    end

    tnl_clock_gate u_diffuse_gate (
        .clk         (clk),
        .enable      (diffuse_write),
        .test_enable (scan_en),
        .gated_clk   (diffuse_clk)
    );

    tnl_clock_gate u_specular_gate (
        .clk         (clk),
        .enable      (spec_write),
        .test_enable (scan_en),
        .gated_clk   (specular_clk)
    );

    // Clamp the diffuse term at zero
    always_ff @(posedge diffuse_clk) begin
        diffuse_q <= diffuse_positive ? res_value : F24_ZERO;
    end

    always_ff @(posedge diffuse_clk or negedge rst_n) begin
        if (!rst_n) begin
            diffuse_off_q <= 1'b0;
        end else begin
            diffuse_off_q <= !diffuse_positive;
        end
    end

    always_ff @(posedge specular_clk) begin
        specular_q <= spec_value;
    end

    assign eye_normal  = {eye_q[2], eye_q[1], eye_q[0]};
    assign light_terms = {specular_q, diffuse_q};
    assign diffuse_off = diffuse_off_q;

endmodule
