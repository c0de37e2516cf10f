module tps_tag_table (
    input  wire       clk,
    input  wire       rst,

    input  wire       alloc_valid,
    input  wire [5:0] alloc_tag,
    input  wire [4:0] alloc_slot,
    input  wire [1:0] alloc_quad,
    input  wire [1:0] alloc_stage,

    input  wire       sent_valid,
    input  wire [5:0] sent_tag,

    output reg        tag_free_valid,
    output reg  [5:0] tag_free_id,

    input  wire       lookup_valid,
    input  wire [5:0] lookup_tag,
    output wire       lookup_hit,
    output wire [4:0] lookup_slot,
    output wire [1:0] lookup_quad,
    output wire [1:0] lookup_stage,

    input  wire       retire_valid,
    input  wire [5:0] retire_tag,

    output wire       tag_idle
);

    reg  [63:0] valid;
    reg  [63:0] sent;
    reg  [8:0]  entry [0:63];
    wire [63:0] alloc_mask;
    wire [63:0] sent_mask;
    wire [63:0] retire_mask;
    wire [63:0] taken_mask;
    wire [63:0] free_now;
    reg  [7:0]  group_any;
    reg  [23:0] group_first;
    reg  [2:0]  free_group;
    reg  [5:0]  free_first;
    wire [8:0]  lookup_entry;
    wire        sent_bypass;
    integer     g;

    function [2:0] lowest_of_eight;
        input [7:0] bits;
        integer k;
        begin
            lowest_of_eight = 3'd0;
            for (k = 7; k >= 0; k = k - 1) begin
                if (bits[k])
                    lowest_of_eight = k[2:0];
            end
        end
    endfunction

    // valid from allocation to the bank write of the return, sent from the
    // treq transfer until the return is taken, so that every later copy of
    // the return misses
    assign alloc_mask = {64{alloc_valid}} & (64'd1 << alloc_tag);
    assign sent_mask = {64{sent_valid}} & (64'd1 << sent_tag);
    assign retire_mask = {64{retire_valid}} & (64'd1 << retire_tag);
    assign taken_mask = {64{lookup_valid & lookup_hit}} & (64'd1 << lookup_tag);

    always @(posedge clk) begin
        if (rst) begin
            valid <= 64'd0;
            sent <= 64'd0;
        end else begin
            valid <= (valid | alloc_mask) & ~retire_mask;
            sent <= (sent | sent_mask) & ~retire_mask & ~taken_mask;
        end
    end

    always @(posedge clk) begin
        if (alloc_valid)
            entry[alloc_tag] <= {alloc_slot, alloc_quad, alloc_stage};
    end

    // return lookup
    // A transfer report may arrive in the lookup cycle of a fast return, so
    // it is bypassed into the hit.
    assign sent_bypass = sent_valid & (sent_tag == lookup_tag);
    assign lookup_entry = entry[lookup_tag];
    assign lookup_hit = valid[lookup_tag] & (sent[lookup_tag] | sent_bypass);
    assign lookup_slot = lookup_entry[8:4];
    assign lookup_quad = lookup_entry[3:2];
    assign lookup_stage = lookup_entry[1:0];

    // Offer the lowest free tag, never the one allocated in this cycle. The
    // search runs in two levels of eight so the alloc_tag mask does not ripple
    // through 64 bits.
    assign free_now = ~valid & ~alloc_mask;

    always @(*) begin
        for (g = 0; g < 8; g = g + 1) begin
            group_any[g] = |free_now[8*g +: 8];
            group_first[3*g +: 3] = lowest_of_eight(free_now[8*g +: 8]);
        end
        free_group = lowest_of_eight(group_any);
        free_first = {free_group, group_first[3*free_group +: 3]};
    end

    always @(posedge clk) begin
        if (rst) begin
            tag_free_valid <= 1'b1;
            tag_free_id <= 6'd0;
        end else begin
            tag_free_valid <= |group_any;
            tag_free_id <= free_first;
        end
    end

    assign tag_idle = ~|valid;

endmodule
