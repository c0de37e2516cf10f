`timescale 1ns/1ps

module bist_tb;

  `include "tps_dut.svh"
  `include "tap.svh"

  localparam logic [31:0] IDCODE = 32'h1A5C5001;
  localparam logic [11:0] TEST_MODE_RESET = 12'hFFE;
  localparam logic [11:0] TEST_MODE_START = 12'hFFF;
  localparam int MACROS = 11;
  localparam int RESULT_LENGTH = 99;
  localparam int STATUS_POLLS = 100;

  // The SRAM model's stuck-at-0 bit is in word 8'h5A. The march first reads
  // that word as ones in its third element, so that is the first failing read.
  localparam logic [7:0] FAULT_ADDRESS = 8'h5A;

  function automatic string macro_name(input int macro);
    case (macro)
      0: return "u_coef_a";
      1: return "u_coef_b";
      2: return "u_coef_c";
      default: return $sformatf("u_bank%0d", macro - 3);
    endcase
  endfunction

  initial begin
    #2;
    forever begin
      #0.556 clk = ~clk;
      #0.555 clk = ~clk;
    end
  end

  initial begin
    #3.217;
    forever #10 tck = ~tck;
  end

  initial begin
    #200000;
    check(1'b0, "bench time limit of 200 us");
    finish();
  end

  initial begin
    logic [15:0] pattern;
    logic [3:0] status;
    logic [8:0] field;
    string expect_name;
    int expect_macro;
    int polls;
    bit busy_seen;
    realtime start_time;

    expect_macro = -1;
    if ($value$plusargs("expect_fail=%s", expect_name)) begin
      for (int m = 0; m < MACROS; m++) begin
        if (macro_name(m) == expect_name) begin
          expect_macro = m;
        end
      end
      check(expect_macro >= 0, $sformatf("%s is one of the eleven macros", expect_name));
    end

    // both resets at power-up, trst_n released first so that start is 0 in the core before rst_n rises
    #1;
    rst_n = 1'b0;
    trst_n = 1'b0;
    repeat (2) @(negedge tck);
    trst_n = 1'b1;
    repeat (16) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (16) @(posedge clk);
    tap_reset();

    // identification and bypass
    tap_dr(32, '0);
    check(tap_out[31:0] === IDCODE, $sformatf("IDCODE after TAP reset %h, expected %h", tap_out[31:0], IDCODE));
    tap_ir(IR_BYPASS);
    check(tap_out[3:0] === IR_CAPTURE, $sformatf("Capture-IR value %b, expected %b", tap_out[3:0], IR_CAPTURE));
    pattern = $urandom;
    tap_dr(16, pattern);
    check(tap_out[15:0] === {pattern[14:0], 1'b0},
          $sformatf("BYPASS (4'b1111) %h in, %h out, expected %h", pattern, tap_out[15:0], {pattern[14:0], 1'b0}));
    tap_ir(4'b1010);
    pattern = $urandom;
    tap_dr(16, pattern);
    check(tap_out[15:0] === {pattern[14:0], 1'b0},
          $sformatf("BYPASS (4'b1010) %h in, %h out, expected %h", pattern, tap_out[15:0], {pattern[14:0], 1'b0}));
    tap_ir(IR_IDCODE);
    pattern = $urandom;
    tap_dr(32 + 16, pattern);
    check(tap_out[31:0] === IDCODE, $sformatf("IDCODE instruction %h, expected %h", tap_out[31:0], IDCODE));
    check(tap_out[32 +: 16] === pattern, $sformatf("IDCODE length, tdi %h after 32 bits, expected %h", tap_out[32 +: 16],
                                                   pattern));

    // state before the test
    tap_ir(IR_STATUS);
    tap_dr(4, '0);
    check(tap_out[3:0] === 4'b0000, $sformatf("STATUS before the test %b, expected 0000", tap_out[3:0]));
    tap_ir(IR_RESULT);
    tap_dr(RESULT_LENGTH, '0);
    check(tap_out[RESULT_LENGTH-1:0] === '0, "RESULT before the test is zero");

    // mask first, then start
    tap_ir(IR_TEST_MODE);
    tap_dr(12, TEST_MODE_RESET);
    check(tap_out[11:0] === TEST_MODE_RESET, $sformatf("TEST_MODE after reset %h, expected %h", tap_out[11:0], TEST_MODE_RESET));
    tap_dr(12, TEST_MODE_START);
    start_time = tap_update_time;
    check(tap_out[11:0] === TEST_MODE_RESET, $sformatf("TEST_MODE with the mask written %h, expected %h", tap_out[11:0],
                                                    TEST_MODE_RESET));

    // poll for done
    tap_ir(IR_STATUS);
    busy_seen = 1'b0;
    status = '0;
    for (polls = 1; polls <= STATUS_POLLS; polls++) begin
      tap_dr(4, '0);
      status = tap_out[3:0];
      busy_seen |= status[2] === 1'b1;
      if (status[0] !== 1'b0) begin
        break;
      end
    end
    if (status[0] === 1'b1) begin
      check(1'b1, $sformatf("done after %0d STATUS reads, %0.0f tck cycles after the start", polls,
                            ($realtime - start_time) / 20.0));
    end else begin
      check(1'b0, $sformatf("done not seen in %0d STATUS reads, STATUS %b", STATUS_POLLS, status));
    end
    check(busy_seen, "busy seen while the test ran");
    tap_dr(4, '0);
    check(tap_out[3:0] === 4'b0001, $sformatf("STATUS after the test %b, expected 0001 (done only)", tap_out[3:0]));

    // one field per macro, then tdi after 99 bits
    tap_ir(IR_RESULT);
    pattern = $urandom;
    tap_dr(RESULT_LENGTH + 16, pattern);
    check(tap_out[RESULT_LENGTH +: 16] === pattern, $sformatf("RESULT length, tdi %h after %0d bits, expected %h",
                                                           tap_out[RESULT_LENGTH +: 16], RESULT_LENGTH, pattern));
    for (int m = 0; m < MACROS; m++) begin
      field = tap_out[9 * m +: 9];
      if (m == expect_macro) begin
        check(field === {1'b1, FAULT_ADDRESS}, $sformatf("macro %0d (%s) fail %b address %h, expected fail at %h", m,
                                                         macro_name(m), field[8], field[7:0], FAULT_ADDRESS));
      end else begin
        check(field === 9'd0, $sformatf("macro %0d (%s) fail %b address %h, expected a pass", m, macro_name(m),
                                        field[8], field[7:0]));
      end
    end

    tap_ir(IR_TEST_MODE);
    tap_dr(12, TEST_MODE_RESET);
    check(tap_out[11:0] === TEST_MODE_RESET, $sformatf("TEST_MODE after the test %h, start cleared", tap_out[11:0]));
    finish();
  end

endmodule
