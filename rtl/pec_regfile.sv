// Configuration register file on cfg_clk: live registers written over
// AXI4-Lite, the committed set that the core copies at a tile start, the
// commit handshake and the sticky-bit clear toggles. The registers that the
// core samples have no asynchronous reset. A shift chain on the own reset pin
// clears them four cycles into a reset, after the core has seen the reset
// through its own synchroniser and stopped sampling them.
//
// A commit or a clear write is registered for one cycle before it reaches
// the committed set or the toggles. A reset that arrives at the write edge
// then only decides whether the request is kept, and the capture one cycle
// later sees every live register in the same state. The capture edge is
// flagged to the core (settling) for the next cycle, so that the core copies
// a newly captured set only once its own reset flag would block the copy.

module pec_regfile (
  input  logic         cfg_clk,
  input  logic         cfg_rst_pin_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         core_rst_pin_n,

  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [11:0]  axil_awaddr,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  output logic [1:0]   axil_bresp,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  input  logic [11:0]  axil_araddr,
  output logic         axil_rvalid,
  input  logic         axil_rready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,

  output logic [159:0] committed,
  output logic         pending,
  output logic         settling,
  output logic [1:0]   clear_toggle,
  input  logic         load_toggle,
  input  logic [15:0]  status_core,
  input  logic [15:0]  build_cycles_core,
  input  logic [15:0]  tile_cycles_core
);

  // register words (byte address / 4)
  localparam logic [9:0] WORD_CTRL         = 10'd0;
  localparam logic [9:0] WORD_STATUS       = 10'd1;
  localparam logic [9:0] WORD_PASSES       = 10'd2;
  localparam logic [9:0] WORD_ETA          = 10'd3;
  localparam logic [9:0] WORD_RESERVED     = 10'd12;
  localparam logic [9:0] WORD_BUILD_CYCLES = 10'd13;
  localparam logic [9:0] WORD_TILE_CYCLES  = 10'd14;

  // ETA, K16, TARGET, TAP32_0..2, TAP16_0..2
  localparam int VALUES = 9;
  localparam logic [VALUES*16-1:0] VALUE_DEFAULTS = {
    16'h1000, 16'h4000, 16'h6000,
    16'h1000, 16'h4000, 16'h6000,
    16'h0800, 16'h2000, 16'h2000
  };

  logic rst_n;
  logic clear;
  logic core_in_reset;

  logic        write_strobe;
  logic [9:0]  write_word;
  logic [31:0] write_data;
  logic [3:0]  write_strb;
  logic        write_error;
  logic [9:0]  read_word;
  logic [31:0] read_data;
  logic        read_error;

  logic [1:0]            passes;
  logic [VALUES*16-1:0]  values;

  logic commit;
  logic capture;
  logic load_seen;

  // reset synchroniser and delayed clear
  pec_reset_sync reset_sync (
    .clk       (cfg_clk),
    .rst_pin_n (cfg_rst_pin_n),
    .test_mode (test_mode),
    .rst_n     (rst_n)
  );

  logic [3:0] own_reset_chain;

  always_ff @(posedge cfg_clk) begin
    own_reset_chain <= {own_reset_chain[2:0], cfg_rst_pin_n};
  end

  // The clear ends with the synchronised reset, so an access in the first
  // cycle after the reset is kept.
  assign clear = !rst_n && (test_mode || !own_reset_chain[3]);

  // core reset flag
  logic [1:0] core_reset_sync;

  always_ff @(posedge cfg_clk) begin
    core_reset_sync <= {core_reset_sync[0], core_rst_pin_n};
  end

  assign core_in_reset = test_mode ? !core_rst_pin_n : !core_reset_sync[1];

  // bus interface
  pec_axil axil (
    .clk          (cfg_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_awaddr  (axil_awaddr),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_araddr  (axil_araddr),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .write_strobe (write_strobe),
    .write_word   (write_word),
    .write_data   (write_data),
    .write_strb   (write_strb),
    .write_error  (write_error),
    .read_word    (read_word),
    .read_data    (read_data),
    .read_error   (read_error)
  );

  // write decode
  logic commit_request;
  logic passes_invalid;

  assign commit_request = write_strb[0] && write_data[0];
  assign passes_invalid = write_strb[0] && (write_data[1:0] == 2'd0);

  always_comb begin
    write_error = 1'b0;
    if (write_word > WORD_TILE_CYCLES) begin
      write_error = 1'b1;
    end else if (write_word == WORD_CTRL) begin
      write_error = commit_request && (pending || capture);
    end else if (write_word == WORD_PASSES) begin
      write_error = passes_invalid;
    end
  end

  assign commit = write_strobe && (write_word == WORD_CTRL) && commit_request && !pending && !capture;

  // live registers, one gated byte each
  logic passes_write;
  logic passes_clk;

  assign passes_write = write_strobe && (write_word == WORD_PASSES) && write_strb[0] && !passes_invalid;

  // The gate also opens during reset, so that the reset reaches these flops in
  // a simulation that starts with the reset already low.
  pec_clock_gate passes_gate (
    .clk         (cfg_clk),
    .enable      (passes_write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (passes_clk)
  );

  always_ff @(posedge passes_clk or negedge rst_n) begin
    if (!rst_n) begin
      passes <= 2'd3;
    end else begin
      passes <= write_data[1:0];
    end
  end

  for (genvar v = 0; v < VALUES; v++) begin : gen_value
    for (genvar b = 0; b < 2; b++) begin : gen_byte
      logic       byte_write;
      logic       byte_clk;
      logic [7:0] byte_q;

      assign byte_write = write_strobe && (write_word == WORD_ETA + 10'(v)) && write_strb[b];

      pec_clock_gate byte_gate (
        .clk         (cfg_clk),
        .enable      (byte_write || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (byte_clk)
      );

      always_ff @(posedge byte_clk or negedge rst_n) begin
        if (!rst_n) begin
          byte_q <= VALUE_DEFAULTS[16*v+8*b +: 8];
        end else begin
          byte_q <= write_data[8*b +: 8];
        end
      end

      assign values[16*v+8*b +: 8] = byte_q;
    end
  end

  // committed set, captured the cycle after the commit
  logic                 committed_clk;
  logic [1:0]           committed_passes;
  logic [VALUES*16-1:0] committed_values;

  always_ff @(posedge cfg_clk) begin
    capture  <= !clear && commit;
    settling <= !clear && capture;
  end

  pec_clock_gate committed_gate (
    .clk         (cfg_clk),
    .enable      (capture || clear),
    .test_enable (scan_en),
    .gated_clk   (committed_clk)
  );

  always_ff @(posedge committed_clk) begin
    committed_passes <= clear ? 2'd3 : passes;
    committed_values <= clear ? VALUE_DEFAULTS : values;
  end

  assign committed = {committed_values, 14'd0, committed_passes};

  // Pending drops when the core's load toggle moves. While the core is in
  // reset its toggle is forced to zero, so the copy follows zero and a load
  // made just before the flag drops is still seen.
  always_ff @(posedge cfg_clk) begin
    load_seen <= core_in_reset ? 1'b0 : load_toggle;
  end

  always_ff @(posedge cfg_clk) begin
    if (clear) begin
      pending <= 1'b0;
    end else if (capture) begin
      pending <= 1'b1;
    end else if (!core_in_reset && (load_toggle != load_seen)) begin
      pending <= 1'b0;
    end
  end

  // sticky clear toggles, passed on a cycle after the write
  logic [1:0] clear_request;

  always_ff @(posedge cfg_clk) begin
    if (clear) begin
      clear_request <= 2'b00;
    end else if (write_strobe && (write_word == WORD_STATUS) && write_strb[1]) begin
      clear_request <= clear_request ^ write_data[9:8];
    end
  end

  always_ff @(posedge cfg_clk) begin
    clear_toggle <= clear ? 2'b00 : clear_request;
  end

  // read mux
  logic [15:0] status_seen;
  logic [15:0] build_cycles_seen;
  logic [15:0] tile_cycles_seen;

  assign status_seen       = core_in_reset ? 16'd0 : (status_core & 16'h0301);
  assign build_cycles_seen = core_in_reset ? 16'd0 : build_cycles_core;
  assign tile_cycles_seen  = core_in_reset ? 16'd0 : tile_cycles_core;

  always_comb begin
    read_data  = 32'd0;
    read_error = 1'b0;
    case (read_word)
      WORD_CTRL:         read_data = {31'd0, pending || capture};
      WORD_STATUS:       read_data = {16'd0, status_seen};
      WORD_PASSES:       read_data = {30'd0, passes};
      10'd3:             read_data = {16'd0, values[0 +: 16]};
      10'd4:             read_data = {16'd0, values[16 +: 16]};
      10'd5:             read_data = {16'd0, values[32 +: 16]};
      10'd6:             read_data = {16'd0, values[48 +: 16]};
      10'd7:             read_data = {16'd0, values[64 +: 16]};
      10'd8:             read_data = {16'd0, values[80 +: 16]};
      10'd9:             read_data = {16'd0, values[96 +: 16]};
      10'd10:            read_data = {16'd0, values[112 +: 16]};
      10'd11:            read_data = {16'd0, values[128 +: 16]};
      WORD_RESERVED:     read_data = 32'd0;
      WORD_BUILD_CYCLES: read_data = {16'd0, build_cycles_seen};
      WORD_TILE_CYCLES:  read_data = {16'd0, tile_cycles_seen};
      default:           read_error = 1'b1;
    endcase
  end

endmodule
