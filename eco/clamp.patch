--- a/rtl/pec.sv
+++ b/rtl/pec.sv
@@ -62,7 +62,7 @@
   logic [159:0] committed;
   logic         pending;
   logic         settling;
-  logic [1:0]   clear_toggle;
+  logic [2:0]   clear_toggle;
   logic         load_toggle;
   logic [15:0]  status_core;
   logic [15:0]  build_cycles_core;
@@ -107,6 +107,7 @@
   logic        busy;
   logic        nolast_event;
   logic        sat_event;
+  logic        clamp_event;
   logic [15:0] build_cycles;
   logic [15:0] tile_cycles;
   logic [1:0]  passes;
@@ -147,6 +148,7 @@
     .busy              (busy),
     .nolast_event      (nolast_event),
     .sat_event         (sat_event),
+    .clamp_event       (clamp_event),
     .build_cycles      (build_cycles),
     .tile_cycles       (tile_cycles),
     .status_core       (status_core),
@@ -436,7 +438,8 @@
     .shot_out_last  (shot_out_last),
     .shot_out_data  (shot_out_data),
     .shot_out_ready (shot_out_ready),
-    .sat_event      (sat_event)
+    .sat_event      (sat_event),
+    .clamp_event    (clamp_event)
   );
 
   // Shot buffers. The engine reads the buffer of its current tile and the
--- a/rtl/pec_core_config.sv
+++ b/rtl/pec_core_config.sv
@@ -18,7 +18,7 @@
   input  logic [159:0] committed,
   input  logic         pending,
   input  logic         settling,
-  input  logic [1:0]   clear_toggle,
+  input  logic [2:0]   clear_toggle,
   output logic         load_toggle,
 
   input  logic         tile_start,
@@ -37,6 +37,7 @@
   input  logic         busy,
   input  logic         nolast_event,
   input  logic         sat_event,
+  input  logic         clamp_event,
   input  logic [15:0]  build_cycles,
   input  logic [15:0]  tile_cycles,
   output logic [15:0]  status_core,
@@ -146,25 +147,28 @@
 
   // Sticky bits. A clear toggle that moves while the configuration side is
   // in reset is dropped, and an event in the clearing cycle wins.
-  logic [1:0] clear_seen;
-  logic [1:0] clear_pulse;
+  logic [2:0] clear_seen;
+  logic [2:0] clear_pulse;
   logic       nolast_sticky;
   logic       sat_sticky;
+  logic       clamp_sticky;
   logic       busy_seen;
 
   always_ff @(posedge clk) begin
     clear_seen <= clear_toggle;
   end
 
-  assign clear_pulse = (clear_toggle ^ clear_seen) & {2{!cfg_in_reset}};
+  assign clear_pulse = (clear_toggle ^ clear_seen) & {3{!cfg_in_reset}};
 
   always_ff @(posedge clk) begin
     if (clear) begin
       nolast_sticky <= 1'b0;
       sat_sticky    <= 1'b0;
+      clamp_sticky  <= 1'b0;
     end else begin
       nolast_sticky <= nolast_event || (nolast_sticky && !clear_pulse[0]);
       sat_sticky    <= sat_event || (sat_sticky && !clear_pulse[1]);
+      clamp_sticky  <= clamp_event || (clamp_sticky && !clear_pulse[2]);
     end
   end
 
@@ -181,6 +185,6 @@
     end
   end
 
-  assign status_core = {6'd0, sat_sticky, nolast_sticky, 7'd0, busy_seen};
+  assign status_core = {5'd0, clamp_sticky, sat_sticky, nolast_sticky, 7'd0, busy_seen};
 
 endmodule
--- a/rtl/pec_regfile.sv
+++ b/rtl/pec_regfile.sv
@@ -40,7 +40,7 @@
   output logic [159:0] committed,
   output logic         pending,
   output logic         settling,
-  output logic [1:0]   clear_toggle,
+  output logic [2:0]   clear_toggle,
   input  logic         load_toggle,
   input  logic [15:0]  status_core,
   input  logic [15:0]  build_cycles_core,
@@ -255,18 +255,18 @@
   end
 
   // sticky clear toggles, passed on a cycle after the write
-  logic [1:0] clear_request;
+  logic [2:0] clear_request;
 
   always_ff @(posedge cfg_clk) begin
     if (clear) begin
-      clear_request <= 2'b00;
+      clear_request <= 3'b000;
     end else if (write_strobe && (write_word == WORD_STATUS) && write_strb[1]) begin
-      clear_request <= clear_request ^ write_data[9:8];
+      clear_request <= clear_request ^ write_data[10:8];
     end
   end
 
   always_ff @(posedge cfg_clk) begin
-    clear_toggle <= clear ? 2'b00 : clear_request;
+    clear_toggle <= clear ? 3'b000 : clear_request;
   end
 
   // read mux
@@ -274,7 +274,7 @@
   logic [15:0] build_cycles_seen;
   logic [15:0] tile_cycles_seen;
 
-  assign status_seen       = core_in_reset ? 16'd0 : (status_core & 16'h0301);
+  assign status_seen       = core_in_reset ? 16'd0 : (status_core & 16'h0701);
   assign build_cycles_seen = core_in_reset ? 16'd0 : build_cycles_core;
   assign tile_cycles_seen  = core_in_reset ? 16'd0 : tile_cycles_core;
 
--- a/rtl/pec_update_path.sv
+++ b/rtl/pec_update_path.sv
@@ -27,8 +27,8 @@
 //   11     newton       d = (base - s0 l) >> 15, the rest of the dose shift, and the shifted
 //                       dose times s0 in carry-save form
 //   12     product      q = (s0 d) >> 16 in Booth digits, and the s0 product resolved
-//   13     output       add the shifted dose times q, slice at 2^37, sat16 into the WD write
-//                       data or the output word (output stage)
+//   13     output       add the shifted dose times q, slice at 2^37, sat16 and the dose limits
+//                       into the WD write data or the output word (output stage)
 //   14     write        WD port A write request, or the word handed to the streamer
 //
 // A shot that waits at the head, for its own extra coarse reads or behind a shot that did,
