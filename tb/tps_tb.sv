module tps_tb;

  import tps_tb_fp::*;

  localparam int MAX_TASKS = 4096;
  localparam int CREDITS = 8;
  localparam logic [31:0] IDCODE_VALUE = 32'h1A5C5001;
  localparam logic [11:0] TEST_MODE_RESET = 12'hFFE;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_TEST_MODE = 4'b0010;
  localparam logic [3:0] IR_RESULT = 4'b0011;
  localparam logic [3:0] IR_STATUS = 4'b0100;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam int RESULT_LENGTH = 99;
  localparam int MARCH_CYCLES = 2560;
  localparam int HOLD_CYCLES = 8 + MARCH_CYCLES + 4;
  localparam int HOLD_EDGE = 12;

  string test_name;
  string profile;
  int seed;
  real period_ns;
  int lanes;
  longint watchdog_cycles;

  logic clk;
  logic rst_n;
  logic rast_valid;
  logic [127:0] rast_data;
  wire rast_ready;
  wire treq_valid;
  wire [287:0] treq_data;
  logic treq_ready;
  logic tret_valid;
  logic [271:0] tret_data;
  wire tret_credit;
  wire srel_valid;
  wire [4:0] srel_task;
  logic srel_ready;
  logic srd_valid;
  logic srd_last;
  logic [8:0] srd_addr;
  wire srd_ready;
  wire srd_rvalid;
  wire [255:0] srd_rdata;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  wire [15:0] scan_out;
  logic tck;
  logic tms;
  logic tdi;
  wire tdo;
  logic trst_n;

  tps dut (
    .clk(clk),
    .rst_n(rst_n),
    .rast_valid(rast_valid),
    .rast_data(rast_data),
    .rast_ready(rast_ready),
    .treq_valid(treq_valid),
    .treq_data(treq_data),
    .treq_ready(treq_ready),
    .tret_valid(tret_valid),
    .tret_data(tret_data),
    .tret_credit(tret_credit),
    .srel_valid(srel_valid),
    .srel_task(srel_task),
    .srel_ready(srel_ready),
    .srd_valid(srd_valid),
    .srd_last(srd_last),
    .srd_addr(srd_addr),
    .srd_ready(srd_ready),
    .srd_rvalid(srd_rvalid),
    .srd_rdata(srd_rdata),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .trst_n(trst_n)
  );

  longint cycle = 0;
  int error_count = 0;

  function automatic void fail(string message);
    if (error_count >= 5) begin
      return;
    end
    error_count++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (error_count >= 5) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // random numbers

  logic [63:0] random_state = 64'h2545F4914F6CDD1D;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int below(int limit);
    if (limit <= 1) begin
      return 0;
    end
    return int'(random32() % 32'(limit));
  endfunction

  function automatic bit chance(int percent);
    return below(100) < percent;
  endfunction

  function automatic logic [127:0] random128();
    return {random32(), random32(), random32(), random32()};
  endfunction

  function automatic logic [255:0] random256();
    return {random128(), random128()};
  endfunction

  // environment settings, changed by the tests

  int rast_gap_percent = 0;
  bit rast_enable = 1;
  bit rast_filler = 0;
  int treq_ready_percent = 100;
  int texture_latency_min = 1;
  int texture_latency_max = 1;
  int return_gap_percent = 0;
  bit texture_in_order = 0;
  bit texture_hold_all = 0;
  int srel_ready_percent = 100;
  int read_gap_percent = 0;
  int read_period = 1;
  bit shader_enable = 1;
  bit shader_hold_all = 0;
  logic [31:0] shader_hold_slots = '0;
  bit shader_shuffle = 0;
  bit shader_reread = 0;
  bit reset_read_probe = 0;
  int special_percent = 0;
  int position_focus_percent = 0;
  int reserved_percent = 0;
  int stray_percent = 0;
  bit check_ingress_held = 0;
  bit check_ports_held = 0;

  // rasterizer packets

  logic [127:0] rast_queue[$];

  // static methods keep the build small, because Verilator copies a module function into every caller
  class rasterizer;

    static function automatic void push_config(int stages, logic [47:0] descriptors);
      logic [127:0] beat;
      beat = random128();
      beat[127:126] = 2'b10;
      beat[1:0] = 2'(stages - 1);
      beat[63:16] = descriptors;
      rast_queue.push_back(beat);
    endfunction

    // values: A, B and C for u, then A, B and C for v
    static function automatic void push_coefficients(logic [7:0] index, logic [5:0][31:0] values, logic [1:0] second_kind);
      logic [127:0] beat;
      beat = random128();
      beat[127:126] = 2'b01;
      beat[103:96] = index;
      beat[95:64] = values[1];
      beat[63:32] = values[3];
      beat[31:0] = values[0];
      rast_queue.push_back(beat);
      beat = random128();
      beat[127:126] = second_kind;
      beat[95:64] = values[5];
      beat[63:32] = values[2];
      beat[31:0] = values[4];
      rast_queue.push_back(beat);
    endfunction

    static function automatic void push_quad(logic [5:0] primitive_number, logic [7:0] position, logic [3:0] coverage, bit last);
      logic [127:0] beat;
      beat = random128();
      beat[127:126] = 2'b00;
      beat[5:0] = primitive_number;
      beat[9:6] = position[3:0];
      beat[13:10] = position[7:4];
      beat[17:14] = coverage;
      beat[18] = last;
      rast_queue.push_back(beat);
    endfunction

    static function automatic void push_reserved();
      logic [127:0] beat;
      beat = random128();
      beat[127:126] = 2'b11;
      rast_queue.push_back(beat);
    endfunction

    // coefficient values

    static function automatic logic [31:0] ordinary_coefficient();
      logic [31:0] bits;
      bits = random32();
      return {bits[31], 8'(118 + below(16)), bits[22:0]};
    endfunction

    static function automatic logic [31:0] random_coefficient();
      logic [31:0] bits;
      bits = random32();
      if (!chance(special_percent)) begin
        return {bits[31], 8'(112 + below(28)), bits[22:0]};
      end
      case (below(12))
        0: return {bits[31], 31'd0};
        1: return {bits[31], 8'h00, bits[22:1], 1'b1};
        2: return {bits[31], 8'hFF, 23'd0};
        3: return {bits[31], 8'hFF, bits[22:1], 1'b1};
        4: return {bits[31], 8'(248 + below(7)), bits[22:0]};
        5: return {bits[31], 8'(1 + below(8)), bits[22:0]};
        6: return {bits[31], 8'(120 + below(16)), bits[22:12], 12'd0};
        7: return {bits[31], 8'(1 + below(254)), bits[22:0]};
        8: return {bits[31], 8'd127, 23'd0};
        9: return {bits[31], 8'(130 + below(8)), 23'h7FFFFF};
        10: return {bits[31], 8'(100 + below(50)), 23'd0};
        default: return {bits[31], 8'(90 + below(70)), bits[22:0]};
      endcase
    endfunction

    static function automatic logic [7:0] random_position();
      if (chance(position_focus_percent)) begin
        case (below(4))
          0: return 8'h00;
          1: return 8'h53;
          2: return 8'hFF;
          default: return 8'h27;
        endcase
      end
      return 8'(random32());
    endfunction

    // one plane of a stage, sometimes built to cancel exactly at one pixel
    static function automatic logic [2:0][31:0] random_plane();
      logic [2:0][31:0] plane_values;
      logic [7:0] position;
      logic [4:0] dx;
      logic [4:0] dy;
      logic [31:0] inner;
      int exponent;
      int higher;
      int lower;
      plane_values[0] = random_coefficient();
      plane_values[1] = random_coefficient();
      plane_values[2] = random_coefficient();
      if (chance(special_percent / 2)) begin
        plane_values[1] = plane_values[0] ^ 32'h80000000;
      end

      // B near -A, sometimes with an inner sum below 2^-126
      if (chance(special_percent / 2)) begin
        if (chance(30)) begin
          plane_values[0] = {1'(random32()), 8'(1 + below(40)), 23'(random32())};
        end
        plane_values[1] = plane_values[0] ^ 32'h80000000 ^ (random32() & ((32'h1 << below(24)) - 1));
      end

      // C near the inner sum of one pixel
      if (chance(special_percent)) begin
        position = random_position();
        dx = {position[3:0], 1'(random32())};
        dy = {position[7:4], 1'(random32())};
        inner = round_float(exact_sum(product(plane_values[0], dx), product(plane_values[1], dy)));
        exponent = int'(inner[30:23]) + below(81) - 40;
        exponent = exponent < 1 ? 1 : exponent > 254 ? 254 : exponent;
        if (inner[30:23] == 8'h00 || inner[30:23] == 8'hFF) begin
          plane_values[2] = inner ^ 32'h80000000;
        end else begin
          // 23 to 26 binades apart, the far add rounds into the next binade or subtracts out of one
          higher = int'(inner[30:23]) + 23 + below(4);
          lower = int'(inner[30:23]) - 23 - below(4);
          higher = higher > 254 ? 254 : higher;
          lower = lower < 1 ? 1 : lower;
          case (below(7))
            0: plane_values[2] = inner ^ 32'h80000000;
            1: plane_values[2] = inner ^ 32'h80000000 ^ (random32() & ((32'h1 << below(24)) - 1));
            2: plane_values[2] = {1'(random32()), 8'(exponent), 23'(random32())};
            3: plane_values[2] = {~inner[31], 8'(exponent), 23'd0};
            4: plane_values[2] = {~inner[31], 8'(higher), 23'd0};
            5: plane_values[2] = {inner[31], 8'(higher), 23'h7FFFFF};
            default: plane_values[2] = {1'(random32()), 8'(lower), 23'(random32())};
          endcase
        end
      end
      return plane_values;
    endfunction

    static function automatic logic [5:0][31:0] random_coefficients();
      logic [2:0][31:0] u_plane;
      logic [2:0][31:0] v_plane;
      u_plane = random_plane();
      v_plane = random_plane();
      return {v_plane, u_plane};
    endfunction

    static function automatic logic [5:0][31:0] ordinary_coefficients();
      logic [5:0][31:0] values;
      for (int i = 0; i < 6; i++) begin
        values[i] = ordinary_coefficient();
      end
      return values;
    endfunction

    static function automatic logic [47:0] random_descriptors();
      return 48'({random32(), random32()});
    endfunction

    static function automatic void push_task(int quads, logic [5:0] primitive_number, bit last_bit);
      for (int q = 0; q < quads; q++) begin
        push_quad(primitive_number, 8'(random32()), 4'(random32()), last_bit && q == quads - 1);
      end
    endfunction

    static function automatic void push_primitive(logic [5:0] primitive_number);
      for (int s = 0; s < 4; s++) begin
        push_coefficients({primitive_number, 2'(s)}, random_coefficients(), 2'(random32()));
      end
    endfunction

  endclass

  // traffic generator

  typedef enum int {
    GENERATE_NONE,
    GENERATE_WORKLOAD,
    GENERATE_RANDOM,
    GENERATE_SMALL
  } generate_mode_t;

  generate_mode_t generate_mode = GENERATE_NONE;
  int generate_budget = 0;
  int generate_stages = 1;
  bit generate_prologue = 1;
  bit generate_prologue_config = 1;
  int generate_primitive = 0;
  int generate_default_tasks = 0;
  logic [5:0] primitive_pool[8];

  function automatic logic [5:0] next_primitive();
    generate_primitive = (generate_primitive + 1) % 64;
    return 6'(generate_primitive);
  endfunction

  function automatic void generate_task();
    logic [5:0] primitive_number;
    int quads;
    bit no_last;
    case (generate_mode)
      GENERATE_WORKLOAD: begin
        if (generate_prologue) begin
          rasterizer::push_config(generate_stages, rasterizer::random_descriptors());
          generate_prologue = 0;
        end
        for (int k = 0; k < 2; k++) begin
          primitive_number = next_primitive();
          for (int s = 0; s < generate_stages; s++) begin
            rasterizer::push_coefficients({primitive_number, 2'(s)}, rasterizer::ordinary_coefficients(), 2'(random32()));
          end
          for (int q = 0; q < 2; q++) begin
            rasterizer::push_quad(primitive_number, 8'(random32()), 4'(random32()), k == 1 && q == 1);
          end
        end
      end
      GENERATE_SMALL: begin
        if (generate_prologue) begin
          rasterizer::push_config(generate_stages, rasterizer::random_descriptors());
          generate_prologue = 0;
        end
        for (int k = 0; k < 4; k++) begin
          primitive_number = next_primitive();
          for (int s = 0; s < generate_stages; s++) begin
            rasterizer::push_coefficients({primitive_number, 2'(s)}, rasterizer::ordinary_coefficients(), 2'(random32()));
          end
          rasterizer::push_quad(primitive_number, 8'(random32()), 4'(random32()), k == 3);
        end
      end
      GENERATE_RANDOM: begin
        if (generate_prologue) begin
          if (generate_prologue_config) begin
            rasterizer::push_config(1 + below(4), rasterizer::random_descriptors());
          end else begin
            generate_default_tasks = 4;
          end
          for (int i = 0; i < 8; i++) begin
            primitive_pool[i] = 6'(random32());
            for (int s = 0; s < 4; s++) begin
              rasterizer::push_coefficients({primitive_pool[i], 2'(s)}, rasterizer::random_coefficients(), 2'(random32()));
            end
          end
          generate_prologue = 0;
          generate_prologue_config = 1;
        end
        if (generate_default_tasks > 0) begin
          generate_default_tasks--;
        end else if (chance(20)) begin
          rasterizer::push_config(1 + below(4), rasterizer::random_descriptors());
        end
        for (int i = below(3); i > 0; i--) begin
          rasterizer::push_coefficients({primitive_pool[below(8)], 2'(random32())}, rasterizer::random_coefficients(), 2'(random32()));
        end
        if (chance(reserved_percent)) begin
          rasterizer::push_reserved();
        end
        quads = 1 + below(4);
        no_last = quads == 4 && chance(30);
        for (int q = 0; q < quads; q++) begin
          if (q > 0 && chance(10)) begin
            rasterizer::push_coefficients({primitive_pool[below(8)], 2'(random32())}, rasterizer::random_coefficients(), 2'(random32()));
          end
          rasterizer::push_quad(primitive_pool[below(8)], rasterizer::random_position(), 4'(random32()), !no_last && q == quads - 1);
        end
      end
      default: ;
    endcase
    generate_budget--;
  endfunction

  // scoreboard state

  typedef struct {
    int quads;
    bit closed;
    int stages;
    logic [3:0][11:0] descriptors;
    int requests;
    int returns;
    bit released;
    bit freed;
    int some_tag;
    longint first_cycle;
    longint first_quad_beat;
    longint complete_cycle;
    longint free_cycle;
  } task_record_t;

  typedef struct {
    int task_id;
    int quad;
    int stage;
    logic [25:0] header;
    logic [255:0] coordinates;
    logic [3:0] known;
  } request_t;

  typedef struct {
    int tag;
    int task_id;
    int quad;
    int stage;
    logic [255:0] data;
    longint due;
  } return_t;

  typedef struct {
    logic [8:0] address;
    longint accepted;
    logic [255:0] data;
    bit known;
    bit late;
  } read_t;

  task_record_t tasks [MAX_TASKS];
  int task_count = 0;
  int open_task = -1;
  int freed_count = 0;
  int released_count = 0;

  int config_stages = 1;
  logic [3:0][11:0] config_descriptors = '0;
  logic [5:0][31:0] coefficient [256];
  bit coefficient_known [256];
  bit parse_second_beat = 0;
  logic [127:0] first_beat;

  request_t expected_requests[$];
  return_t texture_pending[$];
  return_t tag_record [64];
  bit tag_busy [64];
  bit texture_hold_task [MAX_TASKS];
  int texture_force_task = -1;
  int texture_force_quad = 0;
  bit texture_repeat = 0;
  bit repeat_due = 0;
  logic [271:0] repeat_word;
  int bad_tag_request = -1;
  int stray_burst = 0;
  bit same_edge_return = 0;
  int same_edge_tag = -1;
  int credits = CREDITS;
  longint last_return_activity = -100;

  logic [255:0] result_data [512];
  bit result_known [512];
  int slot_next_release [32];
  int completed_unreleased[$];

  int shader_ready_tasks[$];
  logic [9:0] shader_plan[$];
  logic [9:0] shader_injected[$];
  bit shader_have_read = 0;
  logic [9:0] shader_read;
  read_t pending_reads[$];

  bit treq_waiting = 0;
  logic [287:0] treq_held;
  bit srel_waiting = 0;
  logic [4:0] srel_held;
  bit reset_fell = 0;
  int edges_since_reset = 0;

  longint treq_count = 0;
  longint read_count = 0;
  longint beats_since_reset = 0;
  int reserved_beats = 0;
  int bad_returns = 0;
  int slow_reads = 0;
  int read_latency [512];
  longint read_accepted [512];
  longint previous_read_sampled = -100;
  int five_cycle_reads = 0;
  int read_stalls = 0;
  longint fastest_release = 1000;
  longint tap_update_cycle = 0;

  // memory test state
  int held_from_task = -1;
  longint hold_run = 0;
  longint hold_began = 0;
  longint last_hold = 0;
  bit keep_coefficients = 0;

  function automatic logic [8:0] address_of(int task_id, int quad, int stage);
    return {5'(task_id % 32), 2'(quad), 2'(stage)};
  endfunction

  function automatic bit task_complete(int task_id);
    int total;
    total = tasks[task_id].quads * tasks[task_id].stages;
    return tasks[task_id].closed && tasks[task_id].requests == total && tasks[task_id].returns == total;
  endfunction

  function automatic void reset_models();
    rast_queue.delete();
    expected_requests.delete();
    texture_pending.delete();
    completed_unreleased.delete();
    shader_ready_tasks.delete();
    shader_plan.delete();
    shader_injected.delete();
    pending_reads.delete();
    shader_have_read = 0;
    if (reset_read_probe) begin
      shader_injected.push_back({1'b0, 9'(random32())});
    end
    for (int i = 0; i < 64; i++) begin
      tag_busy[i] = 0;
    end
    for (int i = 0; i < MAX_TASKS; i++) begin
      texture_hold_task[i] = 0;
    end
    if (!keep_coefficients) begin
      for (int i = 0; i < 256; i++) begin
        coefficient_known[i] = 0;
      end
    end
    for (int i = 0; i < 512; i++) begin
      result_known[i] = 0;
    end
    for (int i = 0; i < 32; i++) begin
      slot_next_release[i] = i;
    end
    texture_force_task = -1;
    texture_repeat = 0;
    repeat_due = 0;
    bad_tag_request = -1;
    stray_burst = 0;
    same_edge_return = 0;
    same_edge_tag = -1;
    credits = CREDITS;
    task_count = 0;
    open_task = -1;
    freed_count = 0;
    released_count = 0;
    last_return_activity = -100;
    config_stages = 1;
    config_descriptors = '0;
    parse_second_beat = 0;
    treq_waiting = 0;
    srel_waiting = 0;
    beats_since_reset = 0;
    generate_prologue = 1;
    previous_read_sampled = -100;
    held_from_task = -1;
    hold_run = 0;
  endfunction

  // ingress

  function automatic void accept_quad(logic [127:0] beat);
    int task_id;
    int quad;
    logic [7:0] index;
    logic [5:0][31:0] values;
    logic [4:0] dx;
    logic [4:0] dy;
    request_t request;
    if (open_task < 0) begin
      if (task_count >= MAX_TASKS) begin
        fail("bench task table full");
        $finish;
      end
      task_id = task_count;
      task_count++;
      tasks[task_id].quads = 0;
      tasks[task_id].closed = 0;
      tasks[task_id].stages = config_stages;
      tasks[task_id].descriptors = config_descriptors;
      tasks[task_id].requests = 0;
      tasks[task_id].returns = 0;
      tasks[task_id].released = 0;
      tasks[task_id].freed = 0;
      tasks[task_id].some_tag = -1;
      tasks[task_id].first_cycle = cycle;
      tasks[task_id].first_quad_beat = beats_since_reset;
      tasks[task_id].complete_cycle = 0;
      tasks[task_id].free_cycle = 0;
      open_task = task_id;
    end
    task_id = open_task;
    quad = tasks[task_id].quads;
    tasks[task_id].quads++;
    for (int s = 0; s < tasks[task_id].stages; s++) begin
      index = {beat[5:0], 2'(s)};
      values = coefficient[index];
      request.task_id = task_id;
      request.quad = quad;
      request.stage = s;
      request.header = {beat[13:10], beat[9:6], beat[17:14], tasks[task_id].descriptors[s], 2'(s)};
      request.known = {4{coefficient_known[index]}};
      for (int p = 0; p < 4; p++) begin
        dx = {beat[9:6], p[0]};
        dy = {beat[13:10], p[1]};
        request.coordinates[64*p +: 32] = plane(values[0], values[1], values[2], dx, dy);
        request.coordinates[64*p+32 +: 32] = plane(values[3], values[4], values[5], dx, dy);
      end
      expected_requests.push_back(request);
    end
    if (beat[18] || quad == 3) begin
      tasks[task_id].closed = 1;
      open_task = -1;
    end
  endfunction

  function automatic void accept_beat(logic [127:0] beat);
    logic [7:0] index;
    beats_since_reset++;
    if (parse_second_beat) begin
      index = first_beat[103:96];
      coefficient[index][0] = first_beat[31:0];
      coefficient[index][1] = first_beat[95:64];
      coefficient[index][2] = beat[63:32];
      coefficient[index][3] = first_beat[63:32];
      coefficient[index][4] = beat[31:0];
      coefficient[index][5] = beat[95:64];
      coefficient_known[index] = 1;
      parse_second_beat = 0;
      return;
    end
    case (beat[127:126])
      2'b00: accept_quad(beat);
      2'b01: begin
        first_beat = beat;
        parse_second_beat = 1;
      end
      2'b10: begin
        config_stages = beat[1:0] + 1;
        config_descriptors = beat[63:16];
      end
      default: reserved_beats++;
    endcase
  endfunction

  // texture requests and returns

  function automatic void take_request(logic [287:0] data);
    request_t request;
    return_t entry;
    int tag;
    int previous;
    tag = data[261:256];
    if (expected_requests.size() == 0) begin
      fail($sformatf("request with tag %0d while none is expected", tag));
      return;
    end
    request = expected_requests.pop_front();
    if (data[287:262] !== request.header) begin
      fail($sformatf("task %0d quad %0d stage %0d: header %h, expected %h (qy qx coverage descriptor stage)",
                     request.task_id, request.quad, request.stage, data[287:262], request.header));
    end
    for (int p = 0; p < 4; p++) begin
      if (request.known[p] && data[64*p +: 64] !== request.coordinates[64*p +: 64]) begin
        fail($sformatf("task %0d quad %0d stage %0d pixel %0d: u,v %h %h, expected %h %h",
                       request.task_id, request.quad, request.stage, p, data[64*p +: 32], data[64*p+32 +: 32],
                       request.coordinates[64*p +: 32], request.coordinates[64*p+32 +: 32]));
        break;
      end
    end
    if (tag_busy[tag]) begin
      fail($sformatf("tag %0d issued while still outstanding (task %0d)", tag, tag_record[tag].task_id));
    end
    if (held_from_task >= 0 && request.task_id >= held_from_task) begin
      fail($sformatf("task %0d began although its first quad came after the memory test start", request.task_id));
    end
    if (request.quad == 0 && request.stage == 0 && request.task_id >= 32) begin
      previous = request.task_id - 32;
      if (!tasks[previous].freed || tasks[previous].free_cycle >= cycle) begin
        fail($sformatf("task %0d issued in slot %0d before task %0d freed it", request.task_id, request.task_id % 32, previous));
      end
    end
    tasks[request.task_id].requests++;
    tasks[request.task_id].some_tag = tag;
    entry.tag = tag;
    entry.task_id = request.task_id;
    entry.quad = request.quad;
    entry.stage = request.stage;
    entry.data = random256();
    entry.due = cycle + texture_latency_min + below(texture_latency_max - texture_latency_min + 1);
    tag_busy[tag] = 1;
    tag_record[tag] = entry;
    if (tag == same_edge_tag) begin
      same_edge_tag = -1;
    end else begin
      texture_pending.push_back(entry);
    end
    treq_count++;
  endfunction

  function automatic void take_return(logic [271:0] data);
    int tag;
    int task_id;
    logic [8:0] address;
    tag = data[261:256];
    if (!tag_busy[tag]) begin
      bad_returns++;
      return;
    end
    tag_busy[tag] = 0;
    task_id = tag_record[tag].task_id;
    address = address_of(task_id, tag_record[tag].quad, tag_record[tag].stage);
    result_data[address] = data[255:0];
    result_known[address] = 0;
    tasks[task_id].returns++;
    if (task_complete(task_id)) begin
      tasks[task_id].complete_cycle = cycle;
      completed_unreleased.push_back(task_id);
    end
  endfunction

  // release

  function automatic void take_release(logic [4:0] slot);
    int task_id;
    int total;
    int position;
    task_id = slot_next_release[slot];
    if (task_id >= task_count) begin
      fail($sformatf("release of slot %0d, where no task is waiting", slot));
      return;
    end
    total = tasks[task_id].quads * tasks[task_id].stages;
    if (!task_complete(task_id)) begin
      fail($sformatf("task %0d released in slot %0d early: %0s, %0d of %0d requests, %0d returns",
                     task_id, slot, tasks[task_id].closed ? "closed" : "last quad not yet taken",
                     tasks[task_id].requests, total, tasks[task_id].returns));
    end
    // completion inside the block follows the last return by up to the buffer depth, hence the 64-cycle margin
    position = -1;
    for (int i = 0; i < completed_unreleased.size(); i++) begin
      if (completed_unreleased[i] == task_id) begin
        position = i;
        break;
      end
      if (tasks[completed_unreleased[i]].complete_cycle + 64 < tasks[task_id].complete_cycle) begin
        fail($sformatf("task %0d released ahead of task %0d, which completed %0d cycles earlier", task_id,
                       completed_unreleased[i], tasks[task_id].complete_cycle - tasks[completed_unreleased[i]].complete_cycle));
      end
    end
    if (position >= 0) begin
      completed_unreleased.delete(position);
    end
    tasks[task_id].released = 1;
    released_count++;
    slot_next_release[slot] += 32;
    for (int q = 0; q < tasks[task_id].quads; q++) begin
      for (int s = 0; s < tasks[task_id].stages; s++) begin
        result_known[address_of(task_id, q, s)] = 1;
      end
    end
    shader_ready_tasks.push_back(task_id);
  endfunction

  // srel_valid comes no earlier than three edges after the last return (return register, write, completion)
  function automatic void check_offer(logic [4:0] slot);
    int task_id;
    task_id = slot_next_release[slot];
    if (task_id >= task_count || !task_complete(task_id)) begin
      return;
    end
    if (cycle < tasks[task_id].complete_cycle + 3) begin
      fail($sformatf("task %0d offered %0d cycles after its last return was sent", task_id, cycle - tasks[task_id].complete_cycle));
    end
    if (cycle - tasks[task_id].complete_cycle < fastest_release) begin
      fastest_release = cycle - tasks[task_id].complete_cycle;
    end
  endfunction

  // shader reads

  function automatic void take_read(logic [8:0] address, logic last);
    read_t entry;
    int task_id;
    entry.address = address;
    entry.accepted = cycle;
    entry.data = result_data[address];
    entry.known = result_known[address];
    entry.late = 0;
    pending_reads.push_back(entry);
    read_accepted[address] = cycle;
    read_count++;
    shader_have_read = 0;
    if (last) begin
      task_id = slot_next_release[address[8:4]] - 32;
      if (task_id >= 0 && tasks[task_id].released && !tasks[task_id].freed) begin
        tasks[task_id].freed = 1;
        tasks[task_id].free_cycle = cycle;
        freed_count++;
      end
    end
  endfunction

  function automatic void take_read_data(logic [255:0] data);
    read_t entry;
    longint latency;
    longint due;
    if (pending_reads.size() == 0) begin
      fail("srd_rvalid with no read outstanding");
      return;
    end
    entry = pending_reads.pop_front();
    // data that appears n cycles after the accepting edge is first sampled one edge later
    latency = cycle - entry.accepted - 1;
    read_latency[entry.address] = int'(latency);
    // reads leave in order, so a read is due three cycles after acceptance or one cycle after the read ahead of it
    due = entry.accepted + 4;
    if (previous_read_sampled + 1 > due) begin
      due = previous_read_sampled + 1;
    end
    if (latency > 3) begin
      slow_reads++;
    end
    if (latency == 5) begin
      five_cycle_reads++;
    end
    if (!entry.late) begin
      if (cycle < due) begin
        fail($sformatf("read of %h answered after %0d cycles, %0d cycles before it was due", entry.address, latency, due - cycle));
      end else if (cycle > due + 1) begin
        fail($sformatf("read of %h answered after %0d cycles, %0d cycles after it was due", entry.address, latency, cycle - due));
      end else if (cycle == due + 1 && last_return_activity < entry.accepted - 8) begin
        // a return can sit in the block's buffer for a few cycles after its credit, so 8 cycles of quiet are required
        fail($sformatf("read of %h lost a contention with no return write in flight", entry.address));
      end
    end
    previous_read_sampled = cycle;
    if (entry.known && data !== entry.data) begin
      for (int p = 0; p < 4; p++) begin
        if (data[64*p +: 64] !== entry.data[64*p +: 64]) begin
          fail($sformatf("read of %h (slot %0d quad %0d stage %0d) pixel %0d: %h, expected %h", entry.address,
                         entry.address[8:4], entry.address[3:2], entry.address[1:0], p, data[64*p +: 64], entry.data[64*p +: 64]));
          break;
        end
      end
    end
  endfunction

  function automatic void expect_handshakes_low(string where);
    if (cycle > 3 && (rast_ready || treq_valid || tret_credit || srel_valid || srd_ready || srd_rvalid)) begin
      fail($sformatf("handshake outputs not low %s (rast_ready %b treq_valid %b tret_credit %b srel_valid %b srd_ready %b srd_rvalid %b)",
                     where, rast_ready, treq_valid, tret_credit, srel_valid, srd_ready, srd_rvalid));
    end
  endfunction

  function automatic void monitor();
    if (rast_valid && rast_ready) begin
      accept_beat(rast_data);
      void'(rast_queue.pop_front());
    end

    // requests
    if (treq_waiting && !reset_fell && (!treq_valid || treq_data !== treq_held)) begin
      fail("treq_valid or treq_data changed before the transfer");
    end
    if (treq_valid && treq_ready) begin
      take_request(treq_data);
    end
    treq_waiting = treq_valid && !treq_ready;
    treq_held = treq_data;

    // returns and credits
    if (tret_valid) begin
      take_return(tret_data);
    end
    if (tret_credit) begin
      credits++;
      if (credits > CREDITS) begin
        fail("tret_credit raised with no return waiting for its credit");
        credits = CREDITS;
      end
    end
    if (tret_valid || credits < CREDITS) begin
      last_return_activity = cycle;
    end

    // releases
    if (srel_waiting && !reset_fell && (!srel_valid || srel_task !== srel_held)) begin
      fail("srel_valid or srel_task changed before the transfer");
    end
    if (srel_valid && !srel_waiting) begin
      check_offer(srel_task);
    end
    if (srel_valid && srel_ready) begin
      take_release(srel_task);
    end
    srel_waiting = srel_valid && !srel_ready;
    srel_held = srel_task;

    // reads
    if (srd_rvalid) begin
      take_read_data(srd_rdata);
    end
    if (pending_reads.size() > 0 && cycle - pending_reads[0].accepted >= 6 && !pending_reads[0].late) begin
      fail($sformatf("no read data 5 cycles after the read of %h", pending_reads[0].address));
      pending_reads[0].late = 1;
    end
    if (srd_valid && srd_ready) begin
      take_read(srd_addr, srd_last);
    end
    if (srd_valid && !srd_ready && !check_ports_held) begin
      read_stalls++;
    end

    // memory test holds
    if (!rast_ready && !srd_ready) begin
      if (hold_run == 0) begin
        hold_began = cycle;
      end
      hold_run++;
    end else begin
      if (hold_run > 0) begin
        last_hold = hold_run;
      end
      hold_run = 0;
    end
    if (check_ingress_held && rast_ready) begin
      fail("rast_ready high while a memory test waits or runs");
    end
    if (check_ports_held && (rast_ready || srd_ready || tret_credit || srel_valid || treq_valid || srd_rvalid)) begin
      fail($sformatf("port active while the memory test runs (rast_ready %b srd_ready %b tret_credit %b srel_valid %b treq_valid %b srd_rvalid %b)",
                     rast_ready, srd_ready, tret_credit, srel_valid, treq_valid, srd_rvalid));
    end
  endfunction

  // environment models

  function automatic void plan_reads(int task_id);
    logic [9:0] reads[$];
    logic [9:0] swap;
    int other;
    for (int q = 0; q < tasks[task_id].quads; q++) begin
      for (int s = 0; s < tasks[task_id].stages; s++) begin
        reads.push_back({1'b0, address_of(task_id, q, s)});
      end
    end
    if (shader_shuffle) begin
      for (int i = reads.size() - 1; i > 0; i--) begin
        other = below(i + 1);
        swap = reads[i];
        reads[i] = reads[other];
        reads[other] = swap;
      end
    end
    if (shader_reread) begin
      for (int i = 0; i < reads.size(); i++) begin
        shader_plan.push_back(reads[i]);
      end
    end
    reads[reads.size() - 1][9] = 1'b1;
    for (int i = 0; i < reads.size(); i++) begin
      shader_plan.push_back(reads[i]);
    end
  endfunction

  function automatic void pick_read();
    int task_id;
    if (shader_injected.size() > 0) begin
      shader_read = shader_injected.pop_front();
      shader_have_read = 1;
      return;
    end
    if (shader_plan.size() == 0) begin
      for (int i = 0; i < shader_ready_tasks.size(); i++) begin
        task_id = shader_ready_tasks[i];
        if (tasks[task_id].freed) begin
          shader_ready_tasks.delete(i);
          i--;
          continue;
        end
        if (shader_hold_all || shader_hold_slots[task_id % 32]) begin
          continue;
        end
        shader_ready_tasks.delete(i);
        plan_reads(task_id);
        break;
      end
    end
    if (shader_plan.size() > 0) begin
      shader_read = shader_plan.pop_front();
      shader_have_read = 1;
    end
  endfunction

  task automatic drive_rasterizer();
    if (rst_n && rast_queue.size() < 4 && generate_budget > 0 && generate_mode != GENERATE_NONE) begin
      generate_task();
    end
    if (rst_n && rast_filler && rast_queue.size() == 0) begin
      rasterizer::push_coefficients({6'd63, 2'(random32())}, rasterizer::ordinary_coefficients(), 2'(random32()));
    end
    if (rast_enable && rast_queue.size() > 0 && !chance(rast_gap_percent)) begin
      rast_valid <= 1'b1;
      rast_data <= rast_queue[0];
    end else begin
      rast_valid <= 1'b0;
      rast_data <= random128();
    end
  endtask

  task automatic send_return(return_t entry);
    logic [271:0] word;
    word = {10'(random32()), 6'(entry.tag), entry.data};
    tret_valid <= 1'b1;
    tret_data <= word;
    credits--;
    if (texture_repeat) begin
      repeat_word = word;
      repeat_due = 1;
      texture_repeat = 0;
    end
  endtask

  task automatic drive_texture();
    int eligible[$];
    int chosen;
    tret_valid <= 1'b0;
    tret_data <= {16'(random32()), random256()};
    treq_ready <= chance(treq_ready_percent);
    // no return within two edges of the rise of rst_n, because the logic behind the port is still in reset
    if (!rst_n || edges_since_reset < 2 || credits == 0) begin
      return;
    end

    // the same return again at the next edge
    if (repeat_due) begin
      tret_valid <= 1'b1;
      tret_data <= repeat_word;
      credits--;
      repeat_due = 0;
      return;
    end

    // a waiting request keeps its tag on treq_data, so its return can be sampled at the edge that transfers it
    if (same_edge_return && treq_waiting) begin
      same_edge_tag = treq_held[261:256];
      tret_valid <= 1'b1;
      tret_data <= {10'(random32()), 6'(same_edge_tag), random256()};
      treq_ready <= 1'b1;
      credits--;
      same_edge_return = 0;
      return;
    end

    // strays, the random ones only with every credit back
    if (bad_tag_request < 0 && ((credits == CREDITS && chance(stray_percent)) || stray_burst > 0)) begin
      chosen = below(64);
      if (!tag_busy[chosen]) begin
        bad_tag_request = chosen;
      end
      if (stray_burst > 0) begin
        stray_burst--;
      end
    end
    // hold treq_ready low with a stray return, so that its tag cannot become outstanding at the edge that samples it
    if (bad_tag_request >= 0 && tag_busy[bad_tag_request]) begin
      bad_tag_request = -1;
    end
    if (bad_tag_request >= 0) begin
      tret_valid <= 1'b1;
      tret_data <= {10'(random32()), 6'(bad_tag_request), random256()};
      treq_ready <= 1'b0;
      credits--;
      bad_tag_request = -1;
      return;
    end
    if (texture_force_task >= 0) begin
      for (int i = 0; i < texture_pending.size(); i++) begin
        if (texture_pending[i].task_id == texture_force_task && texture_pending[i].quad == texture_force_quad) begin
          send_return(texture_pending[i]);
          texture_pending.delete(i);
          break;
        end
      end
      texture_force_task = -1;
      return;
    end
    if (texture_hold_all || chance(return_gap_percent)) begin
      return;
    end
    for (int i = 0; i < texture_pending.size(); i++) begin
      if (texture_pending[i].due <= cycle && !texture_hold_task[texture_pending[i].task_id]) begin
        eligible.push_back(i);
      end
    end
    if (eligible.size() == 0) begin
      return;
    end
    chosen = texture_in_order ? eligible[0] : eligible[below(eligible.size())];
    send_return(texture_pending[chosen]);
    texture_pending.delete(chosen);
  endtask

  task automatic drive_shader();
    srel_ready <= chance(srel_ready_percent);
    if (!shader_have_read) begin
      pick_read();
    end
    if (shader_have_read && shader_enable && !chance(read_gap_percent) && cycle % read_period == 0) begin
      srd_valid <= 1'b1;
      srd_addr <= shader_read[8:0];
      srd_last <= shader_read[9];
    end else begin
      srd_valid <= 1'b0;
      srd_addr <= 9'(random32());
      srd_last <= 1'(random32());
    end
  endtask

  // clock-domain bench process

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: %s still running", test_name));
      $display("BENCH FAIL");
      $finish;
    end
    if (!rst_n) begin
      reset_models();
      edges_since_reset = 0;
      expect_handshakes_low("while rst_n is low");
    end else begin
      if (edges_since_reset < 2) begin
        edges_since_reset++;
        expect_handshakes_low("in the two cycles after rst_n rises");
      end
      monitor();
    end
    reset_fell = 0;
    drive_rasterizer();
    drive_texture();
    drive_shader();
  end

  always @(negedge rst_n) begin
    reset_fell = 1;
    #(period_ns * 0.05);
    expect_handshakes_low("just after rst_n falls");
  end

  // TAP state, followed from tms to check tdo

  typedef enum logic [3:0] {
    TAP_RESET,
    TAP_IDLE,
    TAP_SELECT_DR,
    TAP_CAPTURE_DR,
    TAP_SHIFT_DR,
    TAP_EXIT1_DR,
    TAP_PAUSE_DR,
    TAP_EXIT2_DR,
    TAP_UPDATE_DR,
    TAP_SELECT_IR,
    TAP_CAPTURE_IR,
    TAP_SHIFT_IR,
    TAP_EXIT1_IR,
    TAP_PAUSE_IR,
    TAP_EXIT2_IR,
    TAP_UPDATE_IR
  } tap_state_t;

  tap_state_t tap_state = TAP_RESET;
  bit tap_checking = 0;
  bit tck_running = 1;

  function automatic tap_state_t tap_next(tap_state_t state, logic mode);
    case (state)
      TAP_RESET: return mode ? TAP_RESET : TAP_IDLE;
      TAP_IDLE: return mode ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR: return mode ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: return mode ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_SHIFT_DR: return mode ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_EXIT1_DR: return mode ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR: return mode ? TAP_EXIT2_DR : TAP_PAUSE_DR;
      TAP_EXIT2_DR: return mode ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR: return mode ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR: return mode ? TAP_RESET : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: return mode ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_SHIFT_IR: return mode ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_EXIT1_IR: return mode ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR: return mode ? TAP_EXIT2_IR : TAP_PAUSE_IR;
      TAP_EXIT2_IR: return mode ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      default: return mode ? TAP_SELECT_DR : TAP_IDLE;
    endcase
  endfunction

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tap_state <= TAP_RESET;
    end else begin
      if (tap_checking && tap_state != TAP_SHIFT_DR && tap_state != TAP_SHIFT_IR && tdo !== 1'b0) begin
        fail($sformatf("tdo high in TAP state %s", tap_state.name()));
      end
      tap_state <= tap_next(tap_state, tms);
    end
  end

  always @(tdo) begin
    if (tap_checking && tck === 1'b1 && trst_n === 1'b1) begin
      fail("tdo changed while tck was high");
    end
  end

  // TAP access

  // one process drives the TAP pins, because Verilator would copy a scan into every test that calls it
  typedef struct {
    bit scan;
    bit instruction;
    bit mode;
    int length;
    int pause_at;
    logic [127:0] data_in;
  } tap_command_t;

  tap_command_t tap_commands[$];
  logic [127:0] tap_result;
  int tap_issued = 0;
  int tap_completed = 0;

  task automatic tap_step(input bit mode, input bit data, output bit out);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
  endtask

  task automatic tap_repeat(int count, bit mode);
    bit unused;
    repeat (count) begin
      tap_step(mode, 1'b0, unused);
    end
  endtask

  // from Run-Test/Idle or an Update state, through one scan, into Update-IR or Update-DR
  initial begin
    tap_command_t command;
    logic [127:0] data_out;
    bit out;
    forever begin
      wait (tap_commands.size() > 0);
      command = tap_commands[0];
      data_out = '0;
      if (!command.scan) begin
        tap_repeat(command.length, command.mode);
      end else begin
        tap_repeat(command.instruction ? 2 : 1, 1'b1);
        tap_repeat(2, 1'b0);
        for (int i = 0; i < command.length; i++) begin
          tap_step(i == command.length - 1 || i == command.pause_at, command.data_in[i], out);
          data_out[i] = out;
          if (i == command.pause_at && i != command.length - 1) begin
            // exit1, pause, exit2, then back to shift
            tap_repeat(3, 1'b0);
            tap_repeat(1, 1'b1);
            tap_repeat(1, 1'b0);
          end
        end
        tap_repeat(1, 1'b1);
      end
      tap_result = data_out;
      void'(tap_commands.pop_front());
      tap_completed++;
    end
  end

  task automatic tap_run(tap_command_t command, output logic [127:0] data_out);
    int ticket;
    ticket = tap_issued;
    tap_issued++;
    tap_commands.push_back(command);
    wait (tap_completed > ticket);
    data_out = tap_result;
  endtask

  task automatic tap_steps(int count, bit mode);
    tap_command_t command;
    logic [127:0] unused;
    command.scan = 0;
    command.instruction = 0;
    command.mode = mode;
    command.length = count;
    command.pause_at = -1;
    command.data_in = '0;
    tap_run(command, unused);
  endtask

  task automatic tap_reset_by_tms();
    tap_steps(5, 1'b1);
    tap_steps(1, 1'b0);
  endtask

  task automatic tap_scan(bit instruction, int length, logic [127:0] data_in, int pause_at, output logic [127:0] data_out);
    tap_command_t command;
    command.scan = 1;
    command.instruction = instruction;
    command.mode = 0;
    command.length = length;
    command.pause_at = pause_at;
    command.data_in = data_in;
    tap_run(command, data_out);
  endtask

  task automatic tap_instruction(logic [3:0] code, int pause_at = -1);
    logic [127:0] captured;
    tap_scan(1'b1, 4, 128'(code), pause_at, captured);
    tap_steps(1, 1'b0);
    if (captured[3:0] !== 4'b0001) begin
      fail($sformatf("Capture-IR shifted out %b, expected 0001", captured[3:0]));
    end
  endtask

  task automatic tap_data(int length, logic [127:0] data_in, output logic [127:0] data_out, input int pause_at = -1);
    tap_scan(1'b0, length, data_in, pause_at, data_out);

    // the register takes the update at the falling edge of tck in Update-DR
    fork
      tap_steps(1, 1'b0);
      begin
        @(negedge tck);
        tap_update_cycle = cycle;
      end
    join
  endtask

  task automatic read_status(output logic [3:0] status);
    logic [127:0] value;
    tap_instruction(IR_STATUS);
    tap_data(4, '0, value);
    status = value[3:0];
  endtask

  task automatic expect_status(logic [3:0] expected, logic [3:0] care, string where);
    logic [3:0] status;
    read_status(status);
    if (((status ^ expected) & care) != 0) begin
      fail($sformatf("STATUS %b %s, expected %b under mask %b (error busy aborted done)", status, where, expected, care));
    end
  endtask

  task automatic write_test_mode(logic [11:0] value);
    logic [127:0] captured;
    tap_instruction(IR_TEST_MODE);
    tap_data(12, 128'(value), captured);
  endtask

  task automatic expect_idcode(string where);
    logic [127:0] value;
    tap_data(32, 128'(random128()), value);
    if (value[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE %h %s, expected %h", value[31:0], where, IDCODE_VALUE));
    end
  endtask

  task automatic expect_result(logic [10:0] failing, logic [7:0] address);
    logic [127:0] value;
    logic [8:0] field;
    logic [8:0] expected;
    tap_instruction(IR_RESULT);
    tap_data(RESULT_LENGTH, '0, value);
    for (int m = 0; m < 11; m++) begin
      field = value[9*m +: 9];
      expected = failing[m] ? {1'b1, address} : 9'd0;
      if (field !== expected) begin
        fail($sformatf("RESULT macro %0d is %b/%h, expected %b/%h", m, field[8], field[7:0], expected[8], expected[7:0]));
      end
    end
  endtask

  task automatic wait_bist_done(int limit, output logic [3:0] status);
    longint started;
    started = cycle;
    status = 4'b0000;
    while (!status[0]) begin
      read_status(status);
      if (cycle - started > limit) begin
        fail($sformatf("memory test not done %0d cycles after it was started", limit));
        return;
      end
    end
  endtask

  task automatic pulse_trst();
    #(7.3);
    trst_n = 1'b0;
    #(31.0);
    trst_n = 1'b1;
  endtask

  // sequencing helpers

  `define WAIT_FOR(condition, limit, what) \
    begin \
      int waited; \
      waited = 0; \
      while (!(condition)) begin \
        @(negedge clk); \
        waited++; \
        if (waited > (limit)) begin \
          fail($sformatf("%s not seen within %0d cycles", what, limit)); \
          break; \
        end \
      end \
    end

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic pulse_reset(int edges_low);
    real fall_delay;
    real rise_delay;
    fall_delay = period_ns * (0.05 + below(40) / 100.0);
    rise_delay = period_ns * (0.1 + below(80) / 100.0);
    #(fall_delay);
    rst_n = 1'b0;
    repeat (edges_low) @(posedge clk);
    #(rise_delay);
    rst_n = 1'b1;
    @(negedge clk);
  endtask

  function automatic bit issued(int task_id);
    return task_id < task_count && tasks[task_id].requests > 0;
  endfunction

  function automatic bit freed(int task_id);
    return task_id < task_count && tasks[task_id].freed;
  endfunction

  function automatic bit core_drained();
    return open_task < 0 && expected_requests.size() == 0 && texture_pending.size() == 0 && !tret_valid
        && freed_count == task_count && pending_reads.size() == 0 && shader_plan.size() == 0 && !parse_second_beat;
  endfunction

  function automatic bit drained();
    return core_drained() && rast_queue.size() == 0 && generate_budget == 0 && credits == CREDITS
        && shader_injected.size() == 0 && !shader_have_read;
  endfunction

  function automatic string drain_state();
    return $sformatf("%0d beats queued, %0d requests expected, %0d returns held, %0d credits, %0d of %0d tasks freed, %0d reads pending",
                     rast_queue.size(), expected_requests.size(), texture_pending.size(), credits, freed_count, task_count,
                     pending_reads.size());
  endfunction

  task automatic wait_drained(int limit, string where);
    int waited;
    waited = 0;
    while (!drained()) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: traffic not drained after %0d cycles (%s)", where, limit, drain_state()));
        return;
      end
    end
  endtask

  task automatic prompt_environment();
    rast_gap_percent = 0;
    rast_enable = 1;
    rast_filler = 0;
    treq_ready_percent = 100;
    texture_latency_min = 1;
    texture_latency_max = 20;
    return_gap_percent = 0;
    texture_in_order = 0;
    texture_hold_all = 0;
    srel_ready_percent = 100;
    read_gap_percent = 0;
    read_period = 1;
    shader_enable = 1;
    shader_hold_all = 0;
    shader_hold_slots = '0;
    shader_shuffle = 0;
    shader_reread = 0;
  endtask

  task automatic random_environment(bit slow);
    rast_gap_percent = below(50);
    treq_ready_percent = slow ? 15 + below(25) : 40 + below(61);
    texture_latency_min = below(4);
    texture_latency_max = slow ? 100 + below(300) : 10 + below(150);
    return_gap_percent = below(40);
    srel_ready_percent = 30 + below(71);
    read_gap_percent = below(50);
  endtask

  task automatic power_on();
    cycles(8);
    #(period_ns * 0.3);
    trst_n = 1'b1;
    rst_n = 1'b1;
    cycles(4);
    tap_checking = 1;
    tap_steps(1, 1'b0);
  endtask

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // sustained full-rate workload

  task automatic test_workload();
    longint window_start;
    longint counted;
    int rate;
    prompt_environment();
    texture_latency_min = 20;
    texture_latency_max = 80;
    generate_mode = GENERATE_WORKLOAD;
    generate_stages = 2;
    generate_budget = 1000000;
    power_on();
    cycles(600);
    window_start = treq_count;
    cycles(4000);
    counted = treq_count - window_start;
    rate = int'((counted * 1000 + 2000) / 4000);
    $display("FIGURE quads_per_kcycle %0d", rate);
    $display("FIGURE lanes %0d", lanes);
    if (rate * 8 < 998 * lanes) begin
      fail($sformatf("%0d requests per 1000 cycles, below one per %0d cycles", rate, 8 / lanes));
    end
    generate_budget = 0;
    wait_drained(3000, "workload");
  endtask

  // random traffic with stalls on every link

  task automatic test_random();
    bit slow;
    slow = profile == "slow";
    prompt_environment();
    random_environment(slow);
    texture_in_order = 0;
    shader_shuffle = 1;
    special_percent = 40;
    position_focus_percent = 40;
    reserved_percent = 2;
    stray_percent = 1;
    generate_mode = GENERATE_RANDOM;
    generate_budget = slow ? 300 : 600;
    power_on();
    while (generate_budget > 0) begin
      cycles(400);
      random_environment(slow);
    end
    prompt_environment();
    wait_drained(8000, "random");
    expect_status({bad_returns > 0 || reserved_beats > 0, 3'b000}, 4'b1111, "after random traffic");
    $display("random: %0d requests, %0d slow reads, %0d of them five cycles, %0d reserved beats, %0d stray returns, fastest release %0d cycles",
             treq_count, slow_reads, five_cycle_reads, reserved_beats, bad_returns, fastest_release);
  endtask

  // reads that collide with return writes

  task automatic contention_setup(int quads_behind);
    prompt_environment();
    pulse_reset(3);
    shader_hold_slots = 32'h1;
    texture_hold_task[1] = 1;
    rasterizer::push_coefficients(8'h00, rasterizer::ordinary_coefficients(), 2'b00);
    rasterizer::push_task(4, 6'd0, 1);
    rasterizer::push_task(quads_behind, 6'd0, 1);
    `WAIT_FOR(task_count == 2 && tasks[0].released && tasks[1].requests == quads_behind && credits == CREDITS, 500, "contention setup")
    cycles(20);
  endtask

  // return of slot 1 against a read of slot 0
  task automatic contention_probe(int return_quad, int read_quad, int offset, output int latency);
    read_latency[address_of(0, read_quad, 0)] = 0;
    if (offset < 0) begin
      shader_injected.push_back({1'b0, address_of(0, read_quad, 0)});
      cycles(-offset);
      texture_force_task = 1;
      texture_force_quad = return_quad;
    end else begin
      texture_force_task = 1;
      texture_force_quad = return_quad;
      cycles(offset);
      shader_injected.push_back({1'b0, address_of(0, read_quad, 0)});
    end
    cycles(12);
    latency = read_latency[address_of(0, read_quad, 0)];
    cycles(20);
  endtask

  // returns of slot 1 quads 1 and 3 on consecutive cycles, reads of slot 0 quads 0 and 2 offered back to back, all in group 0
  task automatic contention_pair(int offset);
    logic [8:0] first;
    logic [8:0] second;
    int first_latency;
    int second_latency;
    first = address_of(0, 0, 0);
    second = address_of(0, 2, 0);
    read_latency[first] = 0;
    read_latency[second] = 0;
    for (int t = (offset < 0 ? offset : 0); t <= (offset > 1 ? offset : 1); t++) begin
      if (t == 0 || t == 1) begin
        texture_force_task = 1;
        texture_force_quad = 2 * t + 1;
      end
      if (t == offset) begin
        shader_injected.push_back({1'b0, first});
        shader_injected.push_back({1'b0, second});
      end
      cycles(1);
    end
    cycles(14);
    first_latency = read_latency[first];
    second_latency = read_latency[second];
    $display("contention: read pair against a return pair, latencies %0d and %0d, accepted %0d cycles apart",
             first_latency, second_latency, read_accepted[second] - read_accepted[first]);

    // the first read loses to the first write and then beats the second, which then beats the read behind
    if (read_accepted[second] != read_accepted[first] + 1) begin
      fail($sformatf("bench: the second read was accepted %0d cycles after the first, not right behind it",
                     read_accepted[second] - read_accepted[first]));
    end else if (first_latency != 4 || second_latency != 5) begin
      fail($sformatf("read pair against a return pair: latencies %0d and %0d, expected 4 and 5", first_latency, second_latency));
    end
    cycles(20);
  endtask

  task automatic test_contention();
    int latency;
    int slow_offset;
    int slow_count;
    int expected;
    power_on();

    // find the offset that collides, one write and one read after each reset
    slow_offset = 0;
    slow_count = 0;
    for (int offset = -6; offset <= 6; offset++) begin
      contention_setup(1);
      contention_probe(0, 1, offset, latency);
      $display("contention: read %0d cycles after the return, latency %0d", offset, latency);
      if (latency == 4) begin
        slow_offset = offset;
        slow_count++;
      end
    end
    if (slow_count != 1) begin
      fail($sformatf("%0d offsets gave a 4-cycle read, expected exactly one (the first contention goes to the write)", slow_count));
    end

    // winners alternate from the write
    if (slow_count == 1) begin
      contention_setup(4);
      for (int i = 0; i < 4; i++) begin
        contention_probe(i, i ^ 1, slow_offset, latency);
        expected = (i % 2 == 0) ? 4 : 3;
        if (latency != expected) begin
          fail($sformatf("contention %0d after reset: read took %0d cycles, expected %0d", i + 1, latency, expected));
        end
      end

      // a read right behind a loser
      contention_setup(4);
      contention_pair(slow_offset);
    end

    // sustained reads against returns
    prompt_environment();
    pulse_reset(2);
    texture_latency_min = 0;
    texture_latency_max = 6;
    shader_reread = 1;
    shader_shuffle = 1;
    generate_mode = GENERATE_WORKLOAD;
    generate_stages = 2;
    generate_budget = 80;
    slow_count = slow_reads;
    wait_drained(6000, "contention traffic");
    if (slow_reads == slow_count) begin
      fail("no read was delayed by a return write under sustained traffic");
    end
    $display("contention: %0d of the reads took 4 cycles", slow_reads - slow_count);

    // return and read bursts
    for (int round = 0; round < 3; round++) begin
      prompt_environment();
      pulse_reset(2);
      texture_latency_min = 0;
      texture_latency_max = 0;
      shader_hold_all = 1;
      for (int t = 8; t < 16; t++) begin
        texture_hold_task[t] = 1;
      end
      rasterizer::push_config(2, rasterizer::random_descriptors());
      rasterizer::push_primitive(6'd12);
      rasterizer::push_primitive(6'd13);
      for (int t = 0; t < 16; t++) begin
        rasterizer::push_task(4, 6'(12 + t % 2), 1);
      end
      `WAIT_FOR(released_count == 8 && texture_pending.size() == 64, 1500, "eight tasks released and 64 returns held")
      slow_count = five_cycle_reads;
      shader_reread = round != 1;
      shader_shuffle = round == 2;
      read_gap_percent = round * 10;
      shader_hold_all = 0;
      for (int t = 8; t < 16; t++) begin
        texture_hold_task[t] = 0;
      end
      wait_drained(3000, "bursts of returns and reads");
      $display("contention: burst %0d gave %0d five-cycle reads, srd_ready low against a read in %0d cycles so far",
               round, five_cycle_reads - slow_count, read_stalls);
    end
  endtask

  // all tags and all slots taken

  task automatic test_full();
    int first;
    prompt_environment();
    power_on();

    // 64 tags outstanding
    rasterizer::push_config(4, rasterizer::random_descriptors());
    for (int p = 0; p < 5; p++) begin
      rasterizer::push_primitive(6'(p));
    end
    texture_hold_all = 1;
    for (int p = 0; p < 5; p++) begin
      rasterizer::push_task(4, 6'(p), 1);
    end
    `WAIT_FOR(treq_count == 64, 1500, "64 outstanding requests")
    cycles(200);
    if (treq_count != 64) begin
      fail($sformatf("%0d requests issued with 64 returns held", treq_count));
    end
    texture_hold_all = 0;
    texture_latency_min = 0;
    texture_latency_max = 100;
    wait_drained(3000, "tags full");

    // 32 slots held
    first = task_count;
    rasterizer::push_config(1, rasterizer::random_descriptors());
    rasterizer::push_primitive(6'd9);
    shader_hold_all = 1;
    srel_ready_percent = 0;
    texture_latency_min = 0;
    texture_latency_max = 60;
    for (int t = 0; t < 40; t++) begin
      rasterizer::push_task(1, 6'd9, 1);
    end
    `WAIT_FOR(task_count > first + 32 && completed_unreleased.size() == 32, 2000, "32 tasks complete")
    cycles(100);
    srel_ready_percent = 100;
    `WAIT_FOR(released_count == first + 32, 500, "32 releases")
    cycles(200);
    if (issued(first + 32)) begin
      fail("a task was issued with all 32 slots held");
    end
    shader_hold_all = 0;
    shader_hold_slots = ~32'h0 ^ (32'h1 << 3) ^ (32'h1 << 12) ^ (32'h1 << 30);
    cycles(200);
    if (issued(first + 32)) begin
      fail($sformatf("task %0d issued although its own slot %0d is still held", first + 32, (first + 32) % 32));
    end
    shader_hold_slots = '0;
    wait_drained(3000, "slots full");

    // rst_n with all tags outstanding
    rasterizer::push_config(4, rasterizer::random_descriptors());
    for (int p = 0; p < 5; p++) begin
      rasterizer::push_primitive(6'(p + 20));
    end
    texture_hold_all = 1;
    for (int p = 0; p < 5; p++) begin
      rasterizer::push_task(4, 6'(p + 20), 1);
    end
    `WAIT_FOR(texture_pending.size() == 64, 1500, "64 outstanding requests before rst_n")
    pulse_reset(3);
    texture_hold_all = 0;
    texture_latency_min = 0;
    texture_latency_max = 40;
    rasterizer::push_config(2, rasterizer::random_descriptors());
    for (int p = 0; p < 4; p++) begin
      rasterizer::push_primitive(6'(p + 30));
    end
    for (int t = 0; t < 12; t++) begin
      rasterizer::push_task(4, 6'(30 + t % 4), 1);
    end
    wait_drained(3000, "tags reused after rst_n");
    expect_status(4'b0000, 4'b1000, "after tags were reused across rst_n");
  endtask

  // rst_n alone in traffic, at several points

  task automatic stall_environment();
    random_environment(0);
    rast_gap_percent = 0;
    read_gap_percent = 0;
    treq_ready_percent = 60;
    srel_ready_percent = 50;
  endtask

  // links ready at first, so the first transfer each side allows is taken
  task automatic reset_in_traffic(string where);
    int strays_before_reset;
    strays_before_reset = bad_returns;
    pulse_reset(2 + below(4));
    treq_ready_percent = 100;
    srel_ready_percent = 100;
    stray_burst = 1;
    `WAIT_FOR(beats_since_reset > 0, 20, $sformatf("first ingress beat after the reset %s", where))
    `WAIT_FOR(bad_returns > strays_before_reset && credits == CREDITS, 20, $sformatf("credit of a stray return in the first cycle after the reset %s", where))
    cycles(150);
    stall_environment();
    cycles(250);
  endtask

  task automatic test_reset();
    logic [127:0] value;
    prompt_environment();
    stall_environment();
    reset_read_probe = 1;
    special_percent = 20;
    generate_mode = GENERATE_RANDOM;
    generate_budget = 1000000;
    power_on();

    // plain point, default configuration after it
    cycles(300 + below(200));
    generate_prologue_config = 0;
    reset_in_traffic("at a random point");

    // request stalled by the texture unit
    `WAIT_FOR(treq_valid && !treq_ready, 2000, "stalled request")
    reset_in_traffic("with a request waiting");

    // release waiting for the shader
    `WAIT_FOR(srel_valid && !srel_ready, 3000, "waiting release")
    reset_in_traffic("with a release waiting");

    // read data in flight
    `WAIT_FOR(pending_reads.size() > 0, 2000, "read in flight")
    reset_in_traffic("with read data in flight");

    // between the beats of a coefficient packet
    `WAIT_FOR(parse_second_beat, 2000, "coefficient packet half taken")
    reset_in_traffic("inside a coefficient packet");

    // return being sent
    `WAIT_FOR(tret_valid, 2000, "return in flight")
    reset_in_traffic("with a return on the link");

    // trst_n alone leaves the core running
    write_test_mode(12'h5A4);
    pulse_trst();
    tap_steps(1, 1'b0);
    expect_idcode("after trst_n in traffic");
    tap_instruction(IR_TEST_MODE);
    tap_data(12, 128'(TEST_MODE_RESET), value);
    if (value[11:0] !== TEST_MODE_RESET) begin
      fail($sformatf("TEST_MODE %h after trst_n, expected %h", value[11:0], TEST_MODE_RESET));
    end
    generate_budget = 0;
    prompt_environment();
    wait_drained(8000, "reset");
  endtask

  // TAP instructions

  task automatic expect_bypass(logic [3:0] code);
    logic [127:0] pattern;
    logic [127:0] value;
    pattern = random128();
    tap_instruction(code);
    tap_data(20, pattern, value);
    if (value[19:0] !== {pattern[18:0], 1'b0}) begin
      fail($sformatf("instruction %b shifted %h for %h, expected a one-bit bypass", code, value[19:0], pattern[19:0]));
    end
  endtask

  // captured value and length
  task automatic expect_register(logic [3:0] code, logic [11:0] test_mode_value, logic [3:0] status_value);
    logic [127:0] pattern;
    logic [127:0] value;
    logic [127:0] captured;
    int length;
    case (code)
      IR_IDCODE: begin
        length = 32;
        captured = 128'(IDCODE_VALUE);
      end
      IR_TEST_MODE: begin
        length = 12;
        captured = 128'(test_mode_value);
      end
      IR_RESULT: begin
        length = RESULT_LENGTH;
        captured = '0;
      end
      IR_STATUS: begin
        length = 4;
        captured = 128'(status_value);
      end
      default: begin
        length = 1;
        captured = '0;
      end
    endcase
    // twelve bits pass through the register, and the next twelve rewrite TEST_MODE with its own value
    pattern = random128();
    pattern[length +: 12] = test_mode_value;
    tap_instruction(code);
    tap_data(length + 12, pattern, value);
    for (int i = 0; i < length + 12; i++) begin
      if (i < length && value[i] !== captured[i]) begin
        fail($sformatf("instruction %b: captured bit %0d is %b, expected %b", code, i, value[i], captured[i]));
        break;
      end
      if (i >= length && value[i] !== pattern[i - length]) begin
        fail($sformatf("instruction %b: tdo bit %0d is %b, expected tdi bit %0d of a %0d-bit register", code, i, value[i], i - length, length));
        break;
      end
    end
  endtask

  task automatic test_tap();
    logic [127:0] value;
    logic [127:0] second;
    prompt_environment();
    random_environment(0);
    generate_mode = GENERATE_RANDOM;
    generate_budget = 1000000;
    power_on();

    // idcode after trst_n
    tap_steps(1, 1'b0);
    expect_idcode("after trst_n");

    // every instruction code
    for (int code = 0; code < 16; code++) begin
      expect_register(4'(code), TEST_MODE_RESET, 4'b0000);
    end
    expect_bypass(IR_BYPASS);
    tap_instruction(IR_IDCODE);
    expect_idcode("selected by its instruction");

    // test-mode register
    tap_instruction(IR_TEST_MODE);
    tap_data(12, 128'(12'h5A4), value);
    if (value[11:0] !== TEST_MODE_RESET) begin
      fail($sformatf("TEST_MODE %h after reset, expected %h", value[11:0], TEST_MODE_RESET));
    end
    tap_data(12, 128'(12'h3CA), value);
    if (value[11:0] !== 12'h5A4) begin
      fail($sformatf("TEST_MODE read back %h, expected 5a4", value[11:0]));
    end

    // pauses in both scans
    tap_instruction(IR_TEST_MODE, 1);
    tap_data(12, 128'(12'h6B8), value, 4);
    if (value[11:0] !== 12'h3CA) begin
      fail($sformatf("TEST_MODE read back %h across a pause, expected 3ca", value[11:0]));
    end
    tap_data(12, 128'(12'h6B8), value, 10);
    if (value[11:0] !== 12'h6B8) begin
      fail($sformatf("TEST_MODE written across a pause read back %h, expected 6b8", value[11:0]));
    end

    // data scan without shift
    tap_steps(1, 1'b1);
    tap_steps(1, 1'b0);
    tap_steps(2, 1'b1);
    tap_steps(1, 1'b0);
    tap_data(12, 128'(TEST_MODE_RESET), value);
    if (value[11:0] !== 12'h6B8) begin
      fail($sformatf("TEST_MODE %h after a scan without shift, expected 6b8", value[11:0]));
    end

    // chained scans
    tap_instruction(IR_IDCODE);
    tap_scan(1'b0, 32, random128(), -1, value);
    tap_scan(1'b0, 32, random128(), 7, second);
    tap_scan(1'b1, 4, 128'(IR_BYPASS), -1, value);
    tap_scan(1'b0, 8, 128'(8'hA5), -1, value);
    tap_steps(1, 1'b0);
    if (second[31:0] !== IDCODE_VALUE || value[7:0] !== 8'h4A) begin
      fail($sformatf("chained scans shifted %h and %h, expected %h and 4a", second[31:0], value[7:0], IDCODE_VALUE));
    end

    // instruction scan without shift
    tap_instruction(IR_TEST_MODE);
    tap_steps(2, 1'b1);
    tap_steps(1, 1'b0);
    tap_steps(2, 1'b1);
    tap_steps(1, 1'b0);
    expect_idcode("after an instruction scan without shift");

    // status and result before any test
    expect_status(4'b0000, 4'b1111, "after reset");
    expect_result('0, 8'h00);

    // Test-Logic-Reset by tms from inside a data scan
    tap_instruction(IR_BYPASS);
    tap_steps(1, 1'b1);
    tap_steps(5, 1'b0);
    tap_reset_by_tms();
    expect_idcode("after Test-Logic-Reset by tms");
    tap_instruction(IR_TEST_MODE);
    tap_data(12, 128'(12'h002), value);
    if (value[11:0] !== TEST_MODE_RESET) begin
      fail($sformatf("TEST_MODE %h after Test-Logic-Reset, expected %h", value[11:0], TEST_MODE_RESET));
    end

    // Test-Logic-Reset from Shift-IR
    tap_steps(2, 1'b1);
    tap_steps(3, 1'b0);
    tap_reset_by_tms();
    expect_idcode("after Test-Logic-Reset from Shift-IR");

    // trst_n with another instruction loaded
    write_test_mode(12'h006);
    pulse_trst();
    tap_steps(1, 1'b0);
    expect_idcode("after trst_n");
    tap_instruction(IR_TEST_MODE);
    tap_data(12, 128'(TEST_MODE_RESET), value);
    if (value[11:0] !== TEST_MODE_RESET) begin
      fail($sformatf("TEST_MODE %h after trst_n, expected %h", value[11:0], TEST_MODE_RESET));
    end

    generate_budget = 0;
    prompt_environment();
    wait_drained(8000, "tap");
    expect_status(4'b0000, 4'b1111, "after traffic");

    // only start at 0 is tried with test_mode high, because gate simulation holds test_mode at 0
    @(negedge clk);
    test_mode = 1'b1;
    check_ports_held = 0;
    repeat (200) begin
      @(negedge clk);
      if (!rast_ready || !srd_ready) begin
        fail("ports held with test_mode high and start at 0");
        break;
      end
    end
    test_mode = 1'b0;
    expect_status(4'b0000, 4'b0111, "after test_mode was high");
  endtask

  // start written with tck stopped low after the falling edge in Update-DR

  task automatic test_tap_update_edge();
    logic [127:0] value;
    logic [3:0] status;
    longint stopped;
    prompt_environment();
    power_on();
    cycles(50);
    write_test_mode(TEST_MODE_RESET);
    tap_scan(1'b0, 12, 128'(TEST_MODE_RESET | 12'h001), -1, value);
    fork
      tap_steps(1, 1'b0);
      begin
        @(negedge tck);
        tck_running = 0;
        stopped = cycle;
        `WAIT_FOR(cycle >= stopped + 40, 50, "40 cycles with tck stopped")

        // one edge of slack for the start synchronizer
        if (hold_began <= stopped) begin
          fail({"no memory test hold 40 cycles after the falling edge of tck in Update-DR, with tck stopped low there: ",
                "TEST_MODE start not written at that edge"});
        end else if (hold_began - 1 - stopped < HOLD_EDGE || hold_began - 1 - stopped > HOLD_EDGE + 1) begin
          fail($sformatf("srd_ready fell at clk edge %0d after the falling edge of tck in Update-DR, expected %0d",
                         hold_began - 1 - stopped, HOLD_EDGE));
        end else begin
          `WAIT_FOR(cycle >= stopped + 3000, 3000, "3000 cycles with tck stopped")
          if (hold_run > 0 || last_hold < HOLD_CYCLES - 2 || last_hold > HOLD_CYCLES + 2) begin
            fail($sformatf("ports held for %0d cycles by the memory test with tck stopped, expected %0d", last_hold, HOLD_CYCLES));
          end
        end
        tck_running = 1;
      end
    join

    // done reaches STATUS once tck runs again
    wait_bist_done(4000, status);
    expect_status(4'b0001, 4'b1111, "after a memory test run with tck stopped");
    expect_result('0, 8'h00);
    tap_instruction(IR_TEST_MODE);
    tap_data(12, 128'(TEST_MODE_RESET), value);
    if (value[11:0] !== TEST_MODE_RESET) begin
      fail($sformatf("TEST_MODE %h after the test, expected %h with start cleared", value[11:0], TEST_MODE_RESET));
    end
    pulse_reset(3);
    short_traffic("after the memory test run with tck stopped", 6);
  endtask

  // memory test through the TAP

  task automatic short_traffic(string where, int task_total = 12);
    prompt_environment();
    generate_mode = GENERATE_WORKLOAD;
    generate_stages = 2;
    generate_budget = task_total;
    `WAIT_FOR(beats_since_reset > 0, 20, $sformatf("first ingress beat %s", where))
    wait_drained(1500, where);
  endtask

  function automatic bit issued_tasks_freed();
    for (int t = 0; t < task_count; t++) begin
      if (tasks[t].requests > 0 && !tasks[t].freed) begin
        return 0;
      end
    end
    return texture_pending.size() == 0 && pending_reads.size() == 0 && shader_plan.size() == 0 && !tret_valid
        && credits == CREDITS;
  endfunction

  // queue full behind the waiting task
  function automatic int check_queue_full(string where);
    int first;
    longint held_beats;
    first = -1;
    for (int t = 0; t < task_count; t++) begin
      if (tasks[t].requests == 0) begin
        first = t;
        break;
      end
    end
    if (first < 0) begin
      fail($sformatf("bench: no task waits for the memory test %s", where));
      return first;
    end
    held_beats = beats_since_reset - tasks[first].first_quad_beat + 1;
    $display("memory test %s: task %0d waits with %0d beats taken from its first quad on", where, first, held_beats);
    if (rast_ready || held_beats < 8 || held_beats > 13) begin
      fail($sformatf("%s: rast_ready %b with %0d beats taken from the first quad of waiting task %0d, expected low after 8 to 13",
                     where, rast_ready, held_beats, first));
    end
    return first;
  endfunction

  // test runs once idle
  task automatic expect_test_after_idle(string where);
    logic [3:0] status;
    longint idle;
    `WAIT_FOR(issued_tasks_freed(), 3000, $sformatf("idle core %s", where))
    idle = cycle;
    check_ingress_held = 1;
    `WAIT_FOR(cycle >= idle + 16, 100, "hold before the march")
    check_ports_held = 1;
    expect_status(4'b0100, 4'b1111, $sformatf("while the memory test runs %s", where));
    `WAIT_FOR(cycle >= idle + MARCH_CYCLES, MARCH_CYCLES, "end of the march")
    check_ports_held = 0;
    check_ingress_held = 0;

    // quiet links until rst_n
    rast_enable = 0;
    rast_filler = 0;
    generate_budget = 0;
    treq_ready_percent = 0;
    srel_ready_percent = 0;
    shader_enable = 0;
    wait_bist_done(3000, status);
    expect_status(4'b0001, 4'b1111, $sformatf("after the memory test %s", where));
    expect_result('0, 8'h00);
  endtask

  task automatic test_bist();
    logic [3:0] status;
    longint started;
    longint duration;
    longint last_stray;
    int open;
    int ran;
    int held_strays;
    prompt_environment();
    texture_latency_min = 30;
    texture_latency_max = 90;
    generate_mode = GENERATE_WORKLOAD;
    generate_stages = 2;
    generate_budget = 1000000;
    power_on();
    cycles(300);

    // start inside an open task
    generate_budget = 0;
    `WAIT_FOR(rast_queue.size() == 0, 500, "end of the generated packets")
    write_test_mode(TEST_MODE_RESET);
    open = task_count;
    rasterizer::push_primitive(6'd40);
    rasterizer::push_quad(6'd40, 8'h21, 4'hF, 0);
    `WAIT_FOR(issued(open), 500, "first request of the open task")
    rast_filler = 1;
    write_test_mode(TEST_MODE_RESET | 12'h001);
    cycles(8);
    rast_filler = 0;
    held_from_task = open + 1;
    rasterizer::push_quad(6'd40, 8'h22, 4'hF, 0);
    rasterizer::push_coefficients({6'd41, 2'd0}, rasterizer::ordinary_coefficients(), 2'b00);
    rasterizer::push_quad(6'd40, 8'h23, 4'hF, 0);
    rasterizer::push_quad(6'd40, 8'h24, 4'hF, 1);
    rasterizer::push_config(3, rasterizer::random_descriptors());
    rasterizer::push_primitive(6'd41);
    for (int t = 0; t < 4; t++) begin
      rasterizer::push_task(2, 6'd41, 1);
    end
    rast_filler = 1;
    shader_hold_all = 1;
    expect_status(4'b0100, 4'b1111, "while the start waits for idle");
    if (check_queue_full("started inside a task") != held_from_task) begin
      fail($sformatf("task %0d, open at the start, did not run to its end (%0d of %0d requests)", open,
                     tasks[open].requests, tasks[open].quads * tasks[open].stages));
    end
    shader_hold_all = 0;
    expect_test_after_idle("started inside a task");

    // rst_n after a test
    pulse_reset(3);
    short_traffic("after a finished memory test");
    expect_status(4'b0000, 4'b1100, "after rst_n that followed a test");

    // start in sustained traffic
    prompt_environment();
    texture_latency_min = 10;
    texture_latency_max = 60;
    rast_gap_percent = 10;
    generate_mode = GENERATE_WORKLOAD;
    generate_stages = 1 + below(3);
    generate_budget = 1000000;
    cycles(50 + below(300));
    write_test_mode(TEST_MODE_RESET | 12'h001);
    `WAIT_FOR(cycle >= tap_update_cycle + 6, 20, "start synchronized")
    held_from_task = task_count;
    `WAIT_FOR(issued_tasks_freed(), 3000, "idle core in sustained traffic")
    void'(check_queue_full("started in sustained traffic"));
    expect_test_after_idle("started in sustained traffic");
    pulse_reset(2);
    short_traffic("after the test in sustained traffic");

    // start while a task waits for its slot
    pulse_reset(2);
    prompt_environment();
    texture_latency_min = 0;
    texture_latency_max = 20;
    shader_hold_all = 1;
    rasterizer::push_config(1, rasterizer::random_descriptors());
    rasterizer::push_primitive(6'd14);
    for (int t = 0; t < 33; t++) begin
      rasterizer::push_task(1, 6'd14, 1);
    end
    `WAIT_FOR(released_count == 32 && task_count == 33, 1500, "32 tasks released and task 32 waiting for slot 0")
    cycles(20);
    write_test_mode(TEST_MODE_RESET | 12'h001);
    `WAIT_FOR(cycle >= tap_update_cycle + 6, 20, "start synchronized")
    held_from_task = 32;
    for (int t = 0; t < 6; t++) begin
      rasterizer::push_task(2, 6'd14, 1);
    end
    rast_filler = 1;
    shader_hold_all = 0;
    `WAIT_FOR(issued_tasks_freed(), 3000, "idle core after the slot wait")
    void'(check_queue_full("started while a task waits for its slot"));
    expect_test_after_idle("started while a task waits for its slot");
    pulse_reset(2);
    short_traffic("after the test that started while a task waited");

    // start while the last quad of a task waits for a tag
    pulse_reset(2);
    prompt_environment();
    texture_hold_all = 1;
    rasterizer::push_config(4, rasterizer::random_descriptors());
    rasterizer::push_primitive(6'd20);
    rasterizer::push_primitive(6'd21);
    for (int t = 0; t < 4; t++) begin
      rasterizer::push_task(4, 6'd20, 1);
    end
    rasterizer::push_quad(6'd21, 8'h5C, 4'hF, 1);
    `WAIT_FOR(texture_pending.size() == 64 && task_count == 5 && rast_queue.size() == 0, 1500, "64 requests outstanding and task 4 taken")
    cycles(20);
    if (tasks[4].requests != 0) begin
      fail("bench: task 4 issued a request with every tag outstanding");
    end
    write_test_mode(TEST_MODE_RESET | 12'h001);
    `WAIT_FOR(cycle >= tap_update_cycle + 6, 20, "start synchronized")
    held_from_task = 5;
    for (int t = 0; t < 3; t++) begin
      rasterizer::push_quad(6'd21, 8'(random32()), 4'hF, 1);
    end
    rast_filler = 1;
    cycles(100);
    expect_status(4'b0100, 4'b1111, "while the last quad of a task waits for a tag");
    texture_hold_all = 0;
    `WAIT_FOR(tasks[4].requests == 4, 500, "the four requests of task 4")
    expect_test_after_idle("started while the last quad of a task waits for a tag");
    if (!freed(4)) begin
      fail("task 4, whose last quad waited for a tag at the start, was not freed before the test");
    end
    pulse_reset(2);
    short_traffic("after the test that started while a quad waited for a tag");

    // rst_n during a test gives done and aborted, and no restart while start stays 1
    write_test_mode(TEST_MODE_RESET | 12'h001);
    started = tap_update_cycle;
    `WAIT_FOR(cycle >= started + 1000, 1100, "1000 cycles of memory test")
    pulse_reset(3);
    short_traffic("after rst_n during a memory test");
    expect_status(4'b0011, 4'b1111, "after rst_n during a memory test");
    expect_result('0, 8'h00);

    // trst_n during a test leaves it running
    write_test_mode(TEST_MODE_RESET | 12'h001);
    started = tap_update_cycle;
    rast_filler = 1;
    expect_status(4'b0100, 4'b0111, "just after a start that clears aborted");
    `WAIT_FOR(cycle >= started + 30, 100, "memory test running")
    check_ports_held = 1;

    // returns during the test
    stray_burst = 3;
    cycles(400);
    pulse_trst();
    tap_steps(1, 1'b0);
    expect_status(4'b0100, 4'b0111, "after trst_n during a memory test");
    `WAIT_FOR(cycle >= started + MARCH_CYCLES - 60, MARCH_CYCLES, "end of the hold window")
    check_ports_held = 0;
    rast_filler = 0;
    rast_enable = 0;
    cycles(200);
    if (credits != CREDITS) begin
      fail($sformatf("%0d credits of returns sent during the test still missing after it", CREDITS - credits));
    end
    expect_status(4'b0000, 4'b0111, "after the test that trst_n left running");
    pulse_reset(3);
    short_traffic("after a memory test that trst_n left running");

    // lone task racing the start
    write_test_mode(TEST_MODE_RESET);
    started = cycle;
    write_test_mode(TEST_MODE_RESET);
    duration = tap_update_cycle - started;
    prompt_environment();
    texture_latency_min = 2;
    texture_latency_max = 2;
    ran = 0;
    for (int offset = duration - 14; offset <= duration + 2; offset++) begin
      pulse_reset(2);
      rasterizer::push_config(1, rasterizer::random_descriptors());
      rasterizer::push_primitive(6'd15);
      wait_drained(100, "coefficients ahead of the lone task");

      // same tck phase as the measured write, so that the offsets count from the update
      @(posedge tck);
      fork
        write_test_mode(TEST_MODE_RESET | 12'h001);
        begin
          cycles(offset);
          rasterizer::push_task(1, 6'd15, 1);
        end
      join
      `WAIT_FOR(cycle >= tap_update_cycle + 150, 200, "lone task settled")
      if (task_count != 1 || (issued(0) && !freed(0))) begin
        fail($sformatf("lone task %0d cycles into the start: %0d tasks, %0d requests, %0s", offset - duration, task_count,
                       tasks[0].requests, freed(0) ? "freed" : "not freed"));
      end
      if (issued(0)) begin
        ran++;
      end
      check_ports_held = 1;
      cycles(50);
      check_ports_held = 0;
      pulse_reset(2);
      cycles(200);
    end
    $display("memory test: %0d of 17 lone tasks ran before the test", ran);

    // strays around the last free
    held_strays = 0;
    for (int offset = -4; offset <= 3; offset++) begin
      pulse_reset(2);
      shader_hold_all = 1;
      rasterizer::push_config(1, rasterizer::random_descriptors());
      rasterizer::push_primitive(6'd17);
      rasterizer::push_task(1, 6'd17, 1);
      `WAIT_FOR(released_count == 1 && credits == CREDITS, 200, "task released and held by the shader")
      write_test_mode(TEST_MODE_RESET | 12'h001);
      cycles(10);
      if (offset < 0) begin
        stray_burst = 3;
        cycles(-offset);
      end
      shader_injected.push_back({1'b1, address_of(0, 0, 0)});
      if (offset >= 0) begin
        cycles(offset);
        stray_burst = 3;
      end
      `WAIT_FOR(stray_burst == 0 && !tret_valid, 20, "three stray returns")
      last_stray = cycle;

      // strays still in the return buffer when the hold begins give their credits after the test
      `WAIT_FOR(issued_tasks_freed() || hold_run > 0, 100, "credits of the stray returns")
      if (credits == CREDITS) begin
        cycles(16);
        check_ports_held = 1;
        cycles(50);
        check_ports_held = 0;
      end else begin
        held_strays++;
        if (last_stray + 8 < hold_began) begin
          fail($sformatf("%0d credits of strays taken %0d cycles before the memory test hold kept until after the test",
                         CREDITS - credits, hold_began - last_stray));
        end
        `WAIT_FOR(cycle >= hold_began + 16, 20, "memory test running")
        check_ports_held = 1;
        `WAIT_FOR(cycle >= hold_began + MARCH_CYCLES - 60, MARCH_CYCLES, "end of the hold window")
        check_ports_held = 0;
        `WAIT_FOR(credits == CREDITS, 100, "credits of the strays held by the memory test")
      end
      pulse_reset(2);
      cycles(200);
    end
    $display("memory test: strays met the hold at %0d of 8 offsets", held_strays);
    pulse_reset(2);
    short_traffic("after the lone tasks");
  endtask

  // +sram_fail=NAME gives every macro whose instance path contains NAME a stuck bit at word 5a
  function automatic logic [10:0] faulty_macros();
    string name;
    string paths [11];
    logic [10:0] faulty;
    paths = '{"u_coef_store.u_coef_a", "u_coef_store.u_coef_b", "u_coef_store.u_coef_c",
              "u_bank_array.u_bank0", "u_bank_array.u_bank1", "u_bank_array.u_bank2", "u_bank_array.u_bank3",
              "u_bank_array.u_bank4", "u_bank_array.u_bank5", "u_bank_array.u_bank6", "u_bank_array.u_bank7"};
    faulty = '0;
    if (!$value$plusargs("sram_fail=%s", name) || name.len() == 0) begin
      return faulty;
    end
    for (int m = 0; m < 11; m++) begin
      for (int i = 0; i + name.len() <= paths[m].len(); i++) begin
        if (paths[m].substr(i, i + name.len() - 1) == name) begin
          faulty[m] = 1'b1;
        end
      end
    end
    return faulty;
  endfunction

  // idle core and quiet link
  task automatic run_bist(logic [11:0] mask, logic [10:0] failing);
    logic [3:0] status;
    write_test_mode(mask);
    write_test_mode(mask | 12'h001);
    wait_bist_done(4000, status);
    if (last_hold < HOLD_CYCLES - 2 || last_hold > HOLD_CYCLES + 2) begin
      fail($sformatf("ports held for %0d cycles by the memory test, expected %0d", last_hold, HOLD_CYCLES));
    end
    expect_status(4'b0001, 4'b1111, "after the memory test");
    expect_result(failing & faulty_macros(), 8'h5A);
  endtask

  // enabled macros end at zero
  function automatic void march_coefficients(logic [11:0] mask);
    for (int i = 0; i < 256; i++) begin
      if (mask[1]) begin
        coefficient[i][0] = '0;
        coefficient[i][3] = '0;
      end
      if (mask[2]) begin
        coefficient[i][1] = '0;
        coefficient[i][4] = '0;
      end
      if (mask[3]) begin
        coefficient[i][2] = '0;
        coefficient[i][5] = '0;
      end
      if (mask[3:1] == 3'b111) begin
        coefficient_known[i] = 1;
      end
    end
  endfunction

  task automatic reset_keeping_coefficients();
    keep_coefficients = 1;
    pulse_reset(3);
    keep_coefficients = 0;
  endtask

  // task 11 stays at quad 0, because {slot 11, quad 1} is row 5a of every bank
  task automatic read_back_coefficients(int first, int step, string where);
    int quads;
    int task_number;
    bit last;
    quads = 0;
    task_number = task_count;
    rasterizer::push_config(4, rasterizer::random_descriptors());
    for (int p = first; p < 64; p += step) begin
      last = p + step >= 64 || quads == 3 || task_number == 11;
      rasterizer::push_quad(6'(p), 8'(random32()), 4'(random32()), last);
      quads++;
      if (last) begin
        quads = 0;
        task_number++;
      end
    end
    wait_drained(2000, where);
  endtask

  // functional traffic stays off slot 11 and primitive 22, which use word 5a
  task automatic test_bist_fail();
    logic [11:0] mask;
    longint started;
    logic [3:0] status;
    logic [127:0] value;
    prompt_environment();
    power_on();

    // masked macros keep their words
    rasterizer::push_config(2, rasterizer::random_descriptors());
    for (int p = 1; p < 64; p += 4) begin
      rasterizer::push_primitive(6'(p));
    end
    rasterizer::push_task(2, 6'd1, 1);
    rasterizer::push_task(1, 6'd5, 1);
    wait_drained(2000, "traffic before the memory test");
    mask = TEST_MODE_RESET & ~12'h00E & ~(12'h002 << 8);
    run_bist(mask, mask[11:1]);
    march_coefficients(mask);
    reset_keeping_coefficients();
    read_back_coefficients(1, 4, "coefficients kept through a masked test");

    // coefficient macro 1 masked
    mask = TEST_MODE_RESET & ~12'h004;
    run_bist(mask, mask[11:1]);
    march_coefficients(mask);
    reset_keeping_coefficients();
    read_back_coefficients(1, 4, "coefficients after a test without macro 1");

    // one macro, then all
    mask = 12'h002 << 8;
    run_bist(mask, mask[11:1]);
    run_bist(TEST_MODE_RESET, TEST_MODE_RESET[11:1]);
    march_coefficients(TEST_MODE_RESET);
    reset_keeping_coefficients();
    read_back_coefficients(0, 1, "coefficients after a full test");

    // start written during rst_n
    #(period_ns * 0.3);
    rst_n = 1'b0;
    write_test_mode(TEST_MODE_RESET | 12'h001);
    cycles(5);
    #(period_ns * 0.4);
    rst_n = 1'b1;
    cycles(100);
    expect_status(4'b0000, 4'b0111, "after a start written during rst_n");
    short_traffic("after a start written during rst_n", 6);

    // mask written during a test
    write_test_mode(TEST_MODE_RESET);
    write_test_mode(TEST_MODE_RESET | 12'h001);
    started = tap_update_cycle;
    `WAIT_FOR(cycle >= started + 30, 100, "memory test running")
    check_ports_held = 1;
    mask = 12'h0F0;
    write_test_mode(mask | 12'h001);
    `WAIT_FOR(cycle >= started + MARCH_CYCLES - 60, MARCH_CYCLES, "end of the hold window")
    check_ports_held = 0;
    wait_bist_done(3000, status);
    expect_status(4'b0001, 4'b1111, "after a test whose mask changed while it ran");
    expect_result(TEST_MODE_RESET[11:1] & faulty_macros(), 8'h5A);
    write_test_mode(mask | 12'h001);
    wait_bist_done(4000, status);
    expect_result(mask[11:1] & faulty_macros(), 8'h5A);

    // start set again while waiting
    pulse_reset(2);
    rasterizer::push_config(1, rasterizer::random_descriptors());
    rasterizer::push_primitive(6'd16);
    texture_hold_all = 1;
    rasterizer::push_task(2, 6'd16, 1);
    `WAIT_FOR(texture_pending.size() == 2, 200, "two returns held")
    write_test_mode(TEST_MODE_RESET | 12'h001);
    tap_data(12, 128'(12'h0F0), value);
    tap_data(12, 128'(12'h0F1), value);
    expect_status(4'b0100, 4'b1111, "while the test waits with start set again");
    texture_hold_all = 0;
    wait_bist_done(4000, status);
    expect_status(4'b0001, 4'b1111, "after start was set again while the test waited");
    expect_result(TEST_MODE_RESET[11:1] & faulty_macros(), 8'h5A);
    if (!freed(0)) begin
      fail("task held at the start not freed before the test");
    end

    // start set again while running
    write_test_mode(TEST_MODE_RESET | 12'h001);
    started = tap_update_cycle;
    tap_data(12, 128'(12'h0F0), value);
    tap_data(12, 128'(12'h0F1), value);
    if (cycle > started + 900) begin
      fail("bench: start set again too late to precede the first failing read");
    end
    wait_bist_done(4000, status);
    expect_status(4'b0001, 4'b1111, "after start was set again while the test ran");
    expect_result(TEST_MODE_RESET[11:1] & faulty_macros(), 8'h5A);

    // start cleared while running
    write_test_mode(TEST_MODE_RESET | 12'h001);
    started = tap_update_cycle;
    `WAIT_FOR(cycle >= started + 30, 100, "memory test running")
    check_ports_held = 1;
    write_test_mode(TEST_MODE_RESET);
    `WAIT_FOR(cycle >= started + MARCH_CYCLES - 60, MARCH_CYCLES, "end of the hold window")
    check_ports_held = 0;
    cycles(300);
    expect_status(4'b0000, 4'b0111, "after a test whose start was cleared");
    expect_result('0, 8'h00);
    run_bist(TEST_MODE_RESET, TEST_MODE_RESET[11:1]);
    pulse_reset(3);
    short_traffic("after the last memory test", 6);
  endtask

  // shader reads or strays in every cycle while the test waits for idle
  task automatic busy_ports_case(string what, int period, bit strays);
    logic [3:0] status;
    longint started;
    longint reads;
    int strays_before;
    pulse_reset(2);
    prompt_environment();
    cycles(20);
    write_test_mode(TEST_MODE_RESET);
    if (strays) begin
      stray_burst = 1000000;
    end else begin
      read_period = period;
      repeat (4000) begin
        shader_injected.push_back({1'b0, 9'(random32())});
      end
    end
    cycles(100);
    write_test_mode(TEST_MODE_RESET | 12'h001);
    started = tap_update_cycle;
    reads = read_count;
    strays_before = bad_returns;
    `WAIT_FOR(cycle >= started + 40, 50, "40 cycles after the start")
    if (hold_began <= started) begin
      fail($sformatf("no memory test hold 40 cycles after the start, with %s: they kept the test from starting", what));
      shader_injected.delete();
      stray_burst = 0;
      pulse_reset(2);
      cycles(200);
      return;
    end
    if (hold_began - 1 - started < HOLD_EDGE || hold_began - 1 - started > HOLD_EDGE + 1) begin
      fail($sformatf("srd_ready fell at clk edge %0d after the start, with %s, expected %0d", hold_began - 1 - started, what, HOLD_EDGE));
    end
    if (strays ? bad_returns == strays_before : read_count == reads) begin
      fail($sformatf("bench: nothing taken between the start and the hold, with %s", what));
    end
    check_ports_held = 1;
    `WAIT_FOR(cycle >= hold_began + MARCH_CYCLES - 60, MARCH_CYCLES, "end of the hold window")
    check_ports_held = 0;
    `WAIT_FOR(cycle >= started + 3000, 500, "3000 cycles of traffic after the start")
    shader_injected.delete();
    stray_burst = 0;
    wait_bist_done(3000, status);
    if (last_hold < HOLD_CYCLES - 2 || last_hold > HOLD_CYCLES + 2) begin
      fail($sformatf("ports held for %0d cycles by the memory test with %s, expected %0d", last_hold, what, HOLD_CYCLES));
    end
    expect_status({strays, 3'b001}, 4'b1111, $sformatf("after the memory test with %s", what));
    expect_result('0, 8'h00);
    wait_drained(200, $sformatf("memory test with %s", what));
    $display("memory test with %s: srd_ready fell at clk edge %0d after the start", what, hold_began - 1 - started);
  endtask

  task automatic test_bist_busy_ports();
    prompt_environment();
    power_on();
    busy_ports_case("a shader read offered in every cycle", 1, 0);
    busy_ports_case("a shader read offered in every second cycle", 2, 0);
    busy_ports_case("a stray return in every cycle with a credit", 1, 1);
    pulse_reset(3);
    short_traffic("after the memory tests with busy ports", 6);
  endtask

  // ordering cases

  task automatic test_order();
    int tag;
    int strays;
    int free_tag;
    int probe;
    logic [5:0][31:0] kept_stage2;
    logic [5:0][31:0] kept_stage3;
    prompt_environment();
    power_on();
    for (int p = 0; p < 8; p++) begin
      rasterizer::push_primitive(6'(p));
    end

    // a second beat of kind 2'b11 is not a reserved beat
    rasterizer::push_coefficients({6'd1, 2'd0}, rasterizer::random_coefficients(), 2'b11);
    rasterizer::push_coefficients({6'd2, 2'd0}, rasterizer::random_coefficients(), 2'b11);
    rasterizer::push_task(2, 6'd1, 1);
    wait_drained(1000, "second beats");
    expect_status(4'b0000, 4'b1000, "after coefficient packets with second-beat kind 11");

    // configuration changes while quads wait
    treq_ready_percent = 0;
    rasterizer::push_config(2, rasterizer::random_descriptors());
    rasterizer::push_task(2, 6'd1, 1);
    rasterizer::push_config(3, rasterizer::random_descriptors());
    rasterizer::push_task(3, 6'd2, 1);
    rasterizer::push_config(1, rasterizer::random_descriptors());
    rasterizer::push_task(4, 6'd3, 0);
    rasterizer::push_task(1, 6'd3, 1);
    rasterizer::push_config(4, rasterizer::random_descriptors());
    rasterizer::push_task(1, 6'd4, 1);
    cycles(80);
    treq_ready_percent = 100;
    wait_drained(1500, "configuration changes");

    // configuration inside a task
    rasterizer::push_config(2, rasterizer::random_descriptors());
    rasterizer::push_quad(6'd1, 8'h31, 4'hF, 0);
    rasterizer::push_config(4, rasterizer::random_descriptors());
    rasterizer::push_quad(6'd1, 8'h32, 4'h5, 0);
    rasterizer::push_config(1, rasterizer::random_descriptors());
    rasterizer::push_quad(6'd1, 8'h33, 4'hA, 1);
    rasterizer::push_task(2, 6'd2, 1);
    rasterizer::push_config(3, rasterizer::random_descriptors());
    rasterizer::push_quad(6'd2, 8'h34, 4'hF, 0);
    rasterizer::push_config(2, rasterizer::random_descriptors());
    rasterizer::push_task(3, 6'd3, 0);
    wait_drained(1500, "configuration inside a task");

    // two-quad task, latency sweep
    rasterizer::push_config(2, rasterizer::random_descriptors());
    for (int latency = 0; latency < 16; latency++) begin
      texture_latency_min = latency;
      texture_latency_max = latency;
      rasterizer::push_task(2, 6'd4, 1);
      wait_drained(500, "two-quad task at a fixed texture latency");
    end
    texture_latency_min = 1;
    texture_latency_max = 20;

    // coefficient writes behind a quad that still reads the index
    for (int variant = 0; variant < 4; variant++) begin
      rasterizer::push_config(4, rasterizer::random_descriptors());
      rasterizer::push_primitive(6'd5);
      treq_ready_percent = variant == 0 ? 100 : 0;
      rasterizer::push_task(1, 6'd5, 1);
      rasterizer::push_coefficients({6'd5, 2'd3}, rasterizer::random_coefficients(), 2'b01);
      rasterizer::push_task(1, 6'd5, 1);
      rasterizer::push_coefficients({6'd5, 2'd0}, rasterizer::random_coefficients(), 2'b01);
      rasterizer::push_coefficients({6'd5, 2'd1}, rasterizer::random_coefficients(), 2'b01);
      rasterizer::push_task(2, 6'd5, 1);
      rasterizer::push_coefficients({6'd5, 2'd2}, rasterizer::random_coefficients(), 2'b01);
      rasterizer::push_task(1, 6'd5, 1);
      cycles(variant * 5);
      treq_ready_percent = 100;
      wait_drained(1500, "coefficient write behind a quad");
    end

    // link pause inside a task with fast returns
    texture_latency_min = 0;
    texture_latency_max = 0;
    rasterizer::push_config(2, rasterizer::random_descriptors());
    rasterizer::push_quad(6'd6, 8'h11, 4'hF, 0);
    cycles(100);
    rasterizer::push_quad(6'd6, 8'h12, 4'hF, 0);
    cycles(100);
    rasterizer::push_quad(6'd6, 8'h13, 4'hF, 1);
    wait_drained(1000, "link pause inside a task");
    texture_latency_max = 20;

    // reserved kind
    rasterizer::push_reserved();
    rasterizer::push_task(1, 6'd6, 1);
    wait_drained(1000, "reserved kind");
    if (reserved_beats != 1) begin
      fail("bench lost its reserved beat");
    end
    expect_status(4'b1000, 4'b1000, "after a reserved beat");

    // return with a tag that is not outstanding
    pulse_reset(2);
    expect_status(4'b0000, 4'b1000, "after rst_n");
    rasterizer::push_config(2, rasterizer::random_descriptors());
    rasterizer::push_primitive(6'd7);
    shader_hold_slots = 32'h1;
    rasterizer::push_task(2, 6'd7, 1);
    `WAIT_FOR(task_count == 1 && tasks[0].released && credits == CREDITS, 1000, "held task released")
    cycles(30);
    tag = tasks[0].some_tag;
    bad_tag_request = tag;
    cycles(40);
    if (bad_returns != 1 || credits != CREDITS) begin
      fail($sformatf("credit of the return with tag %0d not returned (%0d credits)", tag, credits));
    end
    shader_hold_slots = '0;
    wait_drained(1000, "tag not outstanding");
    expect_status(4'b1000, 4'b1000, "after a return with a tag not outstanding");

    // return ahead of its request
    pulse_reset(2);
    rasterizer::push_config(1, rasterizer::random_descriptors());
    rasterizer::push_primitive(6'd7);
    treq_ready_percent = 0;
    rasterizer::push_task(1, 6'd7, 1);
    `WAIT_FOR(treq_valid, 200, "request waiting for treq_ready")
    cycles(3);
    strays = bad_returns;
    bad_tag_request = treq_data[261:256];
    cycles(20);
    if (bad_returns != strays + 1 || credits != CREDITS) begin
      fail($sformatf("return ahead of its request: %0d dropped, %0d credits", bad_returns - strays, credits));
    end
    treq_ready_percent = 100;
    wait_drained(1000, "return ahead of its request");
    expect_status(4'b1000, 4'b1000, "after a return ahead of its request");

    // only free tag
    pulse_reset(2);
    rasterizer::push_config(3, rasterizer::random_descriptors());
    rasterizer::push_primitive(6'd10);
    texture_hold_all = 1;
    for (int t = 0; t < 5; t++) begin
      rasterizer::push_task(4, 6'd10, 1);
    end
    rasterizer::push_task(1, 6'd10, 1);
    `WAIT_FOR(expected_requests.size() == 0 && texture_pending.size() == 63, 1000, "63 outstanding requests")
    free_tag = -1;
    for (int i = 0; i < 64; i++) begin
      if (!tag_busy[i]) begin
        free_tag = i;
      end
    end
    rasterizer::push_config(1, rasterizer::random_descriptors());
    strays = bad_returns;
    for (int offset = 0; offset < 16; offset++) begin
      probe = task_count;
      rasterizer::push_task(1, 6'd10, 1);
      `WAIT_FOR(task_count > probe, 100, "probe quad taken")
      cycles(offset);
      if (tasks[probe].requests == 0) begin
        bad_tag_request = free_tag;
      end
      `WAIT_FOR(tasks[probe].requests == 1, 100, "probe request")
      cycles(2);
      texture_force_task = probe;
      texture_force_quad = 0;
      `WAIT_FOR(freed(probe), 300, "probe task freed")
    end
    $display("order: %0d returns named the only free tag before its request", bad_returns - strays);
    if (bad_returns - strays < 4) begin
      fail($sformatf("bench: only %0d returns came ahead of the request that takes the free tag", bad_returns - strays));
    end
    texture_hold_all = 0;
    wait_drained(1500, "only free tag");
    expect_status(4'b1000, 4'b1000, "after returns naming the only free tag");

    // return at its request's transfer
    pulse_reset(2);
    rasterizer::push_config(2, rasterizer::random_descriptors());
    rasterizer::push_primitive(6'd18);
    treq_ready_percent = 0;
    rasterizer::push_task(2, 6'd18, 1);
    repeat (4) begin
      `WAIT_FOR(treq_waiting && !same_edge_return, 100, "request waiting for treq_ready")
      same_edge_return = 1;
      `WAIT_FOR(!same_edge_return, 20, "return at the transfer")
    end
    treq_ready_percent = 100;
    wait_drained(1000, "returns at the edge of their requests");
    expect_status(4'b0000, 4'b1000, "after returns at the edge of their requests");

    // packets behind a quad waiting for a tag
    for (int variant = 0; variant < 2; variant++) begin
      pulse_reset(2);
      rasterizer::push_config(3, rasterizer::random_descriptors());
      rasterizer::push_primitive(6'd10);
      rasterizer::push_primitive(6'd19);
      texture_hold_all = 1;
      for (int t = 0; t < 5; t++) begin
        rasterizer::push_task(4, 6'd10, 1);
      end
      rasterizer::push_task(1, 6'd10, 1);
      `WAIT_FOR(expected_requests.size() == 0 && texture_pending.size() == 63, 1000, "63 outstanding requests")
      rasterizer::push_config(4, rasterizer::random_descriptors());
      rasterizer::push_task(1, 6'd19, 1);
      kept_stage2 = coefficient[{6'd19, 2'd2}];
      kept_stage3 = coefficient[{6'd19, 2'd3}];
      rasterizer::push_coefficients({6'd19, 2'd2}, rasterizer::random_coefficients(), 2'b01);
      rasterizer::push_coefficients({6'd19, 2'd3}, rasterizer::random_coefficients(), 2'b01);
      rasterizer::push_task(1, 6'd19, 1);
      cycles(60);
      if (variant == 0) begin
        texture_hold_all = 0;
        wait_drained(1500, "coefficient packets behind a quad that waits for a tag");
      end else begin
        // rst_n drops the queued packets, and the SRAMs keep the older words
        coefficient[{6'd19, 2'd2}] = kept_stage2;
        coefficient[{6'd19, 2'd3}] = kept_stage3;
        keep_coefficients = 1;
        pulse_reset(2);
        keep_coefficients = 0;
        texture_hold_all = 0;
        rasterizer::push_config(4, rasterizer::random_descriptors());
        rasterizer::push_task(1, 6'd19, 1);
        wait_drained(1000, "coefficient packets dropped by rst_n");
      end
    end

    // coefficients behind a waiting quad
    pulse_reset(2);
    rasterizer::push_config(1, rasterizer::random_descriptors());
    rasterizer::push_primitive(6'd11);
    shader_hold_slots = 32'h1;
    for (int t = 0; t < 33; t++) begin
      rasterizer::push_task(1, 6'd11, 1);
    end
    `WAIT_FOR(issued(31) && rast_queue.size() == 0, 1000, "slots 1 to 31 taken")
    cycles(20);
    rasterizer::push_coefficients({6'd11, 2'd0}, rasterizer::random_coefficients(), 2'b00);
    rasterizer::push_task(1, 6'd11, 1);
    cycles(40);
    if (issued(32)) begin
      fail("task 32 issued while slot 0 is held");
    end
    shader_hold_slots = '0;
    wait_drained(1500, "coefficient write behind a waiting quad");
    expect_status(4'b0000, 4'b1000, "after the coefficient write behind a waiting quad");

    // slot order and last reads that free nothing
    pulse_reset(2);
    rasterizer::push_config(1, rasterizer::random_descriptors());
    rasterizer::push_primitive(6'd8);
    shader_hold_slots = 32'h2;
    texture_hold_task[2] = 1;
    texture_hold_task[32] = 1;
    for (int t = 0; t < 35; t++) begin
      rasterizer::push_task(1, 6'd8, 1);
    end
    `WAIT_FOR(freed(0) && issued(32), 1500, "slot 0 freed and taken again")
    shader_injected.push_back({1'b1, address_of(0, 0, 0)});
    shader_injected.push_back({1'b1, address_of(0, 0, 0)});
    shader_injected.push_back({1'b1, address_of(2, 0, 0)});
    `WAIT_FOR(freed_count == 30, 1500, "slots 3 to 31 freed")
    cycles(300);
    if (issued(33)) begin
      fail("task 33 issued while slot 1 is held, other slots being free");
    end
    shader_hold_slots = '0;
    `WAIT_FOR(issued(33), 500, "task 33 after slot 1 freed")
    cycles(200);
    if (issued(34)) begin
      fail("task 34 issued while slot 2 is unreleased");
    end
    texture_hold_task[2] = 0;
    `WAIT_FOR(freed(2), 500, "task 2 freed")
    shader_injected.push_back({1'b1, address_of(2, 0, 0)});
    texture_hold_task[32] = 0;
    wait_drained(1500, "slot order");
    expect_status(4'b0000, 4'b1000, "after the slot order case");
  endtask

  // a texture return sent at two consecutive edges

  // With contended set, task 1 takes the tags, and reads of its first tag's bank group make the first copy wait in
  // the return buffer. A warm-up contention on task 0 is lost by a read, so the next one goes to the read.
  task automatic returned_twice(bit contended);
    int task_id;
    int first_tag;
    int second_tag;
    int strays;
    int slow;
    pulse_reset(2);
    prompt_environment();
    texture_hold_all = 1;
    shader_hold_all = contended;
    rasterizer::push_config(2, rasterizer::random_descriptors());
    rasterizer::push_coefficients({6'd0, 2'd0}, rasterizer::ordinary_coefficients(), 2'b00);
    rasterizer::push_coefficients({6'd0, 2'd1}, rasterizer::ordinary_coefficients(), 2'b00);
    rasterizer::push_quad(6'd0, 8'h00, 4'hF, 1);
    if (contended) begin
      rasterizer::push_quad(6'd0, 8'h11, 4'hF, 1);
    end
    task_id = contended ? 1 : 0;
    `WAIT_FOR(texture_pending.size() == 2 * (task_id + 1), 300, "requests of the tasks")
    first_tag = texture_pending[2 * task_id].tag;
    second_tag = texture_pending[2 * task_id + 1].tag;
    cycles(10);

    // reads of group 1, where task 0 stage 1 and task 1 stage 0 write
    if (contended) begin
      repeat (300) begin
        shader_injected.push_back({1'b0, address_of(3, 0, 0)});
      end
      cycles(10);
      texture_force_task = 0;
      texture_force_quad = 0;
      cycles(10);
      slow = slow_reads;
      texture_force_task = 0;
      texture_force_quad = 0;
      `WAIT_FOR(tasks[0].released, 50, "release of task 0")
      cycles(20);
      if (slow_reads == slow) begin
        fail("bench: the return of task 0 stage 1 met no read of its bank group");
      end
      slow = slow_reads;
    end

    // both copies, then the second tag 30 cycles later
    strays = bad_returns;
    texture_repeat = 1;
    texture_force_task = task_id;
    texture_force_quad = 0;
    repeat (32) begin
      @(negedge clk);
      if (srel_valid) begin
        fail($sformatf("task %0d offered for release after tag %0d was returned twice, before the return of tag %0d: the copy was counted",
                       task_id, first_tag, second_tag));
        break;
      end
    end
    if (bad_returns != strays + 1) begin
      fail($sformatf("bench: the copy of the return of tag %0d was not sent", first_tag));
    end
    if (credits != CREDITS) begin
      fail($sformatf("credit of the copy of the return of tag %0d not given back (%0d credits)", first_tag, credits));
    end
    if (contended && slow_reads == slow) begin
      fail($sformatf("bench: no read lost to the write of tag %0d, so its first copy did not wait in the return buffer", first_tag));
    end
    shader_injected.delete();
    texture_force_task = task_id;
    texture_force_quad = 0;
    `WAIT_FOR(tasks[task_id].released, 50, $sformatf("release of task %0d after the return of tag %0d", task_id, second_tag))
    shader_hold_all = 0;
    texture_hold_all = 0;
    wait_drained(500, "returns sent twice");
    expect_status(4'b1000, 4'b1000, $sformatf("after the return of tag %0d was sent twice", first_tag));
  endtask

  task automatic test_return_repeat();
    prompt_environment();
    power_on();
    returned_twice(0);
    returned_twice(1);
  endtask

  // one-quad primitives

  task automatic measure_small(int stages);
    longint window_start;
    longint counted;
    int rate;
    int expected;
    generate_mode = GENERATE_SMALL;
    generate_stages = stages;
    generate_prologue = 1;
    generate_budget = 1000000;
    cycles(400);
    window_start = treq_count;
    cycles(2000);
    counted = treq_count - window_start;
    rate = int'(counted / 2);
    expected = 1000 * stages / (2 * stages + 1);
    if (expected > 125 * lanes) begin
      expected = 125 * lanes;
    end
    $display("one-quad primitives, %0d stages: %0d requests per 1000 cycles, expected %0d", stages, rate, expected);
    if (rate * 100 < expected * 98 || rate * 100 > expected * 102) begin
      fail($sformatf("one-quad primitives of %0d stages: %0d requests per 1000 cycles, expected %0d within 2%%", stages, rate, expected));
    end
    generate_budget = 0;
    wait_drained(2000, "one-quad primitives");
  endtask

  task automatic test_smallprims();
    prompt_environment();
    texture_latency_min = 20;
    texture_latency_max = 60;
    power_on();
    measure_small(2);
    measure_small(1);
    measure_small(4);
  endtask

  // run

  initial begin
    string period_text;
    rst_n = 1'b1;
    trst_n = 1'b1;
    tms = 1'b1;
    tdi = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    rast_valid = 1'b0;
    rast_data = '0;
    treq_ready = 1'b0;
    tret_valid = 1'b0;
    tret_data = '0;
    srel_ready = 1'b0;
    srd_valid = 1'b0;
    srd_last = 1'b0;
    srd_addr = '0;
    clk = 1'b0;
    tck = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("profile=%s", profile)) begin
      profile = "normal";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("lanes=%d", lanes)) begin
      lanes = 4;
    end
    period_ns = 1.111;
    if ($value$plusargs("period_ns=%s", period_text)) begin
      period_ns = period_text.atoreal();
    end
    random_state = 64'h2545F4914F6CDD1D ^ (64'(seed) * 64'h9E3779B97F4A7C15);
    for (int i = 0; i < test_name.len(); i++) begin
      random_state = (random_state ^ 64'(test_name[i])) * 64'h100000001B3;
    end
    if (random_state == 0) begin
      random_state = 1;
    end
    watchdog_cycles = 150000;
    $display("test %s seed %0d clk period %0.3f ns", test_name, seed, period_ns);
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(3.37);
        forever #(10.0) tck = ~tck && tck_running;
      end
    join_none

    // both resets fall after time 0, so that their edges are seen
    #(0.2);
    rst_n = 1'b0;
    trst_n = 1'b0;
    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "contention": test_contention();
      "full": test_full();
      "reset": test_reset();
      "tap": begin
        test_tap();
        pulse_reset(3);
        test_tap_update_edge();
      end
      "tap_update_edge": test_tap_update_edge();
      "bist": begin
        test_bist();
        pulse_reset(3);
        test_bist_busy_ports();
      end
      "bist_fail": test_bist_fail();
      "bist_busy_ports": test_bist_busy_ports();
      "order": begin
        test_order();
        pulse_reset(3);
        test_return_repeat();
      end
      "return_repeat": test_return_repeat();
      "smallprims": test_smallprims();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
