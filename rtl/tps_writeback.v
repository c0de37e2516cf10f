module tps_writeback (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         bist_hold,

    input  wire         tret_valid,
    input  wire [271:0] tret_data,
    output reg          tret_credit,

    output wire         lookup_valid,
    output wire [5:0]   lookup_tag,
    input  wire         lookup_hit,
    input  wire [4:0]   lookup_slot,
    input  wire [1:0]   lookup_quad,
    input  wire [1:0]   lookup_stage,

    output wire         write_valid,
    output wire         write_group,
    output wire [7:0]   write_row,
    output wire [255:0] write_data,
    input  wire         write_grant,

    output wire         retire_valid,
    output wire [5:0]   retire_tag,
    output wire [4:0]   retire_slot,

    output reg          return_error
);

    reg           return_valid;
    reg  [261:0]  return_data;
    reg           head_valid;
    reg  [15:0]   head_meta;
    reg  [255:0]  head_data;
    reg  [2:0]    write_pointer;
    reg  [2:0]    read_pointer;
    reg  [2:0]    stored;
    wire [15:0]   push_meta;
    wire [111:0]  meta_all;
    wire [1791:0] data_all;
    wire          head_drop;
    wire          pop;
    wire          head_free;
    wire          head_load;
    wire          from_store;
    wire          push_store;
    wire          head_clk;

    // return register
    always @(posedge clk) begin
        if (rst)
            return_valid <= 1'b0;
        else
            return_valid <= tret_valid;
    end

    always @(posedge clk) begin
        return_data <= tret_data[261:0];
    end

    // tag lookup on the way into the buffer
    assign lookup_valid = return_valid;
    assign lookup_tag = return_data[261:256];
    assign push_meta = {~lookup_hit,
                        lookup_slot[0] ^ lookup_quad[0] ^ lookup_stage[0],
                        lookup_slot,
                        lookup_quad,
                        lookup_stage[1],
                        lookup_tag};

    always @(posedge clk) begin
        if (rst)
            return_error <= 1'b0;
        else
            return_error <= return_valid & ~lookup_hit;
    end

    // The buffer is a head register in front of seven stored entries, eight in
    // all to match the credits. The bank write then starts from flops.
    assign head_drop = head_meta[15];
    assign pop = head_valid & ~bist_hold & (head_drop | write_grant);
    assign head_free = ~head_valid | pop;
    assign from_store = stored != 3'd0;
    assign head_load = head_free & (from_store | return_valid);
    assign push_store = return_valid & ~(head_free & ~from_store);

    // stored entries
    genvar e;
    generate
        for (e = 0; e < 7; e = e + 1) begin : gen_entry
            wire        entry_clk;
            reg  [15:0]  meta;
            reg  [255:0] data;

            tps_clock_gate u_gate (
                .clk         (clk),
                .enable      (push_store & (write_pointer == e)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                meta <= push_meta;
                data <= return_data[255:0];
            end

            assign meta_all[16*e+15:16*e] = meta;
            assign data_all[256*e+255:256*e] = data;
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            write_pointer <= 3'd0;
            read_pointer <= 3'd0;
            stored <= 3'd0;
        end else begin
            if (push_store)
                write_pointer <= (write_pointer == 3'd6) ? 3'd0 : write_pointer + 3'd1;
            if (head_free & from_store)
                read_pointer <= (read_pointer == 3'd6) ? 3'd0 : read_pointer + 3'd1;
            if (push_store & ~(head_free & from_store))
                stored <= stored + 3'd1;
            else if (~push_store & head_free & from_store)
                stored <= stored - 3'd1;
        end
    end

    // head register
    always @(posedge clk) begin
        if (rst)
            head_valid <= 1'b0;
        else if (head_free)
            head_valid <= from_store | return_valid;
    end

    tps_clock_gate u_head_gate (
        .clk         (clk),
        .enable      (head_load),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
    );

    always @(posedge head_clk) begin
        if (from_store) begin
            head_meta <= meta_all[16*read_pointer +: 16];
            head_data <= data_all[256*read_pointer +: 256];
        end else begin
            head_meta <= push_meta;
            head_data <= return_data[255:0];
        end
    end

    // bank write, dropped returns leave without one
    assign write_valid = head_valid & ~head_drop & ~bist_hold;
    assign write_group = head_meta[14];
    assign write_row = head_meta[13:6];
    assign write_data = head_data;

    assign retire_valid = write_valid & write_grant;
    assign retire_tag = head_meta[5:0];
    assign retire_slot = head_meta[13:9];

    // one credit for every entry that leaves
    always @(posedge clk) begin
        if (rst)
            tret_credit <= 1'b0;
        else
            tret_credit <= pop;
    end

endmodule
