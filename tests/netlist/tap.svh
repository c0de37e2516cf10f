  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_TEST_MODE = 4'b0010;
  localparam logic [3:0] IR_RESULT = 4'b0011;
  localparam logic [3:0] IR_STATUS = 4'b0100;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [3:0] IR_CAPTURE = 4'b0001;

  // Results come back in module variables, because Icarus mishandles an
  // output argument bound to a bit select inside an automatic task.
  logic tap_tdo;
  logic [127:0] tap_out;
  realtime tap_fall_time;
  realtime tap_update_time;

  // tms and tdi change just after the falling edge, tdo is taken at the rising edge
  task tap_step(input logic tms_value, input logic tdi_value);
    @(negedge tck);
    tap_fall_time = $realtime;
    #1;
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tap_tdo = tdo;
  endtask

  // ends in Run-Test/Idle
  task tap_reset();
    @(negedge tck);
    trst_n = 1'b0;
    tms = 1'b1;
    repeat (2) @(negedge tck);
    trst_n = 1'b1;
    repeat (5) tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
  endtask

  // from Run-Test/Idle through Shift-DR and Update-DR back to Run-Test/Idle
  task tap_dr(input int length, input logic [127:0] data_in);
    tap_out = '0;
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i]);
      tap_out[i] = tap_tdo;
    end
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);

    // the register takes the update at the falling edge of tck in Update-DR
    tap_update_time = tap_fall_time;
  endtask

  task tap_ir(input logic [3:0] code);
    tap_out = '0;
    tap_step(1'b1, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i]);
      tap_out[i] = tap_tdo;
    end
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
  endtask
