--- a/rtl/pec_interpolator.sv
+++ b/rtl/pec_interpolator.sv
@@ -1022,11 +1022,21 @@
     end
   end
 
-  // Output stage: truncation only. The column sum is the last adder, so rounding can go into it.
+  // Output stage, rounded half up. The half LSB is added behind the column adders, which stay as
+  // they are, so the change on the routed block stays small. A sum never exceeds 0xFFFF << 12, so
+  // the increment never carries out of 16 bits.
+  (* keep *) logic [27:0] kept_sum_0;
+  (* keep *) logic [27:0] kept_sum_1;
+  (* keep *) logic [27:0] kept_sum_2;
+
+  assign kept_sum_0 = column_sum[0];
+  assign kept_sum_1 = column_sum[1];
+  assign kept_sum_2 = column_sum[2];
+
   always_ff @(posedge clk) begin
-    level_fine   <= column_sum[0][27:12];
-    level_32     <= column_sum[1][27:12];
-    level_16     <= column_sum[2][27:12];
+    level_fine   <= kept_sum_0[27:12] + 16'(kept_sum_0[11]);
+    level_32     <= kept_sum_1[27:12] + 16'(kept_sum_1[11]);
+    level_16     <= kept_sum_2[27:12] + 16'(kept_sum_2[11]);
     level_scaled_dose <= column_scaled_dose;
     level_fields <= column_shot.fields;
     level_last   <= column_shot.last;
--- a/rtl/pec_update_path.sv
+++ b/rtl/pec_update_path.sv
@@ -18,7 +18,7 @@
 //   5      pick         cells a, b, c, d from the read registers and windows, and the
 //                       differences b - a, c - a and d - c
 //   6      row          top = 64 a + fx (b - a) and step = 64 (c - a) + fx ((d - c) - (b - a))
-//   7      level        I_f, I_32, I_16 = (64 top + fy step) >> 12 (output stage of the
+//   7      level        I_f, I_32, I_16 = (64 top + fy step + 2048) >> 12 (output stage of the
 //                       interpolator)
 //   8      backscatter  B = I_32 + (k16 I_16) >> 14
 //   9      exposure     E = I_f + (eta B) >> 14
--- a/model/pec_model.py
+++ b/model/pec_model.py
@@ -129,7 +129,7 @@
     r0, c0, fy, fx = neighbourhood(k, xr, yr)
     top = cell_value(grid, r0, c0) * (64 - fx) + cell_value(grid, r0, c0 + 1) * fx
     bottom = cell_value(grid, r0 + 1, c0) * (64 - fx) + cell_value(grid, r0 + 1, c0 + 1) * fx
-    return (top * (64 - fy) + bottom * fy) >> 12
+    return (top * (64 - fy) + bottom * fy + 2048) >> 12
 
 
 def reciprocal(exposure):
--- a/tb/pec_tb.sv
+++ b/tb/pec_tb.sv
@@ -756,6 +756,8 @@
   bit          widen_config;
   pec_config_t alternatives[$];
   bit          quiet_tiles;
+  bit          capture_outputs;
+  logic [63:0] captured[$];
 
   function automatic void add_candidate(pec_entry entry, pec_config_t settings);
     for (int i = 0; i < entry.candidates; i++) if (entry.settings[i] == settings) return;
@@ -804,6 +806,7 @@
     entry = board[0];
     index = entry.words;
     shot = entry.tile.shot[index];
+    if (capture_outputs) captured.push_back(data);
     if (index == 0) first_word_cycle.push_back(core_cycle + 1);
 
     // every field but the dose passes through
@@ -1699,6 +1702,233 @@
     note($sformatf("%0d tiles finished", tiles_finished));
   endtask
 
