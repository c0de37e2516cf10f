module tps_task_table (
    input  wire       clk,
    input  wire       rst,
    input  wire       bist_hold,

    output wire       admit_ready,
    output wire [4:0] admit_slot,
    input  wire       admit_valid,

    input  wire       alloc_valid,
    input  wire [4:0] alloc_slot,
    input  wire       alloc_close,

    input  wire       retire_valid,
    input  wire [4:0] retire_slot,

    input  wire       last_valid,
    input  wire [4:0] last_slot,

    output reg        srel_valid,
    output reg  [4:0] srel_task,
    input  wire       srel_ready,

    input  wire       tag_idle,
    output wire       back_idle
);

    localparam FREE = 2'd0;
    localparam ACTIVE = 2'd1;
    localparam COMPLETE = 2'd2;
    localparam RELEASED = 2'd3;

    reg  [4:0]   admit_pointer;
    reg  [4:0]   release_queue [0:31];
    reg  [4:0]   queue_write;
    reg  [4:0]   queue_read;
    reg  [5:0]   queue_count;
    reg          complete_held;
    reg  [4:0]   complete_slot;
    wire [31:0]  slot_free;
    wire [31:0]  slot_closed;
    wire [159:0] issued_all;
    wire [159:0] returned_all;
    wire         admit;
    wire [4:0]   retire_issued;
    wire [4:0]   retire_returned;
    wire         complete;
    wire         release_taken;
    wire         release_load;
    wire         queue_pop;

    // admission strictly in slot order
    assign admit_slot = admit_pointer;
    assign admit_ready = slot_free[admit_pointer] & ~bist_hold;
    assign admit = admit_valid & admit_ready;

    always @(posedge clk) begin
        if (rst)
            admit_pointer <= 5'd0;
        else if (admit)
            admit_pointer <= admit_pointer + 5'd1;
    end

    // The count and the completion compare both happen in the bank-write
    // cycle. A pipelined compare would miss the second of two returns of one
    // task in adjacent cycles.
    assign retire_issued = issued_all[5*retire_slot +: 5];
    assign retire_returned = returned_all[5*retire_slot +: 5];
    assign complete = retire_valid & slot_closed[retire_slot] & (retire_returned + 5'd1 == retire_issued);

    assign release_taken = srel_valid & srel_ready;

    // slot records
    genvar s;
    generate
        for (s = 0; s < 32; s = s + 1) begin : gen_slot
            reg  [1:0] state;
            reg  [4:0] issued;
            reg  [4:0] returned;
            reg        closed;
            wire       admit_here;
            wire       alloc_here;
            wire       retire_here;

            assign admit_here = admit & (admit_pointer == s);
            assign alloc_here = alloc_valid & (alloc_slot == s);
            assign retire_here = retire_valid & (retire_slot == s);

            always @(posedge clk) begin
                if (rst)
                    state <= FREE;
                else if (admit_here)
                    state <= ACTIVE;
                else if (complete & retire_here)
                    state <= COMPLETE;
                else if (release_taken & (srel_task == s))
                    state <= RELEASED;
                else if (last_valid & (last_slot == s) & (state == RELEASED))
                    state <= FREE;
            end

            always @(posedge clk) begin
                if (admit_here)
                    issued <= {4'd0, alloc_here};
                else if (alloc_here)
                    issued <= issued + 5'd1;
            end

            always @(posedge clk) begin
                if (admit_here)
                    closed <= alloc_here & alloc_close;
                else if (alloc_here & alloc_close)
                    closed <= 1'b1;
            end

            always @(posedge clk) begin
                if (admit_here)
                    returned <= 5'd0;
                else if (retire_here)
                    returned <= returned + 5'd1;
            end

            assign slot_free[s] = state == FREE;
            assign slot_closed[s] = closed;
            assign issued_all[5*s+4:5*s] = issued;
            assign returned_all[5*s+4:5*s] = returned;
        end
    endgenerate

    // release queue in completion order, entered one cycle after completion
    always @(posedge clk) begin
        if (rst)
            complete_held <= 1'b0;
        else
            complete_held <= complete;
    end

    always @(posedge clk) begin
        complete_slot <= retire_slot;
    end

    assign release_load = ~srel_valid | srel_ready;
    assign queue_pop = release_load & (queue_count != 6'd0) & ~bist_hold;

    always @(posedge clk) begin
        if (complete_held)
            release_queue[queue_write] <= complete_slot;
    end

    always @(posedge clk) begin
        if (rst) begin
            queue_write <= 5'd0;
            queue_read <= 5'd0;
            queue_count <= 6'd0;
        end else begin
            if (complete_held)
                queue_write <= queue_write + 5'd1;
            if (queue_pop)
                queue_read <= queue_read + 5'd1;
            if (complete_held & ~queue_pop)
                queue_count <= queue_count + 6'd1;
            else if (queue_pop & ~complete_held)
                queue_count <= queue_count - 6'd1;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            srel_valid <= 1'b0;
            srel_task <= 5'd0;
        end else begin
            if (release_load)
                srel_valid <= queue_pop;
            if (queue_pop)
                srel_task <= release_queue[queue_read];
        end
    end

    assign back_idle = &slot_free & tag_idle;

endmodule
