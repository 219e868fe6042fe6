// Input buffer

module tnl_ibuf (
    input  logic        clk,
    input  logic        rst_n,

    // beats from the parser
    input  logic        beat_valid,
    output logic        beat_ready,
    input  logic [47:0] beat_data,
    input  logic        beat_last,
    input  logic        beat_draw_last,
    input  logic        parser_empty,

    // beats to the sequencer
    output logic        vtx_valid,
    input  logic        vtx_ready,
    output logic [47:0] vtx_data,
    output logic        vtx_beat_last,
    output logic        vtx_draw_last,

    output logic        input_empty
);

    localparam int WORDS = 512;

    // Output register
    logic              out_valid;
    logic [47:0]       out_data;
    logic              out_beat_last;
    logic              out_draw_last;
    logic              out_free;
    logic              bypass;
    logic              load_from_landing;

    // Holding register in front of the write port
    logic              hold_valid;
    logic              hold_second;
    logic [1:0][25:0]  hold_word;
    logic              hold_free;
    logic              hold_load;

    // Buffer occupancy
    logic [8:0]        write_pointer;
    logic [8:0]        read_pointer;
    logic [9:0]        free_words;
    logic [9:0]        stored_words;
    logic              read_issue;
    logic              read_pending;
    logic              behind_empty;
    logic [31:0]       write_word;
    logic [31:0]       read_word;
    logic [31:0]       unused_rdata0;

    // Landing queue for words read from the buffer
    logic [3:0][25:0]  landing_word;
    logic [1:0]        landing_head;
    logic [1:0]        landing_tail;
    logic [2:0]        landing_count;

    assign vtx_valid     = out_valid;
    assign vtx_data      = out_data;
    assign vtx_beat_last = out_beat_last;
    assign vtx_draw_last = out_draw_last;

    // Bypass the buffer when nothing waits behind the output register
    assign out_free     = !out_valid || vtx_ready;
    assign behind_empty = !hold_valid && (stored_words == 10'd0) && !read_pending &&
                          (landing_count == 3'd0);
    assign bypass       = out_free && behind_empty;
    assign hold_free    = !hold_valid || hold_second;
    assign beat_ready   = bypass || (hold_free && (free_words >= 10'd2));
    assign hold_load    = beat_valid && beat_ready && !bypass;

    assign load_from_landing = out_free && (landing_count >= 3'd2);

    assign input_empty = parser_empty && !out_valid && behind_empty;

    // Write one word a cycle from the holding register
    assign write_word = {6'd0, hold_word[hold_second]};

    // Read one word a cycle while the landing queue has room
    assign read_issue = (stored_words != 10'd0) &&
                        ({1'b0, landing_count} + {3'd0, read_pending} <= 4'd3);

    tnl_sram_512x32 u_ram (
        .clk    (clk),
        .en0    (hold_valid),
        .we0    (1'b1),
        .wmask0 (4'b1111),
        .addr0  (write_pointer),
        .wdata0 (write_word),
        .rdata0 (unused_rdata0),
        .en1    (read_issue),
        .addr1  (read_pointer),
        .rdata1 (read_word)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_valid    <= 1'b0;
            hold_second   <= 1'b0;
            write_pointer <= 9'd0;
            read_pointer  <= 9'd0;
            free_words    <= 10'(WORDS);
            stored_words  <= 10'd0;
            read_pending  <= 1'b0;
        end else begin
            if (hold_load) begin
                hold_valid  <= 1'b1;
                hold_second <= 1'b0;
            end else if (hold_valid) begin
                hold_valid  <= !hold_second;
                hold_second <= !hold_second;
            end

            if (hold_valid) begin
                write_pointer <= write_pointer + 9'd1;
            end
            if (read_issue) begin
                read_pointer <= read_pointer + 9'd1;
            end

            // Free a word at the edge that takes its read address
            free_words   <= free_words - (hold_load ? 10'd2 : 10'd0) + {9'd0, read_issue};
            stored_words <= stored_words + {9'd0, hold_valid} - {9'd0, read_issue};
            read_pending <= read_issue;
        end
    end

    always_ff @(posedge clk) begin
        if (hold_load) begin
            hold_word[0] <= {2'b00, beat_data[23:0]};
            hold_word[1] <= {beat_draw_last, beat_last, beat_data[47:24]};
        end
    end

    // Land each read word at the end of the cycle after its address
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            landing_head  <= 2'd0;
            landing_tail  <= 2'd0;
            landing_count <= 3'd0;
        end else begin
            if (read_pending) begin
                landing_tail <= landing_tail + 2'd1;
            end
            if (load_from_landing) begin
                landing_head <= landing_head + 2'd2;
            end
            landing_count <= landing_count + {2'd0, read_pending} -
                             (load_from_landing ? 3'd2 : 3'd0);
        end
    end

    always_ff @(posedge clk) begin
        if (read_pending) begin
            landing_word[landing_tail] <= read_word[25:0];
        end
    end

    // Assemble beats in the output register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else if (out_free) begin
            out_valid <= (beat_valid && bypass) || load_from_landing;
        end
    end

    always_ff @(posedge clk) begin
        if (beat_valid && bypass) begin
            out_data      <= beat_data;
            out_beat_last <= beat_last;
            out_draw_last <= beat_draw_last;
        end else if (load_from_landing) begin
            out_data      <= {landing_word[landing_head + 2'd1][23:0], landing_word[landing_head][23:0]};
            out_beat_last <= landing_word[landing_head + 2'd1][24];
            out_draw_last <= landing_word[landing_head + 2'd1][25];
        end
    end

endmodule
