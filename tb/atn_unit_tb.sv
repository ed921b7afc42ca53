// Nettle-ATN unit testbench

`timescale 1ns/1ps

module atn_unit_tb;

  import atn_pkg::*;
  import atn_model_pkg::*;

  localparam bit [31:0] SCALE_ONE = 32'h3F80_0000;
  localparam bit [31:0] SCALE_WORKLOAD = 32'h3938_AA3B;
  localparam int TOKENS = 24;
  localparam int WORKLOAD_KEYS = 320;
  localparam int WORKLOAD_SKIP = 16;
  localparam int RISING_KEYS = 100;
  localparam int RISING_SKIP = 8;
  localparam int KEY_BEATS = 2 * ((ROWS + 3) / 4);
  localparam int RISING_INTERVAL = KEY_BEATS > 8 ? KEY_BEATS : 8;
  localparam bit [31:0] EIGHTH_TURN = 32'h2000_0000;
  localparam int TIE_SCORES = 16;
  localparam int EXPONENT_KEYS = 6;

  typedef struct packed {
    bit query;
    bit [10:0] token;
    bit random_data;
    bit [511:0] data;
  } row_t;

  typedef enum int {
    FILL_DENSE,
    FILL_SPARSE,
    FILL_TINY
  } fill_t;

  // unit ports
  logic clk_core = 1'b0;
  logic rst_core_n = 1'b1;
  logic clk_reg = 1'b0;
  logic rst_reg_n = 1'b1;
  logic key_valid = 1'b0;
  logic key_ready;
  logic [63:0] key_data = '0;
  logic [10:0] key_token = '0;
  logic key_query = 1'b0;
  logic prob_valid;
  logic prob_ready = 1'b0;
  logic [1:0] prob_kind;
  logic [4:0] prob_row;
  logic [3:0] prob_mask;
  logic [10:0] prob_token;
  logic [63:0] prob_data;
  logic reg_req = 1'b0;
  logic reg_ack;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic test_mode = 1'b0;
  logic test_scan_enable = 1'b0;
  logic [SCAN_CHAINS-1:0] test_scan_in = '0;
  logic [SCAN_CHAINS-1:0] test_scan_out;
  logic test_bist_start = 1'b0;
  logic test_bist_done;
  logic test_bist_fail;

  atn_unit dut (.*);

  // run settings
  string test_name = "workload";
  int seed = 1;
  bit trace = 1'b0;
  real core_period = 1.111;
  real reg_period = 10.0;

  // Split the core clock into whole picoseconds, so that its period stays exact at 1 ps precision.
  initial begin : core_clock
    real high;
    void'($value$plusargs("period_ns=%f", core_period));
    high = $floor(core_period * 500.0 + 0.5) / 1000.0;
    forever begin
      #(core_period - high) clk_core = 1'b1;
      #(high) clk_core = 1'b0;
    end
  end

  // register clock
  initial begin : register_clock
    #(3.7);
    forever begin
      clk_reg = 1'b1;
      #(reg_period / 2.0);
      clk_reg = 1'b0;
      #(reg_period / 2.0);
    end
  end

  // stimulus random numbers
  bit [63:0] random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic bit [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % 32'(limit));
  endfunction

  // failures
  int errors = 0;
  longint cycle = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    if (errors >= 10) begin
      $display("BENCH FAIL: %s stopped after %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  atn_model model = new();

  // key port state
  row_t row_queue[$];
  row_t sending = '0;
  bit sending_valid = 1'b0;
  int beat_index = 0;
  bit key_taken = 1'b0;
  int key_gap_percent = 0;
  int fill_kinds = 1;
  bit key_pause = 1'b0;
  bit query_hold = 1'b0;
  bit token_lock[int];
  int rows_taken = 0;
  int keys_taken = 0;
  longint key_cycles[$];
  longint row_cycles[$];
  realtime key_times[$];
  int stall_edges = 0;

  // probability port state
  int prob_ready_percent = 100;
  bit prob_stop = 1'b0;
  bit beat_held = 1'b0;
  atn_beat_t held_beat = '0;
  int beats_checked = 0;
  int kind_count[4] = '{default: 0};

  // reset and checking state
  bit checks_on = 1'b0;
  int release_edges = 0;
  int core_resets = 0;
  bit bist_watch = 1'b0;
  int reg_reset_edges = 0;
  bit ack_before = 1'b0;
  bit req_before = 1'b0;
  logic [31:0] rdata_before = '0;
  realtime reg_ack_time = 0.0;
  event reg_acked;
  realtime core_release_time = 0.0;

  // run data
  int tokens[$];
  bit [38:0] positions[int];
  bit traffic_done = 1'b0;
  bit background_done = 1'b1;
  int background_accesses = 0;

  // Beat printing

  function automatic string beat_text(atn_beat_t beat);
    string kinds[4] = '{"BEGIN", "MAX", "PROB", "SUM"};
    return $sformatf("%s row %0d mask %b token %0d data %016h", kinds[beat.kind], beat.row, beat.mask,
                     beat.token, beat.data);
  endfunction

  // Key port

  function automatic bit row_may_start(row_t row);
    return !key_pause && !(row.query && query_hold) && !token_lock.exists(int'(row.token));
  endfunction

  function automatic void take_key_beat();
    bit [63:0] beats[8];

    // pass the row to the model
    if (beat_index == 0) begin
      for (int b = 0; b < 8; b++)
        beats[b] = sending.data[64 * b +: 64];
      model.take_row(sending.query, sending.token, beats);
      if (trace)
        $display("cycle %0d: %s row taken, token %0d", cycle, sending.query ? "query" : "key", sending.token);
      rows_taken++;
      row_cycles.push_back(cycle);
      if (!sending.query) begin
        keys_taken++;
        key_cycles.push_back(cycle);
        key_times.push_back($realtime);
      end
    end

    // step to the next beat
    beat_index++;
    if (beat_index == 8) begin
      beat_index = 0;
      sending_valid = 1'b0;
    end
  endfunction

  function automatic void drive_key_port();
    bit offer;

    // hold an untaken beat
    if (key_valid && !key_taken)
      return;

    // pick the next row
    if (!sending_valid && row_queue.size() > 0) begin
      sending = row_queue.pop_front();
      sending_valid = 1'b1;
      beat_index = 0;
      if (sending.random_data)
        sending.data = random_elements(fill_t'(random_below(fill_kinds)));
    end

    // offer a beat or gap
    offer = sending_valid && random_below(100) >= key_gap_percent;
    if (beat_index == 0 && !row_may_start(sending))
      offer = 1'b0;
    key_valid = offer;

    // Only beat 0 carries a token and flag, so drive noise on the others.
    key_data = offer ? sending.data[64 * beat_index +: 64] : {random32(), random32()};
    key_token = offer && beat_index == 0 ? sending.token : 11'(random32());
    key_query = offer && beat_index == 0 ? sending.query : 1'(random32());
  endfunction

  // Probability port

  function automatic void check_beat_range(atn_beat_t beat);
    bit [31:0] sum;

    // probabilities within [0, 1]
    if (beat.kind == KIND_PROB) begin
      for (int j = 0; j < 4; j++) begin
        if (beat.mask[j] && beat.data[16 * j +: 16] > 16'h3F80)
          fail($sformatf("probability above 1.0 in %s", beat_text(beat)));
      end
    end

    // A sum never falls below 0.5, the p of the key that set its maximum.
    if (beat.kind == KIND_SUM) begin
      for (int j = 0; j < 2; j++) begin
        sum = beat.data[32 * j +: 32];
        if (beat.mask[j] && (sum < 32'h3F00_0000 || sum >= 32'h7F80_0000))
          fail($sformatf("sum outside [0.5, 2^128) in %s", beat_text(beat)));
      end
    end
  endfunction

  function automatic void check_beat(atn_beat_t seen);
    atn_beat_t want;
    kind_count[seen.kind]++;
    check_beat_range(seen);
    if (model.expected.size() == 0) begin
      fail($sformatf("unexpected beat %s", beat_text(seen)));
      return;
    end
    want = model.expected.pop_front();
    if (trace)
      $display("cycle %0d: %s", cycle, beat_text(seen));
    if (seen !== want)
      fail($sformatf("beat %0d: expected %s, seen %s", beats_checked, beat_text(want), beat_text(seen)));
    beats_checked++;
  endfunction

  // Core clock edge

  function automatic void sample_core_edge();
    bit quiet;
    atn_beat_t seen;

    // count edges since release
    if (!rst_core_n)
      release_edges = 0;
    else if (release_edges < 1000)
      release_edges++;
    quiet = release_edges <= (test_mode ? 1 : 5);
    key_taken = 1'b0;
    if (!checks_on)
      return;

    // Hold both ports low through the reset and its four release stages. test_mode bypasses the
    // stages, so then only the first edge after the release is held.
    if (quiet && key_ready !== 1'b0)
      fail($sformatf("key_ready high %0d edges after the core reset", release_edges));
    if (quiet && prob_valid !== 1'b0)
      fail($sformatf("prob_valid high %0d edges after the core reset", release_edges));
    if (quiet) begin
      beat_held = 1'b0;
      stall_edges = 0;
      return;
    end
    if ($isunknown({key_ready, prob_valid}))
      fail("key_ready or prob_valid unknown");
    if (!bist_watch && (test_bist_done !== 1'b0 || test_bist_fail !== 1'b0))
      fail("test_bist_done or test_bist_fail high without a BIST");

    // take a key beat
    if (key_valid && key_ready) begin
      key_taken = 1'b1;
      take_key_beat();
    end else if (key_valid && beat_index > 0) begin
      fail($sformatf("key_ready low at beat %0d of a row", beat_index));
    end
    if (key_valid && !key_ready && beat_index == 0)
      stall_edges++;
    else
      stall_edges = 0;

    // check the probability port
    seen.kind = prob_kind;
    seen.row = prob_row;
    seen.mask = prob_mask;
    seen.token = prob_token;
    seen.data = prob_data;
    if (prob_valid && !beat_held && model.expected.size() == 0)
      fail($sformatf("beat %s offered with none expected", beat_text(seen)));
    if (beat_held && (prob_valid !== 1'b1 || seen !== held_beat))
      fail($sformatf("offered beat %s changed before it was taken", beat_text(held_beat)));
    if (prob_valid && prob_ready)
      check_beat(seen);
    beat_held = prob_valid && !prob_ready;
    held_beat = seen;
  endfunction

  initial begin : core_port
    forever begin
      @(posedge clk_core);
      cycle++;
      sample_core_edge();
      #(core_period * 0.25);
      drive_key_port();
      prob_ready = !prob_stop && random_below(100) < prob_ready_percent;
    end
  end

  // Drop the row in progress and every beat in flight, as the load unit and the engine do on a core reset.
  initial begin : core_reset_watch
    forever begin
      @(negedge rst_core_n);
      if (checks_on) begin
        core_resets++;
        if (sending_valid && beat_index > 0) begin
          sending_valid = 1'b0;
          beat_index = 0;
          key_valid = 1'b0;
        end
        model.reset_core();
        beat_held = 1'b0;
        #(core_period * 0.1);
        if (key_ready !== 1'b0 || prob_valid !== 1'b0)
          fail("key_ready or prob_valid still high after the core reset was asserted");
      end
    end
  end

  // Register port

  function automatic void check_reg_edge();
    if (!rst_reg_n) begin
      if (reg_reset_edges >= 2 && reg_ack !== 1'b0)
        fail("reg_ack high during the register reset");
      return;
    end
    if ($isunknown(reg_ack))
      fail("reg_ack unknown");
    if (reg_ack && !ack_before && !reg_req && !req_before)
      fail("reg_ack rose without a request");
    if (!reg_ack && ack_before && reg_req)
      fail("reg_ack fell while reg_req was high");
    if (reg_ack && ack_before && reg_req && reg_rdata !== rdata_before)
      fail("reg_rdata changed while reg_ack was high");
  endfunction

  initial begin : register_port
    forever begin
      @(posedge clk_reg);
      if (!rst_reg_n)
        reg_reset_edges++;
      else
        reg_reset_edges = 0;
      if (checks_on)
        check_reg_edge();
      ack_before = reg_ack;
      req_before = reg_req;
      rdata_before = reg_rdata;
    end
  end

  typedef struct packed {
    bit write;
    bit [7:0] addr;
    bit [31:0] data;
    bit check;
    bit update_model;
    int limit;
  } reg_request_t;

  reg_request_t reg_requests[$];
  int reg_issued = 0;
  int reg_completed = 0;
  bit [31:0] reg_value = '0;

  // Run queued accesses one at a time. Update the model and compare reads when reg_ack rises,
  // because the access is complete in the core then.
  initial begin : register_agent
    reg_request_t request;
    bit [31:0] want;
    int waited;
    forever begin
      @(posedge clk_reg);
      if (reg_requests.size() == 0)
        continue;
      request = reg_requests.pop_front();

      // raise the request
      #(reg_period / 4.0);
      reg_write = request.write;
      reg_addr = request.addr;
      reg_wdata = request.data;
      reg_req = 1'b1;

      // wait for the acknowledge
      waited = 0;
      do begin
        @(posedge clk_reg);
        waited++;
      end while (reg_ack !== 1'b1 && waited < request.limit);
      if (reg_ack !== 1'b1)
        fail($sformatf("no reg_ack for the %s of 0x%02h", request.write ? "write" : "read", request.addr));
      reg_value = reg_rdata;
      reg_ack_time = $realtime;
      if (request.write && request.update_model)
        model.write_reg(request.addr, request.data);
      want = model.read_reg(request.addr);
      if (request.check && reg_value !== want)
        fail($sformatf("register 0x%02h read 0x%08h, expected 0x%08h", request.addr, reg_value, want));
      -> reg_acked;

      // close the handshake
      #(reg_period / 4.0);
      reg_req = 1'b0;
      reg_write = 1'(random32());
      reg_addr = 8'(random32());
      reg_wdata = random32();
      waited = 0;
      do begin
        @(posedge clk_reg);
        waited++;
      end while (reg_ack !== 1'b0 && waited < 1000);
      if (reg_ack !== 1'b0)
        fail($sformatf("reg_ack stuck high after the access to 0x%02h", request.addr));
      reg_completed++;
    end
  end

  function automatic int queue_access(bit write, bit [7:0] addr, bit [31:0] data = '0, bit check = 1'b0,
                                      bit update_model = 1'b1, int limit = 20000);
    reg_requests.push_back({write, addr, data, check, update_model, limit});
    reg_issued++;
    return reg_issued;
  endfunction

  task automatic wait_access(int ticket);
    while (reg_completed < ticket)
      @(posedge clk_reg);
  endtask

  task automatic write_register(bit [7:0] addr, bit [31:0] data);
    wait_access(queue_access(1'b1, addr, data));
  endtask

  task automatic read_register(bit [7:0] addr, output bit [31:0] value);
    wait_access(queue_access(1'b0, addr));
    value = reg_value;
  endtask

  task automatic check_register(bit [7:0] addr, int limit = 20000);
    wait_access(queue_access(1'b0, addr, '0, 1'b1, 1'b1, limit));
  endtask

  // STATUS copies pass a synchronizer, so give them a few register cycles.
  task automatic check_status();
    repeat (6) @(posedge clk_reg);
    check_register(ADDR_STATUS);
  endtask

  // Hold off query rows while a setting is written, so that no block starts inside the write.
  task automatic wait_query_clear();
    while (key_valid && sending_valid && beat_index == 0 && sending.query) begin
      @(posedge clk_core);
      #(core_period * 0.1);
    end
  endtask

  task automatic write_setting(bit [7:0] addr, bit [31:0] data);
    query_hold = 1'b1;
    wait_query_clear();
    write_register(addr, data);
    query_hold = 1'b0;
  endtask

  // Positions

  function automatic bit [38:0] random_position();
    return {13'(random32()), 13'(random32()), 13'(random32())};
  endfunction

  task automatic write_position(int index, bit [38:0] entry);
    void'(queue_access(1'b1, ADDR_POS_ADDR, 32'(index)));
    void'(queue_access(1'b1, ADDR_POS_LO, entry[31:0]));
    wait_access(queue_access(1'b1, ADDR_POS_HI, 32'(entry[38:32])));
    positions[index] = entry;
  endtask

  // Lock the token, so that no row looks it up while its entry changes.
  task automatic write_position_locked(int index, bit [38:0] entry);
    token_lock[index] = 1'b1;
    while (key_valid && sending_valid && beat_index == 0 && int'(sending.token) == index) begin
      @(posedge clk_core);
      #(core_period * 0.1);
    end
    repeat (4) @(posedge clk_core);
    write_position(index, entry);
    token_lock.delete(index);
  endtask

  task automatic check_position(int index, bit [38:0] entry);
    if (model.read_pos(index) !== entry)
      fail($sformatf("model holds entry %0d as %010h, the bench wrote %010h", index, model.read_pos(index), entry));
    void'(queue_access(1'b1, ADDR_POS_ADDR, 32'(index)));
    void'(queue_access(1'b0, ADDR_POS_READ, '0, 1'b1));
    wait_access(queue_access(1'b0, ADDR_POS_HI, '0, 1'b1));
  endtask

  task automatic choose_tokens(int count);
    int token;
    tokens.delete();
    while (tokens.size() < count) begin
      token = random_below(2048);
      if (!(token inside {tokens}))
        tokens.push_back(token);
    end
  endtask

  function automatic int any_token();
    return tokens[random_below(tokens.size())];
  endfunction

  task automatic write_token_positions();
    foreach (tokens[i])
      write_position(tokens[i], random_position());
  endtask

  // Settings

  function automatic bit [31:0] random_scale(int lowest = 114, int exponents = 4);
    return {1'(random_below(4) == 0), 8'(lowest + random_below(exponents)), 23'(random32())};
  endfunction

  // rotary table, 10000^(-k/n) per band
  task automatic program_rope(int time_pairs, int height_pairs);
    int band_start;
    int band_size;
    real turns;
    for (int p = 0; p < 32; p++) begin
      if (p < time_pairs) begin
        band_start = 0;
        band_size = time_pairs;
      end else if (p < time_pairs + height_pairs) begin
        band_start = time_pairs;
        band_size = height_pairs;
      end else begin
        band_start = time_pairs + height_pairs;
        band_size = 32 - band_start;
      end
      turns = $pow(10000.0, -real'(p - band_start) / real'(band_size)) / (2.0 * PI);
      write_register(8'(p), 32'(longint'(turns * 4294967296.0)));
    end
    write_register(ADDR_BAND_SPLIT, 32'((height_pairs << 8) | time_pairs));
  endtask

  task automatic program_random_settings();
    for (int p = 0; p < 32; p++)
      write_register(8'(p), random32());
    write_register(ADDR_BAND_SPLIT, random32());
    write_register(ADDR_SCORE_SCALE, random_scale(104, 36));
  endtask

  // Rows

  function automatic void queue_row(bit query, int token, bit [511:0] data);
    row_queue.push_back({query, 11'(token), 1'b0, data});
  endfunction

  // Draw random elements when the row reaches the port, which keeps Verilator's inlined code small.
  function automatic void queue_random(bit query, int token);
    row_queue.push_back({query, 11'(token), 1'b1, 512'd0});
  endfunction

  // Sparse and tiny rows spread the scores over the accumulator's whole range.
  function automatic bit [511:0] random_elements(fill_t fill);
    bit [511:0] data;
    int count;
    data = '0;
    case (fill)
      FILL_SPARSE: begin
        count = 1 + random_below(4);
        for (int i = 0; i < count; i++)
          data[8 * random_below(64) +: 8] = 8'(random32());
      end
      FILL_TINY: begin
        for (int j = 0; j < 64; j++)
          data[8 * j +: 8] = {1'(random32()), 4'(random_below(5)), 3'(random32())};
      end
      default: begin
        for (int i = 0; i < 16; i++)
          data[32 * i +: 32] = random32();
      end
    endcase
    return data;
  endfunction

  function automatic bit [511:0] uniform_elements(real value);
    bit [7:0] code;
    code = e4m3_nearest(value);
    return {64{code}};
  endfunction

  // key elements summing to an integer
  function automatic bit [511:0] elements_summing_to(int total);
    bit [511:0] data;
    int remaining;
    int part;
    int top;
    int step;
    data = '0;
    remaining = total < 0 ? -total : total;
    for (int j = 0; j < 64 && remaining > 0; j++) begin
      part = remaining > 448 ? 448 : remaining;
      if (part >= 16) begin
        top = 0;
        while ((part >> (top + 1)) != 0)
          top++;
        step = 1 << (top - 3);
        part = part / step * step;
      end
      data[8 * j +: 8] = e4m3_nearest(real'(part)) | (total < 0 ? 8'h80 : 8'h00);
      remaining -= part;
    end
    if (remaining != 0)
      fail($sformatf("no key of 64 elements sums to %0d", total));
    return data;
  endfunction

  function automatic void unpack_beats(bit [511:0] data, output bit [63:0] beats[8]);
    for (int b = 0; b < 8; b++)
      beats[b] = data[64 * b +: 64];
  endfunction

  // Waits

  task automatic wait_rows_taken(int limit = 20000);
    int waited;
    waited = 0;
    while ((row_queue.size() != 0 || sending_valid) && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (row_queue.size() != 0 || sending_valid)
      fail($sformatf("%0d rows still waiting at the key port", row_queue.size() + int'(sending_valid)));
  endtask

  task automatic wait_drain(int limit = 20000);
    int waited;
    wait_rows_taken(limit);
    waited = 0;
    while (model.expected.size() != 0 && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (model.expected.size() != 0)
      fail($sformatf("%0d expected beats never came, the next is %s", model.expected.size(),
                     beat_text(model.expected[0])));
  endtask

  task automatic wait_keys_taken(int count, int limit = 20000);
    int waited;
    waited = 0;
    while (keys_taken < count && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (keys_taken < count)
      fail($sformatf("only %0d of %0d keys taken", keys_taken, count));
  endtask

  task automatic wait_key_stall(int edges, int limit = 5000);
    int waited;
    waited = 0;
    while (stall_edges < edges && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (stall_edges < edges)
      fail("the key port never stopped taking rows");
  endtask

  // Core reset between edges

  task automatic assert_core_reset();
    @(posedge clk_core);
    #(core_period * 0.37);
    rst_core_n = 1'b0;
  endtask

  task automatic release_core_reset(int cycles);
    int edges;
    repeat (cycles) @(posedge clk_core);
    #(core_period * 0.61);
    rst_core_n = 1'b1;
    core_release_time = $realtime;

    // wait for key_ready
    edges = 0;
    do begin
      @(posedge clk_core);
      edges++;
    end while (key_ready !== 1'b1 && edges < 32);
    if (key_ready !== 1'b1)
      fail("key_ready stayed low after the core reset");
    else
      $display("%s: key_ready rose %0d edges after the core reset was released", test_name, edges - 1);
  endtask

  // Run start and end

  task automatic start_run();
    $display("%s: reset", test_name);
    #(0.3);
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    repeat (24) @(posedge clk_core);
    repeat (2) @(posedge clk_reg);
    checks_on = 1'b1;
    model.reset_core();
    model.reset_reg();

    // release between clock edges
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    core_release_time = $realtime;
    repeat (8) @(posedge clk_core);
    if (key_ready !== 1'b1)
      fail("key_ready low after the first reset");
    check_status();
    check_register(ADDR_ID);
  endtask

  task automatic finish_run();
    wait_drain();
    repeat (100) @(posedge clk_core);
    if (key_ready !== 1'b1)
      fail("key_ready low with the unit idle");
    check_status();
    $display("%s: %0d rows and %0d keys taken, %0d beats checked (%0d BEGIN, %0d MAX, %0d PROB, %0d SUM), %0d core resets, %0d cycles",
             test_name, rows_taken, keys_taken, beats_checked, kind_count[0], kind_count[1], kind_count[2],
             kind_count[3], core_resets, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %s with %0d errors", test_name, errors);
    $finish;
  endtask

  // Run: workload

  task automatic run_workload();
    int first;
    int last;
    real interval;
    start_run();

    // program table, scale, positions
    $display("workload: programming registers and %0d positions", TOKENS);
    program_rope(8, 12);
    write_register(ADDR_SCORE_SCALE, SCALE_WORKLOAD);
    write_register(ADDR_KEY_COUNT, WORKLOAD_KEYS);
    choose_tokens(TOKENS);
    write_token_positions();
    write_register(ADDR_STATUS, 32'h3);
    check_status();

    // stream rows, then keys
    $display("workload: %0d query rows, then %0d keys back to back", ROWS, WORKLOAD_KEYS);
    first = key_cycles.size() + WORKLOAD_SKIP;
    last = key_cycles.size() + WORKLOAD_KEYS - 1;
    for (int r = 0; r < ROWS; r++)
      queue_random(1'b1, tokens[r]);
    for (int k = 0; k < WORKLOAD_KEYS; k++)
      queue_random(1'b0, any_token());
    wait_drain();

    // report the key interval
    if (key_cycles.size() <= last) begin
      fail("the workload's keys were not all taken");
      return;
    end
    interval = real'(key_cycles[last] - key_cycles[first]) / real'(last - first);
    $display("FIGURE key_interval_cycles %0.3f", interval);
    $display("FIGURE power_from_ns %0.1f", key_times[first]);
    $display("FIGURE power_to_ns %0.1f", key_times[last]);
    if (interval > 8.0)
      fail($sformatf("key interval %0.3f cycles, above 8.0", interval));
  endtask

  // Run: rising maxima

  task automatic run_rising();
    bit [511:0] query_rows[ROWS];
    bit [511:0] key_rows[RISING_KEYS];
    bit [63:0] query_beats[8];
    bit [63:0] key_beats[8];
    int previous[ROWS];
    int c;
    int first;
    int last;
    start_run();

    // one-value rows, growing keys
    $display("rising: INV_FREQ 0, SCORE_SCALE 1.0, %0d rows and %0d keys", ROWS, RISING_KEYS);
    for (int r = 0; r < ROWS; r++)
      query_rows[r] = uniform_elements(r < 8 ? 1.0 + real'(r) / 8.0 : 2.0 + real'(r - 8) / 4.0);
    for (int k = 0; k < RISING_KEYS; k++)
      key_rows[k] = elements_summing_to(k + 1);

    // check every row rises
    for (int r = 0; r < ROWS; r++) begin
      unpack_beats(query_rows[r], query_beats);
      for (int k = 0; k < RISING_KEYS; k++) begin
        unpack_beats(key_rows[k], key_beats);
        c = ceiling(model.score_of(query_beats, 11'(r), key_beats, 11'(k)));
        if (k > 0 && c <= previous[r])
          fail($sformatf("rising stimulus: row %0d does not rise on key %0d", r, k));
        previous[r] = c;
      end
    end

    // send with prob_ready high
    first = key_cycles.size() + RISING_SKIP;
    last = key_cycles.size() + RISING_KEYS - 1;
    for (int r = 0; r < ROWS; r++)
      queue_row(1'b1, r, query_rows[r]);
    for (int k = 0; k < RISING_KEYS; k++)
      queue_row(1'b0, k, key_rows[k]);
    queue_row(1'b1, 0, query_rows[0]);
    wait_drain();

    // check the rising interval
    if (key_cycles.size() <= last) begin
      fail("the rising keys were not all taken");
      return;
    end
    $display("rising: key_interval_cycles %0.3f over keys %0d to %0d",
             real'(key_cycles[last] - key_cycles[first]) / real'(last - first), RISING_SKIP, RISING_KEYS - 1);
    if (key_cycles[last] - key_cycles[first] != 64'(RISING_INTERVAL * (last - first)))
      fail($sformatf("rising keys took %0d cycles for %0d intervals, not %0d each",
                     key_cycles[last] - key_cycles[first], last - first, RISING_INTERVAL));
  endtask

  // Run: stalls on both ports

  task automatic background_registers();
    bit [7:0] addr;
    background_done = 1'b0;
    while (!traffic_done) begin
      repeat (20 + random_below(200)) @(posedge clk_core);
      if (traffic_done)
        break;
      case (random_below(6))
        0: write_setting(8'(random_below(32)), random32());
        1: write_setting(ADDR_SCORE_SCALE, random_scale(104, 36));
        2: write_setting(ADDR_KEY_COUNT, random_below(12));
        3: write_setting(ADDR_BAND_SPLIT, random32());
        4: begin
          addr = random_below(3) == 0 ? ADDR_SCORE_SCALE : 8'(random_below(32));
          check_register(addr);
        end
        default: write_position_locked(any_token(), random_position());
      endcase
      background_accesses++;
    end
    background_done = 1'b1;
  endtask

  task automatic run_stalls();
    int rows;
    int keys;
    start_run();

    // random settings and positions
    $display("stalls: seed %0d, random settings and %0d positions", seed, TOKENS);
    program_random_settings();
    write_register(ADDR_KEY_COUNT, random_below(10));
    choose_tokens(TOKENS);
    write_token_positions();

    // mixed blocks, both ports stalling
    fill_kinds = 3;
    key_gap_percent = 30;
    prob_ready_percent = 60;
    for (int b = 0; b < 40; b++) begin
      rows = 1 + random_below(ROWS);
      keys = random_below(10);
      if (random_below(8) == 0)
        rows = ROWS + 1 + random_below(3);
      if (random_below(6) == 0) begin
        for (int k = 0; k < 2; k++)
          queue_random(1'b0, any_token());
      end
      for (int r = 0; r < rows; r++)
        queue_random(1'b1, any_token());
      for (int k = 0; k < keys; k++)
        queue_random(1'b0, any_token());
    end
    queue_random(1'b1, tokens[0]);
    $display("stalls: %0d rows queued", row_queue.size());
    traffic_done = 1'b0;
    fork
      background_registers();
    join_none
    wait_rows_taken(60000);
    traffic_done = 1'b1;
    wait (background_done);
    wait_drain();
    $display("stalls: %0d register operations ran alongside the traffic", background_accesses);
  endtask

  // Run: block ends and records

  task automatic run_blocks();
    int partial_rows[3] = '{1, ROWS / 2 + 1, ROWS - 1};
    int first_row;
    int keys_before;
    int taken;
    start_run();
    program_rope(6, 13);
    write_register(ADDR_SCORE_SCALE, SCALE_WORKLOAD);
    choose_tokens(TOKENS);
    write_token_positions();

    // keys with no block
    $display("blocks: keys with no block open");
    for (int k = 0; k < 3; k++)
      queue_random(1'b0, tokens[k]);
    wait_drain();
    if (keys_taken != 3)
      fail($sformatf("%0d of 3 keys without a block taken", keys_taken));

    // KEY_COUNT ends, prob_ready low
    $display("blocks: KEY_COUNT 5 with prob_ready held low");
    write_register(ADDR_KEY_COUNT, 5);
    prob_stop = 1'b1;
    keys_before = keys_taken;
    for (int n = 0; n < 3; n++) begin
      for (int r = 0; r < ROWS; r++)
        queue_random(1'b1, tokens[r]);
      for (int k = 0; k < 5; k++)
        queue_random(1'b0, any_token());
    end
    wait_key_stall(150);
    taken = keys_taken - keys_before;
    $display("blocks: key port stopped after %0d keys, %0d rows queued", taken, row_queue.size());
    if (taken > RECORDS)
      fail($sformatf("%0d keys taken with no beat leaving, more than the %0d records", taken, RECORDS));
    prob_stop = 1'b0;
    wait_drain();

    // early ends, prob_ready low
    $display("blocks: early ends with prob_ready held low");
    write_register(ADDR_KEY_COUNT, 0);
    prob_stop = 1'b1;
    keys_before = keys_taken;
    for (int n = 0; n < 3; n++) begin
      for (int r = 0; r < ROWS; r++)
        queue_random(1'b1, tokens[r]);
      for (int k = 0; k < 3 + n; k++)
        queue_random(1'b0, any_token());
    end
    queue_random(1'b1, tokens[0]);
    wait_key_stall(150);
    taken = keys_taken - keys_before;
    $display("blocks: key port stopped after %0d keys, %0d rows queued", taken, row_queue.size());
    if (taken > RECORDS)
      fail($sformatf("%0d keys taken with no beat leaving, more than the %0d records", taken, RECORDS));
    prob_stop = 1'b0;
    wait_drain();

    // back-to-back blocks at full rate
    $display("blocks: KEY_COUNT blocks back to back with prob_ready high");
    write_register(ADDR_KEY_COUNT, 4);
    first_row = row_cycles.size();
    for (int n = 0; n < 3; n++) begin
      for (int r = 0; r < ROWS; r++)
        queue_random(1'b1, tokens[r]);
      for (int k = 0; k < 4; k++)
        queue_random(1'b0, any_token());
    end
    wait_drain();
    for (int i = first_row + 1; i < row_cycles.size(); i++) begin
      if (row_cycles[i] - row_cycles[i - 1] != 8) begin
        fail($sformatf("row %0d of the back-to-back blocks waited %0d cycles after the row before it",
                       i - first_row, row_cycles[i] - row_cycles[i - 1] - 8));
        break;
      end
    end

    // one-key blocks, prob_ready low
    $display("blocks: one-key blocks with prob_ready held low");
    write_register(ADDR_KEY_COUNT, 1);
    prob_stop = 1'b1;
    for (int n = 0; n < 4; n++) begin
      for (int r = 0; r < 2 + n; r++)
        queue_random(1'b1, tokens[r]);
      queue_random(1'b0, any_token());
    end
    wait_key_stall(150);
    $display("blocks: key port stopped with %0d rows queued", row_queue.size());
    prob_stop = 1'b0;
    wait_drain();
    write_register(ADDR_KEY_COUNT, 0);
    prob_stop = 1'b1;
    for (int n = 0; n < 4; n++) begin
      for (int r = 0; r < 3; r++)
        queue_random(1'b1, tokens[r]);
      queue_random(1'b0, any_token());
    end
    queue_random(1'b1, tokens[0]);
    wait_key_stall(150);
    $display("blocks: key port stopped with %0d rows queued", row_queue.size());
    prob_stop = 1'b0;
    wait_drain();

    // count the six records
    $display("blocks: counting keys taken with prob_ready held low");
    queue_random(1'b1, tokens[1]);
    for (int r = 1; r < ROWS; r++)
      queue_random(1'b1, tokens[r]);
    wait_drain();
    repeat (20) @(posedge clk_core);
    prob_stop = 1'b1;
    keys_before = keys_taken;
    for (int k = 0; k < 12; k++)
      queue_random(1'b0, any_token());
    wait_key_stall(150);
    taken = keys_taken - keys_before;
    $display("blocks: %0d keys taken past the stall", taken);
    if (taken != RECORDS)
      fail($sformatf("%0d keys taken with prob_ready held low, expected %0d", taken, RECORDS));
    prob_stop = 1'b0;
    queue_random(1'b1, tokens[2]);
    wait_drain();

    // overfull block dropped
    $display("blocks: %0d query rows in a row", ROWS + 1);
    for (int r = 0; r < ROWS + 1; r++)
      queue_random(1'b1, tokens[r]);
    for (int r = 0; r < 2; r++)
      queue_random(1'b1, tokens[r + 3]);
    for (int k = 0; k < 2; k++)
      queue_random(1'b0, any_token());
    queue_random(1'b1, tokens[5]);
    wait_drain();

    // partial blocks
    $display("blocks: blocks of %0d, %0d and %0d rows", partial_rows[0], partial_rows[1], partial_rows[2]);
    write_register(ADDR_KEY_COUNT, 3);
    key_gap_percent = 20;
    prob_ready_percent = 70;
    foreach (partial_rows[n]) begin
      for (int r = 0; r < partial_rows[n]; r++)
        queue_random(1'b1, tokens[r]);
      for (int k = 0; k < 5; k++)
        queue_random(1'b0, any_token());
    end
    wait_drain();
  endtask

  // Run: clamped scores and large jumps

  task automatic queue_block(real values[], int sums[]);
    foreach (values[r])
      queue_row(1'b1, r, uniform_elements(values[r]));
    foreach (sums[k])
      queue_row(1'b0, k, elements_summing_to(sums[k]));
    wait_rows_taken();
  endtask

  // Keys hold one element of each code against one-element rows, or 1 to 64 elements of 448 against full rows.
  task automatic queue_sweep(bit [7:0] query_code, bit [31:0] scale, int count);
    bit [511:0] data;
    write_register(ADDR_SCORE_SCALE, scale);
    for (int r = 0; r < ROWS; r++)
      queue_row(1'b1, r, count == 64 ? {64{query_code}} : {504'd0, query_code});
    for (int k = 0; k < count; k++) begin
      data = '0;
      if (count == 64) begin
        for (int j = 0; j <= k; j++)
          data[8 * j +: 8] = 8'h7E;
      end else begin
        data[7:0] = {1'(random32()), 7'(k + 1)};
      end
      queue_row(1'b0, k, data);
    end
    wait_rows_taken();
  endtask

  task automatic run_clamp();
    start_run();

    // clamps both ways
    $display("clamp: SCORE_SCALE 4.0, scores past both clamps");
    write_register(ADDR_SCORE_SCALE, 32'h4080_0000);
    queue_block('{1.0, -1.0, 0.5, 2.0, -0.125}, '{1, 5000, 10000, -10000, 3, 0, 7000, -2, 20000});
    if (!model.clamp_seen)
      fail("clamp stimulus: the model saw no clamp");

    // infinite scale
    $display("clamp: SCORE_SCALE +infinity");
    write_register(ADDR_SCORE_SCALE, 32'h7F80_0000);
    queue_block('{1.0, -1.0, 3.0}, '{1, 0, -1, 2});

    // exponent field 0 as zero
    $display("clamp: SCORE_SCALE with exponent field 0");
    write_register(ADDR_SCORE_SCALE, 32'h0040_0000);
    queue_block('{1.0, 3.0}, '{100, -100});

    // smallest normal scale
    $display("clamp: SCORE_SCALE 2^-126");
    write_register(ADDR_SCORE_SCALE, 32'h0080_0000);
    queue_block('{1.0, -1.0}, '{1, 3, -2});

    // negative scale
    $display("clamp: SCORE_SCALE -2.0");
    write_register(ADDR_SCORE_SCALE, 32'hC000_0000);
    queue_block('{1.0, 0.25, -3.0}, '{10, 300, -50, 3});

    // exact rescales
    $display("clamp: SCORE_SCALE 1.0, maxima jumping by tens");
    write_register(ADDR_SCORE_SCALE, SCALE_ONE);
    queue_block('{1.0, 0.75, -0.5, 1.5}, '{1, 2, 40, 41, 100, 30, 120, 119});
    queue_row(1'b1, 0, uniform_elements(1.0));
    wait_drain();

    // Sweep the accumulator's leading bit from bit 10 to bit 51, with the scores left unclamped.
    $display("clamp: accumulator magnitudes swept over every E4M3 code");
    queue_sweep(8'h01, {1'b0, 8'd144, 23'(random32())}, 126);
    queue_sweep(8'h38, {1'b0, 8'd135, 23'(random32())}, 126);
    queue_sweep(8'h7E, {1'b0, 8'd119, 23'(random32())}, 126);
    queue_sweep(8'h7E, {1'b0, 8'd117, 23'(random32())}, 64);
    wait_drain();

    // Rotated subnormal keys fill the accumulator's lowest bits, which a scale near 2^22 makes visible.
    $display("clamp: rotated subnormal keys under a scale near 2^22");
    program_random_settings();
    choose_tokens(TOKENS);
    write_token_positions();
    write_position(tokens[0], '0);
    write_register(ADDR_SCORE_SCALE, {1'b0, 8'd149, 23'(random32())});
    for (int r = 0; r < ROWS; r++)
      queue_row(1'b1, tokens[0], {504'd0, 1'(r), 7'h01});
    for (int k = 0; k < 128; k++)
      queue_row(1'b0, any_token(), {496'd0, 1'(random32()), 4'd0, 3'(1 + random_below(7)),
                                    1'(random32()), 4'd0, 3'(1 + random_below(7))});
    queue_row(1'b1, tokens[0], {504'd0, 8'h01});
    wait_drain();

    // CLAMP sticky until cleared
    $display("clamp: STATUS.CLAMP set and cleared");
    check_status();
    write_register(ADDR_STATUS, 32'h0);
    check_status();
    write_register(ADDR_STATUS, 32'h1 << STATUS_CLAMP);
    check_status();
  endtask

  // Run: settings written during blocks

  task automatic run_config();
    int rows_before;
    int keys_before;
    int last_key_row;
    start_run();
    program_rope(8, 12);
    write_register(ADDR_SCORE_SCALE, SCALE_WORKLOAD);
    write_register(ADDR_KEY_COUNT, 12);
    choose_tokens(TOKENS);
    write_token_positions();

    // block A, settings rewritten
    $display("config: block A, settings rewritten after its fourth key");
    key_gap_percent = 10;
    keys_before = keys_taken;
    for (int r = 0; r < ROWS; r++)
      queue_random(1'b1, tokens[r]);
    for (int k = 0; k < 4; k++)
      queue_random(1'b0, any_token());
    wait_rows_taken();
    write_register(8'd0, random32());
    write_register(8'd13, random32());
    write_register(8'd31, random32());
    write_register(ADDR_BAND_SPLIT, 32'h0000_0A06);
    write_register(ADDR_SCORE_SCALE, 32'h3A00_0000);
    write_register(ADDR_KEY_COUNT, 9);

    // programmed values read back
    check_register(8'd0);
    check_register(ADDR_BAND_SPLIT);
    check_register(ADDR_SCORE_SCALE);
    check_register(ADDR_KEY_COUNT);
    check_status();
    for (int k = 0; k < 7; k++)
      queue_random(1'b0, any_token());
    wait_rows_taken();

    // A's last key in flight
    $display("config: INV_FREQ and SCORE_SCALE written while A's last key is in flight");
    prob_stop = 1'b1;
    queue_random(1'b0, any_token());
    wait_keys_taken(keys_before + 12);
    write_register(8'd5, random32());
    void'(queue_access(1'b1, ADDR_SCORE_SCALE, 32'h3A40_0000));
    @(reg_acked);
    rows_before = rows_taken;
    for (int r = 0; r < ROWS; r++)
      queue_random(1'b1, tokens[r]);
    for (int k = 0; k < 8; k++)
      queue_random(1'b0, any_token());
    if (model.expected.size() == 0)
      fail("config stimulus: A's last key left before the writes completed");
    wait (rows_taken > rows_before);
    repeat (20) @(posedge clk_core);
    prob_stop = 1'b0;
    wait_rows_taken();

    // C right behind B
    $display("config: block C's first row right behind B's last key");
    write_register(8'd2, random32());
    write_register(8'd20, random32());
    write_register(ADDR_BAND_SPLIT, 32'h0000_0C04);
    write_register(ADDR_SCORE_SCALE, 32'h3980_0000);
    write_register(ADDR_KEY_COUNT, 5);
    key_gap_percent = 0;
    last_key_row = row_cycles.size();
    queue_random(1'b0, any_token());
    for (int r = 0; r < ROWS; r++)
      queue_random(1'b1, tokens[r]);
    for (int k = 0; k < 5; k++)
      queue_random(1'b0, any_token());
    wait_drain();
    if (row_cycles.size() > last_key_row + 1 && row_cycles[last_key_row + 1] - row_cycles[last_key_row] != 8)
      fail($sformatf("config stimulus: C's first row came %0d cycles after B's last key",
                     row_cycles[last_key_row + 1] - row_cycles[last_key_row]));
  endtask

  // Run: core reset

  task automatic run_core_reset();
    bit [38:0] entry_zero;
    bit [38:0] split_entry;
    int ticket;
    int rows_before;
    start_run();
    program_rope(8, 12);
    write_register(ADDR_SCORE_SCALE, SCALE_WORKLOAD);
    choose_tokens(TOKENS);
    write_token_positions();
    entry_zero = random_position();
    write_position(0, entry_zero);
    write_register(ADDR_STATUS, 32'h3);
    check_status();

    // reset inside a key row
    $display("core_reset: reset in the middle of a key row");
    key_gap_percent = 20;
    for (int r = 0; r < ROWS; r++)
      queue_random(1'b1, tokens[r]);
    for (int k = 0; k < 30; k++)
      queue_random(1'b0, any_token());
    wait_keys_taken(10);
    do begin
      @(posedge clk_core);
      #(core_period * 0.37);
    end while (!(sending_valid && !sending.query && beat_index == 4));
    rst_core_n = 1'b0;
    rows_before = rows_taken;
    release_core_reset(30);
    #(core_period * 0.1);
    if (rows_taken != rows_before + 1)
      fail("the beat offered when key_ready rose was not taken");
    wait_drain();
    check_status();
    check_register(8'd0);
    check_register(ADDR_BAND_SPLIT);
    check_register(ADDR_SCORE_SCALE);
    check_register(ADDR_KEY_COUNT);

    // table kept through reset
    $display("core_reset: block with positions written before the reset");
    program_rope(8, 12);
    write_register(ADDR_SCORE_SCALE, SCALE_WORKLOAD);
    for (int r = 0; r < ROWS; r++)
      queue_random(1'b1, tokens[r]);
    for (int k = 0; k < 6; k++)
      queue_random(1'b0, any_token());
    queue_random(1'b1, tokens[0]);
    wait_drain();

    // reset with beats waiting
    $display("core_reset: reset with beats waiting at the probability port");
    prob_stop = 1'b1;
    for (int r = 0; r < ROWS; r++)
      queue_random(1'b1, tokens[r]);
    for (int k = 0; k < 10; k++)
      queue_random(1'b0, any_token());
    while (!(prob_valid === 1'b1 && model.expected.size() > 4 && sending_valid && beat_index > 0))
      @(posedge clk_core);
    assert_core_reset();
    prob_stop = 1'b0;
    release_core_reset(25);
    wait_drain();
    check_status();

    // a block after the reset
    $display("core_reset: block after the reset");
    program_rope(8, 12);
    write_register(ADDR_SCORE_SCALE, SCALE_WORKLOAD);
    for (int r = 0; r < ROWS; r++)
      queue_random(1'b1, tokens[r]);
    for (int k = 0; k < 5; k++)
      queue_random(1'b0, any_token());
    queue_random(1'b1, tokens[1]);
    wait_drain();

    // reset splitting a position write
    $display("core_reset: reset between POS_LO and POS_HI");
    split_entry = random_position();
    write_register(ADDR_POS_ADDR, 100);
    write_register(ADDR_POS_LO, split_entry[31:0]);
    assert_core_reset();
    release_core_reset(25);
    write_register(ADDR_POS_HI, 32'(split_entry[38:32]));
    positions[100] = split_entry;
    check_position(100, split_entry);
    check_position(0, entry_zero);
    check_status();

    // accesses during core reset
    $display("core_reset: register accesses during a long core reset");
    assert_core_reset();
    model.core_in_reset = 1'b1;
    repeat (6) @(posedge clk_reg);
    check_register(ADDR_ID, 20);
    check_register(ADDR_STATUS, 20);
    check_register(ADDR_POS_ADDR, 20);
    check_register(ADDR_POS_LO, 20);
    ticket = queue_access(1'b1, 8'd3, random32());
    repeat (30) @(posedge clk_reg);
    if (reg_completed >= ticket || reg_ack === 1'b1)
      fail("a write to INV_FREQ[3] completed while the core was in reset");
    model.core_in_reset = 1'b0;
    release_core_reset(25);
    wait_access(ticket);
    if (reg_ack_time < core_release_time)
      fail("the INV_FREQ[3] write was acknowledged before the core reset was released");
    check_register(8'd3);
    check_status();

    // reset in test_mode
    $display("core_reset: reset with test_mode set");
    test_mode = 1'b1;
    assert_core_reset();
    repeat (4) @(posedge clk_reg);
    release_core_reset(25);
    repeat (6) @(posedge clk_core);
    test_mode = 1'b0;
    check_status();

    // kept table again
    $display("core_reset: block after the long reset");
    program_rope(8, 12);
    write_register(ADDR_SCORE_SCALE, SCALE_WORKLOAD);
    for (int r = 0; r < ROWS; r++)
      queue_random(1'b1, tokens[r]);
    for (int k = 0; k < 8; k++)
      queue_random(1'b0, any_token());
    queue_random(1'b1, 100);
    wait_drain();
  endtask

  // Run: register reset

  task automatic release_register_reset();
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
    model.reset_reg();
  endtask

  task automatic run_reg_reset();
    bit [31:0] old_scale;
    bit [31:0] new_scale;
    bit [31:0] value;
    int keys_before;
    start_run();
    program_rope(8, 12);
    write_register(ADDR_SCORE_SCALE, SCALE_WORKLOAD);
    choose_tokens(TOKENS);
    write_token_positions();

    // key traffic throughout
    key_gap_percent = 30;
    prob_ready_percent = 80;
    for (int r = 0; r < ROWS; r++)
      queue_random(1'b1, tokens[r]);
    for (int k = 0; k < 200; k++)
      queue_random(1'b0, any_token());
    wait_keys_taken(5);

    // reset during a write
    $display("reg_reset: reset during a SCORE_SCALE write");
    old_scale = model.read_reg(ADDR_SCORE_SCALE);
    new_scale = 32'h3A00_0000;
    @(posedge clk_reg);
    #(reg_period / 4.0);
    reg_write = 1'b1;
    reg_addr = ADDR_SCORE_SCALE;
    reg_wdata = new_scale;
    reg_req = 1'b1;
    repeat (2) @(posedge clk_reg);
    #(reg_period * 0.33);
    rst_reg_n = 1'b0;
    reg_req = 1'b0;
    repeat (5) @(posedge clk_reg);
    release_register_reset();

    // access right after release
    read_register(ADDR_SCORE_SCALE, value);
    if (value === new_scale)
      model.write_reg(ADDR_SCORE_SCALE, new_scale);
    else if (value !== old_scale)
      fail($sformatf("SCORE_SCALE read 0x%08h after the interrupted write, neither old nor new", value));
    $display("reg_reset: the interrupted write %s", value === new_scale ? "completed in the core" : "was dropped");
    check_register(ADDR_POS_ADDR);
    check_register(ADDR_POS_LO);

    // reset during a read
    $display("reg_reset: reset during a read, write right after");
    write_register(ADDR_POS_ADDR, 77);
    write_register(ADDR_POS_LO, random32());
    @(posedge clk_reg);
    #(reg_period / 4.0);
    reg_write = 1'b0;
    reg_addr = 8'd7;
    reg_req = 1'b1;
    #(reg_period * 0.33);
    rst_reg_n = 1'b0;
    reg_req = 1'b0;
    repeat (4) @(posedge clk_reg);
    release_register_reset();
    write_register(8'd7, random32());
    check_register(8'd7);
    check_register(ADDR_POS_ADDR);
    check_register(ADDR_POS_LO);

    // long reset, keys flowing
    $display("reg_reset: long register reset during key traffic");
    keys_before = keys_taken;
    @(posedge clk_reg);
    #(reg_period * 0.41);
    rst_reg_n = 1'b0;
    repeat (20) @(posedge clk_reg);
    if (keys_taken == keys_before)
      fail("no key taken during the register reset");
    release_register_reset();
    check_register(ADDR_ID);
    check_register(8'd0);
    check_register(ADDR_BAND_SPLIT);
    check_register(ADDR_SCORE_SCALE);
    check_register(ADDR_KEY_COUNT);
    if (row_queue.size() == 0)
      fail("reg_reset stimulus: the key traffic ended before the register resets did");

    // register reset in test_mode
    $display("reg_reset: register reset with test_mode set");
    test_mode = 1'b1;
    @(posedge clk_reg);
    #(reg_period * 0.41);
    rst_reg_n = 1'b0;
    repeat (4) @(posedge clk_reg);
    release_register_reset();
    check_register(ADDR_ID);
    check_register(ADDR_POS_ADDR);
    test_mode = 1'b0;

    // block after the resets
    $display("reg_reset: block after the register resets");
    for (int r = 0; r < ROWS; r++)
      queue_random(1'b1, tokens[r]);
    for (int k = 0; k < 6; k++)
      queue_random(1'b0, any_token());
    queue_random(1'b1, tokens[0]);
    wait_drain();
  endtask

  // Run: memory BIST

  task automatic wait_bist_done(int limit = 40000);
    int waited;
    waited = 0;
    while (test_bist_done !== 1'b1 && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (test_bist_done !== 1'b1)
      fail("test_bist_done did not rise");
    model.bist_done(test_bist_fail);
    if (test_bist_fail !== 1'b0)
      fail("test_bist_fail high after a BIST of a good memory");
  endtask

  task automatic wait_bist_start(int limit = 200);
    int waited;
    waited = 0;
    while (test_bist_done !== 1'b0 && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (test_bist_done !== 1'b0)
      fail("test_bist_done did not fall when the BIST started");
    model.bist_start();
  endtask

  task automatic run_bist();
    int keys_before;
    int rows_before;
    int rows_at_start;
    int rows_at_end;
    longint start_cycle;
    realtime done_time;
    int ticket;
    start_run();
    bist_watch = 1'b1;
    if (test_bist_done !== 1'b0 || test_bist_fail !== 1'b0)
      fail("test_bist_done or test_bist_fail high after reset");
    program_rope(8, 12);
    write_register(ADDR_SCORE_SCALE, SCALE_WORKLOAD);
    write_register(ADDR_KEY_COUNT, 24);
    choose_tokens(TOKENS);
    write_token_positions();
    write_register(ADDR_STATUS, 32'h3);
    check_status();

    // request during block A
    $display("bist: CONTROL request while block A is open");
    key_gap_percent = 20;
    keys_before = keys_taken;
    for (int r = 0; r < ROWS; r++)
      queue_random(1'b1, tokens[r]);
    for (int k = 0; k < 4; k++)
      queue_random(1'b0, any_token());
    wait_rows_taken();
    write_register(ADDR_CONTROL, 32'h1);
    check_register(ADDR_CONTROL);
    check_status();
    repeat (200) @(posedge clk_core);
    check_status();

    // B queued behind A
    for (int k = 0; k < 20; k++)
      queue_random(1'b0, any_token());
    for (int r = 0; r < ROWS; r++)
      queue_random(1'b1, tokens[r]);
    for (int k = 0; k < 5; k++)
      queue_random(1'b0, any_token());
    queue_random(1'b1, tokens[0]);
    wait_keys_taken(keys_before + 24);
    #(core_period * 0.1);
    rows_at_end = rows_taken;
    start_cycle = cycle;
    model.bist_start();

    // registers during the BIST
    repeat (100) @(posedge clk_core);
    check_status();
    check_register(8'd1);
    if (test_bist_done === 1'b1)
      fail("the BIST ended before an INV_FREQ read during it returned");
    write_register(ADDR_POS_ADDR, tokens[0]);
    ticket = queue_access(1'b0, ADDR_POS_READ, '0, 1'b1);
    wait_bist_done();
    done_time = $realtime;
    $display("bist: BIST ran for %0d cycles after block A", cycle - start_cycle);
    if (rows_taken != rows_at_end)
      fail($sformatf("%0d rows taken while the BIST ran", rows_taken - rows_at_end));
    wait_access(ticket);
    if (reg_ack_time < done_time)
      fail("POS_READ returned before the BIST ended");

    // B on the cleared table
    wait_drain();
    check_register(ADDR_CONTROL);
    check_status();
    positions.delete();
    for (int i = 0; i < 4; i++)
      check_position(tokens[i], '0);
    check_position(2047, '0);

    // test_bist_start during row loading
    $display("bist: test_bist_start while block C loads its rows");
    write_register(ADDR_STATUS, 32'h1F);
    write_token_positions();
    check_status();
    rows_before = rows_taken;
    for (int r = 0; r < ROWS; r++)
      queue_random(1'b1, tokens[r]);
    for (int k = 0; k < 4; k++)
      queue_random(1'b0, any_token());
    queue_random(1'b1, tokens[0]);
    while (rows_taken < rows_before + 3)
      @(posedge clk_core);
    #(1.3);
    test_bist_start = 1'b1;
    model.request_bist();
    wait_bist_start();
    rows_at_start = rows_taken;

    // requests during the run are ignored
    $display("bist: requests during the run");
    repeat (500) @(posedge clk_core);
    test_bist_start = 1'b0;
    #(20.0);
    test_bist_start = 1'b1;
    void'(queue_access(1'b1, ADDR_CONTROL, 32'h1, 1'b0, 1'b0));
    check_register(ADDR_CONTROL);
    check_status();
    wait_bist_done();
    if (rows_taken != rows_at_start)
      fail($sformatf("%0d rows taken while the BIST ran", rows_taken - rows_at_start));
    for (int i = 0; i < 300; i++) begin
      @(posedge clk_core);
      if (test_bist_done !== 1'b1) begin
        fail("a second BIST started from a request made during the first");
        break;
      end
    end
    check_register(ADDR_CONTROL);
    check_status();
    test_bist_start = 1'b0;
    wait_drain();

    // core reset after BIST
    $display("bist: core reset after the BIST");
    assert_core_reset();
    release_core_reset(25);
    check_status();

    // core reset during BIST
    $display("bist: core reset during a BIST");
    write_register(ADDR_STATUS, 32'h3);
    check_status();
    #(2.1);
    test_bist_start = 1'b1;
    model.request_bist();
    wait_bist_start();
    repeat (400) @(posedge clk_core);
    assert_core_reset();
    release_core_reset(25);
    test_bist_start = 1'b0;
    check_status();

    // rewritten table
    $display("bist: block on a rewritten table");
    program_rope(8, 12);
    write_register(ADDR_SCORE_SCALE, SCALE_WORKLOAD);
    write_token_positions();
    for (int r = 0; r < ROWS; r++)
      queue_random(1'b1, tokens[r]);
    for (int k = 0; k < 5; k++)
      queue_random(1'b0, any_token());
    queue_random(1'b1, tokens[0]);
    wait_drain();

    // register reset while a position write waits for the BIST
    $display("bist: register reset while a POS_HI write waits for the BIST");
    write_register(ADDR_POS_ADDR, 9);
    write_register(ADDR_POS_LO, 32'h5A5A_5A5B);
    #(2.1);
    test_bist_start = 1'b1;
    model.request_bist();
    wait_bist_start();
    @(posedge clk_reg);
    #(reg_period / 4.0);
    reg_write = 1'b1;
    reg_addr = ADDR_POS_HI;
    reg_wdata = 32'h2A;
    reg_req = 1'b1;
    repeat (100) @(posedge clk_reg);
    if (reg_ack !== 1'b0)
      fail("a POS_HI write completed while the BIST ran");
    #(reg_period * 0.33);
    rst_reg_n = 1'b0;
    reg_req = 1'b0;
    repeat (4) @(posedge clk_reg);
    release_register_reset();
    test_bist_start = 1'b0;
    wait_bist_done();
    model.write_pos(9, {7'h2A, 32'h5A5A_5A5B});
    check_position(9, {7'h2A, 32'h5A5A_5A5B});
  endtask

  // Run: registers

  task automatic run_regs();
    bit [7:0] far[8] = '{8'h26, 8'h27, 8'h2C, 8'h30, 8'h40, 8'h7F, 8'h80, 8'hFF};
    int entries[4] = '{0, 1, 1024, 2047};
    bit [31:0] value;
    start_run();

    // reset values
    // POS_HI and POS_READ read the table, which no reset clears, so they are
    // checked only once an entry has been written.
    $display("regs: reset values");
    for (int a = 0; a < 8'h30; a++)
      if (a != ADDR_POS_HI && a != ADDR_POS_READ)
        check_register(8'(a));
    foreach (far[i])
      check_register(far[i]);

    // writes and read-back
    $display("regs: writes and read-back");
    for (int p = 0; p < 32; p++)
      write_register(8'(p), random32());
    write_register(ADDR_BAND_SPLIT, 32'hFFFF_FFFF);
    write_register(ADDR_SCORE_SCALE, random32());
    write_register(ADDR_KEY_COUNT, 32'hFFFF_FFFF);
    write_register(ADDR_CONTROL, 32'hFFFF_FFFE);
    write_register(ADDR_ID, random32());
    write_register(ADDR_POS_READ, random32());
    foreach (far[i])
      write_register(far[i], random32());
    for (int a = 0; a < 8'h30; a++)
      if (a != ADDR_POS_HI && a != ADDR_POS_READ)
        check_register(8'(a));
    foreach (far[i])
      check_register(far[i]);
    read_register(ADDR_BAND_SPLIT, value);
    if (value !== 32'h0000_3F3F)
      fail($sformatf("BAND_SPLIT read 0x%08h after writing all ones", value));
    read_register(ADDR_KEY_COUNT, value);
    if (value !== 32'h0000_0FFF)
      fail($sformatf("KEY_COUNT read 0x%08h after writing all ones", value));

    // STATUS write-one-to-clear
    $display("regs: STATUS write-one-to-clear");
    write_register(ADDR_STATUS, 32'h0);
    check_status();
    write_register(ADDR_STATUS, 32'h1 << STATUS_CORE_RESET);
    check_status();
    write_register(ADDR_STATUS, 32'hFFFF_FFFE);
    check_status();
    read_register(ADDR_STATUS, value);
    if (value !== 32'h0)
      fail($sformatf("STATUS read 0x%08h after clearing every bit", value));

    // position window
    $display("regs: position window");
    foreach (entries[i])
      write_position(entries[i], random_position());
    foreach (entries[i])
      check_position(entries[i], positions[entries[i]]);
    write_register(ADDR_POS_ADDR, 32'hFFFF_FFFF);
    check_register(ADDR_POS_ADDR);
    check_register(ADDR_POS_READ);
    write_register(ADDR_POS_LO, random32());
    write_register(ADDR_POS_HI, random32());
    positions[2047] = model.read_pos(2047);
    check_register(ADDR_POS_LO);
    check_register(ADDR_POS_READ);
    check_register(ADDR_POS_HI);

    // block with these settings
    $display("regs: block with the written settings");
    write_register(ADDR_SCORE_SCALE, SCALE_WORKLOAD);
    write_register(ADDR_KEY_COUNT, 3);
    foreach (entries[i])
      queue_random(1'b1, entries[i]);
    for (int k = 0; k < 3; k++)
      queue_random(1'b0, entries[random_below(4)]);
    wait_drain();
  endtask

  // Run: arithmetic corners

  // Score x SCORE_SCALE is exactly target + 2^-10, half an ulp above an integer in [2^14, 2^15), so
  // ties to even decide the score and its ceiling. A target divisible by 8 keeps the rows of 0.5 to
  // 0.125 on ties too.
  function automatic bit [31:0] tie_scale(int score, int start, output int target);
    longint quotient;
    int top;
    target = start - start % 8;
    while ((longint'(target) * 1024 + 1) % longint'(score) != 0)
      target += 8;
    quotient = (longint'(target) * 1024 + 1) / longint'(score);
    top = leading_one(quotient);
    return {1'b0, 8'(117 + top), 23'(quotient << (23 - top))};
  endfunction

  // Pairs of 448 turned by 45 degrees give one element near 634 and one near 0. The large one
  // moves through every beat position and both signs over a row's beats.
  function automatic bit [511:0] saturating_row(int row);
    bit [15:0] pairs[4] = '{16'hFE7E, 16'h7E7E, 16'h7EFE, 16'hFEFE};
    bit [511:0] data;
    for (int p = 0; p < 32; p++)
      data[16 * p +: 16] = pairs[(p % 4 + p / 4 + row) % 4];
    return data;
  endfunction

  // Field 1 also takes subnormals, which share its scale
  function automatic bit [511:0] exponent_row(int exponent);
    bit [511:0] data;
    bit [3:0] field;
    bit [2:0] mantissa;
    for (int j = 0; j < 64; j++) begin
      field = exponent == 1 ? 4'(random_below(2)) : 4'(exponent);
      mantissa = 3'(random32());
      if (field == 15 && mantissa == 7)
        mantissa = 3'd6;
      data[8 * j +: 8] = {1'(random32()), field, mantissa};
    end
    return data;
  endfunction

  // one or two pairs of small subnormals
  function automatic bit [511:0] small_key();
    bit [511:0] data;
    int pairs;
    data = '0;
    pairs = 1 + random_below(2);
    for (int i = 0; i < pairs; i++)
      data[16 * random_below(32) +: 16] = {1'(random32()), 5'd0, 2'(random32()), 1'(random32()), 5'd0, 2'(random32())};
    return data;
  endfunction

  task automatic run_arith();
    real tie_values[8] = '{1.0, 0.5, 0.25, 0.125, -1.0, -0.5, -0.25, -0.125};
    bit [38:0] unit_entry = {13'd1, 13'd1, 13'd1};
    bit [511:0] query_rows[ROWS];
    bit [63:0] query_beats[8];
    bit [63:0] key_beats[8];
    bit [511:0] key;
    bit [31:0] scale;
    bit [23:0] cos_sin;
    bit [59:0] pair;
    int counts[8];
    int target;
    int score;
    int rotated;
    int token;
    int attempts;
    bit fits;
    start_run();

    // ties in the scale product
    $display("arith: %0d SCORE_SCALE values whose products are ties", TIE_SCORES);
    write_register(ADDR_KEY_COUNT, 1);
    for (int i = 0; i < TIE_SCORES; i++) begin
      score = 3 + 2 * i;
      scale = tie_scale(score, 16384 + random_below(14000), target);
      write_register(ADDR_SCORE_SCALE, scale);
      key = elements_summing_to(score);
      unpack_beats(uniform_elements(1.0), query_beats);
      unpack_beats(key, key_beats);
      if (model.score_of(query_beats, 0, key_beats, 0) != target << 16)
        fail($sformatf("tie stimulus: score %0d under SCORE_SCALE 0x%08h is not %0d", score, scale, target));
      for (int r = 0; r < ROWS; r++)
        queue_row(1'b1, r, uniform_elements(tie_values[r % 8]));
      queue_row(1'b0, i, key);
      wait_rows_taken();
    end

    // rescaled sums
    $display("arith: SCORE_SCALE 1.0, maxima jumping past the range of the sum");
    write_register(ADDR_KEY_COUNT, 0);
    write_register(ADDR_SCORE_SCALE, SCALE_ONE);
    queue_block('{1.0, 0.5, -0.25, 2.0, 0.75, -1.0, 1.5, 0.125},
                '{0, 3, 2, 60, 59, 250, 120, 251, 500, 499, -400, 700, 701, 690});

    // saturating query elements
    $display("arith: query pairs of 448 turned by 45 degrees");
    for (int p = 0; p < 32; p++)
      write_register(8'(p), EIGHTH_TURN);
    write_position(0, '0);
    write_position(1, unit_entry);
    write_register(ADDR_SCORE_SCALE, 32'h3B00_0000);
    cos_sin = angle(13'd1, EIGHTH_TURN);
    for (int r = 0; r < ROWS; r++) begin
      query_rows[r] = saturating_row(r);
      counts = '{default: 0};
      for (int p = 0; p < 32; p++) begin
        pair = rotate(e4m3_decode(query_rows[r][16 * p +: 8]), e4m3_decode(query_rows[r][16 * p + 8 +: 8]),
                      int'($signed(cos_sin[23:12])), int'($signed(cos_sin[11:0])));
        for (int half = 0; half < 2; half++) begin
          rotated = int'($signed(pair[30 * (1 - half) +: 30]));
          if (rotated > 464 << 19 || rotated < -(464 << 19))
            counts[(2 * p + half) % 8]++;
        end
      end
      foreach (counts[j]) begin
        if (counts[j] == 0)
          fail($sformatf("saturation stimulus: row %0d has no element past 464 at beat position %0d", r, j));
      end
      queue_row(1'b1, 1, query_rows[r]);
    end
    fill_kinds = 2;
    for (int k = 0; k < 12; k++)
      queue_random(1'b0, k % 2);
    wait_rows_taken();

    // largest accumulators
    $display("arith: rows and keys of 448");
    for (int r = 0; r < ROWS; r++)
      queue_row(1'b1, 0, {64{r % 2 == 0 ? 8'h7E : 8'hFE}});
    queue_row(1'b0, 0, {64{8'h7E}});
    queue_row(1'b0, 0, {64{8'hFE}});
    queue_row(1'b0, 1, {64{8'h7E}});
    queue_row(1'b0, 0, {{32{8'h7E}}, {32{8'hFE}}});
    wait_rows_taken();

    // A scale of 2^(29-e) makes the score of an exponent-e row the integer sum of significand times
    // rotated key element, so an error in any partial product bit moves m.
    $display("arith: query exponents 1 to 15 under SCORE_SCALE 2^(29-e), %0d keys each", EXPONENT_KEYS);
    program_random_settings();
    write_position(2, random_position());
    write_position(3, random_position());
    write_register(ADDR_KEY_COUNT, 1);
    for (int e = 1; e < 16; e++) begin
      write_register(ADDR_SCORE_SCALE, {1'b0, 8'(156 - e), 23'd0});
      for (int r = 0; r < ROWS; r++)
        query_rows[r] = exponent_row(e);
      for (int k = 0; k < EXPONENT_KEYS; k++) begin
        // draw a key that no row clamps
        attempts = 0;
        do begin
          key = small_key();
          token = 1 + random_below(3);
          unpack_beats(key, key_beats);
          fits = 1'b1;
          for (int r = 0; r < ROWS; r++) begin
            unpack_beats(query_rows[r], query_beats);
            score = model.score_of(query_beats, 0, key_beats, 11'(token));
            if (score > 32000 << 16 || score < -(32000 << 16))
              fits = 1'b0;
          end
          attempts++;
        end while (!fits && attempts < 100);
        if (!fits)
          fail($sformatf("exponent stimulus: no key for exponent %0d stays clear of the clamp", e));

        // send the rows, then the key
        for (int r = 0; r < ROWS; r++)
          queue_row(1'b1, 0, query_rows[r]);
        queue_row(1'b0, token, key);
      end
      wait_rows_taken();
    end
  endtask

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    void'($value$plusargs("period_ns=%f", core_period));
    random_state ^= 64'(seed) * 64'h9E37_79B9_7F4A_7C15;
    $display("%s: seed %0d, clk_core %0.3f ns, clk_reg %0.1f ns", test_name, seed, core_period, reg_period);

    // watchdog
    fork
      begin
        #(test_name == "bist" ? 150000.0 : 80000.0);
        $display("BENCH FAIL: %s watchdog at %0.1f ns", test_name, $realtime);
        $finish;
      end
    join_none

    case (test_name)
      "workload": run_workload();
      "rising": run_rising();
      "stalls": run_stalls();
      "blocks": run_blocks();
      "clamp": run_clamp();
      "config": run_config();
      "core_reset": run_core_reset();
      "reg_reset": run_reg_reset();
      "bist": run_bist();
      "regs": run_regs();
      "arith": run_arith();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
