// State store

module tnl_state (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              parity_inject,

    // versions for the parser
    output logic              base_clear_busy,
    output logic              version_is_open,
    output logic              version_can_open,
    output logic [2:0]        newest_version,
    input  logic              version_open,
    input  logic              version_seal,

    // state row writes
    input  logic              row_write_valid,
    output logic              row_write_ready,
    input  logic [5:0]        row_write_row,
    input  logic              row_write_half,
    input  logic [63:0]       row_write_data,

    // version use
    input  logic              vertex_accept,
    input  logic [2:0]        vertex_accept_version,
    input  logic              draw_busy,
    input  logic [2:0]        draw_busy_version,
    input  logic              vertex_done_valid,
    input  logic [2:0]        vertex_done_version,

    // version tables
    output logic [2:0]        base_version,
    output logic [7:0]        slot_live,
    output logic [7:0][2:0]   slot_version,
    output logic [7:0][63:0]  slot_mask,
    output logic [3:0]        live_versions,

    // port 0
    output logic              port0_wr_valid,
    output logic [8:0]        port0_wr_addr,

    // port 1
    input  logic              bank_rd_en,
    input  logic [8:0]        bank_rd_addr,
    output logic [3:0][31:0]  bank_rd_data,

    // per-draw constants
    input  logic              const_request,
    input  logic [2:0]        const_request_version,
    output logic              const_grant,
    input  logic              const_room,
    output logic              const_push,
    output logic [1:0]        const_index,
    output logic [95:0]       const_data
);

    // Version tables
    logic [2:0]        base_q;
    logic [2:0]        newest_q;
    logic [7:0]        live;
    logic [7:0][2:0]   version_of_slot;
    logic [7:0][63:0]  mask;
    logic              open_valid;
    logic [2:0]        open_slot;
    logic [2:0]        last_slot;
    logic [2:0]        next_open_slot;
    logic [7:0][7:0]   vertex_count;

    // Base clear
    logic [6:0]        clear_row;
    logic              clear_busy;

    // Merge
    logic [7:1]        next_match;
    logic              next_sealed;
    logic [2:0]        next_slot;
    logic              base_in_use;
    logic              merge_start;
    logic              merge_active;
    logic [2:0]        merge_slot;
    logic [6:0]        merge_row;
    logic [63:0]       merge_remaining;
    logic              merge_rows_left;
    logic [5:0]        merge_next_row;
    logic              merge_read_go;
    logic              merge_done;
    logic [1:0]        merge_stage;
    logic [1:0][5:0]   merge_stage_row;
    logic [1:0]        merge_held;
    logic [1:0][5:0]   merge_held_row;
    logic [1:0][3:0][31:0] merge_held_word;
    logic              merge_held_pick;
    logic              merge_capture_slot;
    logic              merge_port_free;
    logic              merge_write_pending;
    logic              merge_copy_now;
    logic              merge_release_now;

    // Constant reads
    logic              const_busy;
    logic [2:0]        const_version;
    logic [1:0]        const_reads;
    logic              const_active;
    logic              const_go;
    logic [2:0]        const_lookup_version;
    logic [5:0]        const_row;
    logic [2:0]        version_distance;
    logic [7:1][2:0]   slot_distance;
    logic [7:1]        candidate;
    logic [7:1]        winner;
    logic [2:0]        lookup_slot;
    logic              const_stage_valid;
    logic [1:0]        const_stage_index;

    // Port 0 command
    logic [3:0]        command_enable;
    logic              command_write;
    logic [8:0]        command_addr;
    logic [3:0][31:0]  command_word;
    logic              command_mask_set;
    logic              command_const;
    logic [1:0]        command_const_index;
    logic [3:0]        next_enable;
    logic              next_write;
    logic [8:0]        next_addr;
    logic [3:0][31:0]  next_word;
    logic              next_mask_set;
    logic              next_const;
    logic [1:0][31:0]  parity_word;
    logic [3:0][31:0]  port0_rdata;

    assign base_version = base_q;
    assign slot_live    = live;
    assign slot_version = version_of_slot;
    assign slot_mask    = mask;

    assign newest_version   = newest_q;
    assign version_is_open  = open_valid;
    assign next_open_slot   = (last_slot == 3'd7) ? 3'd1 : last_slot + 3'd1;
    assign version_can_open = !live[next_open_slot];

    assign clear_busy      = !clear_row[6];
    assign base_clear_busy = clear_busy;

    // Find the sealed version after the base
    always_comb begin
        next_slot = 3'd0;
        for (int s = 1; s <= 7; s++) begin
            next_match[s] = live[s] && (version_of_slot[s] == base_q + 3'd1) &&
                            !(open_valid && (open_slot == 3'(s)));
            if (next_match[s]) begin
                next_slot = 3'(s);
            end
        end
        next_sealed = |next_match;
    end

    // Keep the base while any of its vertices, its open draw or its constant reads remain
    assign base_in_use = (vertex_count[base_q] != 8'd0) ||
                         (draw_busy && (draw_busy_version == base_q)) ||
                         (const_request && (const_request_version == base_q)) ||
                         (const_busy && (const_version == base_q));

    assign merge_start = !merge_active && next_sealed && !base_in_use && !clear_busy;

    // Find the next written row of the merging slot
    always_comb begin
        merge_remaining = mask[merge_slot] & ({64{1'b1}} << merge_row);
        merge_rows_left = |merge_remaining;
        merge_next_row  = 6'd0;
        for (int r = 63; r >= 0; r--) begin
            if (merge_remaining[r]) begin
                merge_next_row = 6'(r);
            end
        end
    end

    // Give constant reads the port before parser writes and the merge
    assign const_grant  = const_request && !const_busy && const_room && !clear_busy;
    assign const_active = const_grant || (const_busy && (const_reads != 2'd3));
    assign const_go     = const_active && !clear_busy;

    assign row_write_ready = !clear_busy && !const_active;

    // Copy rows in pairs, two reads then their two writes, in cycles that parser
    // writes and constant reads leave free. A row whose write finds port 0 taken
    // is held, at most two at a time, and written in the next free cycle, so that
    // a merge never holds up a state packet.
    assign merge_port_free     = !clear_busy && !const_active && !row_write_valid;
    assign merge_write_pending = merge_stage[1] || (|merge_held);
    assign merge_copy_now      = merge_stage[1] && merge_port_free;
    assign merge_release_now   = !merge_stage[1] && (|merge_held) && merge_port_free;
    assign merge_held_pick     = !merge_held[0];
    assign merge_capture_slot  = merge_held[0];
    assign merge_read_go       = merge_active && merge_rows_left && merge_port_free &&
                                 !merge_write_pending;
    assign merge_done          = merge_active && !merge_rows_left && (merge_stage == 2'b00) &&
                                 !(|merge_held);

    // Look up the constant row for the draw's version
    assign const_lookup_version = const_grant ? const_request_version : const_version;
    assign const_row            = 6'd7 + {4'd0, const_grant ? 2'd0 : const_reads};
    assign version_distance     = const_lookup_version - base_q;

    always_comb begin
        for (int s = 1; s <= 7; s++) begin
            slot_distance[s] = version_of_slot[s] - base_q;
            candidate[s]     = live[s] && mask[s][const_row] && (slot_distance[s] != 3'd0) &&
                               (slot_distance[s] <= version_distance);
        end
        lookup_slot = 3'd0;
        for (int s = 1; s <= 7; s++) begin
            winner[s] = candidate[s];
            for (int t = 1; t <= 7; t++) begin
                if ((t != s) && candidate[t] && (slot_distance[t] > slot_distance[s])) begin
                    winner[s] = 1'b0;
                end
            end
            if (winner[s]) begin
                lookup_slot = lookup_slot | 3'(s);
            end
        end
    end

    // Add even parity per byte, inverting byte 0's bit on request
    always_comb begin
        for (int w = 0; w < 2; w++) begin
            parity_word[w][23:0]  = row_write_data[32*w +: 24];
            parity_word[w][24]    = ^row_write_data[32*w +: 8] ^ parity_inject;
            parity_word[w][25]    = ^row_write_data[32*w + 8 +: 8];
            parity_word[w][26]    = ^row_write_data[32*w + 16 +: 8];
            parity_word[w][31:27] = 5'd0;
        end
    end

    // Choose the next port 0 command
    always_comb begin
        next_enable   = 4'b0000;
        next_write    = 1'b0;
        next_addr     = 9'd0;
        next_word     = '0;
        next_mask_set = 1'b0;
        next_const    = 1'b0;
        if (clear_busy) begin
            next_enable = 4'b1111;
            next_write  = 1'b1;
            next_addr   = {3'd0, clear_row[5:0]};
        end else if (const_go) begin
            next_enable = 4'b1111;
            next_addr   = {lookup_slot, const_row};
            next_const  = 1'b1;
        end else if (row_write_valid) begin
            next_enable   = row_write_half ? 4'b1100 : 4'b0011;
            next_write    = 1'b1;
            next_addr     = {open_slot, row_write_row};
            next_word     = {parity_word, parity_word};
            next_mask_set = row_write_half;
        end else if (merge_write_pending) begin
            next_enable = 4'b1111;
            next_write  = 1'b1;
            next_addr   = {3'd0, merge_stage[1] ? merge_stage_row[1] : merge_held_row[merge_held_pick]};
            next_word   = merge_held_word[merge_held_pick];
        end else if (merge_read_go) begin
            next_enable = 4'b1111;
            next_addr   = {merge_slot, merge_next_row};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            command_enable      <= 4'b0000;
            command_write       <= 1'b0;
            command_addr        <= 9'd0;
            command_word        <= '0;
            command_mask_set    <= 1'b0;
            command_const       <= 1'b0;
            command_const_index <= 2'd0;
        end else begin
            command_enable      <= next_enable;
            command_write       <= next_write;
            command_addr        <= next_addr;
            // Take a row copied at once from the read port on the last mux, since
            // this is a half-cycle path like every bank read
            command_word        <= merge_copy_now ? port0_rdata : next_word;
            command_mask_set    <= next_mask_set;
            command_const       <= next_const;
            command_const_index <= const_grant ? 2'd0 : const_reads;
        end
    end

    assign port0_wr_valid = command_write;
    assign port0_wr_addr  = command_addr;

    // Banks, word k of a row in bank k
    tnl_sram_512x32 u_bank0 (
        .clk    (clk),
        .en0    (command_enable[0]),
        .we0    (command_write),
        .wmask0 (4'b1111),
        .addr0  (command_addr),
        .wdata0 (command_word[0]),
        .rdata0 (port0_rdata[0]),
        .en1    (bank_rd_en),
        .addr1  (bank_rd_addr),
        .rdata1 (bank_rd_data[0])
    );

    tnl_sram_512x32 u_bank1 (
        .clk    (clk),
        .en0    (command_enable[1]),
        .we0    (command_write),
        .wmask0 (4'b1111),
        .addr0  (command_addr),
        .wdata0 (command_word[1]),
        .rdata0 (port0_rdata[1]),
        .en1    (bank_rd_en),
        .addr1  (bank_rd_addr),
        .rdata1 (bank_rd_data[1])
    );

    tnl_sram_512x32 u_bank2 (
        .clk    (clk),
        .en0    (command_enable[2]),
        .we0    (command_write),
        .wmask0 (4'b1111),
        .addr0  (command_addr),
        .wdata0 (command_word[2]),
        .rdata0 (port0_rdata[2]),
        .en1    (bank_rd_en),
        .addr1  (bank_rd_addr),
        .rdata1 (bank_rd_data[2])
    );

    tnl_sram_512x32 u_bank3 (
        .clk    (clk),
        .en0    (command_enable[3]),
        .we0    (command_write),
        .wmask0 (4'b1111),
        .addr0  (command_addr),
        .wdata0 (command_word[3]),
        .rdata0 (port0_rdata[3]),
        .en1    (bank_rd_en),
        .addr1  (bank_rd_addr),
        .rdata1 (bank_rd_data[3])
    );

    // Clear the base after reset
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_row <= 7'd0;
        end else if (clear_busy) begin
            clear_row <= clear_row + 7'd1;
        end
    end

    // Open, seal, merge and mark rows
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            base_q              <= 3'd0;
            newest_q            <= 3'd0;
            live                <= '0;
            version_of_slot     <= '0;
            mask                <= '0;
            open_valid          <= 1'b0;
            open_slot           <= 3'd1;
            last_slot           <= 3'd7;
            merge_active        <= 1'b0;
            merge_slot          <= 3'd1;
            merge_row           <= 7'd0;
            merge_stage         <= 2'b00;
            merge_stage_row     <= '0;
            merge_held          <= 2'b00;
            merge_held_row      <= '0;
        end else begin
            if (version_open) begin
                live[next_open_slot]            <= 1'b1;
                version_of_slot[next_open_slot] <= newest_q + 3'd1;
                mask[next_open_slot]            <= 64'd0;
                newest_q                        <= newest_q + 3'd1;
                open_valid                      <= 1'b1;
                open_slot                       <= next_open_slot;
                last_slot                       <= next_open_slot;
            end
            if (version_seal) begin
                open_valid <= 1'b0;
            end

            // Set a row's bit at the edge that takes its second beat
            if (command_mask_set) begin
                mask[command_addr[8:6]][command_addr[5:0]] <= 1'b1;
            end

            if (merge_start) begin
                merge_active <= 1'b1;
                merge_slot   <= next_slot;
                merge_row    <= 7'd0;
            end
            if (merge_read_go) begin
                merge_row <= {1'b0, merge_next_row} + 7'd1;
            end
            merge_stage     <= {merge_stage[0], merge_read_go};
            merge_stage_row <= {merge_stage_row[0], merge_next_row};

            // Hold a copied row whose write could not go at once
            if (merge_stage[1] && !merge_copy_now) begin
                merge_held[merge_capture_slot]     <= 1'b1;
                merge_held_row[merge_capture_slot] <= merge_stage_row[1];
            end
            if (merge_release_now) begin
                merge_held[merge_held_pick] <= 1'b0;
            end

            // Retire the slot at the edge that takes its last copy write
            if (merge_done) begin
                merge_active       <= 1'b0;
                base_q             <= version_of_slot[merge_slot];
                live[merge_slot]   <= 1'b0;
                mask[merge_slot]   <= 64'd0;
            end

            // Keep slot 0, the base, out of the delta tables
            live[0]            <= 1'b0;
            version_of_slot[0] <= 3'd0;
            mask[0]            <= 64'd0;
        end
    end

    // Capture the copied row in the cycle after its read, a half-cycle path like every bank read.
    // With at most one row held when a copy arrives, the free slot takes it.
    always_ff @(posedge clk) begin
        if (merge_stage[1]) begin
            merge_held_word[merge_capture_slot] <= port0_rdata;
        end
    end

    // Count accepted vertices per version until their last issue
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            vertex_count <= '0;
        end else begin
            for (int v = 0; v < 8; v++) begin
                vertex_count[v] <= vertex_count[v] +
                                   {7'd0, vertex_accept && (vertex_accept_version == 3'(v))} -
                                   {7'd0, vertex_done_valid && (vertex_done_version == 3'(v))};
            end
        end
    end

    // Read rows 7, 8 and 9 for one draw at a time
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            const_busy        <= 1'b0;
            const_version     <= 3'd0;
            const_reads       <= 2'd0;
            const_stage_valid <= 1'b0;
            const_stage_index <= 2'd0;
            const_push        <= 1'b0;
            const_index       <= 2'd0;
        end else begin
            if (const_grant) begin
                const_busy    <= 1'b1;
                const_version <= const_request_version;
                const_reads   <= const_go ? 2'd1 : 2'd0;
            end else if (const_go) begin
                const_reads <= const_reads + 2'd1;
            end

            // Free the reader once the last push shows in const_room
            if (const_push && (const_index == 2'd2)) begin
                const_busy <= 1'b0;
            end

            const_stage_valid <= command_const;
            const_stage_index <= command_const_index;
            const_push        <= const_stage_valid;
            const_index       <= const_stage_index;
        end
    end

    // Capture the constant row in the cycle after its read
    always_ff @(posedge clk) begin
        if (const_stage_valid) begin
            const_data <= {port0_rdata[3][23:0], port0_rdata[2][23:0],
                           port0_rdata[1][23:0], port0_rdata[0][23:0]};
        end
    end

    // Count live delta slots
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            live_versions <= 4'd0;
        end else begin
            live_versions <= 4'(live[1]) + 4'(live[2]) + 4'(live[3]) + 4'(live[4]) +
                             4'(live[5]) + 4'(live[6]) + 4'(live[7]);
        end
    end

endmodule
