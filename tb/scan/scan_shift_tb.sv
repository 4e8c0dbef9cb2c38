// Shift simulation of the stitched netlist through all nine chains at once

`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam int PERIOD_NS = 40;
  localparam int EXTRA = 32;
  localparam int MAX_CYCLES = 4096;

  logic clk = 1'b0;
  logic [7:0] scan_in = '0;
  logic scan_cfg_in = 1'b0;
  wire [7:0] scan_out;
  wire scan_cfg_out;

  pec dut (
    .core_clk       (clk),
    .cfg_clk        (clk),
    .core_rst_n     (1'b1),
    .cfg_rst_n      (1'b1),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .scan_cfg_in    (scan_cfg_in),
    .scan_cfg_out   (scan_cfg_out),
    .shot_in_valid  (1'b0),
    .shot_in_data   (64'd0),
    .shot_in_last   (1'b0),
    .shot_in_ready  (),
    .shot_out_ready (1'b0),
    .shot_out_valid (),
    .shot_out_data  (),
    .shot_out_last  (),
    .axil_awvalid   (1'b0),
    .axil_awaddr    (12'd0),
    .axil_awready   (),
    .axil_wvalid    (1'b0),
    .axil_wdata     (32'd0),
    .axil_wstrb     (4'd0),
    .axil_wready    (),
    .axil_bvalid    (),
    .axil_bresp     (),
    .axil_bready    (1'b0),
    .axil_arvalid   (1'b0),
    .axil_araddr    (12'd0),
    .axil_arready   (),
    .axil_rvalid    (),
    .axil_rdata     (),
    .axil_rresp     (),
    .axil_rready    (1'b0)
  );

  // Both clock pins share one 40 ns waveform, so their rising edges align.
  always #(PERIOD_NS / 2) clk = ~clk;

  int length [CHAINS];
  int invert [CHAINS];
  string name [CHAINS];
  logic sent [CHAINS][MAX_CYCLES];
  logic [31:0] lfsr [CHAINS];
  int errors [CHAINS];
  int unknown [CHAINS];
  int first_error [CHAINS];
  int cycles;
  int failed;
  int argument;

  function automatic logic [31:0] step(input logic [31:0] value);
    return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
  endfunction

  function automatic logic output_of(input int chain);
    return chain < 8 ? scan_out[chain] : scan_cfg_out;
  endfunction

  initial begin
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), argument)) begin
        $display("SCAN FAIL: no length for chain %0d", chain);
        $finish;
      end
      length[chain] = argument;
      argument = 0;
      void'($value$plusargs($sformatf("invert%0d=%%d", chain), argument));
      invert[chain] = argument;
      if (chain < 8) begin
        name[chain] = $sformatf("scan_out[%0d]", chain);
      end else begin
        name[chain] = "scan_cfg_out";
      end
      lfsr[chain] = 32'h1 + 32'h9E3779B9 * (chain + 1);
      errors[chain] = 0;
      unknown[chain] = 0;
      first_error[chain] = -1;
      if (length[chain] + EXTRA > cycles) begin
        cycles = length[chain] + EXTRA;
      end
    end
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL: chains longer than %0d registers", MAX_CYCLES - EXTRA);
      $finish;
    end

    // shift: drive after the falling edge, sample just before the rising edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = step(lfsr[chain]);
        sent[chain][cycle] = lfsr[chain][0];
      end
      scan_in = {sent[7][cycle], sent[6][cycle], sent[5][cycle], sent[4][cycle],
                 sent[3][cycle], sent[2][cycle], sent[1][cycle], sent[0][cycle]};
      scan_cfg_in = sent[8][cycle];
      #(PERIOD_NS / 2 - 1);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          logic seen;
          logic expected;
          seen = output_of(chain);
          expected = sent[chain][cycle - length[chain]] ^ invert[chain][0];
          if (seen !== 1'b0 && seen !== 1'b1) begin
            unknown[chain]++;
          end
          if (seen !== expected) begin
            errors[chain]++;
            if (first_error[chain] < 0) begin
              first_error[chain] = cycle;
            end
          end
        end
      end
    end

    // one line a chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0 && length[chain] > 0) begin
        $display("%-14s %5d registers  %5d bits compared  PASS", name[chain], length[chain], cycles - length[chain]);
      end else begin
        failed++;
        $display("%-14s %5d registers  %5d of %0d bits wrong, %0d unknown, first in shift cycle %0d  FAIL",
                 name[chain], length[chain], errors[chain], cycles - length[chain], unknown[chain], first_error[chain]);
      end
    end
    $display("shift of %0d cycles at %0d ns, %0d chains failed", cycles, PERIOD_NS, failed);
    $finish;
  end

endmodule