@@ -89,7 +89,8 @@
   output logic [63:0]  shot_out_data,
   input  logic         shot_out_ready,
 
-  output logic         sat_event
+  output logic         sat_event,
+  output logic         clamp_event
 );
 
   localparam int SkidWords = 16;
@@ -212,7 +213,8 @@
     .handover_valid (handover_valid),
     .handover_last  (handover_last),
     .handover_word  (handover_word),
-    .sat_event      (sat_event)
+    .sat_event      (sat_event),
+    .clamp_event    (clamp_event)
   );
 
   pec_streamer #(
--- a/rtl/pec_updater.sv
+++ b/rtl/pec_updater.sv
@@ -28,9 +28,14 @@
   output logic         handover_valid,
   output logic         handover_last,
   output logic [63:0]  handover_word,
-  output logic         sat_event
+  output logic         sat_event,
+  output logic         clamp_event
 );
 
+  // Dose limits of the column's blanker
+  localparam logic [15:0] DoseMin = 16'h0400;
+  localparam logic [15:0] DoseMax = 16'he000;
+
   localparam int ScaledBits = 38;
   localparam int ProductBits = 54;
 
@@ -321,6 +326,10 @@
   row_t        output_full;
   logic        saturated;
   logic [15:0] clipped;
+  logic        below;
+  logic        above;
+  logic        at_top;
+  logic [15:0] limited;
   logic [8:0]  write_index;
   logic        unused_bits;
 
@@ -501,6 +510,13 @@
     output_full    = fast_add(output_tree[ProductBits-1:0], output_tree[2*ProductBits-1:ProductBits]);
     saturated      = output_full[53] || product_over;
     clipped        = output_full[52:37] | {16{saturated}};
+
+    // A dose equal to DoseMax may take the upper branch too, which gives the same value and
+    // leaves the select to the three top bits. Only the flag needs the strict compare.
+    at_top         = clipped >= DoseMax;
+    below          = clipped < DoseMin;
+    above          = clipped > DoseMax;
+    limited        = at_top ? DoseMax : below ? DoseMin : clipped;
   end
 
   // Truncated bits, and the top of the trees beyond the widths in use
@@ -508,7 +524,7 @@
                          step_tree, step_full, correction_tree, correction_full, output_tree,
                          output_full[36:0]};
 
-  // Output stage: sat16 into the WD write data or the output word
+  // Output stage: sat16 and the dose limits into the WD write data or the output word
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       write_index    <= 9'd0;
@@ -519,6 +535,7 @@
       handover_last  <= 1'b0;
       handover_word  <= 64'd0;
       sat_event      <= 1'b0;
+      clamp_event    <= 1'b0;
     end else begin
       if (interp_start) begin
         write_index <= 9'd0;
@@ -527,13 +544,14 @@
       end
       upd_wd_wr_en   <= product_valid && !last_pass;
       upd_wd_wr_addr <= product_valid && !last_pass ? write_index : 9'd0;
-      upd_wd_wr_data <= product_valid && !last_pass ? clipped : 16'd0;
+      upd_wd_wr_data <= product_valid && !last_pass ? limited : 16'd0;
       handover_valid <= product_valid && last_pass;
       if (product_valid && last_pass) begin
         handover_last <= product_shot.last;
-        handover_word <= {product_shot.fields[47:4], clipped, product_shot.fields[3:0]};
+        handover_word <= {product_shot.fields[47:4], limited, product_shot.fields[3:0]};
       end
-      sat_event <= product_valid && saturated;
+      sat_event   <= product_valid && saturated;
+      clamp_event <= product_valid && (below || above);
     end
   end
 
--- a/model/pec_model.py
+++ b/model/pec_model.py
@@ -6,6 +6,8 @@
 
 GRID = 64
 MAX16 = 0xFFFF
+DOSE_MIN = 0x0400
+DOSE_MAX = 0xE000
 TILE_SHOTS = 512
 
 BUFFER_WORDS = 4
@@ -26,6 +28,10 @@
     return min(value, MAX16)
 
 
+def clamp(dose):
+    return min(max(dose, DOSE_MIN), DOSE_MAX)
+
+
 @dataclass
 class Config:
     passes: int = 3
@@ -178,7 +184,7 @@
         record["B"].append(backscatter)
         record["E"].append(total)
         record["raw"].append(raw)
-        record["new_dose"].append(sat16(raw))
+        record["new_dose"].append(clamp(sat16(raw)))
     return record
 
 
@@ -203,8 +209,10 @@
         doses = record["new_dose"]
 
     saturated = any(raw > MAX16 for record in records for raw in record["raw"])
+    clamped = any(clamp(sat16(raw)) != raw for record in records for raw in record["raw"])
     outputs = [shot.word(dose) for shot, dose in zip(shots, doses)]
-    info = {"sat": saturated, "passes": records, "cycles": estimate_cycles(shots, config.passes)}
+    info = {"sat": saturated, "clamp": clamped, "passes": records,
+            "cycles": estimate_cycles(shots, config.passes)}
     return outputs, info
 
 
--- a/tb/pec_tb.sv
+++ b/tb/pec_tb.sv
@@ -22,6 +22,7 @@
 
   localparam logic [31:0] NOLAST_BIT = 32'h0000_0100;
   localparam logic [31:0] SAT_BIT = 32'h0000_0200;
+  localparam logic [31:0] CLAMP_BIT = 32'h0000_0400;
 
   // Cycle counters. A tile of a case file must take exactly the BUILD_CYCLES and TILE_CYCLES of
   // the model's estimate, and a tile that the bench makes itself stays within five cycles a phase
@@ -304,6 +305,7 @@
       if (check.saturates != tile.saturates) begin
         fail($sformatf("reference and case file differ on saturation of %s", tile.name));
       end
