module tps_shader_read (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         bist_hold,

    input  wire         srd_valid,
    input  wire         srd_last,
    input  wire [8:0]   srd_addr,
    output reg          srd_ready,
    output reg          srd_rvalid,
    output reg  [255:0] srd_rdata,

    output wire         read_valid,
    output wire         read_group,
    output wire [7:0]   read_row,
    input  wire         read_grant,
    input  wire [255:0] read_data,

    output wire         last_valid,
    output wire [4:0]   last_slot
);

    reg        port_valid;
    reg        port_last;
    reg [8:0]  port_addr;
    reg        port_taken;
    reg [8:0]  wait_addr0;
    reg [8:0]  wait_addr1;
    reg [1:0]  wait_count;
    reg [1:0]  wait_count_next;
    reg        issued;
    reg        selected;
    wire       accepted;
    wire       waiting;
    wire       pop_wait;
    wire       push_wait;
    wire [8:0] request_addr;
    wire       data_clk;

    // port register
    always @(posedge clk) begin
        if (rst) begin
            port_valid <= 1'b0;
            port_taken <= 1'b0;
        end else begin
            port_valid <= srd_valid;
            port_taken <= srd_ready;
        end
    end

    always @(posedge clk) begin
        port_last <= srd_last;
        port_addr <= srd_addr;
    end

    assign accepted = port_valid & port_taken;
    assign last_valid = accepted & port_last;
    assign last_slot = port_addr[8:4];

    // oldest read goes to the banks
    assign waiting = wait_count != 2'd0;
    assign request_addr = waiting ? wait_addr0 : port_addr;
    assign read_valid = waiting | accepted;
    assign read_group = request_addr[4] ^ request_addr[2] ^ request_addr[0];
    assign read_row = request_addr[8:1];

    // two-entry skid behind the port register
    assign pop_wait = read_grant & waiting;
    assign push_wait = accepted & ~(read_grant & ~waiting);

    always @(*) begin
        wait_count_next = wait_count;
        if (pop_wait & ~push_wait)
            wait_count_next = wait_count - 2'd1;
        else if (push_wait & ~pop_wait)
            wait_count_next = wait_count + 2'd1;
    end

    always @(posedge clk) begin
        if (rst)
            wait_count <= 2'd0;
        else
            wait_count <= wait_count_next;
    end

    always @(posedge clk) begin
        if (pop_wait)
            wait_addr0 <= wait_addr1;
        if (push_wait) begin
            if (wait_count_next == 2'd1)
                wait_addr0 <= port_addr;
            else
                wait_addr1 <= port_addr;
        end
    end

    // Ready also counts the read that may sit in the port register, so a read
    // never queues behind more than one that lost a contention and the
    // latency stays within five cycles.
    always @(posedge clk) begin
        if (rst)
            srd_ready <= 1'b0;
        else
            srd_ready <= ~bist_hold & (wait_count_next == 2'd0 | (wait_count_next == 2'd1 & ~srd_ready));
    end

    // bank read, select, output register
    always @(posedge clk) begin
        if (rst) begin
            issued <= 1'b0;
            selected <= 1'b0;
            srd_rvalid <= 1'b0;
        end else begin
            issued <= read_grant;
            selected <= issued;
            srd_rvalid <= selected;
        end
    end

    tps_clock_gate u_rdata_gate (
        .clk         (clk),
        .enable      (selected),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always @(posedge data_clk) begin
        srd_rdata <= read_data;
    end

endmodule
