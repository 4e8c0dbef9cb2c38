// Reutlingen-PEC proximity effect correction engine, top level

module pec (
  input  logic        core_clk,
  input  logic        cfg_clk,
  input  logic        core_rst_n,
  input  logic        cfg_rst_n,

  input  logic        shot_in_valid,
  output logic        shot_in_ready,
  input  logic [63:0] shot_in_data,
  input  logic        shot_in_last,

  output logic        shot_out_valid,
  input  logic        shot_out_ready,
  output logic [63:0] shot_out_data,
  output logic        shot_out_last,

  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [11:0] axil_awaddr,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  output logic [1:0]  axil_bresp,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  input  logic [11:0] axil_araddr,
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        scan_cfg_in,
  output logic        scan_cfg_out
);

  localparam int LANES = 4;

  // scan chains are stitched after synthesis
  assign scan_out     = 8'd0;
  assign scan_cfg_out = 1'b0;

  // core reset
  logic rst_n;

  pec_reset_sync core_reset_sync (
    .clk       (core_clk),
    .rst_pin_n (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (rst_n)
  );

  // configuration domain
  logic [159:0] committed;
  logic         pending;
  logic         settling;
  logic [1:0]   clear_toggle;
  logic         load_toggle;
  logic [15:0]  status_core;
  logic [15:0]  build_cycles_core;
  logic [15:0]  tile_cycles_core;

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

  // core side of the configuration
  logic        tile_start;
  logic        load_wait;
  logic        busy;
  logic        nolast_event;
  logic        sat_event;
  logic [15:0] build_cycles;
  logic [15:0] tile_cycles;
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

  pec_core_config core_config (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .core_rst_pin_n    (core_rst_n),
    .cfg_rst_pin_n     (cfg_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .committed         (committed),
    .pending           (pending),
    .settling          (settling),
    .clear_toggle      (clear_toggle),
    .load_toggle       (load_toggle),
    .tile_start        (tile_start),
    .load_wait         (load_wait),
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

  // shot loader
  logic        loader_sb0_en;
  logic        loader_sb0_we;
  logic [8:0]  loader_sb0_addr;
  logic [63:0] loader_sb0_wdata;
  logic        loader_sb1_en;
  logic        loader_sb1_we;
  logic [8:0]  loader_sb1_addr;
  logic [63:0] loader_sb1_wdata;
  logic [1:0]  buffer_full;
  logic [9:0]  buffer_count0;
  logic [9:0]  buffer_count1;
  logic [1:0]  buffer_release;

  pec_loader loader (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .shot_in_valid    (shot_in_valid),
    .shot_in_last     (shot_in_last),
    .shot_in_data     (shot_in_data),
    .shot_in_ready    (shot_in_ready),
    .loader_sb0_en    (loader_sb0_en),
    .loader_sb0_we    (loader_sb0_we),
    .loader_sb0_addr  (loader_sb0_addr),
    .loader_sb0_wdata (loader_sb0_wdata),
    .loader_sb1_en    (loader_sb1_en),
    .loader_sb1_we    (loader_sb1_we),
    .loader_sb1_addr  (loader_sb1_addr),
    .loader_sb1_wdata (loader_sb1_wdata),
    .buffer_full      (buffer_full),
    .buffer_count0    (buffer_count0),
    .buffer_count1    (buffer_count1),
    .buffer_release   (buffer_release),
    .nolast_event     (nolast_event)
  );

  // sequencer
  logic       engine_buffer;
  logic [9:0] shot_count;
  logic       first_pass;
  logic       last_pass;
  logic       build_start;
  logic       build_done;
  logic       coarse_start;
  logic       coarse_done;
  logic       interp_start;
  logic       interp_done;
  logic       path_empty;

  pec_sequencer sequencer (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .buffer_full    (buffer_full),
    .buffer_count0  (buffer_count0),
    .buffer_count1  (buffer_count1),
    .buffer_release (buffer_release),
    .engine_buffer  (engine_buffer),
    .shot_count     (shot_count),
    .first_pass     (first_pass),
    .last_pass      (last_pass),
    .passes         (passes),
    .tile_start     (tile_start),
    .load_wait      (load_wait),
    .build_start    (build_start),
    .build_done     (build_done),
    .coarse_start   (coarse_start),
    .coarse_done    (coarse_done),
    .interp_start   (interp_start),
    .interp_done    (interp_done),
    .path_empty     (path_empty),
    .busy           (busy),
    .build_cycles   (build_cycles),
    .tile_cycles    (tile_cycles)
  );

  // memory read data
  logic [63:0]  sb0_rdata;
  logic [63:0]  sb1_rdata;
  logic [63:0]  sb_rdata;
  logic [15:0]  wd_rdata;
  logic [63:0]  fb00_rdata;
  logic [63:0]  fb01_rdata;
  logic [63:0]  fb10_rdata;
  logic [63:0]  fb11_rdata;
  logic [63:0]  cb0_rdata;
  logic [63:0]  cb1_rdata;
  logic [255:0] fine_valid_00;
  logic [255:0] fine_valid_01;
  logic [255:0] fine_valid_10;
  logic [255:0] fine_valid_11;

  // density accumulator
  logic        acc_sb_en;
  logic [8:0]  acc_sb_addr;
  logic        acc_wd_en;
  logic [8:0]  acc_wd_addr;
  logic        acc_fb00_en;
  logic        acc_fb00_we;
  logic [7:0]  acc_fb00_addr;
  logic [63:0] acc_fb00_wdata;
  logic        acc_fb01_en;
  logic        acc_fb01_we;
  logic [7:0]  acc_fb01_addr;
  logic [63:0] acc_fb01_wdata;
  logic        acc_fb10_en;
  logic        acc_fb10_we;
  logic [7:0]  acc_fb10_addr;
  logic [63:0] acc_fb10_wdata;
  logic        acc_fb11_en;
  logic        acc_fb11_we;
  logic [7:0]  acc_fb11_addr;
  logic [63:0] acc_fb11_wdata;

  pec_accumulator accumulator (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .build_start    (build_start),
    .build_done     (build_done),
    .shot_count     (shot_count),
    .first_pass     (first_pass),
    .acc_sb_en      (acc_sb_en),
    .acc_sb_addr    (acc_sb_addr),
    .sb_rdata       (sb_rdata),
    .acc_wd_en      (acc_wd_en),
    .acc_wd_addr    (acc_wd_addr),
    .wd_rdata       (wd_rdata),
    .acc_fb00_en    (acc_fb00_en),
    .acc_fb00_we    (acc_fb00_we),
    .acc_fb00_addr  (acc_fb00_addr),
    .acc_fb00_wdata (acc_fb00_wdata),
    .fb00_rdata     (fb00_rdata),
    .acc_fb01_en    (acc_fb01_en),
    .acc_fb01_we    (acc_fb01_we),
    .acc_fb01_addr  (acc_fb01_addr),
    .acc_fb01_wdata (acc_fb01_wdata),
    .fb01_rdata     (fb01_rdata),
    .acc_fb10_en    (acc_fb10_en),
    .acc_fb10_we    (acc_fb10_we),
    .acc_fb10_addr  (acc_fb10_addr),
    .acc_fb10_wdata (acc_fb10_wdata),
    .fb10_rdata     (fb10_rdata),
    .acc_fb11_en    (acc_fb11_en),
    .acc_fb11_we    (acc_fb11_we),
    .acc_fb11_addr  (acc_fb11_addr),
    .acc_fb11_wdata (acc_fb11_wdata),
    .fb11_rdata     (fb11_rdata),
    .fine_valid_00  (fine_valid_00),
    .fine_valid_01  (fine_valid_01),
    .fine_valid_10  (fine_valid_10),
    .fine_valid_11  (fine_valid_11)
  );

  // reducer and convolution array
  logic        red_fb00_en;
  logic [7:0]  red_fb00_addr;
  logic        red_fb01_en;
  logic [7:0]  red_fb01_addr;
  logic        red_fb10_en;
  logic [7:0]  red_fb10_addr;
  logic        red_fb11_en;
  logic [7:0]  red_fb11_addr;
  logic        conv_cb0_en;
  logic        conv_cb0_we;
  logic [7:0]  conv_cb0_addr;
  logic [63:0] conv_cb0_wdata;
  logic        conv_cb1_en;
  logic        conv_cb1_we;
  logic [7:0]  conv_cb1_addr;
  logic [63:0] conv_cb1_wdata;

  pec_coarse #(
    .LANES (LANES)
  ) coarse (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .coarse_start   (coarse_start),
    .coarse_done    (coarse_done),
    .tap32_0        (tap32_0),
    .tap32_1        (tap32_1),
    .tap32_2        (tap32_2),
    .tap16_0        (tap16_0),
    .tap16_1        (tap16_1),
    .tap16_2        (tap16_2),
    .red_fb00_en    (red_fb00_en),
    .red_fb00_addr  (red_fb00_addr),
    .red_fb01_en    (red_fb01_en),
    .red_fb01_addr  (red_fb01_addr),
    .red_fb10_en    (red_fb10_en),
    .red_fb10_addr  (red_fb10_addr),
    .red_fb11_en    (red_fb11_en),
    .red_fb11_addr  (red_fb11_addr),
    .fb00_rdata     (fb00_rdata),
    .fb01_rdata     (fb01_rdata),
    .fb10_rdata     (fb10_rdata),
    .fb11_rdata     (fb11_rdata),
    .fine_valid_00  (fine_valid_00),
    .fine_valid_01  (fine_valid_01),
    .fine_valid_10  (fine_valid_10),
    .fine_valid_11  (fine_valid_11),
    .conv_cb0_en    (conv_cb0_en),
    .conv_cb0_we    (conv_cb0_we),
    .conv_cb0_addr  (conv_cb0_addr),
    .conv_cb0_wdata (conv_cb0_wdata),
    .conv_cb1_en    (conv_cb1_en),
    .conv_cb1_we    (conv_cb1_we),
    .conv_cb1_addr  (conv_cb1_addr),
    .conv_cb1_wdata (conv_cb1_wdata),
    .cb0_rdata      (cb0_rdata),
    .cb1_rdata      (cb1_rdata)
  );

  // interpolator, dose updater and output streamer
  logic        upd_sb_en;
  logic [8:0]  upd_sb_addr;
  logic        upd_wd_rd_en;
  logic [8:0]  upd_wd_rd_addr;
  logic        upd_wd_wr_en;
  logic [8:0]  upd_wd_wr_addr;
  logic [15:0] upd_wd_wr_data;
  logic        upd_fb00_en;
  logic [7:0]  upd_fb00_addr;
  logic        upd_fb01_en;
  logic [7:0]  upd_fb01_addr;
  logic        upd_fb10_en;
  logic [7:0]  upd_fb10_addr;
  logic        upd_fb11_en;
  logic [7:0]  upd_fb11_addr;
  logic        upd_cb0_en;
  logic [7:0]  upd_cb0_addr;
  logic        upd_cb1_en;
  logic [7:0]  upd_cb1_addr;

  pec_update_path update_path (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .build_start    (build_start),
    .interp_start   (interp_start),
    .interp_done    (interp_done),
    .path_empty     (path_empty),
    .shot_count     (shot_count),
    .first_pass     (first_pass),
    .last_pass      (last_pass),
    .eta            (eta),
    .k16            (k16),
    .target         (target),
    .upd_sb_en      (upd_sb_en),
    .upd_sb_addr    (upd_sb_addr),
    .sb_rdata       (sb_rdata),
    .upd_wd_rd_en   (upd_wd_rd_en),
    .upd_wd_rd_addr (upd_wd_rd_addr),
    .wd_rdata       (wd_rdata),
    .upd_wd_wr_en   (upd_wd_wr_en),
    .upd_wd_wr_addr (upd_wd_wr_addr),
    .upd_wd_wr_data (upd_wd_wr_data),
    .upd_fb00_en    (upd_fb00_en),
    .upd_fb00_addr  (upd_fb00_addr),
    .upd_fb01_en    (upd_fb01_en),
    .upd_fb01_addr  (upd_fb01_addr),
    .upd_fb10_en    (upd_fb10_en),
    .upd_fb10_addr  (upd_fb10_addr),
    .upd_fb11_en    (upd_fb11_en),
    .upd_fb11_addr  (upd_fb11_addr),
    .fb00_rdata     (fb00_rdata),
    .fb01_rdata     (fb01_rdata),
    .fb10_rdata     (fb10_rdata),
    .fb11_rdata     (fb11_rdata),
    .fine_valid_00  (fine_valid_00),
    .fine_valid_01  (fine_valid_01),
    .fine_valid_10  (fine_valid_10),
    .fine_valid_11  (fine_valid_11),
    .upd_cb0_en     (upd_cb0_en),
    .upd_cb0_addr   (upd_cb0_addr),
    .cb0_rdata      (cb0_rdata),
    .upd_cb1_en     (upd_cb1_en),
    .upd_cb1_addr   (upd_cb1_addr),
    .cb1_rdata      (cb1_rdata),
    .shot_out_valid (shot_out_valid),
    .shot_out_last  (shot_out_last),
    .shot_out_data  (shot_out_data),
    .shot_out_ready (shot_out_ready),
    .sat_event      (sat_event)
  );

  // Shot buffers. The engine reads the buffer of its current tile and the
  // loader writes the other one, so the requests of each port are ORed.
  logic       engine_sb_en;
  logic [8:0] engine_sb_addr;
  logic       engine_on_sb0;
  logic       engine_on_sb1;

  assign engine_sb_en   = acc_sb_en | upd_sb_en;
  assign engine_sb_addr = acc_sb_addr | upd_sb_addr;
  assign engine_on_sb0  = !engine_buffer;
  assign engine_on_sb1  = engine_buffer;

  pec_sram_sp512x64 sb0 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .en          (loader_sb0_en | (engine_on_sb0 & engine_sb_en)),
    .we          (loader_sb0_we),
    .addr        (loader_sb0_addr | ({9{engine_on_sb0}} & engine_sb_addr)),
    .wdata       (loader_sb0_wdata),
    .rdata       (sb0_rdata)
  );

  pec_sram_sp512x64 sb1 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .en          (loader_sb1_en | (engine_on_sb1 & engine_sb_en)),
    .we          (loader_sb1_we),
    .addr        (loader_sb1_addr | ({9{engine_on_sb1}} & engine_sb_addr)),
    .wdata       (loader_sb1_wdata),
    .rdata       (sb1_rdata)
  );

  // Read data select. The sequencer's engine_buffer is far away and fans out widely, so
  // a copy follows it through the two cycles of the read and sits beside the select.
  logic sb_select_access;
  logic sb_select;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      sb_select_access <= 1'b0;
      sb_select        <= 1'b0;
    end else begin
      sb_select_access <= engine_buffer;
      sb_select        <= sb_select_access;
    end
  end

  assign sb_rdata = sb_select ? sb1_rdata : sb0_rdata;

  // working doses
  pec_sram_dp512x16 wd (
    .clk         (core_clk),
    .test_enable (scan_en),
    .wr_en       (upd_wd_wr_en),
    .wr_addr     (upd_wd_wr_addr),
    .wr_data     (upd_wd_wr_data),
    .rd_en       (acc_wd_en | upd_wd_rd_en),
    .rd_addr     (acc_wd_addr | upd_wd_rd_addr),
    .rd_data     (wd_rdata)
  );

  // fine banks
  pec_sram_sp256x64 fb00 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .en          (acc_fb00_en | red_fb00_en | upd_fb00_en),
    .we          (acc_fb00_we),
    .addr        (acc_fb00_addr | red_fb00_addr | upd_fb00_addr),
    .wdata       (acc_fb00_wdata),
    .rdata       (fb00_rdata)
  );

  pec_sram_sp256x64 fb01 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .en          (acc_fb01_en | red_fb01_en | upd_fb01_en),
    .we          (acc_fb01_we),
    .addr        (acc_fb01_addr | red_fb01_addr | upd_fb01_addr),
    .wdata       (acc_fb01_wdata),
    .rdata       (fb01_rdata)
  );

  pec_sram_sp256x64 fb10 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .en          (acc_fb10_en | red_fb10_en | upd_fb10_en),
    .we          (acc_fb10_we),
    .addr        (acc_fb10_addr | red_fb10_addr | upd_fb10_addr),
    .wdata       (acc_fb10_wdata),
    .rdata       (fb10_rdata)
  );

  pec_sram_sp256x64 fb11 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .en          (acc_fb11_en | red_fb11_en | upd_fb11_en),
    .we          (acc_fb11_we),
    .addr        (acc_fb11_addr | red_fb11_addr | upd_fb11_addr),
    .wdata       (acc_fb11_wdata),
    .rdata       (fb11_rdata)
  );

  // coarse banks
  pec_sram_sp256x64 cb0 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .en          (conv_cb0_en | upd_cb0_en),
    .we          (conv_cb0_we),
    .addr        (conv_cb0_addr | upd_cb0_addr),
    .wdata       (conv_cb0_wdata),
    .rdata       (cb0_rdata)
  );

  pec_sram_sp256x64 cb1 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .en          (conv_cb1_en | upd_cb1_en),
    .we          (conv_cb1_we),
    .addr        (conv_cb1_addr | upd_cb1_addr),
    .wdata       (conv_cb1_wdata),
    .rdata       (cb1_rdata)
  );

endmodule
