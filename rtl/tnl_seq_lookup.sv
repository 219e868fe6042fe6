// Sequencer version lookup

module tnl_seq_lookup (
    // instruction row and the delta slots that its vertex can see
    input  logic [5:0]        row,
    input  logic [7:0]        eligible,

    // version tables
    input  logic [7:0][7:0]   outranks,
    input  logic [7:0][63:0]  slot_mask,

    // port 0 write and the mask bits of its row
    input  logic              port0_wr_valid,
    input  logic [8:0]        port0_wr_addr,
    input  logic [7:0]        write_hit,

    output logic [8:0]        bank_addr,
    output logic              conflict
);

    logic [7:0] row_hit;
    logic [2:0] row_slot;
    logic [2:0] write_slot;
    logic [7:0] write_seen;
    logic       write_read;

    // Keep the newest hit, by distance from the base
    function automatic logic [2:0] newest_slot(input logic [7:0] hit, input logic [7:0][7:0] rank);
        logic [2:0] slot;
        slot = 3'd0;
        for (int s = 1; s <= 7; s++) begin
            if (hit[s] && !(|(hit & rank[s]))) begin
                slot = slot | 3'(s);
            end
        end
        return slot;
    endfunction

    // Look up the instruction's row
    always_comb begin
        row_hit = 8'd0;
        for (int s = 1; s <= 7; s++) begin
            row_hit[s] = eligible[s] && slot_mask[s][row];
        end
    end

    assign row_slot  = newest_slot(row_hit, outranks);
    assign bank_addr = {row_slot, row};

    // Check whether this vertex would read the written row from the written
    // slot. The mask bits come from the written row, which equals the
    // instruction's row whenever the check matters, so only the row compare
    // waits for the instruction.
    assign write_slot = port0_wr_addr[8:6];
    assign write_seen = eligible & write_hit;

    always_comb begin
        if (write_slot == 3'd0) begin
            write_read = !(|write_seen);
        end else begin
            write_read = write_seen[write_slot] && !(|(write_seen & outranks[write_slot]));
        end
    end

    assign conflict = port0_wr_valid && write_read && (port0_wr_addr[5:0] == row);

endmodule
