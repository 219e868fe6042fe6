// Output buffer and vertex stream master

module tnl_obuf (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // beats from the output unit
    input  logic        ob_valid,
    output logic        ob_ready,
    input  logic [63:0] ob_data,
    input  logic        ob_last,
    output logic        obuf_empty,

    // vertex stream
    output logic        m_axis_tvalid,
    input  logic        m_axis_tready,
    output logic [63:0] m_axis_tdata,
    output logic        m_axis_tlast
);

    // Holding register in front of the write port
    logic [31:0] beat_low;
    logic [31:0] hold_low;
    logic [31:0] hold_high;
    logic        hold_low_pending;
    logic        hold_high_pending;
    logic        hold_empty;
    logic        hold_load;
    logic        hold_alone;
    logic        write_through;
    logic        hold_clk;

    // Buffer pointers with a wrap bit: words are written at write_pointer,
    // taken by the output register at read_pointer and read at fetch_pointer
    logic [9:0]  write_pointer;
    logic [9:0]  read_pointer;
    logic [9:0]  fetch_pointer;
    logic        ram_full;
    logic        ram_write;
    logic [31:0] ram_wdata;
    logic [31:0] ram_rdata;
    // verilator lint_off UNUSEDSIGNAL
    logic [31:0] unused_rdata0;
    // verilator lint_on UNUSEDSIGNAL

    // Words on their way from the buffer
    logic        fetch;
    logic        fetched;
    logic        dropped;
    logic        landing;
    logic        accept_low;
    logic        accept_high;
    logic [31:0] fetched_low;

    // Output register
    logic        buffer_empty;
    logic        output_free;
    logic        bypass;
    logic        recall;
    logic        load_output;
    logic        low_clk;
    logic        high_clk;
    logic [31:0] out_low;
    logic [31:0] out_high;
    logic        out_valid;
    logic        second_beat;

    // Carry tlast in bit 31 of the low word. That bit is zero in beat 1 of
    // the vertex format, and beat 0 never carries tlast.
    assign beat_low = {ob_data[31] || ob_last, ob_data[30:0]};

    // Take a beat while the holding register is empty or writes its last word
    assign hold_empty = !hold_low_pending && !hold_high_pending;
    assign ram_full   = (write_pointer[8:0] == read_pointer[8:0]) &&
                        (write_pointer[9] != read_pointer[9]);
    assign ob_ready   = !hold_low_pending && (!hold_high_pending || !ram_full);

    // Bypass the buffer when nothing is held behind the output register
    assign buffer_empty = hold_empty && (read_pointer == write_pointer);
    assign output_free  = !out_valid || m_axis_tready;
    assign bypass       = ob_valid && buffer_empty && output_free;
    assign hold_load    = ob_valid && ob_ready && !bypass;

    // Move a held beat that nothing in the buffer precedes straight to the
    // output register once that frees, and skip its copy in the buffer. Its
    // low word must be written by then, so that the write pointer shows where
    // the beat ends.
    assign recall = hold_alone && !hold_low_pending && output_free;

    // Write one word a cycle, low word first. The low word of a beat that
    // finds the holding register empty is written at once, so that beat 1
    // can follow beat 0 in the next cycle.
    assign write_through = hold_load && hold_empty && !ram_full;
    assign ram_write     = write_through || (!hold_empty && !ram_full);
    assign ram_wdata     = hold_empty ? beat_low : (hold_low_pending ? hold_low : hold_high);

    tnl_clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (hold_load),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
        hold_low  <= beat_low;
        hold_high <= ob_data[63:32];
    end

    // Read one word a cycle. Word 1 is read only while the output register is
    // free or passes its beat on and no beat is held alone, so that it always
    // lands in a free output register.
    assign fetch = (fetch_pointer != write_pointer) && (!fetch_pointer[0] || (!hold_alone && output_free));

    tnl_sram_512x32 u_ram (
        .clk    (clk),
        .en0    (ram_write),
        .we0    (1'b1),
        .wmask0 (4'b1111),
        .addr0  (write_pointer[8:0]),
        .wdata0 (ram_wdata),
        .rdata0 (unused_rdata0),
        .en1    (fetch),
        .addr1  (fetch_pointer[8:0]),
        .rdata1 (ram_rdata)
    );

    // Keep word 0 when it lands, whatever the output register holds, and
    // load the whole beat when word 1 lands. Word 0 of a beat held alone may
    // be read in the cycle in which the beat is recalled, and is dropped.
    assign landing     = fetched && !dropped;
    assign accept_low  = landing && !read_pointer[0];
    assign accept_high = landing && read_pointer[0];

    always_ff @(posedge clk) begin
        if (accept_low) begin
            fetched_low <= ram_rdata;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_low_pending  <= 1'b0;
            hold_high_pending <= 1'b0;
            hold_alone        <= 1'b0;
            write_pointer     <= 10'd0;
            read_pointer      <= 10'd0;
            fetch_pointer     <= 10'd0;
            fetched           <= 1'b0;
            dropped           <= 1'b0;
            out_valid         <= 1'b0;
            second_beat       <= 1'b0;
        end else begin
            if (hold_load) begin
                hold_low_pending  <= !write_through;
                hold_high_pending <= 1'b1;
            end else if (ram_write) begin
                hold_low_pending  <= 1'b0;
                hold_high_pending <= hold_low_pending;
            end

            if (ram_write) begin
                write_pointer <= write_pointer + 10'd1;
            end

            // Mark a held beat that nothing in the buffer precedes
            if (hold_load) begin
                hold_alone <= buffer_empty || recall;
            end else if (recall) begin
                hold_alone <= 1'b0;
            end

            // Move the reads past both words of a recalled beat, to where the
            // write pointer stands once its high word is written. Word 0 may
            // have been read already.
            if (recall) begin
                read_pointer  <= write_pointer + {9'd0, hold_high_pending};
                fetch_pointer <= write_pointer + {9'd0, hold_high_pending};
            end else begin
                if (landing) begin
                    read_pointer <= read_pointer + 10'd1;
                end
                if (fetch) begin
                    fetch_pointer <= fetch_pointer + 10'd1;
                end
            end

            fetched <= fetch;
            dropped <= fetch && recall;

            out_valid <= bypass || recall || accept_high || (out_valid && !m_axis_tready);

            if (out_valid && m_axis_tready) begin
                second_beat <= !second_beat;
            end
        end
    end

    // Load each half of the output register through its own clock gate. The
    // buffer's read data arrives after the falling edge, so it is muxed in
    // last, under a select decoded from registers.
    assign load_output = bypass || recall || accept_high;

    tnl_clock_gate u_low_gate (
        .clk         (clk),
        .enable      (load_output),
        .test_enable (scan_en),
        .gated_clk   (low_clk)
    );

    tnl_clock_gate u_high_gate (
        .clk         (clk),
        .enable      (load_output),
        .test_enable (scan_en),
        .gated_clk   (high_clk)
    );

    always_ff @(posedge low_clk) begin
        out_low <= accept_high ? fetched_low : (hold_alone ? hold_low : beat_low);
    end

    always_ff @(posedge high_clk) begin
        out_high <= accept_high ? ram_rdata : (hold_alone ? hold_high : ob_data[63:32]);
    end

    // Present the beat, with tlast restored to its own port
    assign m_axis_tvalid = out_valid;
    assign m_axis_tdata  = {out_high, out_low[31] && !second_beat, out_low[30:0]};
    assign m_axis_tlast  = out_low[31] && second_beat;

    assign obuf_empty = buffer_empty && !out_valid;

endmodule