+      tile.clamps = check.clamps;
       case_tiles.push_back(tile);
     end
     note($sformatf("loaded %s: %0d tiles", path, tiles));
@@ -338,6 +340,7 @@
     outcome = reference(tile.shot, settings);
     tile.result = outcome.word;
     tile.saturates = outcome.saturates;
+    tile.clamps = outcome.clamps;
     return tile;
   endfunction
 
@@ -721,6 +724,11 @@
     repeat (4) cfg_drive();
   endtask
 
+  // CLAMP as the tiles finished since the last clear or core reset leave it. When the
+  // configurations that a tile may have run with disagree on clamping, either value is taken.
+  bit clamp_seen;
+  bit clamp_unsure;
+
   // Waits for BUSY to fall, then checks the sticky bits and clears them
   task automatic check_sticky(bit nolast, bit saturated, string what);
     logic [31:0] data;
@@ -735,14 +743,18 @@
         break;
       end
     end
-    if (data[8] != nolast || data[9] != saturated || data[31:10] != 0 || data[7:1] != 0) begin
-      fail($sformatf("%s: STATUS reads %h, expected NOLAST %b SAT %b", what, data, nolast, saturated));
+    if (data[8] != nolast || data[9] != saturated || (data[10] != clamp_seen && !clamp_unsure)
+        || data[31:11] != 0 || data[7:1] != 0) begin
+      fail($sformatf("%s: STATUS reads %h, expected NOLAST %b SAT %b CLAMP %b", what, data, nolast, saturated,
+                     clamp_seen));
     end
-    if (data[9:8] != 0) begin
-      clear_status(data & (NOLAST_BIT | SAT_BIT));
+    if (data[10:8] != 0) begin
+      clear_status(data & (NOLAST_BIT | SAT_BIT | CLAMP_BIT));
       reg_read(REG_STATUS, data);
-      if (data[9:8] != 0) fail($sformatf("%s: write 1 to clear left STATUS at %h", what, data));
+      if (data[10:8] != 0) fail($sformatf("%s: write 1 to clear left STATUS at %h", what, data));
     end
+    clamp_seen = 0;
+    clamp_unsure = 0;
   endtask
 
   // Scoreboard
@@ -796,6 +808,8 @@
     logic [63:0] shot;
     int          index;
     bit          any;
+    bit          any_clamp;
+    bit          all_clamp;
     string       text;
     if (board.size() == 0) begin
       fail($sformatf("output word with no tile outstanding: %s last %b", shot_text(data), last));
@@ -842,6 +856,16 @@
         fail($sformatf("tile %0d (%s) matches none of its %0d possible configurations:%s", entry.serial,
                        entry.tile.name, entry.candidates, text));
       end
+      any_clamp = 0;
+      all_clamp = 1;
+      for (int c = 0; c < entry.candidates; c++) begin
+        if (entry.matching[c]) begin
+          any_clamp = any_clamp | entry.outcome[c].clamps;
+          all_clamp = all_clamp & entry.outcome[c].clamps;
+        end
+      end
+      if (any && all_clamp) clamp_seen = 1;
+      else if (any_clamp) clamp_unsure = 1;
       if (!quiet_tiles) begin
         note($sformatf("tile %0d (%s): %0d words out, %s", entry.serial, entry.tile.name, entry.tile.count,
                        any ? "bit-exact" : "MISMATCH"));
@@ -1049,6 +1073,8 @@
                      board[0].serial, board[0].words, board[0].tile.count));
     end
     board.delete();
+    clamp_seen = 0;
+    clamp_unsure = 0;
   endfunction
 
   function automatic void on_cfg_reset();
@@ -1295,6 +1321,7 @@
     outcome = reference(tile.shot, settings);
     tile.result = outcome.word;
     tile.saturates = outcome.saturates;
+    tile.clamps = outcome.clamps;
     return tile;
   endfunction
 
@@ -1401,6 +1428,7 @@
         outcome = reference(tile.shot, tile.settings);
         tile.result = outcome.word;
         tile.saturates = outcome.saturates;
+        tile.clamps = outcome.clamps;
         tile.estimate = 0;
         measure_tile(tile, 1, 0, TILE_NO_STALL, overall);
       end
@@ -1548,6 +1576,7 @@
     outcome = reference(extra.shot, changed);
     extra.result = outcome.word;
     extra.saturates = outcome.saturates;
+    extra.clamps = outcome.clamps;
     run_list.push_back(extra);
     run_list.push_back(run_list[run_list.size() - 2]);
 
@@ -1676,6 +1705,7 @@
       outcome = reference(tile.shot, settings);
       tile.result = outcome.word;
       tile.saturates = outcome.saturates;
+      tile.clamps = outcome.clamps;
       saturated = saturated | outcome.saturates;
       run_list.push_back(tile);
     end
@@ -1686,6 +1716,7 @@
     outcome = reference(tile.shot, settings);
     tile.result = outcome.word;
     tile.saturates = outcome.saturates;
+    tile.clamps = outcome.clamps;
     saturated = saturated | outcome.saturates;
     run_list.push_back(tile);
     note($sformatf("%0d exposure and dose pairs with whole quotients", tile.count / 2));
@@ -1699,6 +1730,224 @@
     note($sformatf("%0d tiles finished", tiles_finished));
   endtask
 
