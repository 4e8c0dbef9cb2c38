// Testbench types and the bit-exact reference of the correction function

`timescale 1ns / 1ps

package pec_tb_pkg;

  typedef struct packed {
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
  } pec_config_t;

  localparam pec_config_t DEFAULT_CONFIG = '{
    passes:  2'd3,
    eta:     16'h2000,
    k16:     16'h2000,
    target:  16'h0800,
    tap32_0: 16'h6000,
    tap32_1: 16'h4000,
    tap32_2: 16'h1000,
    tap16_0: 16'h6000,
    tap16_1: 16'h4000,
    tap16_2: 16'h1000
  };

  // Differs from the defaults in every field, so a set torn between the two shows
  localparam pec_config_t OTHER_CONFIG = '{
    passes:  2'd2,
    eta:     16'h3000,
    k16:     16'h1000,
    target:  16'h0a00,
    tap32_0: 16'h5000,
    tap32_1: 16'h4400,
    tap32_2: 16'h1400,
    tap16_0: 16'h7000,
    tap16_1: 16'h3800,
    tap16_2: 16'h0400
  };

  // Sets of the reload run, committed before and after a reset. They differ from each other and
  // from the defaults in every field, and each has its own pass count.
  localparam pec_config_t BEFORE_RESET_CONFIG = '{
    passes:  2'd2,
    eta:     16'h2800,
    k16:     16'h1800,
    target:  16'h04a4,
    tap32_0: 16'h5800,
    tap32_1: 16'h4200,
    tap32_2: 16'h1200,
    tap16_0: 16'h6800,
    tap16_1: 16'h3c00,
    tap16_2: 16'h0c00
  };

  localparam pec_config_t AFTER_RESET_CONFIG = '{
    passes:  2'd1,
    eta:     16'h1c00,
    k16:     16'h2c00,
    target:  16'h0610,
    tap32_0: 16'h6400,
    tap32_1: 16'h3e00,
    tap32_2: 16'h0f00,
    tap16_0: 16'h5c00,
    tap16_1: 16'h4600,
    tap16_2: 16'h1600
  };

  // Register fields in address order from PASSES (0x008) on
  function automatic logic [15:0] config_field(pec_config_t settings, int index);
    case (index)
      0: return {14'd0, settings.passes};
      1: return settings.eta;
      2: return settings.k16;
      3: return settings.target;
      4: return settings.tap32_0;
      5: return settings.tap32_1;
      6: return settings.tap32_2;
      7: return settings.tap16_0;
      8: return settings.tap16_1;
      default: return settings.tap16_2;
    endcase
  endfunction

  function automatic string config_text(pec_config_t settings);
    return $sformatf("passes %0d eta %h k16 %h target %h tap32 %h %h %h tap16 %h %h %h",
                     settings.passes, settings.eta, settings.k16, settings.target,
                     settings.tap32_0, settings.tap32_1, settings.tap32_2,
                     settings.tap16_0, settings.tap16_1, settings.tap16_2);
  endfunction

  function automatic string shot_text(logic [63:0] word);
    return $sformatf("x %h y %h w %h h %h dose %h flags %h",
                     word[63:52], word[51:40], word[39:30], word[29:20], word[19:4], word[3:0]);
  endfunction

  class pec_outcome;
    logic [63:0] word[$];
    bit          saturates;
  endclass

  class pec_tile;
    string       name;
    int          count;
    bit          no_last;
    bit          saturates;
    pec_config_t settings;
    logic [63:0] estimate;
    logic [63:0] shot[$];
    logic [63:0] result[$];
    pec_config_t other_settings[$];
    pec_outcome  other_outcome[$];
  endclass

  // One tile on its way through the block, with every configuration it may run with
  class pec_entry;
    pec_tile     tile;
    int          serial;
    int          candidates;
    pec_config_t settings[3];
    pec_outcome  outcome[3];
    bit          matching[3];
    string       first_miss[3];
    int          words;
    int          field_errors;
    longint      accept_cycle;
  endclass

  // Reciprocal s1 of max(E, 1) from the seed table and one Newton step, and the position of the
  // leading one
  function automatic longint unsigned seeded_reciprocal(longint unsigned exposure, output int leading);
    longint unsigned mantissa;
    longint unsigned seed;
    longint unsigned product;
    longint unsigned error_term;
    if (exposure == 0) exposure = 1;
    leading = 0;
    for (int b = 0; b < 22; b++) if (exposure[b]) leading = b;
    mantissa = exposure << (21 - leading);
    seed = (64'd1 << 23) / (129 + 2 * ((mantissa >> 15) & 63));
    product = (mantissa >> 6) * seed;
    error_term = ((64'd1 << 32) - product) >> 15;
    return (seed * error_term) >> 16;
  endfunction

  // Bit-exact model of a tile. A class, so Verilator keeps one copy instead of inlining it at every call.
  class pec_reference;
    int unsigned fine_grid[64][64];
    int unsigned coarse_base[2][32][32];
    int unsigned coarse_row[2][32][32];
    int unsigned coarse_final[2][32][32];

    function int unsigned sat16(longint unsigned value);
      if (value > 64'hffff) return 32'hffff;
      return 32'(value);
    endfunction

    function longint unsigned base_cell(int level, int size, int row, int column);
      if (row < 0 || column < 0 || row >= size || column >= size) return 0;
      return 64'(coarse_base[level][row][column]);
    endfunction

    function longint unsigned row_cell(int level, int size, int row, int column);
      if (row < 0 || column < 0 || row >= size || column >= size) return 0;
      return 64'(coarse_row[level][row][column]);
    endfunction

    // Level 0 is the fine grid, 1 the filtered 32x32 level, 2 the filtered 16x16 level
    function longint unsigned level_cell(int level, int row, int column);
      int size;
      size = 64 >> level;
      if (row < 0 || column < 0 || row >= size || column >= size) return 0;
      if (level == 0) return 64'(fine_grid[row][column]);
      return 64'(coarse_final[level - 1][row][column]);
    endfunction

    function void clear_fine(int size);
      for (int r = 0; r < size; r++) begin
        for (int c = 0; c < size; c++) fine_grid[r][c] = 0;
      end
    endfunction

    function void reduce(int size);
      for (int r = 0; r < size; r++) begin
        for (int c = 0; c < size; c++) begin
          coarse_base[0][r][c] = (fine_grid[2*r][2*c] + fine_grid[2*r][2*c+1]
                                  + fine_grid[2*r+1][2*c] + fine_grid[2*r+1][2*c+1]) >> 2;
        end
      end
      for (int r = 0; r < size / 2; r++) begin
        for (int c = 0; c < size / 2; c++) begin
          coarse_base[1][r][c] = (coarse_base[0][2*r][2*c] + coarse_base[0][2*r][2*c+1]
                                  + coarse_base[0][2*r+1][2*c] + coarse_base[0][2*r+1][2*c+1]) >> 2;
        end
      end
    endfunction

    function void filter_level(int level, int size, longint unsigned t0, longint unsigned t1,
                               longint unsigned t2);
      longint unsigned sum;
      for (int r = 0; r < size; r++) begin
        for (int c = 0; c < size; c++) begin
          sum = t0 * base_cell(level, size, r, c)
              + t1 * (base_cell(level, size, r, c - 1) + base_cell(level, size, r, c + 1))
              + t2 * (base_cell(level, size, r, c - 2) + base_cell(level, size, r, c + 2));
          coarse_row[level][r][c] = sat16(sum >> 16);
        end
      end
      for (int r = 0; r < size; r++) begin
        for (int c = 0; c < size; c++) begin
          sum = t0 * row_cell(level, size, r, c)
              + t1 * (row_cell(level, size, r - 1, c) + row_cell(level, size, r + 1, c))
              + t2 * (row_cell(level, size, r - 2, c) + row_cell(level, size, r + 2, c));
          coarse_final[level][r][c] = sat16(sum >> 16);
        end
      end
    endfunction

    function longint unsigned interpolate(int level, int x, int y);
      int u;
      int v;
      int c0;
      int r0;
      longint unsigned fx;
      longint unsigned fy;
      longint unsigned top;
      longint unsigned bottom;
      u = x - 32 * (1 << level);
      v = y - 32 * (1 << level);
      c0 = u >>> (6 + level);
      r0 = v >>> (6 + level);
      fx = 64'((u >>> level) & 63);
      fy = 64'((v >>> level) & 63);
      top = level_cell(level, r0, c0) * (64 - fx) + level_cell(level, r0, c0 + 1) * fx;
      bottom = level_cell(level, r0 + 1, c0) * (64 - fx) + level_cell(level, r0 + 1, c0 + 1) * fx;
      return (top * (64 - fy) + bottom * fy) >> 12;
    endfunction

    function pec_outcome run(logic [63:0] shot[$], pec_config_t settings);
      pec_outcome outcome;
      longint unsigned dose[$];
      longint unsigned next_dose[$];
      longint unsigned deposit;
      longint unsigned exposure_fine;
      longint unsigned exposure_32;
      longint unsigned exposure_16;
      longint unsigned backscatter;
      longint unsigned exposure;
      longint unsigned reciprocal;
      longint unsigned new_dose;
      int row;
      int column;
      int leading;
      int count;
      outcome = new();
      count = shot.size();
      for (int i = 0; i < count; i++) dose.push_back(64'(shot[i][19:4]));

      for (int pass = 1; pass <= int'(settings.passes); pass++) begin

        // deposit
        clear_fine(64);
        for (int i = 0; i < count; i++) begin
          deposit = 64'(sat16((dose[i] * 64'(shot[i][39:30]) * 64'(shot[i][29:20])) >> 14));
          row = int'(shot[i][51:46]);
          column = int'(shot[i][63:58]);
          fine_grid[row][column] = sat16(64'(fine_grid[row][column]) + deposit);
        end

        // reduce
        reduce(32);

        // filter
        filter_level(0, 32, 64'(settings.tap32_0), 64'(settings.tap32_1), 64'(settings.tap32_2));
        filter_level(1, 16, 64'(settings.tap16_0), 64'(settings.tap16_1), 64'(settings.tap16_2));

        // interpolate and update
        next_dose.delete();
        for (int i = 0; i < count; i++) begin
          exposure_fine = interpolate(0, int'(shot[i][63:52]), int'(shot[i][51:40]));
          exposure_32 = interpolate(1, int'(shot[i][63:52]), int'(shot[i][51:40]));
          exposure_16 = interpolate(2, int'(shot[i][63:52]), int'(shot[i][51:40]));
          backscatter = exposure_32 + ((64'(settings.k16) * exposure_16) >> 14);
          exposure = exposure_fine + ((64'(settings.eta) * backscatter) >> 14);
          reciprocal = seeded_reciprocal(exposure, leading);
          new_dose = ((dose[i] * 64'(settings.target)) * reciprocal) >> (16 + leading);
          if (new_dose > 64'hffff) begin
            outcome.saturates = 1;
            new_dose = 64'hffff;
          end
          next_dose.push_back(new_dose);
        end
        dose = next_dose;
      end

      for (int i = 0; i < count; i++) outcome.word.push_back({shot[i][63:20], dose[i][15:0], shot[i][3:0]});
      return outcome;
    endfunction
  endclass

  function automatic pec_outcome reference(logic [63:0] shot[$], pec_config_t settings);
    pec_reference model;
    model = new();
    return model.run(shot, settings);
  endfunction

  // Outcome of a tile under a configuration, from the case file when it has one
  function automatic pec_outcome outcome_for(pec_tile tile, pec_config_t settings);
    pec_outcome outcome;
    if (settings == tile.settings && tile.result.size() == tile.count) begin
      outcome = new();
      outcome.word = tile.result;
      outcome.saturates = tile.saturates;
      return outcome;
    end
    foreach (tile.other_settings[i]) begin
      if (tile.other_settings[i] == settings) return tile.other_outcome[i];
    end
    outcome = reference(tile.shot, settings);
    tile.other_settings.push_back(settings);
    tile.other_outcome.push_back(outcome);
    return outcome;
  endfunction

endpackage
