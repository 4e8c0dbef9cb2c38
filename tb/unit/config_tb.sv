// Unit testbench of the configuration path: pec_regfile and pec_core_config.

`timescale 1ns / 1ps

module config_tb;

  localparam realtime CORE_HALF = 4.1665ns;

  localparam logic [11:0] REG_CTRL         = 12'h000;
  localparam logic [11:0] REG_STATUS       = 12'h004;
  localparam logic [11:0] REG_PASSES       = 12'h008;
  localparam logic [11:0] REG_ETA          = 12'h00C;
  localparam logic [11:0] REG_K16          = 12'h010;
  localparam logic [11:0] REG_TARGET       = 12'h014;
  localparam logic [11:0] REG_TAP16_0      = 12'h024;
  localparam logic [11:0] REG_TAP16_2      = 12'h02C;
  localparam logic [11:0] REG_RESERVED     = 12'h030;
  localparam logic [11:0] REG_BUILD_CYCLES = 12'h034;
  localparam logic [11:0] REG_TILE_CYCLES  = 12'h038;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Clocks: cfg_clk is core_clk divided by two, rising edges aligned. Both
  // change in one process, so a flop of either clock samples the other
  // domain's value from before the common edge, as the hardware does.
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;

  always begin
    #(CORE_HALF);
    core_clk = 1'b1;
    cfg_clk = ~cfg_clk;
    #(CORE_HALF);
    core_clk = 1'b0;
  end

  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;

  // The core's synchroniser sees cfg_rst_n late while core_pin_late is set.
  logic core_pin_late = 1'b0;
  logic cfg_rst_core_n;

  assign cfg_rst_core_n = cfg_rst_n || core_pin_late;

  // AXI4-Lite
  logic        axil_awvalid = 1'b0;
  logic        axil_awready;
  logic [11:0] axil_awaddr = '0;
  logic        axil_wvalid = 1'b0;
  logic        axil_wready;
  logic [31:0] axil_wdata = '0;
  logic [3:0]  axil_wstrb = '0;
  logic        axil_bvalid;
  logic        axil_bready = 1'b0;
  logic [1:0]  axil_bresp;
  logic        axil_arvalid = 1'b0;
  logic        axil_arready;
  logic [11:0] axil_araddr = '0;
  logic        axil_rvalid;
  logic        axil_rready = 1'b0;
  logic [31:0] axil_rdata;
  logic [1:0]  axil_rresp;

  // Crossing
  logic [159:0] committed;
  logic         pending;
  logic         settling;
  logic [1:0]   clear_toggle;
  logic         load_toggle;
  logic [15:0]  status_core;
  logic [15:0]  build_cycles_core;
  logic [15:0]  tile_cycles_core;

  // Core side, driven as the sequencer and the units would
  logic        rst_n;
  logic        tile_request = 1'b0;
  logic        tile_start;
  logic        busy = 1'b0;
  logic        nolast_event = 1'b0;
  logic        sat_event = 1'b0;
  logic [15:0] build_cycles = '0;
  logic [15:0] tile_cycles = '0;
  logic [1:0]  passes;
  logic [15:0] eta;
  logic [15:0] k16;
  logic [15:0] target;
  logic [15:0] tap32_0;
  logic [15:0] tap32_1;
  logic [15:0] tap32_2;
  logic [15:0] tap16_0;
  logic [15:0] tap16_1;
  logic [15:0] tap16_2;

  pec_reset_sync core_reset_sync (
    .clk       (core_clk),
    .rst_pin_n (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (rst_n)
  );

  // the sequencer's tile start is reset with the core
  assign tile_start = tile_request && rst_n;

  pec_regfile regfile (
    .cfg_clk           (cfg_clk),
    .cfg_rst_pin_n     (cfg_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .core_rst_pin_n    (core_rst_n),
    .axil_awvalid      (axil_awvalid),
    .axil_awready      (axil_awready),
    .axil_awaddr       (axil_awaddr),
    .axil_wvalid       (axil_wvalid),
    .axil_wready       (axil_wready),
    .axil_wdata        (axil_wdata),
    .axil_wstrb        (axil_wstrb),
    .axil_bvalid       (axil_bvalid),
    .axil_bready       (axil_bready),
    .axil_bresp        (axil_bresp),
    .axil_arvalid      (axil_arvalid),
    .axil_arready      (axil_arready),
    .axil_araddr       (axil_araddr),
    .axil_rvalid       (axil_rvalid),
    .axil_rready       (axil_rready),
    .axil_rdata        (axil_rdata),
    .axil_rresp        (axil_rresp),
    .committed         (committed),
    .pending           (pending),
    .settling          (settling),
    .clear_toggle      (clear_toggle),
    .load_toggle       (load_toggle),
    .status_core       (status_core),
    .build_cycles_core (build_cycles_core),
    .tile_cycles_core  (tile_cycles_core)
  );

  pec_core_config core_config (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .core_rst_pin_n    (core_rst_n),
    .cfg_rst_pin_n     (cfg_rst_core_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .committed         (committed),
    .pending           (pending),
    .settling          (settling),
    .clear_toggle      (clear_toggle),
    .load_toggle       (load_toggle),
    .tile_start        (tile_start),
    .passes            (passes),
    .eta               (eta),
    .k16               (k16),
    .target            (target),
    .tap32_0           (tap32_0),
    .tap32_1           (tap32_1),
    .tap32_2           (tap32_2),
    .tap16_0           (tap16_0),
    .tap16_1           (tap16_1),
    .tap16_2           (tap16_2),
    .busy              (busy),
    .nolast_event      (nolast_event),
    .sat_event         (sat_event),
    .build_cycles      (build_cycles),
    .tile_cycles       (tile_cycles),
    .status_core       (status_core),
    .build_cycles_core (build_cycles_core),
    .tile_cycles_core  (tile_cycles_core)
  );

  // Bookkeeping
  int errors = 0;
  int checks = 0;

  task automatic fail(string message);
    errors++;
    $display("FAIL %0t: %s", $time, message);
  endtask

  task automatic expect_equal(logic [31:0] seen, logic [31:0] wanted, string what);
    checks++;
    if (seen !== wanted) fail($sformatf("%s: read %h, expected %h", what, seen, wanted));
  endtask

  // Reference model of the register file
  // ETA, K16, TARGET, TAP32_0..2, TAP16_0..2 from index 0 up
  logic [143:0] DEFAULTS = {16'h1000, 16'h4000, 16'h6000, 16'h1000, 16'h4000, 16'h6000,
                                16'h0800, 16'h2000, 16'h2000};
  logic [1:0]  model_passes;
  logic [143:0] model_values;
  logic [1:0]  model_committed_passes;
  logic [143:0] model_committed_values;

  function automatic void model_reset();
    model_passes = 2'd3;
    model_committed_passes = 2'd3;
    model_values = DEFAULTS;
    model_committed_values = DEFAULTS;
  endfunction

  function automatic void model_commit();
    model_committed_passes = model_passes;
    model_committed_values = model_values;
  endfunction

  task automatic check_shadows(logic [1:0] want_passes, logic [143:0] want, string what);
    logic [143:0] seen;
    seen = {tap16_2, tap16_1, tap16_0, tap32_2, tap32_1, tap32_0, target, k16, eta};
    checks++;
    if (passes !== want_passes) fail($sformatf("%s: shadow passes %0d, expected %0d", what, passes, want_passes));
    for (int i = 0; i < 9; i++) begin
      if (seen[16*i +: 16] !== want[16*i +: 16]) begin
        fail($sformatf("%s: shadow %0d is %h, expected %h", what, i, seen[16*i +: 16], want[16*i +: 16]));
      end
    end
  endtask

  // Clock helpers
  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic cfg_cycles(int count);
    repeat (count) @(posedge cfg_clk);
  endtask

  // AXI masters. Inputs change 1 ns after a rising edge.
  logic protocol_check = 1'b0;
  int   bready_delay_max = 3;
  int   rready_delay_max = 3;

  task automatic axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, output logic [1:0] response);
    int delay;
    #1;
    axil_awvalid = 1'b1;
    axil_wvalid  = 1'b1;
    axil_awaddr  = address;
    axil_wdata   = data;
    axil_wstrb   = strobe;
    do @(posedge cfg_clk); while (!(axil_awready && axil_wready));
    #1;
    axil_awvalid = 1'b0;
    axil_wvalid  = 1'b0;
    axil_awaddr  = $urandom;
    axil_wdata   = $urandom;
    delay = $urandom_range(0, bready_delay_max);
    repeat (delay) @(posedge cfg_clk);
    #1;
    axil_bready = 1'b1;
    do @(posedge cfg_clk); while (!axil_bvalid);
    response = axil_bresp;
    #1;
    axil_bready = 1'b0;
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int delay;
    #1;
    axil_arvalid = 1'b1;
    axil_araddr  = address;
    do @(posedge cfg_clk); while (!axil_arready);
    #1;
    axil_arvalid = 1'b0;
    axil_araddr  = $urandom;
    delay = $urandom_range(0, rready_delay_max);
    repeat (delay) @(posedge cfg_clk);
    #1;
    axil_rready = 1'b1;
    do @(posedge cfg_clk); while (!axil_rvalid);
    data = axil_rdata;
    response = axil_rresp;
    #1;
    axil_rready = 1'b0;
  endtask

  task automatic write_ok(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    axi_write(address, data, strobe, response);
    expect_equal(32'(response), 32'(OKAY), $sformatf("write %h response", address));
  endtask

  task automatic write_error(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    axi_write(address, data, strobe, response);
    expect_equal(32'(response), 32'(SLVERR), $sformatf("write %h response", address));
  endtask

  task automatic read_check(logic [11:0] address, logic [31:0] wanted, logic [1:0] wanted_response = OKAY);
    logic [31:0] data;
    logic [1:0]  response;
    axi_read(address, data, response);
    expect_equal(32'(response), 32'(wanted_response), $sformatf("read %h response", address));
    expect_equal(data, wanted, $sformatf("read %h", address));
  endtask

  task automatic read_value(logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    expect_equal(32'(response), 32'(OKAY), $sformatf("read %h response", address));
  endtask

  task automatic check_all_registers(string what);
    int errors_before = errors;
    read_check(REG_CTRL, {31'd0, pending});
    read_check(REG_PASSES, {30'd0, model_passes});
    for (int i = 0; i < 9; i++) read_check(REG_ETA + 12'(4 * i), {16'd0, model_values[16*i +: 16]});
    read_check(REG_RESERVED, 32'd0);
    if (errors != errors_before) $display("  during %s", what);
  endtask

  // Protocol monitors
  logic [31:0] held_rdata;
  logic [1:0]  held_rresp;
  logic        rvalid_before = 1'b0;
  logic [1:0]  held_bresp;
  logic        bvalid_before = 1'b0;
  logic        awready_before = 1'b0;
  logic        arready_before = 1'b0;

  // set while a skewed reset holds the AXI slave out of reset past the pin
  logic        reset_skewed = 1'b0;

  always @(posedge cfg_clk) begin
    if (protocol_check && cfg_rst_n) begin
      if (axil_awready !== axil_wready) fail("awready and wready differ");
      if (awready_before && axil_awready) fail("awready high for two cycles");
      if (arready_before && axil_arready) fail("arready high for two cycles");
      if (rvalid_before && (axil_rdata !== held_rdata || axil_rresp !== held_rresp)) fail("read data changed while held");
      if (bvalid_before && axil_bresp !== held_bresp) fail("write response changed while held");
    end
    rvalid_before  <= axil_rvalid && !axil_rready;
    held_rdata     <= axil_rdata;
    held_rresp     <= axil_rresp;
    bvalid_before  <= axil_bvalid && !axil_bready;
    held_bresp     <= axil_bresp;
    awready_before <= axil_awready;
    arready_before <= axil_arready;
  end

  // No port takes a transfer from the reset pin onwards
  always @(negedge cfg_rst_n) begin
    #0.1;
    checks++;
    if (!reset_skewed && (axil_awready !== 1'b0 || axil_wready !== 1'b0 || axil_arready !== 1'b0))
      fail("AXI ready outputs high just after cfg_rst_n fell");
  end

  always @(posedge cfg_clk) begin
    if (protocol_check && !cfg_rst_n && !reset_skewed && (axil_awready !== 1'b0 || axil_arready !== 1'b0 || axil_bvalid !== 1'b0 || axil_rvalid !== 1'b0))
      fail("AXI handshake outputs high during cfg_rst_n");
  end

  // Core-side pulses
  task automatic pulse_tile_start();
    @(posedge core_clk);
    #1 tile_request = 1'b1;
    @(posedge core_clk);
    #1 tile_request = 1'b0;
  endtask

  task automatic pulse_nolast();
    @(posedge core_clk);
    #1 nolast_event = 1'b1;
    @(posedge core_clk);
    #1 nolast_event = 1'b0;
  endtask

  task automatic wait_not_pending(string what);
    int count = 0;
    while (pending === 1'b1 && count < 20) begin
      @(posedge cfg_clk);
      count++;
    end
    checks++;
    if (pending !== 1'b0) fail($sformatf("%s: pending did not clear", what));
  endtask

  // The sequencer's own counters and busy flag are reset with the core
  always @(negedge rst_n) begin
    busy = 1'b0;
    build_cycles = '0;
    tile_cycles = '0;
  end

  // Resets, held for the minimum of 16 core cycles from a random point inside a cycle
  task automatic reset_core(int length = 16);
    #($urandom_range(1, 8000) * 1ps);
    core_rst_n = 1'b0;
    #(2 * CORE_HALF * length);
    core_rst_n = 1'b1;
  endtask

  task automatic reset_cfg(int length = 16);
    #($urandom_range(1, 8000) * 1ps);
    cfg_rst_n = 1'b0;
    #(2 * CORE_HALF * length);
    cfg_rst_n = 1'b1;
  endtask

  task automatic reset_both(int length = 16);
    #($urandom_range(1, 8000) * 1ps);
    cfg_rst_n = 1'b0;
    core_rst_n = 1'b0;
    #(2 * CORE_HALF * length);
    cfg_rst_n = 1'b1;
    core_rst_n = 1'b1;
    model_reset();
  endtask

  // Leave reset and wait until the AXI slave can take an access
  task automatic settle();
    cfg_cycles(3);
  endtask

  // Tests

  task automatic test_reset_values();
    $display("test: reset values and unmapped addresses");
    check_all_registers("reset values");
    read_check(REG_STATUS, 32'd0);
    read_check(REG_BUILD_CYCLES, 32'd0);
    read_check(REG_TILE_CYCLES, 32'd0);
    read_check(12'h03C, 32'd0, SLVERR);
    read_check(12'h100, 32'd0, SLVERR);
    read_check(12'hFFC, 32'd0, SLVERR);
    read_check(12'h00E, {16'd0, model_values[16*0 +: 16]});
    check_shadows(model_committed_passes, model_committed_values, "after reset");
  endtask

  task automatic test_writes();
    logic [31:0] data;
    logic [3:0]  strobe;
    int          word;
    $display("test: writes, byte strobes and SLVERR cases");
    for (int n = 0; n < 200; n++) begin
      word = $urandom_range(0, 8);
      data = $urandom;
      strobe = 4'($urandom);
      write_ok(REG_ETA + 12'(4 * word) + 12'($urandom_range(0, 3)), data, strobe);
      if (strobe[0]) model_values[16*word +: 8] = data[7:0];
      if (strobe[1]) model_values[16*word+8 +: 8] = data[15:8];
      if (n % 10 == 0) read_check(REG_ETA + 12'(4 * word), {16'd0, model_values[16*word +: 16]});
    end
    check_all_registers("random writes");

    // pass count: only 1 to 3 after the strobes are applied
    write_ok(REG_PASSES, 32'h0000_0001);
    model_passes = 2'd1;
    write_error(REG_PASSES, 32'h0000_0000);
    write_error(REG_PASSES, 32'hFFFF_FF04);
    read_check(REG_PASSES, 32'd1);
    write_ok(REG_PASSES, 32'h0000_0000, 4'b1110);
    write_ok(REG_PASSES, 32'hFFFF_FFFE);
    model_passes = 2'd2;
    read_check(REG_PASSES, 32'd2);
    write_ok(REG_PASSES, 32'h0000_0003, 4'b0001);
    model_passes = 2'd3;
    read_check(REG_PASSES, 32'd3);

    // unmapped addresses change nothing
    for (int n = 0; n < 20; n++) begin
      write_error(12'h03C + 12'(4 * $urandom_range(0, 1008)), $urandom);
    end
    write_error(12'hFFC, 32'hFFFF_FFFF);

    // read-only and reserved words take writes with OKAY and keep their value
    write_ok(REG_RESERVED, 32'hFFFF_FFFF);
    write_ok(REG_BUILD_CYCLES, 32'h0000_1234);
    write_ok(REG_TILE_CYCLES, 32'h0000_1234);
    write_ok(REG_STATUS, 32'hFFFF_00FF);
    check_all_registers("unmapped and read-only writes");
    read_check(REG_STATUS, 32'd0);
    read_check(REG_BUILD_CYCLES, 32'd0);
    read_check(REG_TILE_CYCLES, 32'd0);
    write_ok(REG_CTRL, 32'hFFFF_FFFE);
    write_ok(REG_CTRL, 32'hFFFF_FFFF, 4'b1110);
    read_check(REG_CTRL, 32'd0);
  endtask

  task automatic test_commit();
    logic [15:0] later;
    $display("test: commit, pending and the shadow load");
    for (int i = 0; i < 9; i++) begin
      model_values[16*i +: 16] = 16'($urandom);
      write_ok(REG_ETA + 12'(4 * i), {16'($urandom), model_values[16*i +: 16]});
    end
    model_passes = 2'd2;
    write_ok(REG_PASSES, 32'd2);

    // the core keeps its shadows until a tile start
    write_ok(REG_CTRL, 32'd1);
    model_commit();
    read_check(REG_CTRL, 32'd1);
    write_error(REG_CTRL, 32'd1);
    write_error(REG_CTRL, 32'hFFFF_FFFF);

    // live writes while pending never reach the core
    later = 16'($urandom);
    write_ok(REG_ETA, {16'd0, later});
    model_values[16*0 +: 16] = later;
    core_cycles(20);
    check_shadows(2'd3, DEFAULTS, "before the tile start");
    read_check(REG_CTRL, 32'd1);

    pulse_tile_start();
    core_cycles(1);
    check_shadows(model_committed_passes, model_committed_values, "after the tile start");
    wait_not_pending("commit answered");
    read_check(REG_CTRL, 32'd0);

    // a tile start with nothing pending keeps the shadows
    pulse_tile_start();
    core_cycles(2);
    check_shadows(model_committed_passes, model_committed_values, "tile start without commit");

    // a second commit
    write_ok(REG_CTRL, 32'd1);
    model_commit();
    core_cycles(7);
    pulse_tile_start();
    core_cycles(1);
    check_shadows(model_committed_passes, model_committed_values, "second commit");
    wait_not_pending("second commit answered");

    // commit against a tile start, at every phase of cfg_clk
    for (int offset = -3; offset <= 3; offset++) begin
      logic [1:0]  response;
      logic [1:0]  previous_passes;
      logic [143:0] previous;
      previous_passes = model_committed_passes;
      previous = model_committed_values;
      model_values[16*0 +: 16] = 16'(offset + 16'h0100);
      write_ok(REG_ETA, {16'd0, model_values[16*0 +: 16]});
      fork
        begin
          axi_write(REG_CTRL, 32'd1, 4'hF, response);
          expect_equal(32'(response), 32'(OKAY), "commit against a tile start");
        end
        begin
          @(posedge axil_awready);
          core_cycles(3 + offset);
          pulse_tile_start();
        end
      join
      model_commit();
      core_cycles(4);

      // handshake two core edges after awready rises, tile start at H + 2 + offset
      checks++;
      if (pending !== (offset < 2)) fail($sformatf("tile start at H + %0d: pending %b", offset + 2, pending));
      if (pending) begin
        check_shadows(previous_passes, previous, "commit just after a tile start");
        pulse_tile_start();
        core_cycles(1);
      end
      check_shadows(model_committed_passes, model_committed_values, "commit against a tile start");
      wait_not_pending("commit against a tile start");
    end
  endtask

  task automatic test_collision();
    logic [31:0] data;
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    $display("test: read and write of one register in the same cycle");

    write_ok(REG_K16, 32'h0000_1111);
    model_values[16*1 +: 16] = 16'h1111;
    fork
      axi_write(REG_K16, 32'h0000_2222, 4'hF, write_response);
      axi_read(REG_K16, data, read_response);
    join
    expect_equal(data, 32'h0000_1111, "colliding read of K16");
    model_values[16*1 +: 16] = 16'h2222;
    read_check(REG_K16, 32'h0000_2222);

    fork
      axi_write(REG_CTRL, 32'd1, 4'hF, write_response);
      axi_read(REG_CTRL, data, read_response);
    join
    model_commit();
    expect_equal(data, 32'd0, "colliding read of CTRL");
    read_check(REG_CTRL, 32'd1);
    pulse_tile_start();
    wait_not_pending("colliding commit");

    pulse_nolast();
    cfg_cycles(2);
    fork
      axi_write(REG_STATUS, 32'h0000_0100, 4'hF, write_response);
      axi_read(REG_STATUS, data, read_response);
    join
    expect_equal(data, 32'h0000_0100, "colliding read of STATUS");
    cfg_cycles(2);
    read_check(REG_STATUS, 32'd0);
  endtask

  // Sticky bits against a clear at every core cycle offset around it
  task automatic test_sticky();
    logic [31:0] data;
    $display("test: sticky bits on both phases of cfg_clk, and against their clear");
    for (int phase = 0; phase < 2; phase++) begin
      for (int bit_index = 8; bit_index <= 9; bit_index++) begin
        @(posedge cfg_clk);
        core_cycles(phase);
        #1;
        if (bit_index == 8) nolast_event = 1'b1;
        else sat_event = 1'b1;
        @(posedge core_clk);
        #1;
        nolast_event = 1'b0;
        sat_event = 1'b0;
        cfg_cycles(2);
        read_check(REG_STATUS, 32'(1) << bit_index);
        write_ok(REG_STATUS, 32'(1) << bit_index);
        cfg_cycles(2);
        read_check(REG_STATUS, 32'd0);
      end
    end

    // both bits, each cleared on its own
    pulse_nolast();
    @(posedge core_clk);
    #1 sat_event = 1'b1;
    @(posedge core_clk);
    #1 sat_event = 1'b0;
    cfg_cycles(2);
    read_check(REG_STATUS, 32'h0000_0300);
    write_ok(REG_STATUS, 32'h0000_0200);
    cfg_cycles(2);
    read_check(REG_STATUS, 32'h0000_0100);
    write_ok(REG_STATUS, 32'h0000_0100, 4'b1101);
    cfg_cycles(2);
    read_check(REG_STATUS, 32'h0000_0100);
    write_ok(REG_STATUS, 32'h0000_0300);
    cfg_cycles(2);
    read_check(REG_STATUS, 32'd0);

    // an event in any cycle around the clear: never lost if at or after the clear cycle
    for (int offset = -6; offset <= 8; offset++) begin
      int  clear_cycle;
      int  event_cycle;
      int  cycle;
      logic [1:0] response;
      pulse_nolast();
      cfg_cycles(2);
      clear_cycle = -1;
      event_cycle = -1;
      cycle = 0;
      fork
        axi_write(REG_STATUS, 32'h0000_0100, 4'hF, response);
        begin
          @(posedge axil_awready);
          #1;
          cycle = 0;
          repeat (20) begin
            if (cycle == offset + 6) begin
              nolast_event = 1'b1;
              event_cycle = cycle;
            end
            @(negedge core_clk);
            if (core_config.clear_pulse[0] && clear_cycle < 0) clear_cycle = cycle;
            @(posedge core_clk);
            #1;
            nolast_event = 1'b0;
            cycle++;
          end
        end
      join
      cfg_cycles(2);
      axi_read(REG_STATUS, data, response);
      checks++;
      if (clear_cycle < 0) fail($sformatf("no clear pulse seen, event offset %0d", offset));
      else if (data[8] !== (event_cycle >= clear_cycle))
        fail($sformatf("event in cycle %0d, clear in cycle %0d: NOLAST reads %b", event_cycle, clear_cycle, data[8]));
      write_ok(REG_STATUS, 32'h0000_0300);
      cfg_cycles(2);
    end
    read_check(REG_STATUS, 32'd0);
  endtask

  task automatic test_status_levels();
    $display("test: busy and counters read as levels");
    @(posedge core_clk);
    #1 busy = 1'b1;
    build_cycles = 16'd523;
    tile_cycles = 16'd4911;
    cfg_cycles(2);
    read_check(REG_STATUS, 32'd1);
    read_check(REG_BUILD_CYCLES, 32'd523);
    read_check(REG_TILE_CYCLES, 32'd4911);
    @(posedge core_clk);
    #1 busy = 1'b0;
    build_cycles = 16'hFFFF;
    cfg_cycles(2);
    read_check(REG_STATUS, 32'd0);
    read_check(REG_BUILD_CYCLES, 32'h0000_FFFF);
  endtask

  // Core reset alone in mid-traffic, with a commit pending across it
  task automatic test_core_reset();
    logic [31:0] data;
    logic [1:0]  response;
    $display("test: core reset alone");
    for (int i = 0; i < 9; i++) begin
      model_values[16*i +: 16] = 16'($urandom);
      write_ok(REG_ETA + 12'(4 * i), {16'd0, model_values[16*i +: 16]});
    end
    write_ok(REG_CTRL, 32'd1);
    model_commit();

    // The response can complete at H + 2, and the set goes only to a tile
    // whose start pulse begins at H + 4 or later.
    core_cycles(1);
    pulse_tile_start();
    wait_not_pending("before core reset");
    #1 busy = 1'b1;
    build_cycles = 16'd77;
    tile_cycles = 16'd99;
    pulse_nolast();
    model_values[16*2 +: 16] = 16'h0ABC;
    write_ok(REG_TARGET, 32'h0000_0ABC);
    write_ok(REG_CTRL, 32'd1);
    model_commit();

    // a long core reset first, so that reads fit inside it; AXI keeps working and core
    // status reads as its reset value once the flag is up
    fork
      reset_core(80);
      begin
        cfg_cycles(4);
        read_check(REG_STATUS, 32'd0);
        read_check(REG_BUILD_CYCLES, 32'd0);
        read_check(REG_TILE_CYCLES, 32'd0);
        read_check(REG_CTRL, 32'd1);
        check_shadows(2'd3, DEFAULTS, "during core reset");
      end
    join
    wait (rst_n === 1'b1);
    check_all_registers("after the long core reset");
    pulse_tile_start();
    core_cycles(1);
    check_shadows(model_committed_passes, model_committed_values, "tile start after the long core reset");
    wait_not_pending("long core reset with a commit pending");

    // minimum length, a commit pending and a tile start in the first cycle after it
    model_values[16*2 +: 16] = 16'h0BCD;
    write_ok(REG_TARGET, 32'h0000_0BCD);
    write_ok(REG_CTRL, 32'd1);
    model_commit();
    fork
      reset_core();
      begin
        @(posedge rst_n);
        #1 tile_request = 1'b1;
        @(posedge core_clk);
        #1 tile_request = 1'b0;
      end
    join
    check_shadows(model_committed_passes, model_committed_values, "tile start right after core reset");
    wait_not_pending("core reset with a commit pending");
    read_check(REG_STATUS, 32'd0);
    read_check(REG_BUILD_CYCLES, 32'd0);

    // without a pending commit, the committed set is loaded again after a core reset
    reset_core();
    core_cycles(3);
    check_shadows(2'd3, DEFAULTS, "after core reset");
    pulse_tile_start();
    core_cycles(1);
    check_shadows(model_committed_passes, model_committed_values, "reload after core reset");
    read_check(REG_CTRL, 32'd0);
    axi_read(REG_STATUS, data, response);
    expect_equal(data, 32'd0, "status after core reset");
  endtask

  // Configuration reset alone: the core keeps its sticky bits and takes no copy meanwhile
  task automatic test_cfg_reset();
    $display("test: configuration reset alone");
    for (int i = 0; i < 9; i++) begin
      model_values[16*i +: 16] = 16'($urandom);
      write_ok(REG_ETA + 12'(4 * i), {16'd0, model_values[16*i +: 16]});
    end
    write_ok(REG_CTRL, 32'd1);
    model_commit();
    core_cycles(1);
    pulse_tile_start();
    wait_not_pending("before cfg reset");

    // leave both clear toggles at one, then raise both sticky bits
    write_ok(REG_STATUS, 32'h0000_0300);
    pulse_nolast();
    @(posedge core_clk);
    #1 sat_event = 1'b1;
    @(posedge core_clk);
    #1 sat_event = 1'b0;

    // a commit pending when the reset comes
    write_ok(REG_PASSES, 32'd1);
    write_ok(REG_CTRL, 32'd1);
    fork
      reset_cfg();
      begin
        #1;
        core_cycles(5);
        pulse_tile_start();
        core_cycles(8);
        pulse_tile_start();
      end
    join
    check_shadows(model_committed_passes, model_committed_values, "tile starts during cfg reset");
    wait (regfile.rst_n === 1'b1);
    settle();
    model_reset();
    check_all_registers("after cfg reset");
    read_check(REG_STATUS, 32'h0000_0300);
    pulse_tile_start();
    core_cycles(1);
    check_shadows(2'd3, DEFAULTS, "reload after cfg reset");
    read_check(REG_CTRL, 32'd0);
    write_ok(REG_STATUS, 32'h0000_0300);
    cfg_cycles(2);
    read_check(REG_STATUS, 32'd0);
  endtask

  // An access in the first cycle after each reset ends
  task automatic test_first_access();
    logic [31:0] data;
    $display("test: accesses in the first cycle after a reset");
    for (int kind = 0; kind < 3; kind++) begin
      fork
        begin
          if (kind == 0) reset_cfg();
          else if (kind == 1) reset_core();
          else reset_both();
        end
        begin
          // valid is up before the reset ends, so the write goes in the first cycle possible
          if (kind != 1) begin
            @(negedge cfg_rst_n);
            #1;
            axil_awvalid = 1'b1;
            axil_wvalid = 1'b1;
            axil_awaddr = REG_TAP16_2;
            axil_wdata = 32'h0000_5A5A;
            axil_wstrb = 4'hF;
            axil_arvalid = 1'b1;
            axil_araddr = REG_TAP16_2;
            @(posedge regfile.rst_n);
            do @(posedge cfg_clk); while (!axil_awready);
            checks++;
            if (!axil_arready) fail("read and write not taken together after reset");
            #1;
            axil_awvalid = 1'b0;
            axil_wvalid = 1'b0;
            axil_arvalid = 1'b0;
            axil_bready = 1'b1;
            axil_rready = 1'b1;
            @(posedge cfg_clk);
            checks++;
            if (axil_rdata !== 32'h0000_1000) fail("first read after reset did not return the default");
            if (axil_bresp !== OKAY) fail("first write after reset failed");
            #1;
            axil_bready = 1'b0;
            axil_rready = 1'b0;
          end
        end
      join
      if (kind == 0) model_reset();
      if (kind != 1) model_values[16*8 +: 16] = 16'h5A5A;
      if (kind == 1) settle();
      read_check(REG_TAP16_2, {16'd0, model_values[16*8 +: 16]});

      // a commit in the first cycle
      write_ok(REG_CTRL, 32'd1);
      model_commit();
      core_cycles(1);
      pulse_tile_start();
      core_cycles(1);
      check_shadows(model_committed_passes, model_committed_values, "commit just after reset");
      wait_not_pending("commit just after reset");
    end

    // a tile start in the first core cycle after the core reset
    write_ok(REG_TAP16_0, 32'h0000_3333);
    model_values[16*6 +: 16] = 16'h3333;
    write_ok(REG_CTRL, 32'd1);
    model_commit();
    fork
      reset_core();
      begin
        @(posedge rst_n);
        #1 tile_request = 1'b1;
        @(posedge core_clk);
        #1 tile_request = 1'b0;
      end
    join
    core_cycles(1);
    check_shadows(model_committed_passes, model_committed_values, "tile start in the first core cycle");
    wait_not_pending("tile start in the first core cycle");
    read_check(REG_CTRL, 32'd0);
  endtask

  // Resets placed on every core cycle of a commit crossing
  task automatic test_reset_sweep();
    $display("test: resets in each cycle of a commit crossing");
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < 16; offset++) begin
        for (int i = 0; i < 9; i++) begin
          model_values[16*i +: 16] = 16'($urandom);
          write_ok(REG_ETA + 12'(4 * i), {16'd0, model_values[16*i +: 16]});
        end
        write_ok(REG_CTRL, 32'd1);
        model_commit();
        pulse_nolast();
        fork
          pulse_tile_start();
          begin
            core_cycles(offset);
            if (kind == 0) reset_cfg();
            else if (kind == 1) reset_core();
            else reset_both();
          end
        join
        if (kind == 0) model_reset();
        @(posedge core_clk);
        @(posedge core_clk);
        settle();
        // the core must now agree with the register readback after its next tile start
        check_all_registers($sformatf("sweep %0d offset %0d", kind, offset));
        pulse_tile_start();
        core_cycles(1);
        check_shadows(model_committed_passes, model_committed_values,
                      $sformatf("reset kind %0d at offset %0d", kind, offset));
        wait_not_pending($sformatf("reset kind %0d at offset %0d", kind, offset));
        read_check(REG_STATUS, kind == 0 ? 32'h0000_0100 : 32'd0);
        write_ok(REG_STATUS, 32'h0000_0300);
        cfg_cycles(2);
        read_check(REG_STATUS, 32'd0);
      end
    end
  endtask

  // Configuration reset with a skewed tree, against a commit or a sticky clear

  // Both differ from the defaults and from each other in every byte, so any mix shows.
  localparam logic [1:0]   OLD_PASSES = 2'd2;
  localparam logic [143:0] OLD_VALUES = {16'h0DDA, 16'h43C9, 16'h63B8, 16'h15A7, 16'h3796, 16'h5185,
                                         16'h0C74, 16'h2763, 16'h4152};
  localparam logic [1:0]   NEW_PASSES = 2'd1;
  localparam logic [143:0] NEW_VALUES = {16'h0628, 16'h3A18, 16'h6C08, 16'h1130, 16'h3F20, 16'h5A10,
                                         16'h0A48, 16'h1836, 16'h3124};

  // Zero-delay simulation resets every flop at once. For a skewed reset the
  // pin falls 0.25 ns before a cfg_clk edge. The early live bytes and PASSES
  // are forced to their defaults at once, while the register file's reset
  // synchroniser is held, which keeps the AXI slave and the late bytes out of
  // reset until 1 ns after the edge, as a reset tree with 8.0 ns of spread
  // can. The forces are released only once the flops have been reset by a
  // clock edge, so the released value is the driver's in either simulator.
  // Icarus merges an input port with the net that drives it, so no port is
  // forced.
  logic [17:0] late_bytes = '0;
  event        skew_begin;
  event        skew_end;

  for (genvar v = 0; v < 9; v++) begin : skew_value
    for (genvar b = 0; b < 2; b++) begin : skew_byte
      always @(skew_begin) begin
        if (!late_bytes[2 * v + b]) force regfile.gen_value[v].gen_byte[b].byte_q = DEFAULTS[16 * v + 8 * b +: 8];
      end

      always @(skew_end) begin
        if (!late_bytes[2 * v + b]) release regfile.gen_value[v].gen_byte[b].byte_q;
      end
    end
  end

  // cfg_rst_n low for 16 core cycles, falling just before the given core edge
  task automatic skewed_reset(int edge_count, bit core_late);
    #(2 * CORE_HALF * edge_count - 0.25ns);
    force regfile.reset_sync.stage = 2'b11;
    force regfile.passes = 2'd3;
    -> skew_begin;
    core_pin_late = core_late;
    reset_skewed = 1'b1;
    cfg_rst_n = 1'b0;
    #1.25ns;
    force regfile.reset_sync.stage = 2'b00;
    core_pin_late = 1'b0;
    reset_skewed = 1'b0;
    #(2 * CORE_HALF * 15);
    release regfile.reset_sync.stage;
    release regfile.passes;
    -> skew_end;
    #(2 * CORE_HALF - 1.25ns);
    cfg_rst_n = 1'b1;
  endtask

  // A write started at a cfg_clk edge has its handshake at the fourth core
  // edge after it. Its response is awaited for two cycles only, because the
  // reset can drop it.
  task automatic write_at_edge(logic [11:0] address, logic [31:0] data, output logic taken, output logic answered);
    #1;
    axil_awvalid = 1'b1;
    axil_wvalid  = 1'b1;
    axil_awaddr  = address;
    axil_wdata   = data;
    axil_wstrb   = 4'hF;
    cfg_cycles(2);
    taken = axil_awready && axil_wready;
    #1;
    axil_awvalid = 1'b0;
    axil_wvalid  = 1'b0;
    axil_bready  = 1'b1;
    answered = 1'b0;
    repeat (2) begin
      @(posedge cfg_clk);
      if (axil_bvalid) answered = 1'b1;
    end
    #1;
    axil_bready = 1'b0;
  endtask

  task automatic write_set(logic [1:0] passes_value, logic [143:0] values);
    write_ok(REG_PASSES, {30'd0, passes_value});
    for (int i = 0; i < 9; i++) write_ok(REG_ETA + 12'(4 * i), {16'd0, values[16*i +: 16]});
    model_passes = passes_value;
    model_values = values;
  endtask

  // the new set in the late bytes, the defaults in the early ones and in PASSES
  logic [143:0] torn_values;
  logic         torn_watch = 1'b0;
  logic         torn_captured;

  always @(negedge core_clk) begin
    if (torn_watch && committed === {torn_values, 14'd0, 2'd3}) torn_captured = 1'b1;
  end

  int ran_old;
  int ran_new;
  int ran_defaults;
  int torn_commits;

  task automatic check_whole_set(string what);
    logic [143:0] seen;
    seen = {tap16_2, tap16_1, tap16_0, tap32_2, tap32_1, tap32_0, target, k16, eta};
    checks++;
    if (passes === OLD_PASSES && seen === OLD_VALUES) ran_old++;
    else if (passes === NEW_PASSES && seen === NEW_VALUES) ran_new++;
    else if (passes === 2'd3 && seen === DEFAULTS) ran_defaults++;
    else if (passes === 2'd3 && seen === torn_values) fail($sformatf("%s: tile ran with a torn set, values %h", what, seen));
    else fail($sformatf("%s: tile ran with no whole set, passes %0d, values %h", what, passes, seen));
  endtask

  // Commit handshake at core edge E, the reset meeting E or E + 2, and one
  // tile start pulse beginning at E + offset. With reload set, the core was
  // reset before, so the tile start loads without a pending commit.
  task automatic reset_commit_trial(bit reload, int delay, int offset, bit core_late);
    logic  taken;
    logic  answered;
    string path = "pending";
    string flag = "early";
    string what;
    if (reload) path = "reload";
    if (core_late) flag = "late";
    what = $sformatf("%s, reset at E+%0d, tile start at E+%0d, core flag %s", path, delay, offset, flag);

    // the old set in the shadows and in the committed set
    write_set(OLD_PASSES, OLD_VALUES);
    write_ok(REG_CTRL, 32'd1);
    model_commit();
    core_cycles(2);
    pulse_tile_start();
    wait_not_pending(what);
    if (reload) begin
      reset_core();
      wait (rst_n === 1'b1);
    end

    // the new set live, with the low byte of ETA early and its high byte late
    write_set(NEW_PASSES, NEW_VALUES);
    late_bytes = 18'($urandom);
    late_bytes[0] = 1'b0;
    late_bytes[1] = 1'b1;
    for (int i = 0; i < 18; i++) torn_values[8*i +: 8] = late_bytes[i] ? NEW_VALUES[8*i +: 8] : DEFAULTS[8*i +: 8];
    torn_captured = 1'b0;
    torn_watch = 1'b1;

    @(posedge cfg_clk);
    fork
      begin
        write_at_edge(REG_CTRL, 32'd1, taken, answered);
        checks++;
        if (taken !== 1'b1) fail({what, ": commit not taken at E"});
      end
      skewed_reset(4 + delay, core_late);
      begin
        #(2 * CORE_HALF * (4 + delay) - 0.1ns);
        checks++;
        if ({regfile.values, regfile.passes} !== {torn_values, 2'd3}) fail({what, ": live registers not torn at the reset"});
        #(4 * CORE_HALF);
        checks++;
        if ({regfile.values, regfile.passes} !== {DEFAULTS, 2'd3}) fail({what, ": live registers not reset a cycle later"});
      end
      begin
        core_cycles(4 + offset);
        #1 tile_request = 1'b1;
        @(posedge core_clk);
        #1 tile_request = 1'b0;
        check_whole_set(what);
      end
    join
    torn_watch = 1'b0;
    if (torn_captured) torn_commits++;

    // after the reset, the defaults everywhere
    wait (regfile.rst_n === 1'b1);
    settle();
    model_reset();
    check_all_registers(what);
    pulse_tile_start();
    core_cycles(1);
    check_shadows(2'd3, DEFAULTS, {what, ", tile start after the reset"});
  endtask

  // A write of 1 to one sticky bit with its handshake at E, and the reset
  // meeting E, which drops the response, or E + 2, where the response
  // completes.
  int cleared_answered;
  int cleared_dropped;

  task automatic reset_clear_trial(int delay, bit core_late, int bit_index);
    logic        taken;
    logic        answered;
    logic [31:0] data;
    logic [1:0]  response;
    string       flag = "early";
    string       what;
    if (core_late) flag = "late";
    what = $sformatf("clear of STATUS bit %0d, reset at E+%0d, core flag %s", bit_index, delay, flag);

    // both sticky bits set
    pulse_nolast();
    @(posedge core_clk);
    #1 sat_event = 1'b1;
    @(posedge core_clk);
    #1 sat_event = 1'b0;
    cfg_cycles(2);
    read_check(REG_STATUS, 32'h0000_0300);

    late_bytes = '0;
    @(posedge cfg_clk);
    fork
      write_at_edge(REG_STATUS, 32'(1) << bit_index, taken, answered);
      skewed_reset(4 + delay, core_late);
    join
    checks++;
    if (taken !== 1'b1) fail({what, ": clear not taken at E"});
    if (answered !== (delay == 2)) fail($sformatf("%s: response completed %b", what, answered));

    wait (regfile.rst_n === 1'b1);
    settle();
    model_reset();
    read_check(REG_CTRL, 32'd0);
    axi_read(REG_STATUS, data, response);
    checks++;
    if ((data & ~(32'(1) << bit_index)) !== (32'h0000_0300 & ~(32'(1) << bit_index)))
      fail($sformatf("%s: STATUS reads %h, the other bit changed", what, data));
    if (answered && data[bit_index] !== 1'b0) fail($sformatf("%s: bit kept though the response completed", what));
    if (!data[bit_index] && answered) cleared_answered++;
    if (!data[bit_index] && !answered) cleared_dropped++;

    // a later clear works
    write_ok(REG_STATUS, 32'h0000_0300);
    cfg_cycles(2);
    read_check(REG_STATUS, 32'd0);
  endtask

  task automatic test_reset_meets_commit();
    int errors_before;
    $display("test: skewed configuration reset against a commit and a sticky clear");
    errors_before = errors;
    ran_old = 0;
    ran_new = 0;
    ran_defaults = 0;
    torn_commits = 0;
    for (int reload = 0; reload < 2; reload++) begin
      for (int delay = 0; delay <= 2; delay += 2) begin
        for (int offset = 0; offset <= 9; offset++) begin
          for (int core_late = 0; core_late < 2; core_late++) begin
            reset_commit_trial(reload, delay, offset, core_late);
          end
        end
      end
    end
    $display("  tiles ran with the old set %0d times, the new set %0d and the defaults %0d, and %0d trials captured a torn set",
             ran_old, ran_new, ran_defaults, torn_commits);

    // The reset must reach a torn committed set in some trials, or the forces did not work.
    checks++;
    if (torn_commits == 0) fail("no trial captured a torn committed set");

    cleared_answered = 0;
    cleared_dropped = 0;
    for (int delay = 0; delay <= 2; delay += 2) begin
      for (int core_late = 0; core_late < 2; core_late++) begin
        for (int bit_index = 8; bit_index <= 9; bit_index++) begin
          reset_clear_trial(delay, core_late, bit_index);
        end
      end
    end
    $display("  sticky clears met by the reset: %0d of 4 cleared with the response, %0d of 4 without",
             cleared_answered, cleared_dropped);
    if (errors != errors_before) $display("FAIL test_reset_meets_commit: %0d errors", errors - errors_before);
  endtask

  // Watchdog
  initial begin
    #5ms;
    $display("FAIL watchdog");
    $finish;
  end

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    model_reset();

    // power-up: both resets together, minimum length
    #3ns;
    cfg_rst_n = 1'b0;
    core_rst_n = 1'b0;
    #(2 * CORE_HALF * 16);
    cfg_rst_n = 1'b1;
    core_rst_n = 1'b1;
    protocol_check = 1'b1;
    settle();

    test_reset_values();
    test_writes();
    test_commit();
    test_collision();
    test_sticky();
    test_status_levels();
    test_core_reset();
    test_cfg_reset();
    test_first_access();
    test_reset_sweep();
    test_reset_meets_commit();

    reset_both();
    settle();
    test_reset_values();

    if (errors == 0) $display("PASS config_tb: %0d checks", checks);
    else $display("FAIL config_tb: %0d errors in %0d checks", errors, checks);
    $finish;
  end

endmodule