+  // Clamp: new doses at and around both limits, the CLAMP flag over a sequence of tiles, and a
+  // clear against a clamp event on every core edge around it. A lone shot at a cell centre with
+  // an area of one cell and ETA at 0 sees its own deposit, so its new dose follows the target.
+
+  function automatic logic [15:0] target_for(longint unsigned wanted);
+    longint unsigned reciprocal;
+    int              leading;
+    reciprocal = seeded_reciprocal(64'h4000, leading);
+    for (longint unsigned target = wanted; target < wanted + 64; target++) begin
+      if (((64'h4000 * target) * reciprocal) >> (16 + leading) == wanted) return 16'(target);
+    end
+    return 16'h0000;
+  endfunction
+
+  function automatic pec_tile make_clamp_tile(string name, pec_config_t settings, int extra_width,
+                                              logic [15:0] extra_dose);
+    pec_tile    tile;
+    pec_outcome outcome;
+    tile = new();
+    tile.name = name;
+    tile.settings = settings;
+    tile.estimate = 0;
+    for (int i = 0; i < 16; i++) begin
+      tile.shot.push_back({12'(64 * (4 * i + 2) + 32), 12'(64 * 20 + 32), 10'd128, 10'd128, 16'h4000, 4'd0});
+    end
+    if (extra_width > 0) begin
+      tile.shot.push_back({12'(64 * 30 + 32), 12'(64 * 40 + 32), 10'(extra_width), 10'(extra_width),
+                           extra_dose, 4'd1});
+    end
+    tile.count = tile.shot.size();
+    outcome = reference(tile.shot, settings);
+    tile.result = outcome.word;
+    tile.saturates = outcome.saturates;
+    tile.clamps = outcome.clamps;
+    return tile;
+  endfunction
+
+  task automatic run_clamp_tile(pec_tile tile);
+    run_list.delete();
+    run_list.push_back(tile);
+    feed_tiles(1, 0);
+  endtask
+
+  task automatic expect_clamp_flag(bit expected, string what);
+    logic [31:0] data;
+    reg_read(REG_STATUS, data);
+    if (data[10] != expected) fail($sformatf("%s: STATUS reads %h, expected CLAMP %b", what, data, expected));
+    note($sformatf("clamp: %s, STATUS %h", what, data));
+  endtask
+
+  task automatic test_clamp();
+    pec_config_t settings;
+    pec_tile     tile;
+    pec_tile     quiet;
+    pec_tile     zero_area;
+    logic [31:0] data;
+    longint      wanted[8];
+    longint      limit[8];
+    longint      write_at;
+    longint      latency;
+    longint      offset[$];
+    bit          flag[$];
+    bit          monotonic;
+    watchdog_cycles = 150000;
+    ready_mode = 0;
+    settings = DEFAULT_CONFIG;
+    settings.passes = 1;
+    settings.eta = 0;
+
+    // reserved word and flag before any clamp
+    reg_expect(REG_RESERVED, 0, "reserved word before a clamp");
+    expect_clamp_flag(0, "before any tile");
+
+    // one shot a tile, its new dose below, at and above each limit, then a zero dose and a zero exposure
+    wanted[0] = DOSE_MIN - 1;
+    wanted[1] = DOSE_MIN;
+    wanted[2] = DOSE_MIN + 1;
+    wanted[3] = DOSE_MAX - 1;
+    wanted[4] = DOSE_MAX;
+    wanted[5] = DOSE_MAX + 1;
+    for (int i = 0; i < 6; i++) limit[i] = wanted[i] < DOSE_MIN ? DOSE_MIN : wanted[i] > DOSE_MAX ? DOSE_MAX : wanted[i];
+    limit[6] = DOSE_MIN;
+    limit[7] = DOSE_MAX;
+    for (int i = 0; i < 8; i++) begin
+      pec_outcome outcome;
+      tile = new();
+      tile.settings = settings;
+      tile.estimate = 0;
+      tile.count = 1;
+      if (i < 6) begin
+        tile.settings.target = target_for(64'(wanted[i]));
+        if (tile.settings.target == 0) fail($sformatf("no target gives a new dose of %h", 16'(wanted[i])));
+        tile.name = $sformatf("new dose %h", 16'(wanted[i]));
+        tile.shot.push_back({12'(64 * 10 + 32), 12'(64 * 10 + 32), 10'd128, 10'd128, 16'h4000, 4'd0});
+      end else if (i == 6) begin
+        tile.name = "zero dose";
+        tile.shot.push_back({12'(64 * 10 + 32), 12'(64 * 10 + 32), 10'd128, 10'd128, 16'h0000, 4'd0});
+      end else begin
+        tile.name = "zero exposure";
+        tile.shot.push_back({12'(64 * 10 + 32), 12'(64 * 10 + 32), 10'd0, 10'd128, 16'h4000, 4'd0});
+      end
+      outcome = reference(tile.shot, tile.settings);
+      tile.result = outcome.word;
+      tile.saturates = outcome.saturates;
+      tile.clamps = outcome.clamps;
+      if (64'(outcome.word[0][19:4]) != limit[i]) begin
+        fail($sformatf("%s: reference gives %h, the limits give %h", tile.name, outcome.word[0][19:4], limit[i]));
+      end
+      run_clamp_tile(tile);
+      reg_read(REG_STATUS, data);
+      note($sformatf("clamp: %s leaves with dose %h, STATUS %h", tile.name, outcome.word[0][19:4], data));
+      if (data[10] != tile.clamps) fail($sformatf("%s: CLAMP reads %b, expected %b", tile.name, data[10], tile.clamps));
+      if (data[10:8] != 0) clear_status(data & (NOLAST_BIT | SAT_BIT | CLAMP_BIT));
+      clamp_seen = 0;
+    end
+
+    // flag set by one clamped shot, held, cleared and set again
+    settings.target = target_for(64'h2000);
+    quiet = make_clamp_tile("sixteen shots inside the limits", settings, 0, 16'h0000);
+    if (quiet.clamps) fail("the tile inside the limits clamps");
+    run_clamp_tile(quiet);
+    expect_clamp_flag(0, "after a tile inside the limits");
+
+    tile = make_clamp_tile("one shot above the upper limit", settings, 47, 16'h4000);
+    if (!tile.clamps || tile.saturates || 64'(tile.result[16][19:4]) != DOSE_MAX) begin
+      fail($sformatf("%s: the reference does not clamp the last shot alone", tile.name));
+    end
+    run_clamp_tile(tile);
+    expect_clamp_flag(1, "after one shot above the upper limit");
+    core_wait(200);
+    expect_clamp_flag(1, "200 cycles later");
+    run_clamp_tile(quiet);
+    expect_clamp_flag(1, "after another tile inside the limits");
+    clear_status(NOLAST_BIT | SAT_BIT);
+    expect_clamp_flag(1, "after a clear of NOLAST and SAT");
+    reg_write(REG_STATUS, CLAMP_BIT, OKAY, 4'b1101);
+    repeat (4) cfg_drive();
+    expect_clamp_flag(1, "after a write of 1 without its byte strobe");
+    clear_status(CLAMP_BIT);
+    clamp_seen = 0;
+    expect_clamp_flag(0, "after writing 1 to CLAMP");
+    run_clamp_tile(quiet);
+    expect_clamp_flag(0, "after a tile inside the limits once cleared");
+
+    tile = make_clamp_tile("one shot below the lower limit", settings, 400, 16'h1000);
+    if (!tile.clamps || tile.saturates || 64'(tile.result[16][19:4]) != DOSE_MIN) begin
+      fail($sformatf("%s: the reference does not clamp the last shot alone", tile.name));
+    end
+    run_clamp_tile(tile);
+    expect_clamp_flag(1, "after one shot below the lower limit");
+
+    // the reserved word stays reserved
+    reg_write(REG_RESERVED, 32'hffff_ffff);
+    reg_expect(REG_RESERVED, 0, "reserved word after a clamp");
+    reg_read(REG_STATUS, data);
+    if (data != CLAMP_BIT) fail($sformatf("STATUS reads %h after the reserved word, expected CLAMP alone", data));
+    clear_status(CLAMP_BIT);
+    clamp_seen = 0;
+    expect_clamp_flag(0, "cleared again");
+
+    // A zero exposure saturates and clamps in the same cycle, and one write clears SAT and CLAMP
+    // together, so CLAMP must follow SAT on every edge of the sweep.
+    zero_area = new();
+    zero_area.name = "zero exposure, clear sweep";
+    zero_area.settings = settings;
+    zero_area.estimate = 0;
+    zero_area.count = 1;
+    zero_area.shot.push_back({12'(64 * 10 + 32), 12'(64 * 10 + 32), 10'd0, 10'd128, 16'h4000, 4'd0});
+    begin
+      pec_outcome outcome;
+      outcome = reference(zero_area.shot, settings);
+      zero_area.result = outcome.word;
+      zero_area.saturates = outcome.saturates;
+      zero_area.clamps = outcome.clamps;
+    end
+    wait_commit_taken(40000, "clamp sweep");
+    commit_config(settings);
+    first_word_cycle.delete();
+    send_held(zero_area, settings, core_cycle + 40);
+    wait_board_empty(20000, "clamp sweep calibration");
+    latency = first_word_cycle[$] - last_accept_cycle;
+    note($sformatf("clamp: last shot to first output word %0d cycles", latency));
+    quiet_tiles = 1;
+    for (int d = -10; d <= 10; d++) begin
+      clear_status(SAT_BIT | CLAMP_BIT);
+      write_at = core_cycle + 800;
+      write_at = write_at + (write_at % 2 == 0 ? 1 : 0);
+      fork
+        send_held(zero_area, settings, write_at + d - latency);
+        begin
+          wait_until(write_at);
+          reg_write(REG_STATUS, SAT_BIT | CLAMP_BIT);
+        end
+      join
+      wait_board_empty(20000, "clamp sweep");
+      core_wait(16);
+      reg_read(REG_STATUS, data);
+      offset.push_back(first_word_cycle[$] - last_write_cycle);
+      flag.push_back(data[10]);
+      note($sformatf("clamp: first word %0d core cycles after the clear was taken: SAT %b CLAMP %b",
+                     first_word_cycle[$] - last_write_cycle, data[9], data[10]));
+      if (data[10] != data[9]) fail($sformatf("CLAMP %b and SAT %b differ for one event and one clear", data[10], data[9]));
+    end
+    quiet_tiles = 0;
+    monotonic = 1;
+    foreach (offset[i]) begin
+      foreach (offset[j]) begin
+        if (offset[i] < offset[j] && flag[i] && !flag[j]) monotonic = 0;
+      end
+    end
+    if (!monotonic) fail("a clamp event after a clear was lost while an earlier one was kept");
+    if (!flag[flag.size() - 1]) fail("the latest clamp event of the sweep was lost");
+    if (flag[0]) fail("the earliest clamp event of the sweep survived the clear");
+    clear_status(SAT_BIT | CLAMP_BIT);
+    clamp_seen = 0;
+    check_sticky(0, 0, "after the clamp sweep");
+  endtask
+
   // Sticky bits: events on both cfg_clk phases, and a clear on every core edge around an event
 
   pec_tile     nolast_tile;
@@ -2014,7 +2263,7 @@
 
     // a core reset keeps a commit pending, a configuration reset keeps the sticky bits
     reg_expect(REG_CTRL, (core && !config_side) ? 32'h1 : 32'h0, {kind, " quiet reset, CTRL"});
-    reg_expect(REG_STATUS, core ? 32'h0 : SAT_BIT, {kind, " quiet reset, STATUS"});
+    reg_expect(REG_STATUS, core ? 32'h0 : (SAT_BIT | (clamp_seen ? CLAMP_BIT : 32'h0)), {kind, " quiet reset, STATUS"});
     if (config_side) later = DEFAULT_CONFIG;
     tile = make_tile("short tile after a quiet reset", 12, 0, later);
     send_tile(tile, later, aborted);
@@ -2516,6 +2765,8 @@
     tiles_finished = 0;
     widen_config = 0;
     quiet_tiles = 0;
+    clamp_seen = 0;
+    clamp_unsure = 0;
     ready_mode = 0;
     ready_pace = 1;
     background_run = 0;
@@ -2551,7 +2802,7 @@
     check_reset_values("after reset");
 
     case (test_name)
-      "build", "reciprocal": case_file = "";
+      "build", "reciprocal", "clamp": case_file = "";
       "workload": case_file = "workload.hex";
       "sticky", "edges": case_file = "edges.hex";
       default: case_file = "random_tiles.hex";
@@ -2573,6 +2824,7 @@
       end
       "edges": test_edges();
       "reciprocal": test_reciprocal();
+      "clamp": test_clamp();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     core_wait(20);
--- a/tb/pec_tb_pkg.sv
+++ b/tb/pec_tb_pkg.sv
@@ -103,6 +103,7 @@
   class pec_outcome;
     logic [63:0] word[$];
     bit          saturates;
+    bit          clamps;
   endclass
 
   class pec_tile;
@@ -110,6 +111,7 @@
     int          count;
     bit          no_last;
     bit          saturates;
+    bit          clamps;
     pec_config_t settings;
     logic [63:0] estimate;
     logic [63:0] shot[$];
@@ -149,6 +151,10 @@
     return (seed * error_term) >> 16;
   endfunction
 
+  // Dose limits of the column's blanker
+  localparam longint unsigned DOSE_MIN = 64'h0400;
+  localparam longint unsigned DOSE_MAX = 64'he000;
+
   // Bit-exact model of a tile. A class, so Verilator keeps one copy instead of inlining it at every call.
   class pec_reference;
     int unsigned fine_grid[64][64];
@@ -294,6 +300,10 @@
             outcome.saturates = 1;
             new_dose = 64'hffff;
           end
+          if (new_dose < DOSE_MIN || new_dose > DOSE_MAX) begin
+            outcome.clamps = 1;
+            new_dose = new_dose < DOSE_MIN ? DOSE_MIN : DOSE_MAX;
+          end
           next_dose.push_back(new_dose);
         end
         dose = next_dose;
@@ -317,6 +327,7 @@
       outcome = new();
       outcome.word = tile.result;
       outcome.saturates = tile.saturates;
+      outcome.clamps = tile.clamps;
       return outcome;
     end
     foreach (tile.other_settings[i]) begin
--- a/tb/unit/config_tb.sv
+++ b/tb/unit/config_tb.sv
@@ -69,7 +69,7 @@
   logic [159:0] committed;
   logic         pending;
   logic         settling;
-  logic [1:0]   clear_toggle;
+  logic [2:0]   clear_toggle;
   logic         load_toggle;
   logic [15:0]  status_core;
   logic [15:0]  build_cycles_core;
@@ -82,6 +82,7 @@
   logic        busy = 1'b0;
   logic        nolast_event = 1'b0;
   logic        sat_event = 1'b0;
+  logic        clamp_event = 1'b0;
   logic [15:0] build_cycles = '0;
   logic [15:0] tile_cycles = '0;
   logic [1:0]  passes;
@@ -164,6 +165,7 @@
     .busy              (busy),
     .nolast_event      (nolast_event),
     .sat_event         (sat_event),
+    .clamp_event       (clamp_event),
     .build_cycles      (build_cycles),
     .tile_cycles       (tile_cycles),
     .status_core       (status_core),
@@ -603,16 +605,18 @@
     logic [31:0] data;
     $display("test: sticky bits on both phases of cfg_clk, and against their clear");
     for (int phase = 0; phase < 2; phase++) begin
-      for (int bit_index = 8; bit_index <= 9; bit_index++) begin
+      for (int bit_index = 8; bit_index <= 10; bit_index++) begin
         @(posedge cfg_clk);
         core_cycles(phase);
         #1;
         if (bit_index == 8) nolast_event = 1'b1;
-        else sat_event = 1'b1;
+        else if (bit_index == 9) sat_event = 1'b1;
+        else clamp_event = 1'b1;
         @(posedge core_clk);
         #1;
         nolast_event = 1'b0;
         sat_event = 1'b0;
+        clamp_event = 1'b0;
         cfg_cycles(2);
         read_check(REG_STATUS, 32'(1) << bit_index);
         write_ok(REG_STATUS, 32'(1) << bit_index);
@@ -640,44 +644,56 @@
     read_check(REG_STATUS, 32'd0);
 
     // an event in any cycle around the clear: never lost if at or after the clear cycle
-    for (int offset = -6; offset <= 8; offset++) begin
-      int  clear_cycle;
-      int  event_cycle;
-      int  cycle;
-      logic [1:0] response;
-      pulse_nolast();
-      cfg_cycles(2);
-      clear_cycle = -1;
-      event_cycle = -1;
-      cycle = 0;
-      fork
-        axi_write(REG_STATUS, 32'h0000_0100, 4'hF, response);
-        begin
-          @(posedge axil_awready);
-          #1;
-          cycle = 0;
-          repeat (20) begin
-            if (cycle == offset + 6) begin
-              nolast_event = 1'b1;
-              event_cycle = cycle;
-            end
-            @(negedge core_clk);
-            if (core_config.clear_pulse[0] && clear_cycle < 0) clear_cycle = cycle;
-            @(posedge core_clk);
+    for (int bit_index = 8; bit_index <= 10; bit_index += 2) begin
+      for (int offset = -6; offset <= 8; offset++) begin
+        int  clear_cycle;
+        int  event_cycle;
+        int  cycle;
+        logic [1:0] response;
+        if (bit_index == 8) begin
+          pulse_nolast();
+        end else begin
+          @(posedge core_clk);
+          #1 clamp_event = 1'b1;
+          @(posedge core_clk);
+          #1 clamp_event = 1'b0;
+        end
+        cfg_cycles(2);
+        clear_cycle = -1;
+        event_cycle = -1;
+        cycle = 0;
+        fork
+          axi_write(REG_STATUS, 32'(1) << bit_index, 4'hF, response);
+          begin
+            @(posedge axil_awready);
             #1;
-            nolast_event = 1'b0;
-            cycle++;
+            cycle = 0;
+            repeat (20) begin
+              if (cycle == offset + 6) begin
+                if (bit_index == 8) nolast_event = 1'b1;
+                else clamp_event = 1'b1;
+                event_cycle = cycle;
+              end
+              @(negedge core_clk);
+              if (core_config.clear_pulse[bit_index - 8] && clear_cycle < 0) clear_cycle = cycle;
+              @(posedge core_clk);
+              #1;
+              nolast_event = 1'b0;
+              clamp_event = 1'b0;
+              cycle++;
+            end
           end
-        end
-      join
-      cfg_cycles(2);
-      axi_read(REG_STATUS, data, response);
-      checks++;
-      if (clear_cycle < 0) fail($sformatf("no clear pulse seen, event offset %0d", offset));
-      else if (data[8] !== (event_cycle >= clear_cycle))
-        fail($sformatf("event in cycle %0d, clear in cycle %0d: NOLAST reads %b", event_cycle, clear_cycle, data[8]));
-      write_ok(REG_STATUS, 32'h0000_0300);
-      cfg_cycles(2);
+        join
+        cfg_cycles(2);
+        axi_read(REG_STATUS, data, response);
+        checks++;
+        if (clear_cycle < 0) fail($sformatf("no clear pulse seen, event offset %0d", offset));
+        else if (data[bit_index] !== (event_cycle >= clear_cycle))
+          fail($sformatf("event in cycle %0d, clear in cycle %0d: STATUS bit %0d reads %b", event_cycle,
+                         clear_cycle, bit_index, data[bit_index]));
+        write_ok(REG_STATUS, 32'h0000_0700);
+        cfg_cycles(2);
+      end
     end
     read_check(REG_STATUS, 32'd0);
   endtask
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -211,10 +211,11 @@
    * - 0x004
      - ``STATUS``
      - RO, W1C
-     - [0] ``BUSY``, [8] ``NOLAST``, [9] ``SAT``, [10] reserved
+     - [0] ``BUSY``, [8] ``NOLAST``, [9] ``SAT``, [10] ``CLAMP``
      - 0
-     - ``BUSY`` is set while the engine works on a tile. ``NOLAST`` and
-       ``SAT`` are sticky and cleared by writing 1. Bit 10 reads zero.
+     - ``BUSY`` is set while the engine works on a tile. ``NOLAST``,
+       ``SAT`` and ``CLAMP`` are sticky and cleared by writing 1.
+       ``CLAMP`` sets when a new dose is held to a dose limit.
    * - 0x008
      - ``PASSES``
      - RW
@@ -358,6 +359,10 @@
        ``TILE_CYCLES`` grows by the wait.
    * - sticky event in the core cycle in which its bit is cleared
      - The event wins, and the bit stays set.
+   * - clamp event in the core cycle in which ``CLAMP`` is cleared
+     - The event wins, and ``CLAMP`` stays set. A saturated dose sets
+       ``SAT`` and ``CLAMP`` in the same cycle, and one write of 1 to both
+       clears them in the same cycle, so the two bits then read alike.
    * - write of 1 to a sticky bit that is already clear
      - The bit stays clear, and the response is OKAY.
    * - loader and engine
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -218,12 +218,33 @@
    p    = m16 * s0                           (32 bits)
    e    = (2^32 - p) >> 15                   (17 bits)
    s1   = (s0 * e) >> 16                     (16 bits)
-   dose' = sat16(((dose * target) * s1) >> (16 + n))
+   raw   = ((dose * target) * s1) >> (16 + n)
+   dose' = min(max(sat16(raw), DOSE_MIN), DOSE_MAX)
 
-``s1 / 2^16`` approximates ``2^21 / m``, so ``dose'`` approximates
-``dose * target / E``. An exposure of zero is taken as one, so the new dose
-saturates at 0xFFFF unless the dose or the target is zero. A new dose above
-0xFFFF before ``sat16`` sets the sticky bit ``SAT``.
+``s1 / 2^16`` approximates ``2^21 / m``, so ``raw`` approximates
+``dose * target / E``. An exposure of zero is taken as one, so the raw dose
+exceeds 0xFFFF unless the dose or the target is zero. A raw dose above
+0xFFFF sets the sticky bit ``SAT``.
+
+The new dose is then held to the limits of the column's blanker, in the
+dose format:
+
+.. list-table::
+   :header-rows: 1
+
+   * - Limit
+     - Value
+   * - ``DOSE_MIN``
+     - 0x0400 (0.0625)
+   * - ``DOSE_MAX``
+     - 0xE000 (3.5)
+
+A dose equal to a limit passes unchanged. A dose below ``DOSE_MIN`` or
+above ``DOSE_MAX``, a saturated one included, is replaced by that limit
+and sets the sticky bit ``CLAMP``. The clamp applies in every pass, so WD
+only ever holds doses within the limits and the next pass deposits those.
+A shot of zero dose, for example, leaves the first pass at ``DOSE_MIN``
+and is corrected from there in the passes that follow.
 
 In passes before the last, the new dose is written to WD for shot ``i``. In
 the last pass, the shot word leaves on ``shot_out_*`` with ``dose'`` in its
@@ -247,25 +268,30 @@
      - the cells outside read as zero (a shot at ``x`` = 0.25 weights
        column -1 of the fine level with zero)
    * - exposure ``E`` of zero
-     - taken as 1, so the new dose saturates at 0xFFFF and ``SAT`` sets,
-       unless the dose or the target is zero, which gives a new dose of 0
+     - taken as 1, so the raw dose exceeds 0xFFFF, the new dose is
+       ``DOSE_MAX`` and both ``SAT`` and ``CLAMP`` set, unless the dose or
+       the target is zero, which gives ``DOSE_MIN`` with ``CLAMP`` set
    * - exposure near zero
-     - the new dose approximates ``dose * target / E``, saturating at
-       0xFFFF with ``SAT`` set when it exceeds that
+     - the new dose approximates ``dose * target / E`` up to ``DOSE_MAX``,
+       above which it is ``DOSE_MAX`` with ``CLAMP`` set, and ``SAT`` as
+       well when the raw dose exceeds 0xFFFF
    * - deposit ``q`` above 0xFFFF
      - ``q`` is 0xFFFF, and ``SAT`` does not set
    * - fine cell sum above 0xFFFF
      - the cell holds 0xFFFF, and ``SAT`` does not set
    * - filter result above 0xFFFF
      - ``H`` or ``V`` is 0xFFFF, and ``SAT`` does not set
-   * - new dose above 0xFFFF
-     - the dose field is 0xFFFF and ``SAT`` sets
+   * - raw dose above 0xFFFF
+     - the dose field is ``DOSE_MAX``, and ``SAT`` and ``CLAMP`` set
+   * - new dose below ``DOSE_MIN`` or above ``DOSE_MAX``
+     - the dose field is that limit and ``CLAMP`` sets. A dose equal to
+       a limit is kept and sets nothing.
    * - write to ``PASSES`` whose resulting value is outside 1 to 3 (0 in
        bits 1:0)
      - SLVERR, and the register keeps its value
    * - unmapped address
      - SLVERR, read data zero, and a write changes nothing
-   * - reserved address 0x030, ``STATUS`` bit 10, bits not listed
+   * - reserved address 0x030, bits not listed
      - read zero, writes ignored with OKAY
    * - 512th shot of a tile without ``shot_in_last``
      - the tile ends all the same and ``NOLAST`` sets. The next shot
@@ -556,8 +582,9 @@
      - ``q = (s0 d) >> 16``, dose times ``s0`` resolved
    * - 13
      - output
-     - dose times ``q`` added, slice at ``2^37``, ``sat16`` into the WD write
-       data or the output word (output stage of the updater)
+     - dose times ``q`` added, slice at ``2^37``, ``sat16`` and the dose
+       limits into the WD write data or the output word (output stage of
+       the updater)
    * - 14
      - write
      - WD port A write request, or the word handed to the output streamer
--- a/doc/verification.rst
+++ b/doc/verification.rst
@@ -260,6 +260,19 @@
        the reciprocal changes the new dose. In the last tile an error of
        one at bit 14 of the dose times ``s0`` changes the new dose.
      - exposure and new dose
+   * - ``test=clamp``
+     - One pass and ``ETA`` 0. One-shot tiles whose raw dose lies one
+       below, at and one above each dose limit, a zero dose and a zero
+       exposure. Tiles of 16 shots inside the limits, with one shot above
+       or below them. Last, a zero-exposure shot against a write of 1 to
+       ``SAT`` and ``CLAMP`` on 21 core edges around it.
+     - Every word, and ``CLAMP`` after every tile. The flag sets for one
+       shot, holds over 200 cycles, another tile, a clear of the other
+       bits and a write without its byte strobe, clears on its own write
+       and sets again. The reserved word reads zero before and after. In
+       the sweep ``CLAMP`` reads as ``SAT`` at every offset, and a later
+       event is never lost where an earlier one was kept.
+     - exposure and new dose, stated outcomes
 
 The register cases of the edges run are these.
 
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -10,7 +10,7 @@
 sys.path.insert(0, os.path.join(REPO, "model"))
 
 import gen_cases  # noqa: E402
-from pec_model import (Config, Shot, build_schedule, column_filter_cycles,  # noqa: E402
+from pec_model import (DOSE_MAX, DOSE_MIN, Config, Shot, build_schedule, column_filter_cycles,  # noqa: E402
                        correct_tile, deposit, estimate_cycles, filter_columns, filter_rows,
                        fine_location, interpolate, interpolation_stalls, read_case, reciprocal,
                        reduce_level)
@@ -171,15 +171,26 @@
 def test_exposure_zero_saturates_the_dose():
     outputs, info = correct_tile([Shot(0x820, 0x820, 0, 100, 0x4000)], Config())
     assert info["passes"][0]["E"] == [0]
-    assert (outputs[0] >> 4) & 0xFFFF == 0xFFFF
-    assert info["sat"]
+    assert info["passes"][0]["raw"][0] > 0xFFFF
+    assert (outputs[0] >> 4) & 0xFFFF == DOSE_MAX
+    assert info["sat"] and info["clamp"]
 
 
-def test_zero_dose_and_zero_target_do_not_saturate():
-    outputs, info = correct_tile([Shot(0x820, 0x820, 0, 100, 0)], Config())
-    assert (outputs[0] >> 4) & 0xFFFF == 0 and not info["sat"]
+def test_zero_dose_and_zero_target_clamp_to_the_minimum():
+    outputs, info = correct_tile([Shot(0x820, 0x820, 0, 100, 0)], Config(passes=1))
+    assert (outputs[0] >> 4) & 0xFFFF == DOSE_MIN and not info["sat"] and info["clamp"]
     outputs, info = correct_tile([centre(10, 10), Shot(0x820, 0x820, 0, 100, 0x4000)], Config(target=0))
-    assert [(word >> 4) & 0xFFFF for word in outputs] == [0, 0] and not info["sat"]
+    assert [(word >> 4) & 0xFFFF for word in outputs] == [DOSE_MIN, DOSE_MIN] and not info["sat"]
+
+
+def test_dose_clamp_at_the_limits():
+    # A lone shot at a cell centre with eta 0 sees its own deposit, so the new dose follows the target
+    for target, raw, dose in ((0x400, 0x3FF, 0x400), (0x401, 0x400, 0x400), (0x402, 0x401, 0x401),
+                              (0xE003, 0xDFFF, 0xDFFF), (0xE004, 0xE000, 0xE000), (0xE005, 0xE001, 0xE000)):
+        outputs, info = correct_tile([centre(10, 10, size=128)], Config(passes=1, eta=0, target=target))
+        assert info["passes"][0]["raw"] == [raw]
+        assert (outputs[0] >> 4) & 0xFFFF == dose
+        assert info["clamp"] == (raw != dose) and not info["sat"]
 
 
 def test_single_shot_hand_computed():
