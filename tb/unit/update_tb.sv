// Unit testbench of pec_update_path against the runs written by update_ref.py.

`timescale 1ns / 1ps

module update_tb;

  localparam int StimWords = 1 << 17;
  localparam int Latency = 14;
  localparam int BuildToInterp = 8;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.1665 clk = ~clk;

  // Device under test
  logic         build_start = 1'b0;
  logic         interp_start = 1'b0;
  logic         interp_done;
  logic         path_empty;
  logic [9:0]   shot_count = 10'd0;
  logic         first_pass = 1'b1;
  logic         last_pass = 1'b0;
  logic [15:0]  eta = 16'h2000;
  logic [15:0]  k16 = 16'h2000;
  logic [15:0]  target = 16'h0800;
  logic         sb_en;
  logic [8:0]   sb_addr;
  logic [63:0]  sb_rdata = 64'd0;
  logic         wd_rd_en;
  logic [8:0]   wd_rd_addr;
  logic [15:0]  wd_rdata = 16'd0;
  logic         wd_wr_en;
  logic [8:0]   wd_wr_addr;
  logic [15:0]  wd_wr_data;
  logic         fb_en      [4];
  logic [7:0]   fb_addr    [4];
  logic [63:0]  fb_rdata   [4];
  logic [255:0] fine_valid [4];
  logic         cb_en      [2];
  logic [7:0]   cb_addr    [2];
  logic [63:0]  cb_rdata   [2];
  logic         shot_out_valid;
  logic         shot_out_last;
  logic [63:0]  shot_out_data;
  logic         shot_out_ready = 1'b1;
  logic         sat_event;

  pec_update_path dut (
    .clk            (clk),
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
    .upd_sb_en      (sb_en),
    .upd_sb_addr    (sb_addr),
    .sb_rdata       (sb_rdata),
    .upd_wd_rd_en   (wd_rd_en),
    .upd_wd_rd_addr (wd_rd_addr),
    .wd_rdata       (wd_rdata),
    .upd_wd_wr_en   (wd_wr_en),
    .upd_wd_wr_addr (wd_wr_addr),
    .upd_wd_wr_data (wd_wr_data),
    .upd_fb00_en    (fb_en[0]),
    .upd_fb00_addr  (fb_addr[0]),
    .fb00_rdata     (fb_rdata[0]),
    .upd_fb01_en    (fb_en[1]),
    .upd_fb01_addr  (fb_addr[1]),
    .fb01_rdata     (fb_rdata[1]),
    .upd_fb10_en    (fb_en[2]),
    .upd_fb10_addr  (fb_addr[2]),
    .fb10_rdata     (fb_rdata[2]),
    .upd_fb11_en    (fb_en[3]),
    .upd_fb11_addr  (fb_addr[3]),
    .fb11_rdata     (fb_rdata[3]),
    .fine_valid_00  (fine_valid[0]),
    .fine_valid_01  (fine_valid[1]),
    .fine_valid_10  (fine_valid[2]),
    .fine_valid_11  (fine_valid[3]),
    .upd_cb0_en     (cb_en[0]),
    .upd_cb0_addr   (cb_addr[0]),
    .cb0_rdata      (cb_rdata[0]),
    .upd_cb1_en     (cb_en[1]),
    .upd_cb1_addr   (cb_addr[1]),
    .cb1_rdata      (cb_rdata[1]),
    .shot_out_valid (shot_out_valid),
    .shot_out_last  (shot_out_last),
    .shot_out_data  (shot_out_data),
    .shot_out_ready (shot_out_ready),
    .sat_event      (sat_event)
  );

  // Behavioural memories: sampled one edge after the request, read register one edge later
  logic [63:0] stim [StimWords];
  logic [63:0] sb_mem [512];
  logic [15:0] wd_mem [512];
  logic [63:0] fb_mem [4][256];
  logic [63:0] cb_mem [2][256];
  logic [63:0] sb_stage;
  logic        build_sb_en = 1'b0;
  logic [8:0]  build_sb_addr = 9'd0;
  logic        sb_stage_valid = 1'b0;
  logic [15:0] wd_stage;
  logic        wd_stage_valid = 1'b0;
  logic [63:0] fb_stage [4];
  logic        fb_stage_valid [4];
  logic [63:0] cb_stage [2];
  logic        cb_stage_valid [2];

  initial begin
    for (int b = 0; b < 4; b++) begin
      fb_stage_valid[b] = 1'b0;
      fb_rdata[b] = 64'd0;
      fine_valid[b] = '0;
    end
    for (int b = 0; b < 2; b++) begin
      cb_stage_valid[b] = 1'b0;
      cb_rdata[b] = 64'd0;
    end
  end

  always @(posedge clk) begin
    sb_stage_valid <= sb_en || build_sb_en;
    if (sb_en) begin
      sb_stage <= sb_mem[sb_addr];
    end else if (build_sb_en) begin
      sb_stage <= sb_mem[build_sb_addr];
    end
    if (sb_stage_valid) begin
      sb_rdata <= sb_stage;
    end
    wd_stage_valid <= wd_rd_en;
    if (wd_rd_en) begin
      wd_stage <= wd_mem[wd_rd_addr];
    end
    if (wd_stage_valid) begin
      wd_rdata <= wd_stage;
    end
    if (wd_wr_en) begin
      wd_mem[wd_wr_addr] <= wd_wr_data;
    end
    for (int b = 0; b < 4; b++) begin
      fb_stage_valid[b] <= fb_en[b];
      if (fb_en[b]) begin
        fb_stage[b] <= fb_mem[b][fb_addr[b]];
      end
      if (fb_stage_valid[b]) begin
        fb_rdata[b] <= fb_stage[b];
      end
    end
    for (int b = 0; b < 2; b++) begin
      cb_stage_valid[b] <= cb_en[b];
      if (cb_en[b]) begin
        cb_stage[b] <= cb_mem[b][cb_addr[b]];
      end
      if (cb_stage_valid[b]) begin
        cb_rdata[b] <= cb_stage[b];
      end
    end
  end

  // Run state shared with the monitors
  int          errors = 0;
  int          cycle = 0;
  int          run_shots;
  logic        run_active = 1'b0;
  logic        run_last;
  logic        run_first;
  int          ready_mode;
  int          ready_parameter;
  int          start_cycle;
  int          done_cycle;
  int          done_count;
  int          sb_reads;
  int          wd_reads;
  int          wd_writes;
  int          outputs;
  int          handovers;
  int          sat_count;
  int          fine_reads [4];
  int          coarse_reads [2];
  int          read_cycle [512];
  int          depart_cycle [512];
  int          departures;
  int          head_wait_max;
  int          latency_min;
  int          latency_max;
  int          last_output_cycle;
  int          late_requests;
  logic [63:0] shot_word [512];
  logic [16:0] expected [512];
  logic        held_valid = 1'b0;
  logic [64:0] held_word;

  function automatic void fail(input string what);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Receiver
  always @(posedge clk) begin
    case (ready_mode)
      1: shot_out_ready <= (cycle % ready_parameter) == 0;
      2: shot_out_ready <= $urandom_range(99) < ready_parameter;
      default: shot_out_ready <= 1'b1;
    endcase
  end

  // Request conventions: every request bundle is zero when idle
  always @(negedge clk) begin
    if (rst_n) begin
      if (!sb_en && sb_addr != 9'd0) fail("SB address without enable");
      if (!wd_rd_en && wd_rd_addr != 9'd0) fail("WD read address without enable");
      if (!wd_wr_en && (wd_wr_addr != 9'd0 || wd_wr_data != 16'd0)) fail("WD write bundle without enable");
      for (int b = 0; b < 4; b++) begin
        if (!fb_en[b] && fb_addr[b] != 8'd0) fail($sformatf("FB%0d address without enable", b));
      end
      for (int b = 0; b < 2; b++) begin
        if (!cb_en[b] && cb_addr[b] != 8'd0) fail($sformatf("CB%0d address without enable", b));
      end
      if (wd_wr_en && wd_rd_en && wd_wr_addr == wd_rd_addr) fail("WD read and write of one address");
      if (sb_en && build_sb_en) fail("SB read during the build");
    end
  end

  // Monitors
  always @(posedge clk) begin
    if (rst_n && run_active) begin
      if (interp_start) begin
        start_cycle = cycle;
      end
      if (interp_done) begin
        done_count++;
        done_cycle = cycle;
      end
      if (done_count != 0 && !interp_done) begin
        if (sb_en || wd_rd_en || fb_en[0] || fb_en[1] || fb_en[2] || fb_en[3] || cb_en[0] || cb_en[1]) begin
          late_requests++;
        end
      end
      if (dut.interpolator.depart) begin
        if (departures < 512) begin
          depart_cycle[departures] = cycle;
          if (cycle - read_cycle[departures] - 2 > head_wait_max) begin
            head_wait_max = cycle - read_cycle[departures] - 2;
          end
        end
        departures++;
      end
      if (sb_en) begin
        if (sb_addr != 9'(sb_reads)) fail($sformatf("SB read %0d at address %0d", sb_reads, sb_addr));
        read_cycle[sb_addr] = cycle;
        sb_reads++;
      end
      if (wd_rd_en) begin
        if (run_first) fail("WD read in the first pass");
        if (wd_rd_addr != 9'(wd_reads)) fail($sformatf("WD read %0d at address %0d", wd_reads, wd_rd_addr));
        wd_reads++;
      end
      for (int b = 0; b < 4; b++) begin
        if (fb_en[b]) fine_reads[b]++;
      end
      for (int b = 0; b < 2; b++) begin
        if (cb_en[b]) coarse_reads[b]++;
      end
      if (wd_wr_en) begin
        if (run_last) fail("WD write in the last pass");
        if (wd_wr_addr != 9'(wd_writes)) begin
          fail($sformatf("WD write %0d at address %0d", wd_writes, wd_wr_addr));
        end else if (wd_wr_data != expected[wd_writes][15:0]) begin
          fail($sformatf("shot %0d new dose %h, expected %h", wd_writes, wd_wr_data,
                         expected[wd_writes][15:0]));
        end
        note_latency(wd_writes);
        wd_writes++;
      end
      if (dut.handover_valid) begin
        note_latency(handovers);
        handovers++;
      end
      if (sat_event) sat_count++;
    end
  end

  // The path behind the head is fixed: the write or hand-over comes 12 cycles after the
  // shot leaves the head, which is 2 cycles after its shot buffer read plus its wait there.
  function automatic void note_latency(input int index);
    int latency;
    if (index < 512) begin
      if (cycle - depart_cycle[index] != Latency - 2) begin
        fail($sformatf("shot %0d left the head %0d cycles before its write", index,
                       cycle - depart_cycle[index]));
      end
      latency = cycle - read_cycle[index];
      latency_min = latency < latency_min ? latency : latency_min;
      latency_max = latency > latency_max ? latency : latency_max;
    end
  endfunction

  // Output link: words in order, stable while waiting
  always @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      if (held_valid && !(shot_out_valid && {shot_out_last, shot_out_data} == held_word)) begin
        fail("output word changed or dropped while not taken");
      end
      held_valid <= shot_out_valid && !shot_out_ready;
      held_word  <= {shot_out_last, shot_out_data};
      if (shot_out_valid && shot_out_ready) begin
        if (!run_active || !run_last || outputs >= run_shots) begin
          fail("unexpected output word");
        end else begin
          logic [63:0] want;
          want = {shot_word[outputs][63:20], expected[outputs][15:0], shot_word[outputs][3:0]};
          if (shot_out_data != want) begin
            fail($sformatf("output %0d is %h, expected %h", outputs, shot_out_data, want));
          end
          if (shot_out_last != (outputs == run_shots - 1)) fail($sformatf("output %0d last flag", outputs));
        end
        outputs++;
        last_output_cycle = cycle;
      end
      if (dut.streamer.ring_count == 4'd15 && dut.streamer.push && !dut.streamer.from_ring) begin
        fail("streamer overflow");
      end
      if (dut.interpolator.queue_count == 3'(dut.interpolator.QueueDepth) && dut.interpolator.read_landing
          && !dut.interpolator.depart) begin
        fail("shot queue overflow");
      end
    end
  end

  // One run from the stimulus file
  int position;
  int total_cycles_row;

  task automatic run_one(input int index);
    logic [63:0] h0;
    logic [63:0] h1;
    logic [63:0] h2;
    int          cycles;
    int          sats;
    int          timeout;
    int          fine_total;
    h0 = stim[position];
    h1 = stim[position + 1];
    h2 = stim[position + 2];
    position += 3;
    run_shots       = int'(h0[9:0]);
    run_first       = h0[16];
    run_last        = h0[17];
    ready_mode      = int'(h0[23:20]);
    ready_parameter = int'(h0[31:24]);
    cycles          = int'(h0[47:32]);
    sats            = int'(h0[63:48]);
    for (int b = 0; b < 4; b++) begin
      for (int a = 0; a < 256; a++) fb_mem[b][a] = stim[position + 256 * b + a];
    end
    position += 1024;
    for (int b = 0; b < 4; b++) begin
      for (int p = 0; p < 4; p++) fine_valid[b][64 * p +: 64] = stim[position + 4 * b + p];
    end
    position += 16;
    for (int b = 0; b < 2; b++) begin
      for (int a = 0; a < 256; a++) cb_mem[b][a] = stim[position + 256 * b + a];
    end
    position += 512;
    for (int i = 0; i < run_shots; i++) begin
      sb_mem[i]    = stim[position + i];
      shot_word[i] = stim[position + i];
      wd_mem[i]    = stim[position + run_shots + i][15:0];
      expected[i]  = stim[position + 2 * run_shots + i][16:0];
    end
    position += 3 * run_shots;

    done_count = 0;
    sb_reads = 0;
    wd_reads = 0;
    wd_writes = 0;
    outputs = 0;
    handovers = 0;
    sat_count = 0;
    late_requests = 0;
    departures = 0;
    head_wait_max = 0;
    latency_min = 1 << 30;
    latency_max = 0;
    for (int b = 0; b < 4; b++) fine_reads[b] = 0;
    for (int b = 0; b < 2; b++) coarse_reads[b] = 0;

    // Inputs change just after the clock edge, away from the sampling edge. As in the
    // sequencer, shot_count is set at the tile start and held, and build_start comes first.
    @(posedge clk);
    #1;
    shot_count  = 10'(run_shots);
    @(posedge clk);
    #1;
    build_start = 1'b1;
    @(posedge clk);
    #1;
    build_start = 1'b0;

    // The build's shot buffer reads, shot 0 first, one a cycle
    for (int i = 0; i < run_shots; i++) begin
      build_sb_en   = 1'b1;
      build_sb_addr = 9'(i);
      @(posedge clk);
      #1;
    end
    build_sb_en   = 1'b0;
    build_sb_addr = 9'd0;
    repeat (BuildToInterp) @(posedge clk);
    #1;
    first_pass   = run_first;
    last_pass    = run_last;
    eta          = h1[63:48];
    k16          = h1[47:32];
    target       = h1[31:16];
    run_active   = 1'b1;
    interp_start = 1'b1;
    @(posedge clk);
    #1;
    interp_start = 1'b0;
    first_pass   = 1'b0;
    last_pass    = 1'b0;

    timeout = 0;
    while (!(path_empty && done_count != 0 && (!run_last || outputs == run_shots)) && timeout < 40000) begin
      @(posedge clk);
      timeout++;
    end
    repeat (3) @(posedge clk);
    #1;
    run_active = 1'b0;
    @(posedge clk);

    if (timeout >= 40000) fail("run timed out");
    if (done_count != 1) fail($sformatf("%0d done pulses", done_count));
    if (late_requests != 0) fail($sformatf("%0d requests after done", late_requests));
    if (sb_reads != run_shots) fail($sformatf("%0d SB reads", sb_reads));
    if (wd_reads != (run_first ? 0 : run_shots)) fail($sformatf("%0d WD reads", wd_reads));
    if (wd_writes != (run_last ? 0 : run_shots)) fail($sformatf("%0d WD writes", wd_writes));
    if (outputs != (run_last ? run_shots : 0)) fail($sformatf("%0d output words", outputs));
    if (sat_count != sats) fail($sformatf("%0d saturation events, expected %0d", sat_count, sats));

    // A stalling receiver holds the head and so moves the prefetch. Those runs are held only
    // to the reads that no prefetch can save.
    if (ready_mode == 0) begin
      if (coarse_reads[0] != int'(h2[15:0]) || coarse_reads[1] != int'(h2[31:16])) begin
        fail($sformatf("coarse reads %0d %0d, expected %0d %0d", coarse_reads[0], coarse_reads[1],
                       h2[15:0], h2[31:16]));
      end
    end else if (coarse_reads[0] < int'(h2[47:32]) || coarse_reads[1] < int'(h2[63:48])) begin
      fail($sformatf("coarse reads %0d %0d, below the %0d %0d needed without a prefetch", coarse_reads[0],
                     coarse_reads[1], h2[47:32], h2[63:48]));
    end

    fine_total = fine_reads[0] + fine_reads[1] + fine_reads[2] + fine_reads[3];
    if (fine_reads[0] > run_shots || fine_reads[1] > run_shots || fine_reads[2] > run_shots
        || fine_reads[3] > run_shots) fail("more than one fine read a bank and shot");
    if (ready_mode == 0 && done_cycle - start_cycle != cycles) begin
      fail($sformatf("interpolation took %0d cycles, expected %0d", done_cycle - start_cycle, cycles));
    end
    if (latency_min < Latency) fail($sformatf("shortest path %0d cycles", latency_min));
    if (ready_mode == 0 && cycles == run_shots + 4
        && (latency_min != Latency || latency_max != Latency)) begin
      fail($sformatf("path %0d to %0d cycles without holds", latency_min, latency_max));
    end
    $display("run %2d shots %3d pass %s%s stalls %4d interpolation %4d cycles (%0.3f a shot) path %0d..%0d",
             index, run_shots, run_first ? "F" : "-", run_last ? "L" : "-", cycles - run_shots - 4,
             done_cycle - start_cycle, real'(done_cycle - start_cycle - 4) / real'(run_shots), latency_min,
             latency_max);
    $display("       fine reads %0d, coarse reads %0d and %0d, longest wait at the head %0d", fine_total,
             coarse_reads[0], coarse_reads[1], head_wait_max);
    if (run_last) begin
      $display("       last word taken %0d cycles after the start", last_output_cycle - start_cycle);
    end
  endtask

  // Reset in the middle of streaming: the output link drops at once and the path restarts clean
  task automatic reset_check();
    int guard;
    guard = 0;
    while (outputs < 50 && guard < 4000) begin
      @(posedge clk);
      guard++;
    end
    if (!shot_out_valid) fail("no word on the output link when reset comes");
    #1;
    rst_n = 1'b0;
    $display("reset after %0d output words of a last pass, %0d words in the streamer", outputs,
             dut.streamer.ring_count + 4'(shot_out_valid));
    #1;
    if (shot_out_valid) fail("shot_out_valid high in reset");
    repeat (4) begin
      @(posedge clk);
      #1;
      if (shot_out_valid || sb_en || wd_wr_en || !path_empty) fail("activity in reset");
    end
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  initial begin
    string stim_path;
    int    runs;
    int    runs_done;
    if (!$value$plusargs("stim=%s", stim_path)) stim_path = "runs.hex";
    $readmemh(stim_path, stim);
    runs = int'(stim[0]);
    position = 1;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    if (shot_out_valid || !path_empty) fail("state after reset");
    for (int r = 0; r < runs; r++) begin
      run_one(r);
      repeat (5) @(posedge clk);
    end
    runs_done = runs;

    // A last pass cut by reset, then the same run again in the first cycles after reset
    position = 1;
    for (int r = 0; r < runs; r++) begin
      logic [63:0] h0;
      h0 = stim[position];
      if (h0[17] && h0[9:0] > 10'd100 && h0[23:20] != 4'd0) break;
      position += 3 + 1024 + 16 + 512 + 3 * int'(h0[9:0]);
    end
    fork
      run_one(runs_done);
      reset_check();
    join_any
    disable fork;
    run_active = 1'b0;
    ready_mode = 0;
    repeat (2) @(posedge clk);
    position = 1;
    run_one(runs_done + 1);

    if (errors == 0) begin
      $display("PASS update_tb: %0d runs", runs_done + 1);
    end else begin
      $display("FAIL update_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
