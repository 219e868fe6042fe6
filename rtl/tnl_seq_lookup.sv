// Sequencer version lookup

module tnl_seq_lookup (
    // instruction row and the delta slots that its vertex can see
    input  logic [5:0]        row,
    input  logic [7:0]        eligible,

    // version tables
    input  logic [7:0][7:0]   outranks,
    input  logic [7:0][63:0]  slot_mask,

    // port 0 write
    input  logic              port0_wr_valid,
    input  logic [8:0]        port0_wr_addr,

    output logic [8:0]        bank_addr,
    output logic              conflict
);

    logic [7:0] row_hit;
    logic [7:0] newest;
    logic [2:0] row_slot;
    logic [2:0] write_slot;
    logic       write_read;

    // Look up the instruction's row
    always_comb begin
        row_hit = 8'd0;
        for (int s = 1; s <= 7; s++) begin
            row_hit[s] = eligible[s] && slot_mask[s][row];
        end
    end

    // Keep the newest hit, by distance from the base
    always_comb begin
        newest   = 8'd0;
        row_slot = 3'd0;
        for (int s = 1; s <= 7; s++) begin
            newest[s] = row_hit[s] && !(|(row_hit & outranks[s]));
            if (newest[s]) begin
                row_slot = row_slot | 3'(s);
            end
        end
    end

    assign bank_addr = {row_slot, row};

    // Check whether the read hits the address that port 0 writes. The slot
    // compare uses the instruction's own lookup, so the write address only
    // enters through compares and the mask table is not read by it.
    assign write_slot = port0_wr_addr[8:6];
    assign write_read = (write_slot == 3'd0) ? !(|row_hit) : newest[write_slot];
    assign conflict   = port0_wr_valid && write_read && (port0_wr_addr[5:0] == row);

endmodule
