// Self-checking top-level testbench of pec

`timescale 1ns / 1ps

module pec_tb;
  import pec_tb_pkg::*;

  localparam int CASE_WORDS = 20000;

  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_PASSES = 12'h008;
  localparam logic [11:0] REG_ETA = 12'h00c;
  localparam logic [11:0] REG_K16 = 12'h010;
  localparam logic [11:0] REG_TARGET = 12'h014;
  localparam logic [11:0] REG_RESERVED = 12'h030;
  localparam logic [11:0] REG_BUILD_CYCLES = 12'h034;
  localparam logic [11:0] REG_TILE_CYCLES = 12'h038;

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  localparam logic [31:0] NOLAST_BIT = 32'h0000_0100;
  localparam logic [31:0] SAT_BIT = 32'h0000_0200;

  // Cycle counters. A tile of a case file must take exactly the BUILD_CYCLES and TILE_CYCLES of
  // the model's estimate, and a tile that the bench makes itself stays within five cycles a phase
  // of the no-stall figure.
  localparam int PHASE_SLACK = 5;
  localparam int PHASES = 5;

  // What a tile's TILE_CYCLES is held to
  localparam int TILE_FROM_MODEL = 0;
  localparam int TILE_NO_STALL = 1;
  localparam int TILE_WORST_CASE = 2;

  // Longer than the counters reach
  localparam int HOLD_CYCLES = 66000;

  // Ports

  logic        core_clk;
  logic        cfg_clk;
  logic        core_rst_n;
  logic        cfg_rst_n;
  logic        shot_in_valid;
  logic        shot_in_ready;
  logic [63:0] shot_in_data;
  logic        shot_in_last;
  logic        shot_out_valid;
  logic        shot_out_ready;
  logic [63:0] shot_out_data;
  logic        shot_out_last;
  logic        axil_awvalid;
  logic        axil_awready;
  logic [11:0] axil_awaddr;
  logic        axil_wvalid;
  logic        axil_wready;
  logic [31:0] axil_wdata;
  logic [3:0]  axil_wstrb;
  logic        axil_bvalid;
  logic        axil_bready;
  logic [1:0]  axil_bresp;
  logic        axil_arvalid;
  logic        axil_arready;
  logic [11:0] axil_araddr;
  logic        axil_rvalid;
  logic        axil_rready;
  logic [31:0] axil_rdata;
  logic [1:0]  axil_rresp;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        scan_cfg_in;
  logic        scan_cfg_out;

  pec dut (
    .core_clk       (core_clk),
    .cfg_clk        (cfg_clk),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .shot_in_valid  (shot_in_valid),
    .shot_in_ready  (shot_in_ready),
    .shot_in_data   (shot_in_data),
    .shot_in_last   (shot_in_last),
    .shot_out_valid (shot_out_valid),
    .shot_out_ready (shot_out_ready),
    .shot_out_data  (shot_out_data),
    .shot_out_last  (shot_out_last),
    .axil_awvalid   (axil_awvalid),
    .axil_awready   (axil_awready),
    .axil_awaddr    (axil_awaddr),
    .axil_wvalid    (axil_wvalid),
    .axil_wready    (axil_wready),
    .axil_wdata     (axil_wdata),
    .axil_wstrb     (axil_wstrb),
    .axil_bvalid    (axil_bvalid),
    .axil_bready    (axil_bready),
    .axil_bresp     (axil_bresp),
    .axil_arvalid   (axil_arvalid),
    .axil_arready   (axil_arready),
    .axil_araddr    (axil_araddr),
    .axil_rvalid    (axil_rvalid),
    .axil_rready    (axil_rready),
    .axil_rdata     (axil_rdata),
    .axil_rresp     (axil_rresp),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .scan_cfg_in    (scan_cfg_in),
    .scan_cfg_out   (scan_cfg_out)
  );

  // Clocks

  // cfg_clk toggles on every rising core edge, so its rising edges are the odd core edges.
  // Inputs change 1 ns after an edge and outputs are sampled 0.5 ns before one (event pre_edge).
  real    period_ns;
  real    high_ns;
  real    low_ns;
  real    last_core_edge;
  real    last_cfg_edge;
  longint core_cycle;
  event   pre_edge;

  initial begin
    core_clk = 0;
    cfg_clk = 0;
    core_cycle = 0;
    last_core_edge = -100.0;
    last_cfg_edge = -100.0;
    period_ns = 8.333;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns - 0.5);
      -> pre_edge;
      #(0.5);
      core_clk = 1;
      cfg_clk = ~cfg_clk;
      core_cycle = core_cycle + 1;
      last_core_edge = $realtime;
      if (cfg_clk) last_cfg_edge = $realtime;
      #(high_ns);
      core_clk = 0;
    end
  end

  task automatic core_pre();
    @(pre_edge);
  endtask

  task automatic core_drive();
    @(posedge core_clk);
    #1;
  endtask

  task automatic cfg_pre();
    do @(pre_edge); while (core_cycle % 2 != 0);
  endtask

  task automatic cfg_drive();
    @(posedge cfg_clk);
    #1;
  endtask

  task automatic cfg_align();
    real offset;
    offset = $realtime - last_cfg_edge - 1.0;
    if (offset > 0.01 || offset < -0.01) cfg_drive();
  endtask

  task automatic core_align();
    real offset;
    offset = $realtime - last_core_edge - 1.0;
    if (offset > 0.01 || offset < -0.01) core_drive();
  endtask

  task automatic core_wait(longint cycles);
    repeat (cycles) core_drive();
  endtask

  task automatic wait_until(longint cycle);
    while (core_cycle < cycle) core_drive();
  endtask

  // Run control

  string  test_name;
  string  case_dir;
  string  case_file;
  int     error_count;
  longint watchdog_cycles;
  longint unsigned random_state;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40) $display("ERROR cycle %0d: %s", core_cycle, message);
  endfunction

  function automatic void note(string message);
    $display("cycle %0d: %s", core_cycle, message);
  endfunction

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%s: %0d errors", test_name, error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin : watchdog
    watchdog_cycles = 400000;
    forever begin
      core_drive();
      if (core_cycle > watchdog_cycles) begin
        fail($sformatf("watchdog: %s still running after %0d core cycles", test_name, watchdog_cycles));
        finish_run();
      end
      if (error_count > 40) begin
        $display("too many errors, stopping");
        finish_run();
      end
    end
  end

  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[39:8];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  // Case files

  logic [63:0] case_words[CASE_WORDS];
  pec_tile     case_tiles[$];

  function automatic void load_case(string file);
    pec_tile     tile;
    pec_outcome  check;
    logic [63:0] head[5];
    int          position;
    int          tiles;
    string       path;
    case_tiles.delete();
    for (int i = 0; i < CASE_WORDS; i++) case_words[i] = '1;
    path = {case_dir, "/", file};
    $readmemh(path, case_words);
    if (case_words[0] == '1 || case_words[0] == 0 || case_words[0] > 16) begin
      fail($sformatf("case file %s is missing or its tile count is wrong", path));
      return;
    end
    tiles = int'(case_words[0]);
    position = 1;
    for (int t = 0; t < tiles; t++) begin
      for (int h = 0; h < 5; h++) head[h] = case_words[position + h];
      position += 5;
      tile = new();
      tile.name = $sformatf("%s tile %0d", file, t);
      tile.count = int'(head[0][9:0]);
      tile.no_last = head[0][20];
      tile.saturates = head[0][24];
      tile.settings.passes = head[0][17:16];
      tile.settings.eta = head[1][63:48];
      tile.settings.k16 = head[1][47:32];
      tile.settings.target = head[1][31:16];
      tile.settings.tap32_0 = head[2][63:48];
      tile.settings.tap32_1 = head[2][47:32];
      tile.settings.tap32_2 = head[2][31:16];
      tile.settings.tap16_0 = head[3][63:48];
      tile.settings.tap16_1 = head[3][47:32];
      tile.settings.tap16_2 = head[3][31:16];
      tile.estimate = head[4];
      if (tile.count < 1 || tile.count > 512 || tile.settings.passes == 0
          || (tile.no_last && tile.count != 512) || position + 2 * tile.count > CASE_WORDS) begin
        fail($sformatf("%s has a malformed header %h", tile.name, head[0]));
        return;
      end
      for (int i = 0; i < tile.count; i++) tile.shot.push_back(case_words[position + i]);
      position += tile.count;
      for (int i = 0; i < tile.count; i++) tile.result.push_back(case_words[position + i]);
      position += tile.count;

      // The bench's own reference must agree with the model before it may stand in for it
      check = reference(tile.shot, tile.settings);
      for (int i = 0; i < tile.count; i++) begin
        if (check.word[i] != tile.result[i]) begin
          fail($sformatf("reference differs from the case file at %s shot %0d: bench %h, case %h (%s)",
                         tile.name, i, check.word[i][19:4], tile.result[i][19:4], shot_text(tile.shot[i])));
          break;
        end
      end
      if (check.saturates != tile.saturates) begin
        fail($sformatf("reference and case file differ on saturation of %s", tile.name));
      end
      case_tiles.push_back(tile);
    end
    note($sformatf("loaded %s: %0d tiles", path, tiles));
  endfunction

  function automatic pec_tile make_tile(string name, int count, bit saturating, pec_config_t settings);
    pec_tile     tile;
    pec_outcome  outcome;
    logic [11:0] x;
    logic [11:0] y;
    logic [9:0]  width;
    logic [9:0]  height;
    logic [15:0] dose;
    tile = new();
    tile.name = name;
    tile.count = count;
    tile.settings = settings;
    for (int i = 0; i < count; i++) begin
      x = 12'(random_next());
      y = 12'(random_next());
      if (saturating) begin
        width = 10'(random_range(1, 3));
        height = 10'(random_range(1, 3));
        dose = 16'hffff;
      end else begin
        width = 10'(random_range(32, 300));
        height = 10'(random_range(32, 300));
        dose = 16'(random_range(16'h2000, 16'h7000));
      end
      tile.shot.push_back({x, y, width, height, dose, 4'(i)});
    end
    outcome = reference(tile.shot, settings);
    tile.result = outcome.word;
    tile.saturates = outcome.saturates;
    return tile;
  endfunction

  // Register mirror

  int          register_count;
  logic [15:0] live_value[10];
  pec_config_t committed_value;

  function automatic void mirror_reset();
    for (int i = 0; i < register_count; i++) live_value[i] = config_field(DEFAULT_CONFIG, i);
    committed_value = DEFAULT_CONFIG;
  endfunction

  function automatic pec_config_t live_config();
    pec_config_t settings;
    settings.passes = live_value[0][1:0];
    settings.eta = live_value[1];
    settings.k16 = live_value[2];
    settings.target = live_value[3];
    settings.tap32_0 = live_value[4];
    settings.tap32_1 = live_value[5];
    settings.tap32_2 = live_value[6];
    settings.tap16_0 = live_value[7];
    settings.tap16_1 = live_value[8];
    settings.tap16_2 = live_value[9];
    return settings;
  endfunction

  function automatic int register_index(logic [11:0] address);
    if (address[11:2] >= 10'h002 && address[11:2] <= 10'h00b) return int'(address[11:2]) - 2;
    return -1;
  endfunction

  function automatic void mirror_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    int          index;
    logic [15:0] value;
    index = register_index(address);
    if (index >= 0) begin
      value = live_value[index];
      if (strobe[0]) value[7:0] = data[7:0];
      if (strobe[1]) value[15:8] = data[15:8];
      if (index == 0) value = {14'd0, value[1:0]};
      live_value[index] = value;
    end
    if (address[11:2] == 0 && strobe[0] && data[0]) committed_value = live_config();
  endfunction

  // AXI4-Lite master

  // Requests queue up for one process per channel. Verilator inlines a task at every call, so the
  // handshakes live once in these processes and the callers only post and wait.
  int          response_delay;
  int          cfg_reset_count;
  int          core_reset_count;
  longint      last_write_cycle;
  longint      last_read_cycle;
  logic [11:0] write_address_queue[$];
  logic [31:0] write_data_queue[$];
  logic [3:0]  write_strobe_queue[$];
  logic [2:0]  write_expect_queue[$];
  logic [1:0]  write_response_log[$];
  bit          write_complete_log[$];
  longint      write_accept_log[$];
  int          write_issued;
  int          write_served;
  logic [11:0] read_address_queue[$];
  logic [2:0]  read_expect_queue[$];
  logic [32:0] read_value_queue[$];
  string       read_what_queue[$];
  logic [31:0] read_data_log[$];
  logic [1:0]  read_response_log[$];
  bit          read_complete_log[$];
  longint      read_accept_log[$];
  int          read_issued;
  int          read_served;
  event        write_request;
  event        write_done;
  event        read_request;
  event        read_done;

  initial begin : write_channel
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    logic [2:0]  expected;
    logic [1:0]  response;
    logic [1:0]  held_response;
    longint      accepted;
    bit address_now;
    bit data_now;
    bit address_taken;
    bit data_taken;
    bit complete;
    bit waiting;
    int waited;
    int hold;
    int resets;
    write_issued = 0;
    write_served = 0;
    forever begin
      while (write_issued == write_served) @(write_request);
      address = write_address_queue.pop_front();
      data = write_data_queue.pop_front();
      strobe = write_strobe_queue.pop_front();
      expected = write_expect_queue.pop_front();
      cfg_align();
      axil_awaddr = address;
      axil_wdata = data;
      axil_wstrb = strobe;
      axil_awvalid = 1;
      axil_wvalid = 1;
      address_taken = 0;
      data_taken = 0;
      complete = 0;
      response = 2'b11;
      accepted = 0;
      waited = 0;
      while (!(address_taken && data_taken) && waited <= 300) begin
        cfg_pre();
        address_now = axil_awvalid && axil_awready;
        data_now = axil_wvalid && axil_wready;
        if (axil_awvalid && axil_wvalid && axil_awready != axil_wready) begin
          fail($sformatf("write to %h: awready %b and wready %b do not rise together", address,
                         axil_awready, axil_wready));
        end
        if (address_now) begin
          accepted = core_cycle + 1;
          resets = cfg_reset_count;
        end
        cfg_drive();
        if (address_now) begin
          axil_awvalid = 0;
          address_taken = 1;
        end
        if (data_now) begin
          axil_wvalid = 0;
          data_taken = 1;
        end
        waited++;
      end
      axil_awvalid = 0;
      axil_wvalid = 0;
      if (!(address_taken && data_taken)) fail($sformatf("write to %h not accepted in 300 cfg cycles", address));

      // response, with bready held low for a while when asked
      hold = (response_delay > 0) ? random_range(0, response_delay) : 0;
      axil_bready = (hold == 0);
      waiting = 0;
      held_response = 0;
      waited = 0;
      while (address_taken && data_taken && !complete && cfg_reset_count == resets && waited <= 300) begin
        cfg_pre();
        if (cfg_reset_count != resets) break;
        if (waiting && (!axil_bvalid || axil_bresp != held_response)) begin
          fail($sformatf("write to %h: bvalid or bresp changed before bready", address));
        end
        if (axil_bvalid && axil_bready) begin
          response = axil_bresp;
          complete = 1;
        end
        waiting = axil_bvalid && !axil_bready;
        held_response = axil_bresp;
        cfg_drive();
        if (hold > 0) begin
          hold--;
          if (hold == 0) axil_bready = 1;
        end
        waited++;
      end
      axil_bready = 0;
      if (waited > 300) fail($sformatf("write to %h: no response in 300 cfg cycles", address));
      if (complete && response == OKAY) mirror_write(address, data, strobe);
      if (expected[2] && !complete) fail($sformatf("write of %h to %h got no response", data, address));
      else if (expected[2] && response != expected[1:0]) begin
        fail($sformatf("write of %h (strobes %b) to %h answered %0d, expected %0d", data, strobe, address,
                       response, expected[1:0]));
      end
      write_response_log.push_back(response);
      write_complete_log.push_back(complete);
      write_accept_log.push_back(accepted);
      write_served++;
      -> write_done;
    end
  end

  initial begin : read_channel
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] held_data;
    logic [2:0]  expected;
    logic [32:0] value;
    string       what;
    logic [1:0]  response;
    logic [1:0]  held_response;
    longint      accepted;
    bit address_now;
    bit complete;
    bit waiting;
    int waited;
    int hold;
    int resets;
    read_issued = 0;
    read_served = 0;
    forever begin
      while (read_issued == read_served) @(read_request);
      address = read_address_queue.pop_front();
      expected = read_expect_queue.pop_front();
      value = read_value_queue.pop_front();
      what = read_what_queue.pop_front();
      cfg_align();
      axil_araddr = address;
      axil_arvalid = 1;
      complete = 0;
      data = 0;
      response = 2'b11;
      accepted = 0;
      waited = 0;
      while (accepted == 0 && waited <= 300) begin
        cfg_pre();
        address_now = axil_arvalid && axil_arready;
        if (address_now) begin
          accepted = core_cycle + 1;
          resets = cfg_reset_count;
        end
        cfg_drive();
        waited++;
      end
      axil_arvalid = 0;
      if (accepted == 0) fail($sformatf("read of %h not accepted in 300 cfg cycles", address));

      hold = (response_delay > 0) ? random_range(0, response_delay) : 0;
      axil_rready = (hold == 0);
      waiting = 0;
      held_data = 0;
      held_response = 0;
      waited = 0;
      while (accepted != 0 && !complete && cfg_reset_count == resets && waited <= 300) begin
        cfg_pre();
        if (cfg_reset_count != resets) break;
        if (waiting && (!axil_rvalid || axil_rdata != held_data || axil_rresp != held_response)) begin
          fail($sformatf("read of %h: rvalid, rdata or rresp changed before rready", address));
        end
        if (axil_rvalid && axil_rready) begin
          data = axil_rdata;
          response = axil_rresp;
          complete = 1;
        end
        waiting = axil_rvalid && !axil_rready;
        held_data = axil_rdata;
        held_response = axil_rresp;
        cfg_drive();
        if (hold > 0) begin
          hold--;
          if (hold == 0) axil_rready = 1;
        end
        waited++;
      end
      axil_rready = 0;
      if (waited > 300) fail($sformatf("read of %h: no data in 300 cfg cycles", address));
      if (expected[2] && !complete) fail($sformatf("read of %h got no data", address));
      else if (expected[2] && response != expected[1:0]) begin
        fail($sformatf("read of %h answered %0d, expected %0d", address, response, expected[1:0]));
      end else if (value[32] && data != value[31:0]) begin
        fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, value[31:0]));
      end
      read_data_log.push_back(data);
      read_response_log.push_back(response);
      read_complete_log.push_back(complete);
      read_accept_log.push_back(accepted);
      read_served++;
      -> read_done;
    end
  end

  // expected holds a check flag over the expected response, value a check flag over the expected data
  task automatic post_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            input logic [2:0] expected, output int ticket);
    ticket = write_issued;
    write_address_queue.push_back(address);
    write_data_queue.push_back(data);
    write_strobe_queue.push_back(strobe);
    write_expect_queue.push_back(expected);
    write_issued++;
    -> write_request;
    while (write_served <= ticket) @(write_done);
    last_write_cycle = write_accept_log[ticket];
  endtask

  task automatic post_read(input logic [11:0] address, input logic [2:0] expected, input logic [32:0] value,
                           input string what, output int ticket);
    ticket = read_issued;
    read_address_queue.push_back(address);
    read_expect_queue.push_back(expected);
    read_value_queue.push_back(value);
    read_what_queue.push_back(what);
    read_issued++;
    -> read_request;
    while (read_served <= ticket) @(read_done);
    last_read_cycle = read_accept_log[ticket];
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output bit complete);
    int ticket;
    post_write(address, data, strobe, 3'b000, ticket);
    response = write_response_log[ticket];
    complete = write_complete_log[ticket];
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit complete);
    int ticket;
    post_read(address, 3'b000, 33'd0, "", ticket);
    data = read_data_log[ticket];
    response = read_response_log[ticket];
    complete = read_complete_log[ticket];
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data,
                           input logic [1:0] expected = OKAY, input logic [3:0] strobe = 4'hf);
    int ticket;
    post_write(address, data, strobe, {1'b1, expected}, ticket);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data,
                          input logic [1:0] expected = OKAY);
    int ticket;
    post_read(address, {1'b1, expected}, 33'd0, "", ticket);
    data = read_data_log[ticket];
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    int ticket;
    post_read(address, {1'b1, OKAY}, {1'b1, expected}, what, ticket);
  endtask

  task automatic write_config(pec_config_t settings);
    for (int i = 0; i < register_count; i++) begin
      if (live_value[i] != config_field(settings, i)) begin
        reg_write(12'h008 + 12'(4 * i), {16'd0, config_field(settings, i)});
      end
    end
  endtask

  task automatic commit_config(pec_config_t settings);
    write_config(settings);
    reg_write(REG_CTRL, 32'h1);
  endtask

  // Waits until CTRL.COMMIT reads 0, which means the last commit was loaded at a tile start
  task automatic wait_commit_taken(longint limit, string what);
    logic [31:0] data;
    longint start;
    start = core_cycle;
    forever begin
      reg_read(REG_CTRL, data);
      if (!data[0]) return;
      if (core_cycle - start > limit) begin
        fail($sformatf("%s: commit still pending after %0d cycles", what, limit));
        return;
      end
      core_wait(16);
    end
  endtask

  task automatic check_reset_values(string what);
    reg_expect(REG_CTRL, 0, what);
    reg_expect(REG_STATUS, 0, what);
    reg_expect(REG_BUILD_CYCLES, 0, what);
    reg_expect(REG_TILE_CYCLES, 0, what);
    reg_expect(REG_RESERVED, 0, what);
    for (int i = 0; i < register_count; i++) begin
      reg_expect(12'h008 + 12'(4 * i), {16'd0, config_field(DEFAULT_CONFIG, i)}, what);
    end
  endtask

  // A clear may take four cfg_clk cycles after its response to show in STATUS
  task automatic clear_status(logic [31:0] bits);
    reg_write(REG_STATUS, bits);
    repeat (4) cfg_drive();
  endtask

  // Waits for BUSY to fall, then checks the sticky bits and clears them
  task automatic check_sticky(bit nolast, bit saturated, string what);
    logic [31:0] data;
    int polls;
    polls = 0;
    forever begin
      reg_read(REG_STATUS, data);
      if (!data[0]) break;
      polls++;
      if (polls > 100) begin
        fail($sformatf("%s: BUSY still set with no tile left", what));
        break;
      end
    end
    if (data[8] != nolast || data[9] != saturated || data[31:10] != 0 || data[7:1] != 0) begin
      fail($sformatf("%s: STATUS reads %h, expected NOLAST %b SAT %b", what, data, nolast, saturated));
    end
    if (data[9:8] != 0) begin
      clear_status(data & (NOLAST_BIT | SAT_BIT));
      reg_read(REG_STATUS, data);
      if (data[9:8] != 0) fail($sformatf("%s: write 1 to clear left STATUS at %h", what, data));
    end
  endtask

  // Scoreboard

  pec_entry    board[$];
  pec_entry    finished_entry;
  int          serial_count;
  int          tiles_finished;
  longint      finish_cycle[$];
  longint      first_word_cycle[$];
  bit          widen_config;
  pec_config_t alternatives[$];
  bit          quiet_tiles;

  function automatic void add_candidate(pec_entry entry, pec_config_t settings);
    for (int i = 0; i < entry.candidates; i++) if (entry.settings[i] == settings) return;
    if (entry.candidates == 3) return;
    entry.settings[entry.candidates] = settings;
    entry.outcome[entry.candidates] = outcome_for(entry.tile, settings);
    entry.matching[entry.candidates] = 1;
    entry.first_miss[entry.candidates] = "";
    entry.candidates++;
  endfunction

  function automatic void push_entry(pec_tile tile, pec_config_t settings);
    pec_entry entry;
    entry = new();
    entry.tile = tile;
    entry.serial = serial_count;
    entry.accept_cycle = core_cycle;
    serial_count++;
    add_candidate(entry, settings);
    if (widen_config) foreach (alternatives[i]) add_candidate(entry, alternatives[i]);
    board.push_back(entry);
  endfunction

  function automatic string field_differences(logic [63:0] got, logic [63:0] expected);
    string text;
    text = "";
    if (got[63:52] != expected[63:52]) text = {text, $sformatf(" x %h/%h", got[63:52], expected[63:52])};
    if (got[51:40] != expected[51:40]) text = {text, $sformatf(" y %h/%h", got[51:40], expected[51:40])};
    if (got[39:30] != expected[39:30]) text = {text, $sformatf(" w %h/%h", got[39:30], expected[39:30])};
    if (got[29:20] != expected[29:20]) text = {text, $sformatf(" h %h/%h", got[29:20], expected[29:20])};
    if (got[19:4] != expected[19:4]) text = {text, $sformatf(" dose %h/%h", got[19:4], expected[19:4])};
    if (got[3:0] != expected[3:0]) text = {text, $sformatf(" flags %h/%h", got[3:0], expected[3:0])};
    return text;
  endfunction

  function automatic void check_output(logic [63:0] data, logic last);
    pec_entry    entry;
    logic [63:0] shot;
    int          index;
    bit          any;
    string       text;
    if (board.size() == 0) begin
      fail($sformatf("output word with no tile outstanding: %s last %b", shot_text(data), last));
      return;
    end
    entry = board[0];
    index = entry.words;
    shot = entry.tile.shot[index];
    if (index == 0) first_word_cycle.push_back(core_cycle + 1);

    // every field but the dose passes through
    if (data[63:20] != shot[63:20] || data[3:0] != shot[3:0]) begin
      entry.field_errors++;
      if (entry.field_errors == 1) begin
        fail($sformatf("tile %0d (%s) shot %0d: fields differ from the input word (got/sent):%s",
                       entry.serial, entry.tile.name, index, field_differences(data, shot)));
      end
    end

    for (int c = 0; c < entry.candidates; c++) begin
      if (entry.matching[c] && data != entry.outcome[c].word[index]) begin
        entry.matching[c] = 0;
        entry.first_miss[c] = $sformatf("shot %0d (got/expected):%s with %s", index,
                                        field_differences(data, entry.outcome[c].word[index]),
                                        config_text(entry.settings[c]));
        if (entry.candidates == 1) begin
          fail($sformatf("tile %0d (%s) %s", entry.serial, entry.tile.name, entry.first_miss[c]));
        end
      end
    end

    if (last != (index == entry.tile.count - 1)) begin
      fail($sformatf("tile %0d (%s) shot %0d of %0d: shot_out_last is %b", entry.serial, entry.tile.name,
                     index, entry.tile.count, last));
    end

    entry.words++;
    if (entry.words == entry.tile.count) begin
      any = 0;
      for (int c = 0; c < entry.candidates; c++) any = any | entry.matching[c];
      if (!any && entry.candidates > 1) begin
        text = "";
        for (int c = 0; c < entry.candidates; c++) text = {text, "\n    ", entry.first_miss[c]};
        fail($sformatf("tile %0d (%s) matches none of its %0d possible configurations:%s", entry.serial,
                       entry.tile.name, entry.candidates, text));
      end
      if (!quiet_tiles) begin
        note($sformatf("tile %0d (%s): %0d words out, %s", entry.serial, entry.tile.name, entry.tile.count,
                       any ? "bit-exact" : "MISMATCH"));
      end
      if (any && entry.candidates > 1) begin
        for (int c = entry.candidates - 1; c >= 0; c--) begin
          if (entry.matching[c]) text = config_text(entry.settings[c]);
        end
        note($sformatf("tile %0d (%s) may run with %0d configurations and ran with %s", entry.serial,
                       entry.tile.name, entry.candidates, text));
      end
      finished_entry = entry;
      board.pop_front();
      tiles_finished++;
      finish_cycle.push_back(core_cycle + 1);
    end
  endfunction

  task automatic wait_board_empty(longint limit, string what);
    longint start;
    start = core_cycle;
    while (board.size() > 0) begin
      core_drive();
      if (core_cycle - start > limit) begin
        fail($sformatf("%s: %0d tiles still outstanding after %0d cycles (tile %0d has %0d of %0d words)",
                       what, board.size(), limit, board[0].serial, board[0].words, board[0].tile.count));
        return;
      end
    end
  endtask

  // Port monitor

  longint core_release_cycle;
  longint cfg_release_cycle;
  bit     out_waiting;
  logic [63:0] held_out_data;
  logic   held_out_last;
  int     held_resets;

  // In test mode the pins bypass the reset synchronisers
  function automatic bit core_in_reset();
    return !core_rst_n || (!test_mode && core_cycle + 1 <= core_release_cycle + 2);
  endfunction

  function automatic bit cfg_in_reset();
    longint edges;
    edges = (core_cycle + 2) / 2 - (cfg_release_cycle + 1) / 2;
    return !cfg_rst_n || (!test_mode && edges <= 2);
  endfunction

  function automatic void sample_core();
    if (core_cycle < 2) return;
    if (!core_rst_n && shot_in_ready) fail("shot_in_ready is high while core_rst_n is low");
    if (!core_rst_n && shot_out_valid) fail("shot_out_valid is high while core_rst_n is low");
    if (!core_rst_n && shot_out_last) fail("shot_out_last is high while core_rst_n is low");
    if (core_in_reset() && core_rst_n && shot_in_valid && shot_in_ready) begin
      fail("shot link took a word within two core cycles of the end of core reset");
    end
    if (!cfg_rst_n && (axil_awready || axil_wready || axil_arready)) begin
      fail("an AXI ready is high while cfg_rst_n is low");
    end

    if (out_waiting && core_rst_n && held_resets == core_reset_count) begin
      if (!shot_out_valid) fail("shot_out_valid fell before the word was taken");
      else if (shot_out_data != held_out_data || shot_out_last != held_out_last) begin
        fail($sformatf("shot_out word changed while stalled: %h to %h", held_out_data, shot_out_data));
      end
    end
    out_waiting = shot_out_valid && !shot_out_ready && core_rst_n;
    held_out_data = shot_out_data;
    held_out_last = shot_out_last;
    held_resets = core_reset_count;

    if (shot_out_valid && shot_out_ready && core_rst_n) check_output(shot_out_data, shot_out_last);
  endfunction

  function automatic void sample_cfg();
    if (core_cycle < 2) return;
    if (!cfg_rst_n && (axil_bvalid || axil_rvalid || axil_bresp != 0 || axil_rresp != 0 || axil_rdata != 0)) begin
      fail("an AXI response output is not zero while cfg_rst_n is low");
    end
    if (cfg_in_reset() && ((axil_awvalid && axil_awready) || (axil_wvalid && axil_wready)
                           || (axil_arvalid && axil_arready))) begin
      fail("AXI took a transfer while the configuration side is in reset");
    end
  endfunction

  initial begin : monitor
    out_waiting = 0;
    held_resets = 0;
    forever begin
      @(pre_edge);
      sample_core();
      if (core_cycle % 2 == 0) sample_cfg();
    end
  end

  // Shot sender

  // One process sends the queued tiles back to back. A tile whose first shot went in before a core
  // reset is dropped; otherwise its first shot is held through the reset.
  longint      last_shot_gate;
  int          gap_percent;
  longint      last_accept_cycle;
  pec_tile     send_tile_queue[$];
  pec_config_t send_settings_queue[$];
  bit          send_aborted_log[$];
  int          send_issued;
  int          send_served;
  event        send_request;
  event        send_done;

  initial begin : shot_channel
    pec_tile     tile;
    pec_config_t settings;
    bit aborted;
    bit taken;
    int resets;
    send_issued = 0;
    send_served = 0;
    forever begin
      while (send_issued == send_served) @(send_request);
      tile = send_tile_queue.pop_front();
      settings = send_settings_queue.pop_front();
      core_align();
      aborted = 0;
      resets = -1;
      for (int i = 0; i < tile.count && !aborted; i++) begin
        if (i == tile.count - 1) wait_until(last_shot_gate);
        if (gap_percent > 0) begin
          while (random_range(0, 99) < gap_percent) core_drive();
        end
        shot_in_valid = 1;
        shot_in_data = tile.shot[i];
        shot_in_last = (i == tile.count - 1) && !tile.no_last;
        taken = 0;
        while (!taken && !aborted) begin
          core_pre();
          taken = shot_in_valid && shot_in_ready && core_rst_n;
          core_drive();
          if (resets >= 0 && resets != core_reset_count) aborted = 1;
        end
        if (i == 0) resets = core_reset_count;
        shot_in_valid = 0;
        shot_in_last = 0;
      end
      if (!aborted) begin
        last_accept_cycle = core_cycle;
        push_entry(tile, settings);
      end
      send_aborted_log.push_back(aborted);
      send_served++;
      -> send_done;
    end
  end

  task automatic send_tile(input pec_tile tile, input pec_config_t settings, output bit aborted);
    int ticket;
    ticket = send_issued;
    send_tile_queue.push_back(tile);
    send_settings_queue.push_back(settings);
    send_issued++;
    -> send_request;
    while (send_served <= ticket) @(send_done);
    aborted = send_aborted_log[ticket];
  endtask

  // Receiver: 0 always ready, 1 one word every ready_pace cycles, 2 random stalls, 3 never ready

  int ready_mode;
  int ready_pace;
  int ready_run;
  bit ready_level;

  initial begin : receiver
    shot_out_ready = 0;
    ready_run = 0;
    ready_level = 0;
    forever begin
      core_drive();
      case (ready_mode)
        0: shot_out_ready = 1;
        1: shot_out_ready = (core_cycle % ready_pace) == 0;
        3: shot_out_ready = 0;
        default: begin
          if (ready_run == 0) begin
            ready_level = !ready_level;
            if (ready_level) ready_run = random_range(1, 40);
            else if (random_range(0, 9) == 0) ready_run = random_range(100, 300);
            else ready_run = random_range(1, 12);
          end
          ready_run--;
          shot_out_ready = ready_level && random_range(0, 7) != 0;
        end
      endcase
    end
  end

  // Resets

  function automatic void on_core_reset();
    if (board.size() > 0) begin
      note($sformatf("core reset drops %0d tiles, tile %0d after %0d of %0d words", board.size(),
                     board[0].serial, board[0].words, board[0].tile.count));
    end
    board.delete();
  endfunction

  function automatic void on_cfg_reset();
    mirror_reset();
    foreach (board[i]) begin
      if (board[i].words == 0) foreach (alternatives[j]) add_candidate(board[i], alternatives[j]);
    end
    widen_config = 1;
  endfunction

  // Asserted and released at core drive points, so the pin is low for exactly length core cycles
  task automatic pulse_reset(bit core, bit config_side, int length);
    if (core) begin
      core_rst_n = 0;
      core_reset_count++;
      on_core_reset();
    end
    if (config_side) begin
      cfg_rst_n = 0;
      cfg_reset_count++;
      on_cfg_reset();
    end
    repeat (length) core_drive();
    if (core) begin
      core_rst_n = 1;
      core_release_cycle = core_cycle;
    end
    if (config_side) begin
      cfg_rst_n = 1;
      cfg_release_cycle = core_cycle;
    end
  endtask

  // Reads of core status give reset values once the configuration side has seen the core reset
  task automatic read_status_in_reset(longint assert_cycle, longint release_cycle);
    logic [31:0] data;
    logic [11:0] address[3];
    address[0] = REG_STATUS;
    address[1] = REG_BUILD_CYCLES;
    address[2] = REG_TILE_CYCLES;
    for (int i = 0; i < 3; i++) begin
      reg_read(address[i], data);
      if (last_read_cycle >= assert_cycle + 6 && last_read_cycle <= release_cycle + 2 && data != 0) begin
        fail($sformatf("register %h reads %h during core reset (accepted at cycle %0d, reset %0d to %0d)",
                       address[i], data, last_read_cycle, assert_cycle, release_cycle));
      end
    end
  endtask

  // Flows

  pec_tile run_list[$];

  // Tiles in order. Each tile's configuration is committed once the previous commit has been loaded,
  // which is at the previous tile's start, so every tile runs with its own set.
  task automatic feed_tiles(bit one_at_a_time, bit check_status);
    logic [31:0] data;
    bit          aborted;
    foreach (run_list[k]) begin
      wait_commit_taken(40000, $sformatf("before %s", run_list[k].name));
      commit_config(run_list[k].settings);
      send_tile(run_list[k], run_list[k].settings, aborted);
      if (one_at_a_time) begin
        wait_board_empty(40000, run_list[k].name);
        if (check_status) check_sticky(run_list[k].no_last, run_list[k].saturates, run_list[k].name);
        if (run_list[k].estimate != 0) begin
          reg_read(REG_TILE_CYCLES, data);
          note($sformatf("%s: TILE_CYCLES %0d, model %0d", run_list[k].name, data[15:0],
                         model_tile_cycles(run_list[k])));
          check_tile_model(run_list[k].name, int'(data[15:0]), model_tile_cycles(run_list[k]));
        end
      end
    end
  endtask

  function automatic longint max_interval(int from);
    longint worst;
    worst = 0;
    for (int i = from; i < finish_cycle.size(); i++) begin
      if (finish_cycle[i] - finish_cycle[i - 1] > worst) worst = finish_cycle[i] - finish_cycle[i - 1];
    end
    return worst;
  endfunction

  // Cycle figures against the model's estimate or the specification's no-stall figure

  function automatic void check_tile_cycles(string what, int measured, int expected, int passes);
    int slack;
    slack = PHASE_SLACK * PHASES * passes;
    if (measured > expected + slack || measured < expected - slack) begin
      fail($sformatf("%s: TILE_CYCLES %0d, expected %0d within %0d", what, measured, expected, slack));
    end
  endfunction

  // A wrong estimate given with +estimate_skew=N must make these checks fail
  int estimate_skew = 0;
  initial void'($value$plusargs("estimate_skew=%d", estimate_skew));

  function automatic int model_build_cycles(pec_tile tile);
    return int'(tile.estimate[15:0]) + estimate_skew;
  endfunction

  function automatic int model_tile_cycles(pec_tile tile);
    return int'(tile.estimate[47:32]) + estimate_skew;
  endfunction

  function automatic void check_tile_model(string what, int measured, int estimate);
    if (measured != estimate) begin
      fail($sformatf("%s: TILE_CYCLES %0d, the model's estimate is %0d", what, measured, estimate));
    end
  endfunction

  function automatic void check_build_cycles(string what, int measured, int low, int high);
    if (measured < low || measured > high) begin
      fail($sformatf("%s: BUILD_CYCLES %0d outside %0d to %0d", what, measured, low, high));
    end
  endfunction

  // A pass without stalls takes 2N + 543 cycles, and a tile ends with 11 cycles of drain
  function automatic int no_stall_tile_cycles(int count, int passes);
    return passes * (2 * count + 543) + 11;
  endfunction

  // A build of at most 2N + 4 and an interpolation of at most 4N + 1 cycles a pass
  function automatic int worst_tile_cycles(int count, int passes);
    return passes * (6 * count + 535) + 11;
  endfunction

  // Workload: throughput and activity

  bit     tile_poll_run;
  int     tile_register[$];
  int     build_register[$];

  // After each tile's last word: its TILE_CYCLES, the BUILD_CYCLES of its last pass, and BUSY for the next
  task automatic poll_tile_cycles(int tiles);
    logic [31:0] data;
    int seen;
    seen = 0;
    while (tile_poll_run) begin
      if (tiles_finished > seen) begin
        seen = tiles_finished;
        reg_read(REG_TILE_CYCLES, data);
        tile_register.push_back(int'(data[15:0]));
        if (data[31:16] != 0) fail($sformatf("TILE_CYCLES upper bits read %h", data));
        reg_read(REG_BUILD_CYCLES, data);
        build_register.push_back(int'(data[15:0]));
        reg_read(REG_STATUS, data);
        if (seen < tiles && !data[0]) fail($sformatf("BUSY clear after tile %0d with tile %0d waiting", seen - 1, seen));
      end else begin
        core_drive();
      end
    end
  endtask

  task automatic test_workload();
    longint interval;
    int     register_worst;
    int     estimate_worst;
    int     figure;
    bit     saturated;
    watchdog_cycles = 120000;
    run_list = case_tiles;
    ready_mode = 0;
    saturated = 0;
    estimate_worst = 0;
    foreach (run_list[k]) begin
      saturated = saturated | run_list[k].saturates;
      if (model_tile_cycles(run_list[k]) > estimate_worst) estimate_worst = model_tile_cycles(run_list[k]);
    end
    tile_poll_run = 1;
    fork
      poll_tile_cycles(run_list.size());
    join_none
    feed_tiles(0, 0);
    wait_board_empty(60000, "workload");
    core_wait(40);
    tile_poll_run = 0;
    core_wait(40);
    check_sticky(0, saturated, "after the workload");

    interval = max_interval(1);
    register_worst = 0;
    foreach (tile_register[i]) if (tile_register[i] > register_worst) register_worst = tile_register[i];
    for (int i = 1; i < finish_cycle.size(); i++) begin
      note($sformatf("tile %0d: %0d cycles since the previous tile's last word", i,
                     finish_cycle[i] - finish_cycle[i - 1]));
    end
    foreach (tile_register[i]) begin
      if (i < run_list.size()) begin
        note($sformatf("tile %0d: TILE_CYCLES %0d, last BUILD_CYCLES %0d, model estimate %0d and %0d", i,
                       tile_register[i], build_register[i], model_tile_cycles(run_list[i]),
                       model_build_cycles(run_list[i])));
        check_tile_model($sformatf("workload tile %0d", i), tile_register[i], model_tile_cycles(run_list[i]));
        check_build_cycles($sformatf("workload tile %0d", i), build_register[i], model_build_cycles(run_list[i]),
                           model_build_cycles(run_list[i]));
      end
    end
    if (tile_register.size() != run_list.size()) begin
      fail($sformatf("TILE_CYCLES was read after %0d of %0d tiles", tile_register.size(), run_list.size()));
    end
    if (finish_cycle.size() != run_list.size()) begin
      fail($sformatf("%0d of %0d tiles came out", finish_cycle.size(), run_list.size()));
    end
    note($sformatf("longest steady interval %0d cycles, longest TILE_CYCLES %0d, model estimate %0d",
                   interval, register_worst, estimate_worst));
    figure = (int'(interval) > register_worst) ? int'(interval) : register_worst;
    $display("FIGURE tile_cycles %0d", figure);
  endtask

  // Build: cycles of every build phase against the stated bounds

  bit build_poll_run;
  int build_seen[$];

  task automatic poll_build_cycles();
    logic [31:0] data;
    logic [31:0] previous;
    reg_read(REG_BUILD_CYCLES, previous);
    build_seen.delete();
    while (build_poll_run) begin
      reg_read(REG_BUILD_CYCLES, data);
      if (data != previous) begin
        build_seen.push_back(int'(data));
        previous = data;
      end
    end
  endtask

  // A tile at given fine cells, with random offsets inside each cell
  function automatic pec_tile make_cell_tile(string name, int row[$], int column[$], pec_config_t settings);
    pec_tile    tile;
    pec_outcome outcome;
    tile = new();
    tile.name = name;
    tile.count = row.size();
    tile.settings = settings;
    tile.estimate = 0;
    for (int i = 0; i < tile.count; i++) begin
      tile.shot.push_back({6'(column[i]), 6'(random_next()), 6'(row[i]), 6'(random_next()),
                           10'(random_range(32, 200)), 10'(random_range(32, 200)),
                           16'(random_range(16'h2000, 16'h6000)), 4'(i)});
    end
    outcome = reference(tile.shot, settings);
    tile.result = outcome.word;
    tile.saturates = outcome.saturates;
    return tile;
  endfunction

  // One tile alone, with every build it makes and its TILE_CYCLES. A tile that the bench makes
  // itself has no estimate, so scattered ones are held only to the worst case.
  task automatic measure_tile(pec_tile tile, bit writing_order, bit modelled, int tile_reference,
                              inout int overall);
    logic [31:0] data;
    bit          aborted;
    int          count;
    int          low;
    int          high;
    int          expected;
    int          worst;
    int          passes;
    string       seen;
    string       limit;
    string       model;
    count = tile.count;
    wait_commit_taken(40000, tile.name);
    commit_config(tile.settings);
    build_poll_run = 1;
    fork
      poll_build_cycles();
    join_none
    core_wait(8);
    send_tile(tile, tile.settings, aborted);
    wait_board_empty(40000, tile.name);
    build_poll_run = 0;
    while (read_served != read_issued) @(read_done);
    reg_read(REG_BUILD_CYCLES, data);
    if (build_seen.size() == 0 || build_seen[$] != int'(data)) build_seen.push_back(int'(data));
    check_sticky(0, tile.saturates, tile.name);
    reg_read(REG_TILE_CYCLES, data);

    // A build takes N + 8 cycles and the write backs still owed. Writing order owes one and costs
    // no stall, and no stream takes more than 2N + 4.
    low = count + 8;
    high = writing_order ? count + 9 : 2 * count + 4;
    worst = 0;
    seen = "";
    foreach (build_seen[i]) begin
      seen = {seen, $sformatf(" %0d", build_seen[i])};
      if (build_seen[i] > worst) worst = build_seen[i];
      check_build_cycles(tile.name, build_seen[i], low, high);
      if (modelled) begin
        check_build_cycles({tile.name, " against the model"}, build_seen[i], model_build_cycles(tile),
                           model_build_cycles(tile));
      end
    end
    if (worst > overall) overall = worst;

    passes = int'(tile.settings.passes);
    if (tile_reference == TILE_FROM_MODEL) expected = model_tile_cycles(tile);
    else expected = no_stall_tile_cycles(count, passes);
    if (tile_reference == TILE_FROM_MODEL) begin
      check_tile_model(tile.name, int'(data[15:0]), expected);
      limit = $sformatf("the model's %0d", expected);
    end else if (tile_reference == TILE_NO_STALL) begin
      check_tile_cycles(tile.name, int'(data[15:0]), expected, passes);
      limit = $sformatf("%0d within %0d", expected, PHASE_SLACK * PHASES * passes);
    end else begin
      limit = $sformatf("%0d to %0d", no_stall_tile_cycles(count, passes), worst_tile_cycles(count, passes));
      if (int'(data[15:0]) < no_stall_tile_cycles(count, passes)
          || int'(data[15:0]) > worst_tile_cycles(count, passes)) begin
        fail($sformatf("%s: TILE_CYCLES %0d outside %s", tile.name, data[15:0], limit));
      end
    end
    if (modelled) model = $sformatf(", model %0d", model_build_cycles(tile));
    else model = "";
    note($sformatf("%s: %0d shots, build cycles seen%s, limits %0d to %0d%s, TILE_CYCLES %0d against %s",
                   tile.name, count, seen, low, high, model, data[15:0], limit));
  endtask

  task automatic test_build();
    string       files[6];
    pec_tile     tile;
    pec_outcome  outcome;
    int          row[$];
    int          column[$];
    int          overall;
    files[0] = "build_same_cell.hex";
    files[1] = "build_row_scan.hex";
    files[2] = "build_contact.hex";
    files[3] = "build_random.hex";
    files[4] = "build_one_bank.hex";
    files[5] = "random_tiles.hex";
    watchdog_cycles = 150000;
    ready_mode = 0;
    overall = 0;
    foreach (files[f]) begin
      load_case(files[f]);
      foreach (case_tiles[k]) begin
        measure_tile(case_tiles[k], f < 3, 1, TILE_FROM_MODEL, overall);
      end

      // A shorter row scan, so that bit 8 of both counters is set
      if (f == 1) begin
        tile = new();
        tile.name = "first 300 shots of build_row_scan.hex tile 0";
        tile.count = 300;
        tile.settings = case_tiles[0].settings;
        for (int i = 0; i < tile.count; i++) tile.shot.push_back(case_tiles[0].shot[i]);
        outcome = reference(tile.shot, tile.settings);
        tile.result = outcome.word;
        tile.saturates = outcome.saturates;
        tile.estimate = 0;
        measure_tile(tile, 1, 0, TILE_NO_STALL, overall);
      end
    end

    // Words of FB00 written earlier in the build, revisited three at a time between first touches.
    // The revisits keep the bank read, so write-backs wait and a first touch finds dirty entries.
    row.delete();
    column.delete();
    for (int k = 0; k < 16; k++) begin
      row.push_back(0);
      column.push_back(4 * k);
    end
    for (int m = 0; row.size() < 512; m++) begin
      for (int r = 0; r < 3 && row.size() < 511; r++) begin
        row.push_back(0);
        column.push_back(4 * ((3 * m + r) % 16) + 2 * random_range(0, 1));
      end
      row.push_back(4 * (1 + (m / 16) % 15) + 2 * random_range(0, 1));
      column.push_back(4 * (m % 16));
    end
    tile = make_cell_tile("FB00 revisits between first touches", row, column, DEFAULT_CONFIG);
    measure_tile(tile, 0, 0, TILE_WORST_CASE, overall);
    $display("FIGURE build_cycles %0d", overall);
  endtask

  // Paced and stalled receivers

  task automatic report_rates();
    for (int i = 0; i < finish_cycle.size() && i < first_word_cycle.size(); i++) begin
      note($sformatf("tile %0d: words out over %0d cycles, %0d cycles after the previous tile", i,
                     finish_cycle[i] - first_word_cycle[i] + 1,
                     (i > 0) ? finish_cycle[i] - finish_cycle[i - 1] : 0));
    end
  endtask

  task automatic test_paced();
    int pace_list[6];
    bit saturated;
    pace_list[0] = 2;
    pace_list[1] = 12;
    pace_list[2] = 3;
    pace_list[3] = 7;
    pace_list[4] = 1;
    pace_list[5] = 5;
    watchdog_cycles = 150000;
    run_list = case_tiles;
    saturated = 0;
    foreach (run_list[k]) saturated = saturated | run_list[k].saturates;
    ready_pace = pace_list[0];
    ready_mode = 1;
    fork
      begin
        while (ready_mode == 1) begin
          ready_pace = pace_list[tiles_finished % 6];
          core_drive();
        end
      end
    join_none
    feed_tiles(0, 0);
    wait_board_empty(100000, "paced");
    ready_mode = 0;
    check_sticky(0, saturated, "after the paced tiles");
    foreach (run_list[k]) note($sformatf("tile %0d taken one word every %0d cycles", k, pace_list[k % 6]));
    report_rates();
    hold_receiver(run_list[1]);
  endtask

  // A receiver that holds off for longer than the cycle counters reach. The path stops once the
  // skid buffer is full, so the tile's last shot leaves the updater only after the hold.
  task automatic hold_receiver(pec_tile tile);
    logic [31:0] data;
    longint      release_at;
    bit          aborted;
    wait_commit_taken(40000, "hold");
    commit_config(tile.settings);
    ready_mode = 3;
    send_tile(tile, tile.settings, aborted);
    release_at = last_accept_cycle + HOLD_CYCLES;
    watchdog_cycles = release_at + 40000;
    core_wait(2000);
    reg_read(REG_STATUS, data);
    if (!data[0]) fail($sformatf("BUSY clear while the receiver holds off, STATUS %h", data));
    if (board.size() != 1 || board[0].words != 0) fail("a word left while the receiver held off");
    wait_until(release_at);
    reg_read(REG_STATUS, data);
    if (!data[0]) fail($sformatf("BUSY clear after a hold of %0d cycles, STATUS %h", HOLD_CYCLES, data));
    ready_mode = 0;
    wait_board_empty(20000, "hold");
    check_sticky(0, tile.saturates, "hold");
    reg_expect(REG_TILE_CYCLES, 32'h0000_ffff, "TILE_CYCLES after a hold past 65,535 cycles");
    reg_read(REG_BUILD_CYCLES, data);
    check_build_cycles("hold", int'(data), tile.count + 8, 2 * tile.count + 4);
    note($sformatf("%s held for %0d cycles, then bit-exact", tile.name, release_at - last_accept_cycle));
  endtask

  task automatic test_stall();
    bit saturated;
    watchdog_cycles = 150000;
    run_list = case_tiles;
    saturated = 0;
    foreach (run_list[k]) saturated = saturated | run_list[k].saturates;
    ready_mode = 2;
    gap_percent = 20;
    response_delay = 3;
    feed_tiles(0, 0);
    wait_board_empty(100000, "stall");
    ready_mode = 0;
    gap_percent = 0;
    check_sticky(0, saturated, "after the stalled tiles");
    report_rates();
  endtask

  // Configuration: live writes across tile starts, commit while pending, target change between tiles

  task automatic scramble_live();
    int index;
    logic [31:0] value;
    index = random_range(0, 9);
    if (index == 0) value = random_range(1, 3);
    else value = random_next();
    reg_write(12'h008 + 12'(4 * index), value);
  endtask

  task automatic test_config();
    pec_tile     extra;
    pec_outcome  outcome;
    pec_config_t changed;
    bit          saturated;
    logic [31:0] data;
    bit          aborted;
    bit          started;
    int          writes;
    watchdog_cycles = 150000;
    run_list = case_tiles;

    // the last tile again with only the target changed, then as before
    changed = run_list[run_list.size() - 1].settings;
    changed.target = changed.target + 16'h0100;
    extra = new();
    extra.name = "random_tiles.hex last tile, target changed";
    extra.count = run_list[run_list.size() - 1].count;
    extra.shot = run_list[run_list.size() - 1].shot;
    extra.settings = changed;
    outcome = reference(extra.shot, changed);
    extra.result = outcome.word;
    extra.saturates = outcome.saturates;
    run_list.push_back(extra);
    run_list.push_back(run_list[run_list.size() - 2]);

    ready_mode = 0;
    write_config(run_list[0].settings);
    foreach (run_list[k]) begin
      reg_write(REG_CTRL, 32'h1);
      reg_expect(REG_CTRL, 32'h1, $sformatf("pending after the commit for %s", run_list[k].name));
      reg_write(REG_CTRL, 32'h1, SLVERR);
      reg_write(REG_PASSES, 32'h0, SLVERR);

      // live registers changed after the commit must not reach this tile
      scramble_live();
      fork
        send_tile(run_list[k], run_list[k].settings, aborted);
      join_none

      // keep rewriting live registers until the tile has started, then a few more
      started = 0;
      writes = 0;
      while (!started || writes < 3) begin
        core_wait(random_range(20, 120));
        scramble_live();
        if (started) writes++;
        reg_read(REG_CTRL, data);
        if (!data[0]) started = 1;
        if (core_cycle > watchdog_cycles - 1000) break;
      end
      if (k + 1 < run_list.size()) begin
        write_config(run_list[k + 1].settings);
        for (int i = 0; i < register_count; i++) begin
          reg_expect(12'h008 + 12'(4 * i), {16'd0, config_field(run_list[k + 1].settings, i)},
                     "live register read back");
        end
      end
    end
    wait_board_empty(60000, "config");
    saturated = 0;
    foreach (run_list[k]) saturated = saturated | run_list[k].saturates;
    check_sticky(0, saturated, "after the configuration tiles");
    report_rates();
  endtask

  // Pairs of exposure and dose whose new dose comes out whole, with the 23 bits under its LSB
  // (bits 36:14 below the slice at 2^37) all zero. An error of one at bit 14 of the scaled product
  // then borrows all the way up and moves the new dose by one LSB, which no other tile shows. We
  // find the doses for each exposure from the inverse of the odd part of target * s1, and keep those
  // at or below the exposure, since a second shot fills the cell up to it.
  function automatic pec_tile make_whole_quotient_tile(pec_config_t settings);
    pec_tile         tile;
    longint unsigned reciprocal;
    longint unsigned scale;
    longint unsigned odd;
    longint unsigned inverse;
    longint unsigned dose;
    longint unsigned low_bits;
    int              leading;
    int              zeros;
    int              width;
    int              pair;
    tile = new();
    tile.name = "whole quotients";
    tile.settings = settings;
    tile.estimate = 0;
    pair = 0;
    for (int exposure = 2; exposure < 65536; exposure++) begin
      reciprocal = seeded_reciprocal(64'(exposure), leading);
      scale = 64'(settings.target) * reciprocal;
      zeros = 0;
      while (!scale[zeros]) zeros++;
      if (leading - 7 - zeros < 1) continue;
      odd = scale >> zeros;
      inverse = odd;
      repeat (5) inverse = inverse * (64'd2 - odd * inverse);
      width = 16 + leading - zeros;
      for (longint unsigned remainder = 1; remainder < (64'd1 << (leading - 7 - zeros)); remainder++) begin
        dose = (remainder * inverse) & ((64'd1 << width) - 1);
        if (dose > 64'(exposure)) continue;
        if ((dose * scale) >> (16 + leading) > 64'hffff) continue;
        low_bits = ((dose * scale) << (21 - leading)) & ((64'd1 << 37) - 1);
        if (low_bits >= (64'd1 << 14)) fail($sformatf("exposure %0d dose %0d: quotient not whole", exposure, dose));
        if (pair == 256) fail("more than 256 whole quotients");

        // the dose, then a second shot that fills the cell up to the exposure
        for (int k = 0; k < 2; k++) begin
          tile.shot.push_back({6'(pair), 6'd32, 6'(pair >> 6), 6'd32, 10'd128, 10'd128,
                               k == 0 ? 16'(dose) : 16'(64'(exposure) - dose), 4'(k)});
        end
        pair++;
      end
    end
    tile.count = tile.shot.size();
    return tile;
  endfunction

  // Reciprocal: every 16-bit mantissa of the exposure once. Each shot sits alone at the centre of its
  // cell with an area of one cell and ETA at 0, so its exposure equals its dose. A target of 0xFFFF
  // makes one LSB of the reciprocal show in the new dose.
  task automatic test_reciprocal();
    pec_config_t settings;
    pec_tile     tile;
    pec_outcome  outcome;
    bit          saturated;
    int          value;
    watchdog_cycles = 200000;
    settings = DEFAULT_CONFIG;
    settings.passes = 1;
    settings.eta = 0;
    settings.target = 16'hffff;
    run_list.delete();
    saturated = 0;
    // The first tile holds exposures 1 to 512, where the leading one lies in every low
    // position of the normalisation; the others sweep every mantissa from 0x8000 up.
    value = 1;
    for (int t = 0; t < 65; t++) begin
      if (t == 1) value = 16'h8000;
      tile = new();
      tile.name = $sformatf("mantissas %h to %h", value, value + 511);
      tile.count = 512;
      tile.settings = settings;
      tile.estimate = 0;
      for (int i = 0; i < 512; i++) begin
        tile.shot.push_back({6'(i), 6'd32, 6'(i >> 6), 6'd32, 10'd128, 10'd128, 16'(value), 4'(i)});
        value++;
      end
      outcome = reference(tile.shot, settings);
      tile.result = outcome.word;
      tile.saturates = outcome.saturates;
      saturated = saturated | outcome.saturates;
      run_list.push_back(tile);
    end

    // long carries in the product with s0
    tile = make_whole_quotient_tile(settings);
    if (tile.count == 0) fail("no whole quotients found");
    outcome = reference(tile.shot, settings);
    tile.result = outcome.word;
    tile.saturates = outcome.saturates;
    saturated = saturated | outcome.saturates;
    run_list.push_back(tile);
    note($sformatf("%0d exposure and dose pairs with whole quotients", tile.count / 2));

    ready_mode = 0;
    quiet_tiles = 1;
    feed_tiles(0, 0);
    wait_board_empty(60000, "reciprocal");
    quiet_tiles = 0;
    check_sticky(0, saturated, "after the reciprocal tiles");
    note($sformatf("%0d tiles finished", tiles_finished));
  endtask

  // Sticky bits: events on both cfg_clk phases, and a clear on every core edge around an event

  pec_tile     nolast_tile;
  pec_tile     saturating_tile;
  pec_config_t short_config;

  task automatic send_held(pec_tile tile, pec_config_t settings, longint gate);
    bit aborted;
    last_shot_gate = gate;
    send_tile(tile, settings, aborted);
    last_shot_gate = 0;
  endtask

  task automatic test_sticky();
    logic [31:0] data;
    longint      gate;
    longint      write_at;
    longint      offset[$];
    bit          result[$];
    bit          monotonic;
    watchdog_cycles = 200000;
    nolast_tile = null;
    saturating_tile = null;
    foreach (case_tiles[k]) begin
      if (case_tiles[k].no_last && nolast_tile == null) nolast_tile = case_tiles[k];
      if (case_tiles[k].saturates && !case_tiles[k].no_last && saturating_tile == null) begin
        saturating_tile = case_tiles[k];
      end
    end
    if (nolast_tile == null || saturating_tile == null) begin
      fail("edges.hex has no tile without last or no saturating tile");
      return;
    end
    ready_mode = 0;

    // one pass is enough for the tiles without last, whose outcome the reference gives
    short_config = nolast_tile.settings;
    short_config.passes = 1;
    if (outcome_for(nolast_tile, short_config).saturates) short_config = nolast_tile.settings;

    // both events on each phase of cfg_clk, with the last shot taken at edge gate + 1
    for (int phase = 0; phase < 2; phase++) begin
      wait_commit_taken(40000, "sticky phase");
      commit_config(short_config);
      gate = core_cycle + 600;
      gate = gate + ((gate + phase) % 2);
      send_held(nolast_tile, short_config, gate);
      note($sformatf("512th shot without last taken at core edge %0d, %s", last_accept_cycle,
                     (last_accept_cycle % 2 == 1) ? "on a cfg_clk edge" : "between cfg_clk edges"));
      if (last_accept_cycle % 2 != 1 - phase) fail("the shot link did not take the 512th shot when offered");
      core_wait(12);
      reg_read(REG_STATUS, data);
      if (!data[8]) fail($sformatf("NOLAST lost for an event at core edge %0d", last_accept_cycle));
      clear_status(NOLAST_BIT);
      reg_read(REG_STATUS, data);
      if (data[8]) fail($sformatf("STATUS reads %h after clearing NOLAST", data));
      wait_board_empty(40000, "sticky phase");
      check_sticky(0, outcome_for(nolast_tile, short_config).saturates, "tile without last");

      wait_commit_taken(40000, "saturation phase");
      commit_config(saturating_tile.settings);
      gate = core_cycle + saturating_tile.count + 80;
      gate = gate + ((gate + phase) % 2);
      send_held(saturating_tile, saturating_tile.settings, gate);
      if (last_accept_cycle % 2 != 1 - phase) fail("the shot link did not take the last shot when offered");
      wait_board_empty(40000, "saturation phase");
      reg_read(REG_STATUS, data);
      if (!data[9]) fail($sformatf("SAT lost for a tile started from core edge %0d", last_accept_cycle));
      clear_status(NOLAST_BIT);
      reg_read(REG_STATUS, data);
      if (!data[9]) fail("clearing NOLAST also cleared SAT");
      clear_status(SAT_BIT);
      reg_read(REG_STATUS, data);
      if (data[9:8] != 0) fail($sformatf("STATUS reads %h after clearing SAT", data));
    end

    // event against a clear, on every core edge from 8 before to 8 after the write is offered
    wait_commit_taken(40000, "clear sweep");
    commit_config(short_config);
    quiet_tiles = 1;
    for (int d = -8; d <= 8; d++) begin
      while (board.size() > 1) core_drive();
      clear_status(NOLAST_BIT | SAT_BIT);
      write_at = core_cycle + 600;
      write_at = write_at + (write_at % 2 == 0 ? 1 : 0);
      fork
        send_held(nolast_tile, short_config, write_at + d);
        begin
          wait_until(write_at);
          reg_write(REG_STATUS, NOLAST_BIT);
        end
      join
      core_wait(16);
      reg_read(REG_STATUS, data);
      offset.push_back(last_accept_cycle - last_write_cycle);
      result.push_back(data[8]);
      note($sformatf("shot taken %0d core cycles after the clear was taken: NOLAST %b",
                     last_accept_cycle - last_write_cycle, data[8]));
    end
    wait_board_empty(40000, "clear sweep");
    quiet_tiles = 0;

    // each outcome follows the order of event and clear
    monotonic = 1;
    foreach (offset[i]) begin
      foreach (offset[j]) begin
        if (offset[i] < offset[j] && result[i] && !result[j]) monotonic = 0;
      end
    end
    if (!monotonic) fail("an event after a clear was lost while an earlier one was kept");
    if (!result[result.size() - 1]) begin
      fail($sformatf("an event %0d core cycles after the clear was lost", offset[offset.size() - 1]));
    end
    if (result[0]) fail($sformatf("an event %0d core cycles before the clear survived it", -offset[0]));
  endtask

  // Reset runs

  bit background_run;
  bit poll_pause;
  bit poll_active;

  task automatic background_sender();
    bit aborted;
    int k;
    k = 0;
    while (background_run) begin
      send_tile(run_list[k % run_list.size()], OTHER_CONFIG, aborted);
      k++;
    end
  endtask

  task automatic background_poller();
    logic [31:0] data;
    while (background_run) begin
      if (poll_pause) begin
        poll_active = 0;
        core_drive();
      end else begin
        poll_active = 1;
        reg_read(random_range(0, 1) ? REG_STATUS : REG_TILE_CYCLES, data);
        poll_active = 0;
        core_wait(random_range(2, 30));
      end
    end
    poll_active = 0;
  endtask

  // The accesses of the first cycle after a reset, and the registers it must leave
  task automatic after_reset(bit core, bit config_side, string what);
    logic [31:0] data;
    logic [31:0] expected;
    expected = config_side ? 32'h2000 : {16'd0, live_value[1]};
    fork
      reg_expect(REG_ETA, expected, {what, ", first read"});
      reg_write(REG_STATUS, NOLAST_BIT | SAT_BIT);
    join
    if (config_side) begin
      reg_expect(REG_CTRL, 0, {what, ", CTRL"});
      for (int i = 0; i < register_count; i++) begin
        reg_expect(12'h008 + 12'(4 * i), {16'd0, config_field(DEFAULT_CONFIG, i)}, what);
      end
    end
  endtask

  task automatic traffic_resets(bit core, bit config_side, string kind);
    logic [31:0] data;
    longint assert_at;
    int flight;
    run_list = case_tiles;
    alternatives.delete();
    alternatives.push_back(DEFAULT_CONFIG);
    alternatives.push_back(OTHER_CONFIG);
    widen_config = 0;
    ready_mode = 2;
    commit_config(OTHER_CONFIG);
    background_run = 1;
    poll_pause = 0;
    fork
      background_sender();
      background_poller();
    join_none

    for (int round = 0; round < 3; round++) begin
      core_wait(random_range(1500, 6000));
      poll_pause = 1;
      while (poll_active) core_drive();

      // a read in flight when the pin falls
      flight = random_range(0, 5);
      fork
        begin
          logic [1:0] response;
          bit complete;
          axi_read(REG_TARGET, data, response, complete);
          if (complete && !config_side && data != {16'd0, OTHER_CONFIG.target}) begin
            fail($sformatf("%s: read in flight at the reset returned %h", kind, data));
          end
        end
      join_none
      core_wait(flight);
      assert_at = core_cycle;
      note($sformatf("%s reset in traffic, round %0d", kind, round));
      fork
        pulse_reset(core, config_side, 16);
        if (core && !config_side) begin
          core_wait(5);
          read_status_in_reset(assert_at, assert_at + 16);
        end
      join
      after_reset(core, config_side, $sformatf("%s reset round %0d", kind, round));
      if (config_side) begin
        commit_config(OTHER_CONFIG);
        widen_config = 0;
      end
      poll_pause = 0;
    end

    background_run = 0;
    while (poll_active) core_drive();
    core_wait(2);
    wait_board_empty(60000, $sformatf("%s reset traffic", kind));
    ready_mode = 0;
  endtask

  task automatic sweep_resets(bit core, bit config_side, string kind);
    pec_tile     tile;
    pec_tile     saturating;
    pec_config_t shadow;
    pec_config_t next;
    longint      gate;
    int          point;
    bit          aborted;
    shadow = committed_value;
    quiet_tiles = 1;
    point = 0;
    for (int d = -4; d <= 19; d++) begin
      next = (shadow == DEFAULT_CONFIG) ? OTHER_CONFIG : DEFAULT_CONFIG;
      tile = make_tile($sformatf("short tile, reset at %0d", d), 12, 0, next);
      saturating = make_tile($sformatf("saturating tile after the reset at %0d", d), 4, 1, DEFAULT_CONFIG);
      if (!saturating.saturates || !outcome_for(saturating, OTHER_CONFIG).saturates) begin
        fail("the saturating tile of the sweep does not saturate");
      end

      // commit pending, then last shot and a clear on one cfg edge, reset d cycles later
      wait_commit_taken(20000, "sweep");
      commit_config(next);
      gate = core_cycle + 40;
      gate = gate + (gate % 2 == 0 ? 1 : 0);
      fork
        send_held(tile, next, gate);
        begin
          logic [1:0] response;
          bit complete;
          wait_until(gate);
          axi_write(REG_STATUS, NOLAST_BIT | SAT_BIT, 4'hf, response, complete);
          if (!config_side && (!complete || response != OKAY)) fail("clear in the sweep failed");
        end
        begin
          wait_until(gate + d);
          fork
            begin
              pulse_reset(core, config_side, 16);
              widen_config = 0;
              fork
                send_tile(saturating, config_side ? DEFAULT_CONFIG : next, aborted);
                after_reset(core, config_side, $sformatf("%s reset at %0d", kind, d));
              join
            end
            if (core && !config_side) begin
              core_wait(5);
              read_status_in_reset(gate + d, gate + d + 16);
            end
          join
        end
      join
      wait_board_empty(20000, $sformatf("%s sweep at %0d", kind, d));
      check_sticky(0, 1, $sformatf("%s sweep at %0d", kind, d));
      shadow = config_side ? DEFAULT_CONFIG : next;
      point++;
    end
    quiet_tiles = 0;
    note($sformatf("%s reset swept over %0d core cycles around a tile start", kind, point));
  endtask

  // A reset on an idle block: what it keeps, what it clears, and a commit made while the core is in reset
  task automatic quiet_reset(bit core, bit config_side, string kind);
    pec_tile     saturating;
    pec_tile     tile;
    pec_config_t earlier;
    pec_config_t later;
    logic [31:0] data;
    bit          aborted;
    wait_commit_taken(20000, "quiet reset");
    earlier = committed_value;
    later = (earlier == DEFAULT_CONFIG) ? OTHER_CONFIG : DEFAULT_CONFIG;
    saturating = make_tile("saturating tile before a quiet reset", 4, 1, earlier);
    send_tile(saturating, earlier, aborted);
    wait_board_empty(20000, "quiet reset");
    reg_read(REG_STATUS, data);
    while (data[0]) reg_read(REG_STATUS, data);
    if (data[9:8] != 2'b10) fail($sformatf("%s: STATUS reads %h before the reset, expected SAT", kind, data));
    write_config(later);

    fork
      pulse_reset(core, config_side, 16);
      if (core && !config_side) begin
        core_wait(4);
        reg_write(REG_CTRL, 32'h1);
      end
    join
    repeat (4) cfg_drive();

    // a core reset keeps a commit pending, a configuration reset keeps the sticky bits
    reg_expect(REG_CTRL, (core && !config_side) ? 32'h1 : 32'h0, {kind, " quiet reset, CTRL"});
    reg_expect(REG_STATUS, core ? 32'h0 : SAT_BIT, {kind, " quiet reset, STATUS"});
    if (config_side) later = DEFAULT_CONFIG;
    tile = make_tile("short tile after a quiet reset", 12, 0, later);
    send_tile(tile, later, aborted);
    wait_board_empty(20000, "quiet reset");
    reg_expect(REG_CTRL, 0, {kind, " quiet reset, CTRL after a tile"});
    check_sticky(0, tile.saturates || !core, {kind, " quiet reset"});
  endtask

  task automatic test_reset(bit core, bit config_side, string kind);
    pec_tile tile;
    bit aborted;
    watchdog_cycles = 300000;
    traffic_resets(core, config_side, kind);
    quiet_reset(core, config_side, kind);
    sweep_resets(core, config_side, kind);

    // and a tile from the model, bit-exact
    alternatives.delete();
    tile = case_tiles[0];
    wait_commit_taken(20000, "final tile");
    commit_config(tile.settings);
    send_tile(tile, tile.settings, aborted);
    wait_board_empty(40000, "final tile");
    check_sticky(0, tile.saturates, "final tile");
  endtask

  // Reload after a reset of one domain alone

  pec_tile     probe_tile;
  pec_config_t probe_settings[3];
  int          probe_cycles[3];
  longint      commit_latency;

  function automatic int probe_index(pec_config_t settings);
    foreach (probe_settings[i]) if (probe_settings[i] == settings) return i;
    return -1;
  endfunction

  function automatic string edge_text(longint offset);
    if (offset < 0) return $sformatf("H%0d", offset);
    return $sformatf("H+%0d", offset);
  endfunction

  function automatic string dose_text(pec_tile tile, pec_config_t settings);
    pec_outcome outcome;
    string      text;
    outcome = outcome_for(tile, settings);
    text = "";
    foreach (outcome.word[i]) text = {text, $sformatf(" %h", outcome.word[i][19:4])};
    return text;
  endfunction

  // The probe tile alone with a ready receiver, and its TILE_CYCLES once BUSY has fallen
  task automatic send_probe(pec_config_t settings, string what, output int cycles);
    logic [31:0] data;
    bit          aborted;
    send_tile(probe_tile, settings, aborted);
    wait_board_empty(20000, what);
    check_sticky(0, 0, what);
    reg_read(REG_TILE_CYCLES, data);
    cycles = int'(data[15:0]);
  endtask

  task automatic run_probe(pec_config_t settings, string what, output int cycles);
    wait_commit_taken(20000, what);
    commit_config(settings);
    core_wait(8);
    send_probe(settings, what, cycles);
  endtask

  // Offered on a cfg_clk edge, so the handshake lies a fixed number of edges later
  task automatic timed_commit(longint write_at, output longint handshake);
    wait_until(write_at);
    reg_write(REG_CTRL, 32'h1);
    handshake = last_write_cycle;
  endtask

  task automatic check_probe_cycles(string what, int measured, int expected);
    if (measured != expected) begin
      fail($sformatf("%s: TILE_CYCLES %0d, expected %0d", what, measured, expected));
    end
  endtask

  // One sweep point: the set before the reset runs, the reset, then a new set committed at core
  // edge H while the first tile's last shot is taken at edge H + offset
  task automatic reload_point(bit core, int offset);
    pec_config_t earlier;
    pec_config_t forbidden;
    pec_config_t expected;
    pec_entry    entry;
    logic [31:0] data;
    longint      write_at;
    longint      handshake;
    longint      taken;
    int          cycles;
    int          wait_cycles;
    int          ran;
    string       what;
    string       earlier_name;
    string       forbidden_name;
    string       outcome_name;
    if (core) begin
      what = {"core reset, last shot at ", edge_text(offset)};
      earlier = BEFORE_RESET_CONFIG;
      earlier_name = "the set committed before the reset";
      forbidden = DEFAULT_CONFIG;
      forbidden_name = "the defaults";
    end else begin
      what = {"cfg reset, last shot at ", edge_text(offset)};
      earlier = DEFAULT_CONFIG;
      earlier_name = "the defaults";
      forbidden = BEFORE_RESET_CONFIG;
      forbidden_name = "the set committed before the reset";
    end

    run_probe(BEFORE_RESET_CONFIG, {what, ", tile before the reset"}, cycles);
    check_probe_cycles({what, ", tile before the reset"}, cycles, probe_cycles[1]);

    pulse_reset(core, !core, 16);

    // new live set, engine idle
    write_config(AFTER_RESET_CONFIG);
    reg_read(REG_STATUS, data);
    if (data[0]) fail($sformatf("%s: BUSY set before the first tile after the reset", what));

    // The set that the reset must not leave is a candidate too, so that a tile running with it is
    // named as such rather than reported as a mix.
    alternatives.delete();
    alternatives.push_back(AFTER_RESET_CONFIG);
    alternatives.push_back(forbidden);
    widen_config = 1;
    write_at = core_cycle + 24;
    write_at = write_at + (write_at % 2 == 0 ? 1 : 0);
    fork
      send_held(probe_tile, earlier, write_at + commit_latency + offset - 1);
      timed_commit(write_at, handshake);
    join
    taken = last_accept_cycle;
    widen_config = 0;
    alternatives.delete();
    wait_board_empty(20000, what);
    entry = finished_entry;
    check_sticky(0, 0, what);
    reg_read(REG_TILE_CYCLES, data);
    cycles = int'(data[15:0]);

    // The start pulse begins two edges after the last shot. A pulse at H + 2 or H + 3 waits for the
    // set captured at H + 2 and builds from H + 5, so TILE_CYCLES grows by two or one.
    if (taken - handshake != offset) begin
      fail($sformatf("%s: last shot taken at %s instead", what, edge_text(taken - handshake)));
    end
    expected = (taken < handshake) ? earlier : AFTER_RESET_CONFIG;
    wait_cycles = (taken - handshake == 0 || taken - handshake == 1) ? int'(handshake + 2 - taken) : 0;
    ran = -1;
    for (int c = entry.candidates - 1; c >= 0; c--) if (entry.matching[c]) ran = c;
    if (ran >= 0 && entry.settings[ran] == forbidden) begin
      fail($sformatf("%s: the first tile ran with %s, doses%s, expected%s (%s) or%s (the new set)", what,
                     forbidden_name, dose_text(probe_tile, forbidden), dose_text(probe_tile, earlier), earlier_name,
                     dose_text(probe_tile, AFTER_RESET_CONFIG)));
    end else if (ran >= 0 && entry.settings[ran] != expected) begin
      fail($sformatf("%s: the first tile ran with %s, its start pulse gives %s", what,
                     config_text(entry.settings[ran]), config_text(expected)));
    end else if (ran >= 0) begin
      check_probe_cycles({what, ", first tile"}, cycles, probe_cycles[probe_index(expected)] + wait_cycles);
    end
    if (ran < 0) outcome_name = "matched no set";
    else outcome_name = {"ran with ", config_text(entry.settings[ran])};
    note($sformatf("%s: commit handshake at %0d, last shot at %0d, first tile %s, TILE_CYCLES %0d", what,
                   handshake, taken, outcome_name, cycles));
    reg_expect(REG_CTRL, (taken < handshake) ? 32'h1 : 32'h0, {what, ", CTRL after the first tile"});

    // the next tile gets the new set
    send_probe(AFTER_RESET_CONFIG, {what, ", next tile"}, cycles);
    check_probe_cycles({what, ", next tile"}, cycles, probe_cycles[2]);
    reg_expect(REG_CTRL, 0, {what, ", CTRL after the next tile"});
  endtask

  task automatic test_reset_reload();
    pec_outcome outcome[3];
    bit         probe_found;
    longint     write_at;
    longint     handshake;
    watchdog_cycles = core_cycle + 80000;
    ready_mode = 0;
    probe_settings[0] = DEFAULT_CONFIG;
    probe_settings[1] = BEFORE_RESET_CONFIG;
    probe_settings[2] = AFTER_RESET_CONFIG;

    // Four shots whose doses tell the three sets apart on every shot. A random tile can miss that
    // where a dose limit or saturation makes two sets agree, so a few tiles are drawn.
    probe_found = 0;
    for (int attempt = 0; attempt < 40 && !probe_found; attempt++) begin
      probe_tile = make_tile("reload probe", 4, 0, DEFAULT_CONFIG);
      probe_found = 1;
      foreach (probe_settings[i]) begin
        outcome[i] = outcome_for(probe_tile, probe_settings[i]);
        if (outcome[i].saturates) probe_found = 0;
      end
      for (int i = 0; i < probe_tile.count; i++) begin
        if (outcome[0].word[i] == outcome[1].word[i] || outcome[0].word[i] == outcome[2].word[i]
            || outcome[1].word[i] == outcome[2].word[i]) begin
          probe_found = 0;
        end
      end
    end
    if (!probe_found) fail("no probe tile of 40 tells the three sets apart on every shot");
    note($sformatf("probe doses: defaults%s, before the reset%s, new set%s", dose_text(probe_tile, DEFAULT_CONFIG),
                   dose_text(probe_tile, BEFORE_RESET_CONFIG), dose_text(probe_tile, AFTER_RESET_CONFIG)));

    // TILE_CYCLES of each set without a wait, and the edges from offering a commit to its handshake
    run_probe(DEFAULT_CONFIG, "probe with the defaults", probe_cycles[0]);
    run_probe(BEFORE_RESET_CONFIG, "probe with the set before the reset", probe_cycles[1]);
    wait_commit_taken(20000, "probe with the new set");
    write_config(AFTER_RESET_CONFIG);
    write_at = core_cycle + 24;
    write_at = write_at + (write_at % 2 == 0 ? 1 : 0);
    timed_commit(write_at, handshake);
    commit_latency = handshake - write_at;
    core_wait(8);
    send_probe(AFTER_RESET_CONFIG, "probe with the new set", probe_cycles[2]);
    note($sformatf("probe TILE_CYCLES %0d, %0d and %0d, commit handshake %0d edges after it is offered",
                   probe_cycles[0], probe_cycles[1], probe_cycles[2], commit_latency));

    // core reset alone, then configuration reset alone
    for (int offset = -3; offset <= 4; offset++) reload_point(1, offset);
    for (int offset = -3; offset <= 4; offset++) reload_point(0, offset);
    note($sformatf("%0d tiles finished", tiles_finished));
  endtask

  // Edges: corner cases of the case file and of the register port

  task automatic axi_cases();
    logic [31:0] data;
    logic [31:0] read_data;
    logic [1:0]  response;
    logic [1:0]  read_response;
    bit          complete;
    bit          read_complete;
    longint      write_cycle;
    longint      read_cycle;
    bit          aborted;
    bit          write_now;
    bit          read_now;
    int          writes;
    int          reads;

    // unmapped addresses
    reg_read(12'h03c, data, SLVERR);
    if (data != 0) fail($sformatf("unmapped read returned %h", data));
    reg_read(12'h100, data, SLVERR);
    reg_read(12'hffc, data, SLVERR);
    reg_write(12'h03c, 32'hffff_ffff, SLVERR);
    reg_write(12'h800, 32'h0000_1234, SLVERR);
    reg_write(12'hffc, 32'h0000_0001, SLVERR);

    // reserved word
    reg_write(REG_RESERVED, 32'hffff_ffff);
    reg_expect(REG_RESERVED, 0, "reserved word");

    // PASSES range
    reg_write(REG_PASSES, 32'h2);
    reg_write(REG_PASSES, 32'h0, SLVERR);
    reg_write(REG_PASSES, 32'h4, SLVERR);
    reg_expect(REG_PASSES, 32'h2, "PASSES after refused writes");
    reg_write(REG_PASSES, 32'h0, OKAY, 4'b0000);
    reg_write(REG_PASSES, 32'h0, OKAY, 4'b1110);
    reg_expect(REG_PASSES, 32'h2, "PASSES after writes without byte 0");
    reg_write(REG_PASSES, 32'hffff_ff01);
    reg_expect(REG_PASSES, 32'h1, "PASSES upper bits");
    reg_write(REG_PASSES, 32'h3);

    // byte strobes and unused bits
    reg_write(REG_ETA, 32'hffff_ffff);
    reg_expect(REG_ETA, 32'h0000_ffff, "ETA upper bits");
    reg_write(REG_ETA, 32'h0000_12cd, OKAY, 4'b0001);
    reg_expect(REG_ETA, 32'h0000_ffcd, "ETA byte 0");
    reg_write(REG_ETA, 32'h0000_34ab, OKAY, 4'b0010);
    reg_expect(REG_ETA, 32'h0000_34cd, "ETA byte 1");
    reg_write(REG_ETA, 32'h5678_0000, OKAY, 4'b1100);
    reg_expect(REG_ETA, 32'h0000_34cd, "ETA upper strobes");
    reg_expect(REG_ETA + 12'h2, 32'h0000_34cd, "ETA through a byte address");
    reg_write(REG_TARGET + 12'h3, 32'h0000_0a0b);
    reg_expect(REG_TARGET, 32'h0000_0a0b, "TARGET through a byte address");

    // read-only words keep their value
    reg_write(REG_BUILD_CYCLES, 32'h0000_1234);
    reg_write(REG_TILE_CYCLES, 32'h0000_1234);
    reg_read(REG_BUILD_CYCLES, data);
    if (data == 32'h1234) fail("BUILD_CYCLES took a write");
    reg_read(REG_TILE_CYCLES, data);
    if (data == 32'h1234) fail("TILE_CYCLES took a write");
    reg_write(REG_CTRL, 32'hffff_fffe);
    reg_expect(REG_CTRL, 0, "CTRL after a write without COMMIT");

    // address and data channels alone are not taken
    cfg_align();
    axil_awaddr = REG_K16;
    axil_awvalid = 1;
    repeat (6) begin
      cfg_pre();
      if (axil_awready) fail("awready rose without wvalid");
      cfg_drive();
    end
    axil_awvalid = 0;
    axil_wdata = 32'h0000_7777;
    axil_wstrb = 4'hf;
    axil_wvalid = 1;
    repeat (6) begin
      cfg_pre();
      if (axil_wready) fail("wready rose without awvalid");
      cfg_drive();
    end
    axil_wvalid = 0;
    reg_expect(REG_K16, 32'h0000_2000, "K16 after lone channels");

    // a second write waits for the first response, a second read for the first data
    cfg_align();
    axil_awaddr = REG_TARGET;
    axil_wdata = 32'h0000_0123;
    axil_wstrb = 4'hf;
    axil_awvalid = 1;
    axil_wvalid = 1;
    axil_araddr = REG_ETA;
    axil_arvalid = 1;
    axil_bready = 0;
    axil_rready = 0;
    writes = 0;
    reads = 0;
    for (int cycle = 0; cycle < 30; cycle++) begin
      cfg_pre();
      write_now = axil_awvalid && axil_awready;
      read_now = axil_arvalid && axil_arready;
      if (write_now && axil_bvalid) fail("a second write was taken before the first response");
      if (read_now && axil_rvalid) fail("a second read was taken before the first data");
      cfg_drive();
      if (write_now) begin
        axil_awvalid = 0;
        axil_wvalid = 0;
        writes++;
      end
      if (read_now) begin
        axil_arvalid = 0;
        reads++;
      end
      if (cycle == 8) begin
        axil_wdata = 32'h0000_0456;
        axil_awvalid = 1;
        axil_wvalid = 1;
        axil_arvalid = 1;
      end
      if (cycle == 16) begin
        axil_bready = 1;
        axil_rready = 1;
      end
    end
    axil_awvalid = 0;
    axil_wvalid = 0;
    axil_arvalid = 0;
    axil_bready = 0;
    axil_rready = 0;
    if (writes != 2 || reads != 2) fail($sformatf("%0d of 2 writes and %0d of 2 reads were taken", writes, reads));
    reg_expect(REG_TARGET, 32'h0000_0456, "TARGET after two writes");
    mirror_write(REG_TARGET, 32'h0000_0456, 4'hf);

    // read and write of one register together: the read sees the old value
    response_delay = 4;
    for (int i = 0; i < 4; i++) begin
      cfg_align();
      fork
        axi_write(REG_K16, 32'h0000_1000 + 32'(i), 4'hf, response, complete);
        axi_read(REG_K16, read_data, read_response, read_complete);
      join
      write_cycle = last_write_cycle;
      read_cycle = last_read_cycle;
      data = (i == 0) ? 32'h2000 : 32'h0000_1000 + 32'(i - 1);
      if (!complete || response != OKAY || !read_complete || read_response != OKAY) begin
        fail("read and write together did not both complete with OKAY");
      end else if (read_cycle == write_cycle && read_data != data) begin
        fail($sformatf("read taken with a write returned %h, expected the old value %h", read_data, data));
      end else if (read_cycle < write_cycle && read_data != data) begin
        fail($sformatf("read taken before a write returned %h, expected %h", read_data, data));
      end
      note($sformatf("read and write together: taken at %0d and %0d, read %h", read_cycle, write_cycle,
                     read_data));
    end
    response_delay = 0;
    reg_write(REG_K16, 32'h0000_2000);

    // commit twice, then a tile that must run with the live values committed
    reg_write(REG_CTRL, 32'h1);
    reg_write(REG_CTRL, 32'h1, SLVERR);
    reg_expect(REG_CTRL, 32'h1, "CTRL pending");
    send_tile(case_tiles[0], live_config(), aborted);
    wait_board_empty(20000, "tile after the register cases");
    reg_expect(REG_CTRL, 0, "CTRL after the tile start");
  endtask

  task automatic test_edges();
    pec_outcome outcome;
    bit         aborted;
    watchdog_cycles = 250000;
    axi_cases();
    outcome = outcome_for(case_tiles[0], committed_value);
    check_sticky(0, outcome.saturates, "after the register cases");
    run_list = case_tiles;
    ready_mode = 0;
    feed_tiles(1, 1);

    // test mode with the shift enable low, where the reset pins act without their synchronisers
    test_mode = 1;
    pulse_reset(1, 1, 16);
    widen_config = 0;
    fork
      send_tile(case_tiles[0], DEFAULT_CONFIG, aborted);
      begin
        reg_expect(REG_ETA, 32'h0000_2000, "test mode");
        reg_expect(REG_CTRL, 0, "test mode");
      end
    join
    wait_board_empty(20000, "test mode");
    outcome = outcome_for(case_tiles[0], DEFAULT_CONFIG);
    check_sticky(0, outcome.saturates, "test mode");
    test_mode_config();
    pulse_reset(1, 1, 16);
    test_mode = 0;
  endtask

  // In test mode a commit still reaches the core, and cfg_rst_n low still stops the shadow copy
  task automatic test_mode_config();
    pec_tile tile;
    bit      aborted;
    bit      saturated;
    wait_commit_taken(20000, "test mode commit");
    commit_config(OTHER_CONFIG);
    tile = make_tile("tile after a commit in test mode", 12, 0, OTHER_CONFIG);
    send_tile(tile, OTHER_CONFIG, aborted);
    wait_board_empty(20000, "test mode commit");
    reg_expect(REG_CTRL, 0, "test mode, CTRL after the tile");
    check_sticky(0, tile.saturates, "test mode commit");

    // the whole tile runs while the configuration side is in reset
    cfg_rst_n = 0;
    cfg_reset_count++;
    on_cfg_reset();
    widen_config = 0;
    tile = make_tile("tile during a configuration reset in test mode", 12, 0, OTHER_CONFIG);
    send_tile(tile, OTHER_CONFIG, aborted);
    wait_board_empty(20000, "test mode, configuration reset");
    saturated = tile.saturates;
    core_wait(8);
    cfg_rst_n = 1;
    cfg_release_cycle = core_cycle;

    // the next tile start loads the defaults
    reg_expect(REG_CTRL, 0, "test mode, CTRL after the configuration reset");
    for (int i = 0; i < register_count; i++) begin
      reg_expect(12'h008 + 12'(4 * i), {16'd0, config_field(DEFAULT_CONFIG, i)},
                 "test mode, after the configuration reset");
    end
    tile = make_tile("tile after a configuration reset in test mode", 12, 0, DEFAULT_CONFIG);
    send_tile(tile, DEFAULT_CONFIG, aborted);
    wait_board_empty(20000, "test mode, after the configuration reset");
    check_sticky(0, saturated || tile.saturates, "test mode, after the configuration reset");
  endtask

  // Top

  initial begin : main
    core_rst_n = 0;
    cfg_rst_n = 0;
    shot_in_valid = 0;
    shot_in_data = 0;
    shot_in_last = 0;
    axil_awvalid = 0;
    axil_awaddr = 0;
    axil_wvalid = 0;
    axil_wdata = 0;
    axil_wstrb = 0;
    axil_bready = 0;
    axil_arvalid = 0;
    axil_araddr = 0;
    axil_rready = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    scan_cfg_in = 0;
    error_count = 0;
    response_delay = 0;
    cfg_reset_count = 0;
    core_reset_count = 0;
    core_release_cycle = -100;
    cfg_release_cycle = -100;
    last_write_cycle = 0;
    last_read_cycle = 0;
    last_accept_cycle = 0;
    last_shot_gate = 0;
    gap_percent = 0;
    serial_count = 0;
    tiles_finished = 0;
    widen_config = 0;
    quiet_tiles = 0;
    ready_mode = 0;
    ready_pace = 1;
    background_run = 0;
    poll_pause = 0;
    poll_active = 0;
    tile_poll_run = 0;
    build_poll_run = 0;
    register_count = 10;
    mirror_reset();

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    case_dir = "tests/cases";
    // A late-change revision's copy (make eco-rtl, build/eco_rtl/NAME) has
    // case files of its own, and sign-off runs every bench from the
    // project's root, so +cases=NAME reads those of the copy.
    begin
      string cases;
      if ($value$plusargs("cases=%s", cases)) case_dir = {"build/eco_rtl/", cases, "/tests/cases"};
    end
    random_state = 64'h2545_f491_4f6c_dd1d;
    begin
      int seed;
      if ($value$plusargs("seed=%d", seed)) random_state = random_state ^ (longint'(seed) * 64'h9e37_79b9_7f4a_7c15);
    end

    // both resets from time zero, released on one cfg edge
    core_wait(21);
    core_rst_n = 1;
    cfg_rst_n = 1;
    core_release_cycle = core_cycle;
    cfg_release_cycle = core_cycle;
    core_wait(6);
    check_reset_values("after reset");

    case (test_name)
      "build", "reciprocal": case_file = "";
      "workload": case_file = "workload.hex";
      "sticky", "edges": case_file = "edges.hex";
      default: case_file = "random_tiles.hex";
    endcase
    if (case_file != "") load_case(case_file);

    case (test_name)
      "workload": test_workload();
      "build": test_build();
      "paced": test_paced();
      "stall": test_stall();
      "config": test_config();
      "sticky": test_sticky();
      "reset_core": test_reset(1, 0, "core");
      "reset_cfg": test_reset(0, 1, "cfg");
      "reset_both": begin
        test_reset(1, 1, "both");
        test_reset_reload();
      end
      "edges": test_edges();
      "reciprocal": test_reciprocal();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    core_wait(20);
    if (board.size() != 0) fail($sformatf("%0d tiles never came out", board.size()));
    finish_run();
  end

endmodule