+  // Rounding: the dose error of truncated and rounded exposures, seen through the new dose.
+  // ETA is 0, so the exposure is the fine level alone. Zero-area probes sit in a field of cells
+  // of 64 to 255, where one LSB of the exposure moves the new dose by 64 to 256 LSBs.
+
+  localparam int FIELD_ROW = 20;
+  localparam int FIELD_COLUMN = 20;
+  localparam int FIELD_SIZE = 16;
+
+  localparam int PROBE_RANDOM = 0;
+  localparam int PROBE_TIE = 1;
+  localparam int PROBE_BELOW_HALF = 2;
+  localparam int PROBE_TOP_REMAINDER = 3;
+
+  function automatic longint unsigned new_dose_for(longint unsigned dose, longint unsigned target,
+                                                   longint unsigned exposure);
+    longint unsigned reciprocal;
+    longint unsigned value;
+    int              leading;
+    reciprocal = seeded_reciprocal(exposure, leading);
+    value = ((dose * target) * reciprocal) >> (16 + leading);
+    return value > 64'hffff ? 64'hffff : value;
+  endfunction
+
+  // Zero-area probe whose dose gives a new dose near 1.0 at the exposure sum / 4096
+  function automatic logic [63:0] probe_word(int row, int column, int fx, int fy, longint unsigned total,
+                                             int kind, logic [15:0] target);
+    return {12'(64 * (FIELD_COLUMN + column) + fx + 32), 12'(64 * (FIELD_ROW + row) + fy + 32), 10'd0, 10'd1,
+            16'((total * 4) / 64'(target)), 4'(kind)};
+  endfunction
+
+  task automatic test_rounding();
+    pec_config_t     settings;
+    pec_tile         tile;
+    pec_outcome      outcome;
+    int              field[FIELD_SIZE][FIELD_SIZE];
+    int              kind[$];
+    int              kind_count[4];
+    longint unsigned sum[$];
+    longint unsigned probe_dose[$];
+    int              first_probe;
+    int              row;
+    int              column;
+    int              fx;
+    int              fy;
+    int              tries;
+    longint unsigned total;
+    longint unsigned truncated;
+    longint unsigned rounded;
+    longint unsigned expected;
+    longint unsigned got;
+    real             exact;
+    real             ideal;
+    real             exposure_error[2];
+    real             dose_error[2];
+    int              random_probes;
+    int              tie_discriminating;
+    int              misses;
+    watchdog_cycles = 100000;
+    settings = DEFAULT_CONFIG;
+    settings.passes = 1;
+    settings.eta = 0;
+    settings.target = 16'h0100;
+    ready_mode = 0;
+
+    tile = new();
+    tile.name = "rounding field";
+    tile.settings = settings;
+    tile.estimate = 0;
+
+    // field, one cell a shot of dose 1.0 and area v / 4096
+    for (int r = 0; r < FIELD_SIZE; r++) begin
+      for (int c = 0; c < FIELD_SIZE; c++) begin
+        field[r][c] = random_range(64, 255);
+        tile.shot.push_back({6'(FIELD_COLUMN + c), 6'd32, 6'(FIELD_ROW + r), 6'd32,
+                             10'(field[r][c]), 10'd1, 16'h4000, 4'd0});
+      end
+    end
+    first_probe = tile.shot.size();
+
+    // ties along x and along y, then remainders of 2048, 2047 and 4095 anywhere
+    for (int i = 0; i < 4; i++) kind_count[i] = 0;
+    for (int r = 0; r < FIELD_SIZE - 1 && kind_count[PROBE_TIE] < 24; r++) begin
+      for (int c = 0; c < FIELD_SIZE - 1 && kind_count[PROBE_TIE] < 24; c++) begin
+        fx = kind_count[PROBE_TIE] < 16 ? 32 : 0;
+        fy = 32 - fx;
+        total = 64'((field[r][c] * (64 - fx) + field[r][c + 1] * fx) * (64 - fy)
+                    + (field[r + 1][c] * (64 - fx) + field[r + 1][c + 1] * fx) * fy);
+        if (total % 4096 == 2048) begin
+          kind.push_back(PROBE_TIE);
+          sum.push_back(total);
+          tile.shot.push_back(probe_word(r, c, fx, fy, total, PROBE_TIE, settings.target));
+          kind_count[PROBE_TIE]++;
+        end
+      end
+    end
+    tries = 0;
+    while ((kind_count[PROBE_TIE] < 32 || kind_count[PROBE_BELOW_HALF] < 8 || kind_count[PROBE_TOP_REMAINDER] < 8)
+           && tries < 4000000) begin
+      int found;
+      row = random_range(0, FIELD_SIZE - 2);
+      column = random_range(0, FIELD_SIZE - 2);
+      fx = random_range(0, 63);
+      fy = random_range(0, 63);
+      total = 64'((field[row][column] * (64 - fx) + field[row][column + 1] * fx) * (64 - fy)
+                  + (field[row + 1][column] * (64 - fx) + field[row + 1][column + 1] * fx) * fy);
+      found = -1;
+      if (total % 4096 == 2048 && kind_count[PROBE_TIE] < 32) found = PROBE_TIE;
+      if (total % 4096 == 2047 && kind_count[PROBE_BELOW_HALF] < 8) found = PROBE_BELOW_HALF;
+      if (total % 4096 == 4095 && kind_count[PROBE_TOP_REMAINDER] < 8) found = PROBE_TOP_REMAINDER;
+      if (found >= 0) begin
+        kind.push_back(found);
+        sum.push_back(total);
+        tile.shot.push_back(probe_word(row, column, fx, fy, total, found, settings.target));
+        kind_count[found]++;
+      end
+      tries++;
+    end
+    if (kind_count[PROBE_TIE] < 32 || kind_count[PROBE_BELOW_HALF] < 8 || kind_count[PROBE_TOP_REMAINDER] < 8) begin
+      fail($sformatf("rounding probes not found: %0d ties, %0d at 2047, %0d at 4095", kind_count[PROBE_TIE],
+                     kind_count[PROBE_BELOW_HALF], kind_count[PROBE_TOP_REMAINDER]));
+    end
+
+    // random positions
+    while (tile.shot.size() < 512) begin
+      row = random_range(0, FIELD_SIZE - 2);
+      column = random_range(0, FIELD_SIZE - 2);
+      fx = random_range(0, 63);
+      fy = random_range(0, 63);
+      total = 64'((field[row][column] * (64 - fx) + field[row][column + 1] * fx) * (64 - fy)
+                  + (field[row + 1][column] * (64 - fx) + field[row + 1][column + 1] * fx) * fy);
+      kind.push_back(PROBE_RANDOM);
+      sum.push_back(total);
+      tile.shot.push_back(probe_word(row, column, fx, fy, total, PROBE_RANDOM, settings.target));
+      kind_count[PROBE_RANDOM]++;
+    end
+
+    foreach (sum[i]) probe_dose.push_back(64'(tile.shot[first_probe + i][19:4]));
+    tile.count = tile.shot.size();
+    outcome = reference(tile.shot, settings);
+    tile.result = outcome.word;
+    tile.saturates = outcome.saturates;
+
+    captured.delete();
+    capture_outputs = 1;
+    run_list.delete();
+    run_list.push_back(tile);
+    feed_tiles(1, 1);
+    capture_outputs = 0;
+    if (captured.size() != tile.count) begin
+      fail($sformatf("rounding field: %0d of %0d words captured", captured.size(), tile.count));
+      return;
+    end
+
+    // each probe against its exposure rounded half up, and the bias over the random probes
+    for (int m = 0; m < 2; m++) begin
+      exposure_error[m] = 0.0;
+      dose_error[m] = 0.0;
+    end
+    random_probes = 0;
+    tie_discriminating = 0;
+    misses = 0;
+    foreach (sum[i]) begin
+      truncated = sum[i] >> 12;
+      rounded = (sum[i] + 2048) >> 12;
+      expected = new_dose_for(probe_dose[i], 64'(settings.target), rounded);
+      got = 64'(captured[first_probe + i][19:4]);
+      if (got != expected) begin
+        misses++;
+        if (misses <= 8) begin
+          fail($sformatf("rounding probe %0d (kind %0d, sum %0d, remainder %0d): dose %h, expected %h for exposure %0d, truncation gives %h",
+                         i, kind[i], sum[i], sum[i] % 4096, got, expected, rounded,
+                         new_dose_for(probe_dose[i], 64'(settings.target), truncated)));
+        end
+      end
+      if (kind[i] == PROBE_TIE && expected != new_dose_for(probe_dose[i], 64'(settings.target), truncated)) begin
+        tie_discriminating++;
+      end
+      if (kind[i] == PROBE_RANDOM) begin
+        exact = real'(sum[i]) / 4096.0;
+        ideal = real'(probe_dose[i]) * real'(settings.target) / exact;
+        exposure_error[0] += real'(truncated) - exact;
+        exposure_error[1] += real'(rounded) - exact;
+        dose_error[0] += (real'(new_dose_for(probe_dose[i], 64'(settings.target), truncated)) - ideal) / ideal;
+        dose_error[1] += (real'(got) - ideal) / ideal;
+        random_probes++;
+      end
+    end
+    for (int m = 0; m < 2; m++) begin
+      exposure_error[m] /= real'(random_probes);
+      dose_error[m] /= real'(random_probes);
+    end
+    note($sformatf("rounding: %0d ties, %0d remainders of 2047, %0d of 4095 and %0d random probes; %0d of %0d probes off",
+                   kind_count[PROBE_TIE], kind_count[PROBE_BELOW_HALF], kind_count[PROBE_TOP_REMAINDER],
+                   random_probes, misses, sum.size()));
+    note($sformatf("rounding: %0d of %0d ties give a new dose other than truncation would", tie_discriminating,
+                   kind_count[PROBE_TIE]));
+    $display("rounding: mean exposure error over the random probes, truncation %.4f LSB, half up %.4f LSB",
+             exposure_error[0], exposure_error[1]);
+    $display("rounding: mean dose error against dose * target / E, truncation %.4f%%, block %.4f%%",
+             100.0 * dose_error[0], 100.0 * dose_error[1]);
+    if (tie_discriminating < kind_count[PROBE_TIE] / 2) fail("too few ties tell rounding from truncation");
+    if (dose_error[1] > dose_error[0] / 4.0 || dose_error[1] < -dose_error[0] / 4.0) begin
+      fail($sformatf("dose bias of the block %.4f%% is not below a quarter of truncation's %.4f%%",
+                     100.0 * dose_error[1], 100.0 * dose_error[0]));
+    end
+
+    // top of the range: 0xFFFE and a half goes to 0xFFFF and never past it
+    tile = new();
+    tile.name = "rounding at the top of the range";
+    tile.settings = settings;
+    tile.settings.target = 16'h0800;
+    tile.estimate = 0;
+    tile.shot.push_back({12'(64 * 40 + 32), 12'(64 * 40 + 32), 10'd255, 10'd257, 16'h4000, 4'd0});
+    tile.shot.push_back({12'(64 * 41 + 32), 12'(64 * 40 + 32), 10'd302, 10'd217, 16'h4000, 4'd0});
+    tile.shot.push_back({12'(64 * 40 + 32), 12'(64 * 40 + 32), 10'd0, 10'd1, 16'h4000, 4'd1});
+    tile.shot.push_back({12'(64 * 40 + 33), 12'(64 * 40 + 32), 10'd0, 10'd1, 16'h4000, 4'd2});
+    tile.shot.push_back({12'(64 * 40 + 64), 12'(64 * 40 + 32), 10'd0, 10'd1, 16'h4000, 4'd3});
+    tile.shot.push_back({12'(64 * 40 + 65), 12'(64 * 40 + 32), 10'd0, 10'd1, 16'h4000, 4'd4});
+    tile.count = tile.shot.size();
+    outcome = reference(tile.shot, tile.settings);
+    tile.result = outcome.word;
+    tile.saturates = outcome.saturates;
+    run_list.delete();
+    run_list.push_back(tile);
+    feed_tiles(1, 1);
+  endtask
+
   // Sticky bits: events on both cfg_clk phases, and a clear on every core edge around an event
 
   pec_tile     nolast_tile;
@@ -2516,6 +2746,7 @@
     tiles_finished = 0;
     widen_config = 0;
     quiet_tiles = 0;
+    capture_outputs = 0;
     ready_mode = 0;
     ready_pace = 1;
     background_run = 0;
@@ -2551,7 +2782,7 @@
     check_reset_values("after reset");
 
     case (test_name)
-      "build", "reciprocal": case_file = "";
+      "build", "reciprocal", "rounding": case_file = "";
       "workload": case_file = "workload.hex";
       "sticky", "edges": case_file = "edges.hex";
       default: case_file = "random_tiles.hex";
@@ -2573,6 +2804,7 @@
       end
       "edges": test_edges();
       "reciprocal": test_reciprocal();
+      "rounding": test_rounding();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     core_wait(20);
--- a/tb/pec_tb_pkg.sv
+++ b/tb/pec_tb_pkg.sv
@@ -239,7 +239,7 @@
       fy = 64'((v >>> level) & 63);
       top = level_cell(level, r0, c0) * (64 - fx) + level_cell(level, r0, c0 + 1) * fx;
       bottom = level_cell(level, r0 + 1, c0) * (64 - fx) + level_cell(level, r0 + 1, c0 + 1) * fx;
-      return (top * (64 - fy) + bottom * fy) >> 12;
+      return (top * (64 - fy) + bottom * fy + 2048) >> 12;
     endfunction
 
     function pec_outcome run(logic [63:0] shot[$], pec_config_t settings);
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -190,12 +190,15 @@
 
    top = G[r0][c0]*(64 - fx)   + G[r0][c0+1]*fx
    bot = G[r0+1][c0]*(64 - fx) + G[r0+1][c0+1]*fx
-   I   = (top*(64 - fy) + bot*fy) >> 12
+   I   = (top*(64 - fy) + bot*fy + 2048) >> 12
 
 ``G`` is ``F``, ``V32`` or ``V16``, and gives ``I_f``, ``I_32`` and ``I_16``.
 The shift by 32 fine units of the level's cell (half a cell) places the
-cell values at their centres. The final ``>> 12`` truncates. The rounding
-change replaces it by ``(... + 2048) >> 12``.
+cell values at their centres. The final shift rounds half up, so a sum
+that lies exactly half an LSB above a whole value goes to the value above.
+Plain truncation would make every ``I`` low by half an LSB on average, and
+the new dose high by the same fraction of ``E``. The largest sum, 0xFFFF
+times 4096, still gives 0xFFFF.
 
 Exposure and new dose
 ~~~~~~~~~~~~~~~~~~~~~
@@ -535,8 +538,8 @@
      - ``top = 64 a + fx (b - a)`` and ``step = 64 (c - a) + fx ((d - c) - (b - a))``
    * - 7
      - level
-     - ``I = (64 top + fy step) >> 12`` for the three levels (output stage of
-       the interpolator)
+     - ``I = (64 top + fy step + 2048) >> 12`` for the three levels (output
+       stage of the interpolator)
    * - 8
      - backscatter
      - ``B = I_32 + (k16 I_16) >> 14``
--- a/doc/verification.rst
+++ b/doc/verification.rst
@@ -260,6 +260,19 @@
        the reciprocal changes the new dose. In the last tile an error of
        one at bit 14 of the dose times ``s0`` changes the new dose.
      - exposure and new dose
+   * - ``test=rounding``
+     - One pass, ``ETA`` 0 and ``TARGET`` 0x0100, so the exposure is the
+       fine level alone. A field of 16 x 16 fine cells of 64 to 255 and
+       zero-area probes in it: 32 ties, where the sum lies exactly half an
+       LSB above a whole value, 8 remainders of 2047 and 8 of 4095 (in
+       1/4096 LSB), and random positions up to 512 shots. Then a tile
+       with cells of 0xFFFF and 0xFFFE and probes at and around 0xFFFE
+       and a half.
+     - Every word, and each probe's new dose against its exposure rounded
+       half up. The run prints the mean exposure and dose error of
+       truncation and of the block over the random probes, and fails
+       unless the block's dose bias is below a quarter of truncation's.
+     - interpolation
 
 The register cases of the edges run are these.
 
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -123,13 +123,19 @@
     assert interpolate(fine, 0, 11 * 64 + 32, row_centre) == 0
 
 
-def test_interpolation_weights_in_y_and_truncation():
+def test_interpolation_weights_in_y_and_rounding():
     fine = empty(64)
     fine[7][10] = 3
     fine[8][10] = 2
-    assert interpolate(fine, 0, 10 * 64 + 32, 8 * 64) == (3 * 32 * 64 + 2 * 32 * 64) >> 12
+    assert interpolate(fine, 0, 10 * 64 + 32, 8 * 64) == 3
     fine[7][9] = 1
     assert interpolate(fine, 0, 10 * 64, 7 * 64 + 32) == 2
+    fine[7][9] = 2
+    assert interpolate(fine, 0, 10 * 64 + 16, 7 * 64 + 32) == 3
+    fine[7][10] = 0xFFFF
+    fine[7][11] = 0xFFFE
+    assert interpolate(fine, 0, 11 * 64, 7 * 64 + 32) == 0xFFFF
+    assert interpolate(fine, 0, 11 * 64 + 16, 7 * 64 + 32) == 0xFFFE
 
 
 def test_interpolation_at_grid_edges_reads_zero_outside():
@@ -194,13 +200,13 @@
     assert all(record["V32"][r][c] == value for (r, c), value in v32.items())
     top = v32[14, 14] * 16 + v32[14, 15] * 48
     bottom = v32[15, 14] * 16 + v32[15, 15] * 48
-    assert record["I_32"] == [(top * 16 + bottom * 48) >> 12] == [121]
+    assert record["I_32"] == [(top * 16 + bottom * 48 + 2048) >> 12] == [121]
 
     v16 = {(7, 7): 0x24, (7, 8): 0x18, (8, 7): 0x18, (8, 8): 0x10}
     assert all(record["V16"][r][c] == value for (r, c), value in v16.items())
     top = v16[7, 7] * 56 + v16[7, 8] * 8
     bottom = v16[8, 7] * 56 + v16[8, 8] * 8
-    assert record["I_16"] == [(top * 56 + bottom * 8) >> 12] == [33]
+    assert record["I_16"] == [(top * 56 + bottom * 8 + 2048) >> 12] == [33]
 
     assert record["B"] == [121 + 16]
     assert record["E"] == [0x1000 + 68]
