// Core side of the configuration crossing. The shadow registers take the
// committed set at a tile start when a commit is pending (answered by a flip
// of load_toggle) or when a reload is due after a reset of either domain.
// A tile that owes a reload and starts while a new set settles waits in its
// load cycle until the set can be copied.
// Status, sticky bits, counters and the load toggle are read by cfg_clk
// logic, so they have no asynchronous reset and are cleared eight cycles
// into a core reset, once the configuration side has seen the reset.

module pec_core_config (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_rst_pin_n,
  input  logic         cfg_rst_pin_n,
  input  logic         test_mode,
  input  logic         scan_en,

  input  logic [159:0] committed,
  input  logic         pending,
  input  logic         settling,
  input  logic [1:0]   clear_toggle,
  output logic         load_toggle,

  input  logic         tile_start,
  output logic         load_wait,
  output logic [1:0]   passes,
  output logic [15:0]  eta,
  output logic [15:0]  k16,
  output logic [15:0]  target,
  output logic [15:0]  tap32_0,
  output logic [15:0]  tap32_1,
  output logic [15:0]  tap32_2,
  output logic [15:0]  tap16_0,
  output logic [15:0]  tap16_1,
  output logic [15:0]  tap16_2,

  input  logic         busy,
  input  logic         nolast_event,
  input  logic         sat_event,
  input  logic [15:0]  build_cycles,
  input  logic [15:0]  tile_cycles,
  output logic [15:0]  status_core,
  output logic [15:0]  build_cycles_core,
  output logic [15:0]  tile_cycles_core
);

  logic clear;
  logic cfg_in_reset;

  // delayed clear
  logic [7:0] own_reset_chain;

  always_ff @(posedge clk) begin
    own_reset_chain <= {own_reset_chain[6:0], core_rst_pin_n};
  end

  assign clear = !rst_n && (test_mode || !own_reset_chain[7]);

  // configuration reset flag
  logic [1:0] cfg_reset_sync;

  always_ff @(posedge clk) begin
    cfg_reset_sync <= {cfg_reset_sync[0], cfg_rst_pin_n};
  end

  assign cfg_in_reset = test_mode ? !cfg_rst_pin_n : !cfg_reset_sync[1];

  // load decision
  // No copy is taken in the two core cycles after the committed set was
  // captured. A configuration reset that reached the capture edge has set
  // cfg_in_reset by then, so a set captured half reset is never copied.
  // A tile that owes a reload cannot run on the shadow registers as they
  // stand, so it holds the sequencer in its load cycle until settling ends.
  logic reload_due;
  logic load_request;
  logic load_held;
  logic load;

  assign load_request = tile_start || load_held;
  assign load_wait    = load_request && settling && reload_due && !cfg_in_reset;
  assign load         = load_request && !cfg_in_reset && !settling && (pending || reload_due);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_held <= 1'b0;
    end else begin
      load_held <= load_wait;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reload_due <= 1'b1;
    end else if (cfg_in_reset) begin
      reload_due <= 1'b1;
    end else if (load) begin
      reload_due <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      load_toggle <= 1'b0;
    end else if (load && pending) begin
      load_toggle <= !load_toggle;
    end
  end

  // shadow registers
  logic shadow_clk;

  // The gate also opens during reset, so that the reset reaches these flops in
  // a simulation that starts with the reset already low.
  pec_clock_gate shadow_gate (
    .clk         (clk),
    .enable      (load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      passes  <= 2'd3;
      eta     <= 16'h2000;
      k16     <= 16'h2000;
      target  <= 16'h0800;
      tap32_0 <= 16'h6000;
      tap32_1 <= 16'h4000;
      tap32_2 <= 16'h1000;
      tap16_0 <= 16'h6000;
      tap16_1 <= 16'h4000;
      tap16_2 <= 16'h1000;
    end else begin
      passes  <= committed[1:0];
      eta     <= committed[31:16];
      k16     <= committed[47:32];
      target  <= committed[63:48];
      tap32_0 <= committed[79:64];
      tap32_1 <= committed[95:80];
      tap32_2 <= committed[111:96];
      tap16_0 <= committed[127:112];
      tap16_1 <= committed[143:128];
      tap16_2 <= committed[159:144];
    end
  end

  // Sticky bits. A clear toggle that moves while the configuration side is
  // in reset is dropped, and an event in the clearing cycle wins.
  logic [1:0] clear_seen;
  logic [1:0] clear_pulse;
  logic       nolast_sticky;
  logic       sat_sticky;
  logic       busy_seen;

  always_ff @(posedge clk) begin
    clear_seen <= clear_toggle;
  end

  assign clear_pulse = (clear_toggle ^ clear_seen) & {2{!cfg_in_reset}};

  always_ff @(posedge clk) begin
    if (clear) begin
      nolast_sticky <= 1'b0;
      sat_sticky    <= 1'b0;
    end else begin
      nolast_sticky <= nolast_event || (nolast_sticky && !clear_pulse[0]);
      sat_sticky    <= sat_event || (sat_sticky && !clear_pulse[1]);
    end
  end

  // status and counters
  always_ff @(posedge clk) begin
    if (clear) begin
      busy_seen         <= 1'b0;
      build_cycles_core <= 16'd0;
      tile_cycles_core  <= 16'd0;
    end else begin
      busy_seen         <= busy;
      build_cycles_core <= build_cycles;
      tile_cycles_core  <= tile_cycles;
    end
  end

  assign status_core = {6'd0, sat_sticky, nolast_sticky, 7'd0, busy_seen};

endmodule
