// Dose updater. The exposure is summed from the three levels, its reciprocal is seeded from a
// 64-entry table and refined by one Newton step, and the dose is scaled by target over
// exposure. With e = 2^16 + d the Newton step gives s1 = s0 + q for small d and q, so we form
// the product with s0 alongside the step and leave only the product with the 10-bit q to the
// output stage. The scaled dose is shifted left by 21 - n first, which turns the final shift
// by 16 + n into a fixed slice at 2^37.

module pec_updater (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         interp_start,
  input  logic         last_pass,
  input  logic [15:0]  eta,
  input  logic [15:0]  k16,

  input  logic         level_valid,
  input  logic         level_last,
  input  logic [15:0]  level_fine,
  input  logic [15:0]  level_32,
  input  logic [15:0]  level_16,
  input  logic [31:0]  level_scaled_dose,
  input  logic [47:0]  level_fields,

  output logic         upd_wd_wr_en,
  output logic [8:0]   upd_wd_wr_addr,
  output logic [15:0]  upd_wd_wr_data,
  output logic         handover_valid,
  output logic         handover_last,
  output logic [63:0]  handover_word,
  output logic         sat_event
);

  localparam int ScaledBits = 38;
  localparam int ProductBits = 54;

  typedef logic [ProductBits-1:0] row_t;

  // Radix-4 Booth digit as {negative, two, one}
  typedef logic [2:0] digit_t;

  typedef struct packed {
    logic [47:0] fields;
    logic        last;
  } shot_t;

  function automatic digit_t booth_digit(input logic [2:0] code);
    digit_t digit;
    digit[2] = code[2] && !(code[1] && code[0]);
    digit[1] = (code[2] && !code[1] && !code[0]) || (!code[2] && code[1] && code[0]);
    digit[0] = code[1] ^ code[0];
    return digit;
  endfunction

  function automatic logic [26:0] unsigned_digits(input logic [15:0] value);
    logic [26:0]     digits;
    logic [18:0]     padded;
    padded = {2'b00, value, 1'b0};
    for (int j = 0; j < 9; j++) begin
      digits[3 * j +: 3] = booth_digit(padded[2 * j +: 3]);
    end
    return digits;
  endfunction

  function automatic logic [14:0] signed_digits(input logic [9:0] value);
    logic [14:0]     digits;
    logic [10:0]     padded;
    padded = {value, 1'b0};
    for (int j = 0; j < 5; j++) begin
      digits[3 * j +: 3] = booth_digit(padded[2 * j +: 3]);
    end
    return digits;
  endfunction

  // Partial product of digit j, width + 2 bits at 4^j. A row that can be negative carries its
  // sign inverted in the top bit, and booth_offset gives the constant that this leaves over.
  // The plus one of a negative digit goes into the free low bits of the next row.
  function automatic row_t booth_row(input row_t multiplicand, input int width, input digit_t digit,
                                     input int j, input logic signed_row);
    row_t magnitude;
    row_t row;
    row_t field;
    field     = (row_t'(1) << (width + 1)) - row_t'(1);
    magnitude = ({ProductBits{digit[0]}} & multiplicand) | ({ProductBits{digit[1]}} & multiplicand << 1);
    row       = (digit[2] ? ~magnitude : magnitude) & field;
    if (signed_row) begin
      row[width + 1] = !digit[2];
    end
    return row << (2 * j);
  endfunction

  function automatic row_t booth_offset(input int width, input int signed_rows);
    row_t total;
    total = '0;
    for (int j = 0; j < signed_rows; j++) begin
      total = total + (row_t'(1) << (width + 1 + 2 * j));
    end
    return -total;
  endfunction

  function automatic row_t negative_bit(input logic negative, input int j);
    return row_t'(negative) << (2 * j);
  endfunction

  // Carry-save adder, {carry, sum}
  function automatic logic [2 * ProductBits - 1:0] csa(input row_t a, input row_t b, input row_t c);
    row_t sum;
    row_t carry;
    sum   = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // Kogge-Stone adder, of which synthesis keeps the prefix nodes of the bits in use
  function automatic row_t fast_add(input row_t a, input row_t b);
    row_t generate_bits;
    row_t propagate_bits;
    row_t next_generate;
    row_t next_propagate;
    generate_bits  = a & b;
    propagate_bits = a ^ b;
    for (int level = 0; level < 6; level++) begin
      next_generate  = generate_bits;
      next_propagate = propagate_bits;
      for (int i = 1 << level; i < ProductBits; i++) begin
        next_generate[i]  = generate_bits[i] | (propagate_bits[i] & generate_bits[i - (1 << level)]);
        next_propagate[i] = propagate_bits[i] & propagate_bits[i - (1 << level)];
      end
      generate_bits  = next_generate;
      propagate_bits = next_propagate;
    end
    return (a ^ b) ^ {generate_bits[ProductBits-2:0], 1'b0};
  endfunction

  // Wallace trees of 3:2 adders over whole rows, {carry, sum}
  function automatic logic [2 * ProductBits - 1:0] compress6(input logic [5:0][ProductBits-1:0] rows);
    logic [2 * ProductBits - 1:0] first_a;
    logic [2 * ProductBits - 1:0] first_b;
    logic [2 * ProductBits - 1:0] second;
    first_a = csa(rows[0], rows[1], rows[2]);
    first_b = csa(rows[3], rows[4], rows[5]);
    second  = csa(first_a[ProductBits-1:0], first_a[2*ProductBits-1:ProductBits], first_b[ProductBits-1:0]);
    return csa(second[ProductBits-1:0], second[2*ProductBits-1:ProductBits],
               first_b[2*ProductBits-1:ProductBits]);
  endfunction

  function automatic logic [2 * ProductBits - 1:0] compress7(input logic [6:0][ProductBits-1:0] rows);
    logic [2 * ProductBits - 1:0] first_a;
    logic [2 * ProductBits - 1:0] first_b;
    logic [2 * ProductBits - 1:0] second;
    logic [2 * ProductBits - 1:0] third;
    first_a = csa(rows[0], rows[1], rows[2]);
    first_b = csa(rows[3], rows[4], rows[5]);
    second  = csa(first_a[ProductBits-1:0], first_a[2*ProductBits-1:ProductBits], first_b[ProductBits-1:0]);
    third   = csa(first_b[2*ProductBits-1:ProductBits], rows[6], second[ProductBits-1:0]);
    return csa(third[ProductBits-1:0], third[2*ProductBits-1:ProductBits],
               second[2*ProductBits-1:ProductBits]);
  endfunction

  function automatic logic [2 * ProductBits - 1:0] compress10(input logic [9:0][ProductBits-1:0] rows);
    logic [2 * ProductBits - 1:0] first_a;
    logic [2 * ProductBits - 1:0] first_b;
    logic [2 * ProductBits - 1:0] first_c;
    logic [2 * ProductBits - 1:0] second_a;
    logic [2 * ProductBits - 1:0] second_b;
    logic [2 * ProductBits - 1:0] third;
    logic [2 * ProductBits - 1:0] fourth;
    first_a  = csa(rows[0], rows[1], rows[2]);
    first_b  = csa(rows[3], rows[4], rows[5]);
    first_c  = csa(rows[6], rows[7], rows[8]);
    second_a = csa(first_a[ProductBits-1:0], first_a[2*ProductBits-1:ProductBits], first_b[ProductBits-1:0]);
    second_b = csa(first_b[2*ProductBits-1:ProductBits], first_c[ProductBits-1:0],
                   first_c[2*ProductBits-1:ProductBits]);
    third    = csa(second_a[ProductBits-1:0], second_a[2*ProductBits-1:ProductBits], second_b[ProductBits-1:0]);
    fourth   = csa(second_b[2*ProductBits-1:ProductBits], rows[9], third[ProductBits-1:0]);
    return csa(fourth[ProductBits-1:0], fourth[2*ProductBits-1:ProductBits],
               third[2*ProductBits-1:ProductBits]);
  endfunction

  function automatic logic [2 * ProductBits - 1:0] compress11(input logic [10:0][ProductBits-1:0] rows);
    logic [2 * ProductBits - 1:0] first_a;
    logic [2 * ProductBits - 1:0] first_b;
    logic [2 * ProductBits - 1:0] first_c;
    logic [2 * ProductBits - 1:0] second_a;
    logic [2 * ProductBits - 1:0] second_b;
    logic [2 * ProductBits - 1:0] third_a;
    logic [2 * ProductBits - 1:0] third_b;
    logic [2 * ProductBits - 1:0] fourth;
    first_a  = csa(rows[0], rows[1], rows[2]);
    first_b  = csa(rows[3], rows[4], rows[5]);
    first_c  = csa(rows[6], rows[7], rows[8]);
    second_a = csa(first_a[ProductBits-1:0], first_a[2*ProductBits-1:ProductBits], first_b[ProductBits-1:0]);
    second_b = csa(first_b[2*ProductBits-1:ProductBits], first_c[ProductBits-1:0],
                   first_c[2*ProductBits-1:ProductBits]);
    third_a  = csa(second_a[ProductBits-1:0], second_a[2*ProductBits-1:ProductBits], second_b[ProductBits-1:0]);
    third_b  = csa(second_b[2*ProductBits-1:ProductBits], rows[9], rows[10]);
    fourth   = csa(third_a[ProductBits-1:0], third_a[2*ProductBits-1:ProductBits], third_b[ProductBits-1:0]);
    return csa(fourth[ProductBits-1:0], fourth[2*ProductBits-1:ProductBits],
               third_b[2*ProductBits-1:ProductBits]);
  endfunction

  // Leading zeros of a word with at least one bit set, merged pairwise so the upper count
  // bits settle first
  function automatic logic [4:0] leading_zeros(input logic [31:0] word);
    logic       found [32];
    logic [4:0] count [32];
    for (int i = 0; i < 16; i++) begin
      found[i] = word[2 * i + 1] || word[2 * i];
      count[i] = {4'd0, !word[2 * i + 1]};
    end
    for (int level = 1; level < 5; level++) begin
      for (int i = 0; i < (16 >> level); i++) begin
        count[i] = found[2 * i + 1] ? count[2 * i + 1] : (count[2 * i] | (5'd1 << level));
        found[i] = found[2 * i + 1] || found[2 * i];
      end
    end
    return count[0];
  endfunction

  // Seed table, the Newton residue base and the Booth digits of s0 for each segment. For
  // m16 = 2^15 + 2^9 f + l the residue 2^31 - m16 s0 equals base - s0 l. The base also holds
  // the nine ones that the inverted rows of s0 l leave out. Digit 8 of s0 is always +1,
  // because every seed lies between 2^15 and 2^16.
  logic [15:0]     seed_rom [64];
  logic [24:0]     base_rom [64];
  logic [23:0]     seed_digit_rom [64];

  for (genvar f = 0; f < 64; f++) begin : g_table
    localparam longint Seed = (64'd1 << 23) / (129 + 2 * f);
    localparam longint Base = (64'd1 << 31) - Seed * 512 * (64 + f) + 9;
    localparam logic [26:0] SeedDigits = unsigned_digits(16'(Seed));
    assign seed_rom[f]       = 16'(Seed);
    assign base_rom[f]       = 25'(Base);
    assign seed_digit_rom[f] = SeedDigits[23:0];
  end

  localparam row_t BackOffset = booth_offset(16, 8);
  localparam row_t ExposureOffset = booth_offset(19, 8);
  localparam row_t ScaleOffset = booth_offset(ScaledBits, 8);
  localparam row_t StepOffset = booth_offset(16, 5);
  localparam row_t CorrectionOffset = booth_offset(ScaledBits, 5);

  // Local copies of the pass constants in Booth digits, which change only between tiles
  logic [26:0] eta_digits;
  logic [26:0] k16_digits;

  // Backscatter
  logic [10:0][ProductBits-1:0] back_rows;
  logic [2 * ProductBits - 1:0] back_tree;
  row_t        back_full;
  logic        back_valid;
  shot_t       back_shot;
  logic [18:0] back_sum;
  logic [15:0] back_fine;
  logic [31:0] back_scaled_dose;

  // Exposure
  logic [10:0][ProductBits-1:0] exp_rows;
  logic [2 * ProductBits - 1:0] exp_tree;
  row_t        exp_full;
  logic        exp_valid;
  shot_t       exp_shot;
  logic [21:0] exposure;
  logic [31:0] exp_scaled_dose;

  // Table stage
  logic [4:0]  shift;
  logic [21:0] normal [6];
  logic [55:0] coarse_dose [3];
  logic [21:0] mantissa;
  logic [5:0]  segment;

  logic        table_valid;
  shot_t       table_shot;
  logic [15:0] table_seed;
  logic [23:0] table_seed_digits;
  logic [24:0] table_base;
  logic [8:0]  table_low_bits;
  logic [2:0]  table_fine_shift;
  logic [ScaledBits-1:0] table_dose;
  logic        table_over;

  // Newton step
  logic [ScaledBits+6:0] fine_dose [4];
  logic [ScaledBits-1:0] shifted_dose;
  logic        shifted_over;
  logic [8:0][24:0] step_terms;
  logic [9:0][ProductBits-1:0] step_rows;
  logic [2 * ProductBits - 1:0] step_tree;
  row_t        step_full;
  logic [9:0][ProductBits-1:0] scale_rows;
  logic [2 * ProductBits - 1:0] scale_tree;

  logic        newton_valid;
  shot_t       newton_shot;
  logic [15:0] newton_seed;
  logic [9:0]  newton_error;
  row_t        newton_scale_sum;
  row_t        newton_scale_carry;
  logic [ScaledBits-1:0] newton_dose;
  logic        newton_over;

  // Product: q = (s0 d) >> 16, and the s0 product resolved
  logic [14:0] error_digits;
  logic [5:0][ProductBits-1:0] correction_rows;
  logic [2 * ProductBits - 1:0] correction_tree;
  row_t        correction_full;
  logic [2 * ProductBits - 1:0] scale_merge;
  row_t        scale_full;

  logic        product_valid;
  shot_t       product_shot;
  logic [14:0] product_digits;
  row_t        product_scaled;
  logic [ScaledBits-1:0] product_dose;
  logic        product_over;

  // Output stage
  logic [6:0][ProductBits-1:0] output_rows;
  logic [2 * ProductBits - 1:0] output_tree;
  row_t        output_full;
  logic        saturated;
  logic [15:0] clipped;
  logic [8:0]  write_index;
  logic        unused_bits;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      back_valid    <= 1'b0;
      exp_valid     <= 1'b0;
      table_valid   <= 1'b0;
      newton_valid  <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      back_valid    <= level_valid;
      exp_valid     <= back_valid;
      table_valid   <= exp_valid;
      newton_valid  <= table_valid;
      product_valid <= newton_valid;
    end
  end

  // Backscatter: B = I_32 + (k16 I_16) >> 14
  always_comb begin
    for (int j = 0; j < 9; j++) begin
      back_rows[j] = booth_row(row_t'(level_16), 16, k16_digits[3 * j +: 3], j, j < 8);
      if (j > 0) begin
        back_rows[j] = back_rows[j] | negative_bit(k16_digits[3 * j - 1], j - 1);
      end
    end
    back_rows[9]  = row_t'({level_32, 14'd0});
    back_rows[10] = BackOffset;
    back_tree     = compress11(back_rows);
    back_full     = fast_add(back_tree[ProductBits-1:0], back_tree[2*ProductBits-1:ProductBits]);
  end

  always_ff @(posedge clk) begin
    eta_digits       <= unsigned_digits(eta);
    k16_digits       <= unsigned_digits(k16);
    back_shot.fields <= level_fields;
    back_shot.last   <= level_last;
    back_sum         <= back_full[32:14];
    back_fine        <= level_fine;
    back_scaled_dose <= level_scaled_dose;
  end

  // Exposure: E = I_f + (eta B) >> 14
  always_comb begin
    for (int j = 0; j < 9; j++) begin
      exp_rows[j] = booth_row(row_t'(back_sum), 19, eta_digits[3 * j +: 3], j, j < 8);
      if (j > 0) begin
        exp_rows[j] = exp_rows[j] | negative_bit(eta_digits[3 * j - 1], j - 1);
      end
    end
    exp_rows[9]  = row_t'({back_fine, 14'd0});
    exp_rows[10] = ExposureOffset;
    exp_tree     = compress11(exp_rows);
    exp_full     = fast_add(exp_tree[ProductBits-1:0], exp_tree[2*ProductBits-1:ProductBits]);
  end

  always_ff @(posedge clk) begin
    exp_shot        <= back_shot;
    exposure        <= exp_full[35:14];
    exp_scaled_dose <= back_scaled_dose;
  end

  // Normalise max(E, 1). The count looks at E >> 1 with a one below it, so E = 0 and E = 1
  // both shift by 21 and leave the same mantissa bits.
  always_comb begin
    shift     = leading_zeros({exposure[21:1], 1'b1, 10'd0});
    normal[0] = exposure;
    for (int s = 4; s >= 0; s--) begin
      normal[5 - s] = shift[s] ? normal[4 - s] << (1 << s) : normal[4 - s];
    end
    mantissa = normal[5];
    segment  = mantissa[20:15];
  end

  // The scaled dose takes the shifts by 16 and 8 here, from the count bits that settle first,
  // and the rest in the Newton stage. This keeps the late count bits off the dose.
  always_comb begin
    coarse_dose[0] = {24'd0, exp_scaled_dose};
    coarse_dose[1] = shift[4] ? coarse_dose[0] << 16 : coarse_dose[0];
    coarse_dose[2] = shift[3] ? coarse_dose[1] << 8 : coarse_dose[1];
  end

  // A scaled dose of 2^(n + 17) or more saturates for any s1, which is at least 2^15, so the
  // shifted dose keeps 38 bits and a flag for the rest.
  always_ff @(posedge clk) begin
    table_shot        <= exp_shot;
    table_seed        <= seed_rom[segment];
    table_seed_digits <= seed_digit_rom[segment];
    table_base        <= base_rom[segment];
    table_low_bits    <= mantissa[14:6];
    table_fine_shift  <= shift[2:0];
    table_dose        <= coarse_dose[2][ScaledBits-1:0];
    table_over        <= coarse_dose[2][55:ScaledBits] != '0;
  end

  // Rest of the dose shift
  always_comb begin
    fine_dose[0] = {7'd0, table_dose};
    for (int s = 2; s >= 0; s--) begin
      fine_dose[3 - s] = table_fine_shift[s] ? fine_dose[2 - s] << (1 << s) : fine_dose[2 - s];
    end
    shifted_dose = fine_dose[3][ScaledBits-1:0];
    shifted_over = table_over || fine_dose[3][ScaledBits+6:ScaledBits] != '0;
  end

  // Newton residue 2^31 - m16 s0 = base - s0 l, then d = residue >> 15
  always_comb begin
    for (int i = 0; i < 9; i++) begin
      step_terms[i] = table_low_bits[i] ? 25'({table_seed, 9'd0} >> (9 - i)) : 25'd0;
      step_rows[i]  = {29'd0, ~step_terms[i]};
    end
    step_rows[9] = row_t'(table_base);
    step_tree    = compress10(step_rows);
    step_full    = fast_add(row_t'(step_tree[24:0]), row_t'(step_tree[ProductBits + 24:ProductBits]));
  end

  // Shifted dose times s0 in carry-save form
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      scale_rows[j] = booth_row(row_t'(shifted_dose), ScaledBits, table_seed_digits[3 * j +: 3], j, 1'b1);
      if (j > 0) begin
        scale_rows[j] = scale_rows[j] | negative_bit(table_seed_digits[3 * j - 1], j - 1);
      end
    end
    scale_rows[8] = (row_t'(shifted_dose) << 16) | negative_bit(table_seed_digits[23], 7);
    scale_rows[9] = ScaleOffset;
    scale_tree    = compress10(scale_rows);
  end

  always_ff @(posedge clk) begin
    newton_shot        <= table_shot;
    newton_seed        <= table_seed;
    newton_error       <= step_full[24:15];
    newton_scale_sum   <= scale_tree[ProductBits-1:0];
    newton_scale_carry <= scale_tree[2*ProductBits-1:ProductBits];
    newton_dose        <= shifted_dose;
    newton_over        <= shifted_over;
  end

  // q = (s0 d) >> 16 with d signed. The s0 product is resolved alongside and already holds
  // the constant of the sign bits of the q rows.
  always_comb begin
    error_digits = signed_digits(newton_error);
    for (int j = 0; j < 5; j++) begin
      correction_rows[j] = booth_row(row_t'(newton_seed), 16, error_digits[3 * j +: 3], j, 1'b1);
      if (j > 0) begin
        correction_rows[j] = correction_rows[j] | negative_bit(error_digits[3 * j - 1], j - 1);
      end
    end
    correction_rows[5] = StepOffset | negative_bit(error_digits[14], 4);
    correction_tree    = compress6(correction_rows);
    correction_full    = fast_add(correction_tree[ProductBits-1:0],
                                  correction_tree[2*ProductBits-1:ProductBits]);
    scale_merge        = csa(newton_scale_sum, newton_scale_carry, CorrectionOffset);
    scale_full         = fast_add(scale_merge[ProductBits-1:0], scale_merge[2*ProductBits-1:ProductBits]);
  end

  always_ff @(posedge clk) begin
    product_shot   <= newton_shot;
    product_digits <= signed_digits(correction_full[25:16]);
    product_scaled <= scale_full;
    product_dose   <= newton_dose;
    product_over   <= newton_over;
  end

  // Shifted dose times s1 = s0 + q, then the slice at 2^37
  always_comb begin
    for (int j = 0; j < 5; j++) begin
      output_rows[j] = booth_row(row_t'(product_dose), ScaledBits, product_digits[3 * j +: 3], j, 1'b1);
      if (j > 0) begin
        output_rows[j] = output_rows[j] | negative_bit(product_digits[3 * j - 1], j - 1);
      end
    end
    output_rows[5] = product_scaled;
    output_rows[6] = negative_bit(product_digits[14], 4);
    output_tree    = compress7(output_rows);
    output_full    = fast_add(output_tree[ProductBits-1:0], output_tree[2*ProductBits-1:ProductBits]);
    saturated      = output_full[53] || product_over;
    clipped        = output_full[52:37] | {16{saturated}};
  end

  // Truncated bits, and the top of the trees beyond the widths in use
  assign unused_bits = ^{back_tree, back_full, exp_tree, exp_full, mantissa[21], mantissa[5:0],
                         step_tree, step_full, correction_tree, correction_full, output_tree,
                         output_full[36:0]};

  // Output stage: sat16 into the WD write data or the output word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index    <= 9'd0;
      upd_wd_wr_en   <= 1'b0;
      upd_wd_wr_addr <= 9'd0;
      upd_wd_wr_data <= 16'd0;
      handover_valid <= 1'b0;
      handover_last  <= 1'b0;
      handover_word  <= 64'd0;
      sat_event      <= 1'b0;
    end else begin
      if (interp_start) begin
        write_index <= 9'd0;
      end else if (product_valid) begin
        write_index <= write_index + 9'd1;
      end
      upd_wd_wr_en   <= product_valid && !last_pass;
      upd_wd_wr_addr <= product_valid && !last_pass ? write_index : 9'd0;
      upd_wd_wr_data <= product_valid && !last_pass ? clipped : 16'd0;
      handover_valid <= product_valid && last_pass;
      if (product_valid && last_pass) begin
        handover_last <= product_shot.last;
        handover_word <= {product_shot.fields[47:4], clipped, product_shot.fields[3:0]};
      end
      sat_event <= product_valid && saturated;
    end
  end

endmodule
