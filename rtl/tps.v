module tps #(
    parameter LANES = 4,
    parameter [3:0]  IDCODE_VERSION = 4'd1,
    parameter [15:0] IDCODE_PART = 16'hA5C5,
    parameter [10:0] IDCODE_MANUFACTURER = 11'h000
) (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         rast_valid,
    input  wire [127:0] rast_data,
    output wire         rast_ready,

    output wire         treq_valid,
    output wire [287:0] treq_data,
    input  wire         treq_ready,

    input  wire         tret_valid,
    input  wire [271:0] tret_data,
    output wire         tret_credit,

    output wire         srel_valid,
    output wire [4:0]   srel_task,
    input  wire         srel_ready,

    input  wire         srd_valid,
    input  wire         srd_last,
    input  wire [8:0]   srd_addr,
    output wire         srd_ready,
    output wire         srd_rvalid,
    output wire [255:0] srd_rdata,

    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out,

    input  wire         tck,
    input  wire         tms,
    input  wire         tdi,
    output wire         tdo,
    input  wire         trst_n
);

    // core reset
    wire         rst_sync_n;
    wire         rst;

    // ingress to iterator
    wire         quad_pop;
    wire         coef_pop;
    wire         head_valid;
    wire [1:0]   head_tag;
    wire [103:0] head_data;

    // coefficient store
    wire         read_enable;
    wire [7:0]   read_index;
    wire         write_allow;
    wire         write_full;
    wire [7:0]   write_index;
    wire [63:0]  coef_a;
    wire [63:0]  coef_b;
    wire [63:0]  coef_c;

    // admission and allocation
    wire         admit_valid;
    wire [2:0]   admit_stages;
    wire         admit_ready;
    wire [4:0]   admit_slot;
    wire         tag_free_valid;
    wire [5:0]   tag_free_id;
    wire         alloc_valid;
    wire [5:0]   alloc_tag;
    wire [4:0]   alloc_slot;
    wire [1:0]   alloc_quad;
    wire [1:0]   alloc_stage;
    wire         alloc_close;
    wire [31:0]  alloc_header;

    // lanes and request issue
    wire                lane_in_valid;
    wire [32*LANES-1:0] lane_coef_a;
    wire [32*LANES-1:0] lane_coef_b;
    wire [32*LANES-1:0] lane_coef_c;
    wire [5*LANES-1:0]  lane_dx;
    wire [5*LANES-1:0]  lane_dy;
    wire [LANES-1:0]    lane_out_valid;
    wire [32*LANES-1:0] lane_result;
    wire                req_room;
    wire                req_collect_idle;
    wire                req_idle;
    wire                treq_valid_q;
    reg                 sent_valid;
    reg  [5:0]          sent_tag;

    // returns, tags and tasks
    wire         lookup_valid;
    wire [5:0]   lookup_tag;
    wire         lookup_hit;
    wire [4:0]   lookup_slot;
    wire [1:0]   lookup_quad;
    wire [1:0]   lookup_stage;
    wire         retire_valid;
    wire [5:0]   retire_tag;
    wire [4:0]   retire_slot;
    wire         tag_idle;
    wire         tret_credit_q;
    wire         srel_valid_q;

    // result banks and shader read
    wire         write_valid;
    wire         write_group;
    wire [7:0]   write_row;
    wire [255:0] write_data;
    wire         write_grant;
    wire         read_valid;
    wire         read_group;
    wire [7:0]   read_row;
    wire         read_grant;
    wire [255:0] read_data;
    wire         last_valid;
    wire [4:0]   last_slot;
    wire         srd_ready_q;
    wire         srd_rvalid_q;
    wire         rast_ready_q;

    // memory test
    wire         front_idle;
    wire         back_idle;
    wire         ingress_error;
    wire         return_error;
    wire         start_pending;
    wire         bist_hold;
    wire [10:0]  bist_sel;
    wire         bist_ce;
    wire         bist_we;
    wire [7:0]   bist_addr;
    wire         bist_data;
    wire         bist_compare;
    wire         bist_clear;
    wire         bist_done;
    wire         bist_aborted;
    wire         bist_busy;
    wire         error_flag;
    wire [10:0]  bist_fail;
    wire [87:0]  bist_fail_addr;
    wire         tap_start;
    wire [10:0]  tap_mask;

    tps_reset_sync u_reset_sync (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (rst_sync_n)
    );

    assign rst = !rst_sync_n;

    // handshake outputs
    // Each is cut by the asynchronously asserted reset, so that no transfer
    // completes into logic that is being reset.
    assign rast_ready = rast_ready_q && rst_sync_n;
    assign treq_valid = treq_valid_q && rst_sync_n;
    assign tret_credit = tret_credit_q && rst_sync_n;
    assign srel_valid = srel_valid_q && rst_sync_n;
    assign srd_ready = srd_ready_q && rst_sync_n;
    assign srd_rvalid = srd_rvalid_q && rst_sync_n;

    // scan chains are stitched after placement
    assign scan_out = 16'd0;

    tps_ingress u_ingress (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .bist_hold     (bist_hold),
        .rast_valid    (rast_valid),
        .rast_data     (rast_data),
        .rast_ready    (rast_ready_q),
        .quad_pop      (quad_pop),
        .coef_pop      (coef_pop),
        .head_valid    (head_valid),
        .head_tag      (head_tag),
        .head_data     (head_data),
        .ingress_error (ingress_error)
    );

    tps_coef_store u_coef_store (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .head_valid     (head_valid),
        .head_tag       (head_tag),
        .head_data      (head_data),
        .coef_pop       (coef_pop),
        .read_enable    (read_enable),
        .read_index     (read_index),
        .write_allow    (write_allow),
        .write_full     (write_full),
        .write_index    (write_index),
        .coef_a         (coef_a),
        .coef_b         (coef_b),
        .coef_c         (coef_c),
        .bist_sel       (bist_sel[2:0]),
        .bist_ce        (bist_ce),
        .bist_we        (bist_we),
        .bist_addr      (bist_addr),
        .bist_data      (bist_data),
        .bist_compare   (bist_compare),
        .bist_clear     (bist_clear),
        .bist_fail      (bist_fail[2:0]),
        .bist_fail_addr (bist_fail_addr[23:0])
    );

    tps_iterator #(
        .LANES (LANES)
    ) u_iterator (
        .clk              (clk),
        .rst              (rst),
        .scan_en          (scan_en),
        .head_valid       (head_valid),
        .head_tag         (head_tag),
        .head_data        (head_data[63:0]),
        .quad_pop         (quad_pop),
        .start_pending    (start_pending),
        .read_enable      (read_enable),
        .read_index       (read_index),
        .write_full       (write_full),
        .write_index      (write_index),
        .write_allow      (write_allow),
        .coef_a           (coef_a),
        .coef_b           (coef_b),
        .coef_c           (coef_c),
        .admit_valid      (admit_valid),
        .admit_stages     (admit_stages),
        .admit_ready      (admit_ready),
        .admit_slot       (admit_slot),
        .tag_free_valid   (tag_free_valid),
        .tag_free_id      (tag_free_id),
        .alloc_valid      (alloc_valid),
        .alloc_tag        (alloc_tag),
        .alloc_slot       (alloc_slot),
        .alloc_quad       (alloc_quad),
        .alloc_stage      (alloc_stage),
        .alloc_close      (alloc_close),
        .alloc_header     (alloc_header),
        .req_room         (req_room),
        .req_collect_idle (req_collect_idle),
        .req_idle         (req_idle),
        .lane_in_valid    (lane_in_valid),
        .lane_coef_a      (lane_coef_a),
        .lane_coef_b      (lane_coef_b),
        .lane_coef_c      (lane_coef_c),
        .lane_dx          (lane_dx),
        .lane_dy          (lane_dy),
        .front_idle       (front_idle)
    );

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : gen_lane
            tps_plane_lane u_lane (
                .clk       (clk),
                .rst       (rst),
                .scan_en   (scan_en),
                .in_valid  (lane_in_valid),
                .coef_a    (lane_coef_a[32*lane +: 32]),
                .coef_b    (lane_coef_b[32*lane +: 32]),
                .coef_c    (lane_coef_c[32*lane +: 32]),
                .dx        (lane_dx[5*lane +: 5]),
                .dy        (lane_dy[5*lane +: 5]),
                .out_valid (lane_out_valid[lane]),
                .result    (lane_result[32*lane +: 32])
            );
        end
    endgenerate

    tps_req_issue #(
        .LANES (LANES)
    ) u_req_issue (
        .clk              (clk),
        .rst              (rst),
        .scan_en          (scan_en),
        .alloc_valid      (alloc_valid),
        .alloc_header     (alloc_header),
        .lane_out_valid   (lane_out_valid[0]),
        .lane_result      (lane_result),
        .req_room         (req_room),
        .req_collect_idle (req_collect_idle),
        .req_idle         (req_idle),
        .treq_valid       (treq_valid_q),
        .treq_data        (treq_data),
        .treq_ready       (treq_ready)
    );

    // transfer report
    // The tag table takes the report a cycle late, which keeps treq_ready to
    // a register at the port.
    always @(posedge clk) begin
        if (rst) begin
            sent_valid <= 1'b0;
        end else begin
            sent_valid <= treq_valid && treq_ready;
        end
        sent_tag <= treq_data[261:256];
    end

    tps_tag_table u_tag_table (
        .clk            (clk),
        .rst            (rst),
        .alloc_valid    (alloc_valid),
        .alloc_tag      (alloc_tag),
        .alloc_slot     (alloc_slot),
        .alloc_quad     (alloc_quad),
        .alloc_stage    (alloc_stage),
        .sent_valid     (sent_valid),
        .sent_tag       (sent_tag),
        .tag_free_valid (tag_free_valid),
        .tag_free_id    (tag_free_id),
        .lookup_valid   (lookup_valid),
        .lookup_tag     (lookup_tag),
        .lookup_hit     (lookup_hit),
        .lookup_slot    (lookup_slot),
        .lookup_quad    (lookup_quad),
        .lookup_stage   (lookup_stage),
        .retire_valid   (retire_valid),
        .retire_tag     (retire_tag),
        .tag_idle       (tag_idle)
    );

    tps_writeback u_writeback (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .bist_hold    (bist_hold),
        .tret_valid   (tret_valid),
        .tret_data    (tret_data),
        .tret_credit  (tret_credit_q),
        .lookup_valid (lookup_valid),
        .lookup_tag   (lookup_tag),
        .lookup_hit   (lookup_hit),
        .lookup_slot  (lookup_slot),
        .lookup_quad  (lookup_quad),
        .lookup_stage (lookup_stage),
        .write_valid  (write_valid),
        .write_group  (write_group),
        .write_row    (write_row),
        .write_data   (write_data),
        .write_grant  (write_grant),
        .retire_valid (retire_valid),
        .retire_tag   (retire_tag),
        .retire_slot  (retire_slot),
        .return_error (return_error)
    );

    tps_task_table u_task_table (
        .clk          (clk),
        .rst          (rst),
        .bist_hold    (bist_hold),
        .admit_ready  (admit_ready),
        .admit_slot   (admit_slot),
        .admit_valid  (admit_valid),
        .alloc_valid  (alloc_valid),
        .alloc_slot   (alloc_slot),
        .alloc_close  (alloc_close),
        .retire_valid (retire_valid),
        .retire_slot  (retire_slot),
        .last_valid   (last_valid),
        .last_slot    (last_slot),
        .srel_valid   (srel_valid_q),
        .srel_task    (srel_task),
        .srel_ready   (srel_ready),
        .tag_idle     (tag_idle),
        .back_idle    (back_idle)
    );

    tps_bank_array u_bank_array (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .write_valid    (write_valid),
        .write_group    (write_group),
        .write_row      (write_row),
        .write_data     (write_data),
        .write_grant    (write_grant),
        .read_valid     (read_valid),
        .read_group     (read_group),
        .read_row       (read_row),
        .read_grant     (read_grant),
        .read_data      (read_data),
        .bist_sel       (bist_sel[10:3]),
        .bist_ce        (bist_ce),
        .bist_we        (bist_we),
        .bist_addr      (bist_addr),
        .bist_data      (bist_data),
        .bist_compare   (bist_compare),
        .bist_clear     (bist_clear),
        .bist_fail      (bist_fail[10:3]),
        .bist_fail_addr (bist_fail_addr[87:24])
    );

    tps_shader_read u_shader_read (
        .clk        (clk),
        .rst        (rst),
        .scan_en    (scan_en),
        .bist_hold  (bist_hold),
        .srd_valid  (srd_valid),
        .srd_last   (srd_last),
        .srd_addr   (srd_addr),
        .srd_ready  (srd_ready_q),
        .srd_rvalid (srd_rvalid_q),
        .srd_rdata  (srd_rdata),
        .read_valid (read_valid),
        .read_group (read_group),
        .read_row   (read_row),
        .read_grant (read_grant),
        .read_data  (read_data),
        .last_valid (last_valid),
        .last_slot  (last_slot)
    );

    tps_mbist u_mbist (
        .clk           (clk),
        .rst           (rst),
        .tap_start     (tap_start),
        .tap_mask      (tap_mask),
        .front_idle    (front_idle),
        .back_idle     (back_idle),
        .ingress_error (ingress_error),
        .return_error  (return_error),
        .ingress_hold  (start_pending),
        .bist_hold     (bist_hold),
        .bist_sel      (bist_sel),
        .bist_ce       (bist_ce),
        .bist_we       (bist_we),
        .bist_addr     (bist_addr),
        .bist_data     (bist_data),
        .bist_compare  (bist_compare),
        .bist_clear    (bist_clear),
        .bist_done     (bist_done),
        .bist_aborted  (bist_aborted),
        .bist_busy     (bist_busy),
        .error_flag    (error_flag)
    );

    tps_tap #(
        .IDCODE_VERSION      (IDCODE_VERSION),
        .IDCODE_PART         (IDCODE_PART),
        .IDCODE_MANUFACTURER (IDCODE_MANUFACTURER)
    ) u_tap (
        .tck            (tck),
        .trst_n         (trst_n),
        .tms            (tms),
        .tdi            (tdi),
        .tdo            (tdo),
        .test_mode      (test_mode),
        .bist_done      (bist_done),
        .bist_aborted   (bist_aborted),
        .bist_busy      (bist_busy),
        .error_flag     (error_flag),
        .bist_fail      (bist_fail),
        .bist_fail_addr (bist_fail_addr),
        .tap_start      (tap_start),
        .tap_mask       (tap_mask)
    );

endmodule
