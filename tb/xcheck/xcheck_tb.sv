// Four-state check: no control output of pec is unknown after reset

`timescale 1ns/1ps

module xcheck_tb;

  localparam real CORE_PERIOD_NS = 8.333;
  localparam int RESET_CYCLES = 16;
  localparam int CHECK_CYCLES = 50;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'bx;
  logic cfg_rst_n = 1'bx;
  logic shot_in_valid = 1'bx;
  logic [63:0] shot_in_data = 'x;
  logic shot_in_last = 1'bx;
  logic shot_out_ready = 1'bx;
  logic axil_awvalid = 1'bx;
  logic [11:0] axil_awaddr = 'x;
  logic axil_wvalid = 1'bx;
  logic [31:0] axil_wdata = 'x;
  logic [3:0] axil_wstrb = 'x;
  logic axil_bready = 1'bx;
  logic axil_arvalid = 1'bx;
  logic [11:0] axil_araddr = 'x;
  logic axil_rready = 1'bx;
  logic scan_en = 1'bx;
  logic test_mode = 1'bx;
  logic [7:0] scan_in = 'x;
  logic scan_cfg_in = 1'bx;

  wire shot_in_ready;
  wire shot_out_valid;
  wire [63:0] shot_out_data;
  wire shot_out_last;
  wire axil_awready;
  wire axil_wready;
  wire axil_bvalid;
  wire [1:0] axil_bresp;
  wire axil_arready;
  wire axil_rvalid;
  wire [31:0] axil_rdata;
  wire [1:0] axil_rresp;
  wire [7:0] scan_out;
  wire scan_cfg_out;

  pec dut (.*);

  // cfg_clk is core_clk divided by two, rising edges aligned
  always #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;
  always @(posedge core_clk) cfg_clk <= ~cfg_clk;

  // control outputs
  localparam int OUTPUTS = 12;
  wire [OUTPUTS - 1:0] control = {
    shot_in_ready, shot_out_valid, shot_out_last,
    axil_awready, axil_wready, axil_bvalid, axil_bresp,
    axil_arready, axil_rvalid, axil_rresp
  };
  string label [OUTPUTS] = '{
    "shot_in_ready", "shot_out_valid", "shot_out_last",
    "axil_awready", "axil_wready", "axil_bvalid", "axil_bresp[1]", "axil_bresp[0]",
    "axil_arready", "axil_rvalid", "axil_rresp[1]", "axil_rresp[0]"
  };

  logic [OUTPUTS - 1:0] sample;
  int unknown [OUTPUTS];
  int first_cycle [OUTPUTS];
  int data_unknown;
  int failures;

  initial begin
    // everything unknown, both clocks running
    repeat (4) @(posedge core_clk);

    // both resets for the minimum length, inputs idle
    #1;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    shot_in_valid = 1'b0;
    shot_in_data = '0;
    shot_in_last = 1'b0;
    shot_out_ready = 1'b0;
    axil_awvalid = 1'b0;
    axil_awaddr = '0;
    axil_wvalid = 1'b0;
    axil_wdata = '0;
    axil_wstrb = '0;
    axil_bready = 1'b0;
    axil_arvalid = 1'b0;
    axil_araddr = '0;
    axil_rready = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    scan_cfg_in = 1'b0;
    repeat (RESET_CYCLES) @(posedge core_clk);
    #1;
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;

    // every cycle after the release, sampled just before the next edge
    for (int bit_index = 0; bit_index < OUTPUTS; bit_index++) begin
      unknown[bit_index] = 0;
      first_cycle[bit_index] = -1;
    end
    data_unknown = 0;
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(posedge core_clk);
      #(CORE_PERIOD_NS - 0.5);
      sample = control;
      for (int bit_index = 0; bit_index < OUTPUTS; bit_index++) begin
        logic level;
        level = sample[OUTPUTS - 1 - bit_index];
        if (level !== 1'b0 && level !== 1'b1) begin
          unknown[bit_index]++;
          if (first_cycle[bit_index] < 0) begin
            first_cycle[bit_index] = cycle;
          end
        end
      end
      if ((axil_rdata ^ axil_rdata) !== 32'd0) begin
        data_unknown++;
      end
    end

    failures = 0;
    for (int bit_index = 0; bit_index < OUTPUTS; bit_index++) begin
      if (unknown[bit_index] == 0) begin
        $display("%-16s known in all %0d cycles", label[bit_index], CHECK_CYCLES);
      end else begin
        failures++;
        $display("%-16s unknown in %0d cycles, first in cycle %0d after the release",
                 label[bit_index], unknown[bit_index], first_cycle[bit_index]);
      end
    end
    if (data_unknown == 0) begin
      $display("%-16s known in all %0d cycles", "axil_rdata", CHECK_CYCLES);
    end else begin
      failures++;
      $display("%-16s unknown in %0d cycles", "axil_rdata", data_unknown);
    end
    if (failures == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
