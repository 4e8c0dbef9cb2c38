// Deposit loop on runs of shots into one fine cell

module deposit_schedule (
  input logic        clk,
  input logic        rst_n,
  input logic        head_valid,
  input logic        take,
  input logic [1:0]  head_bank,
  input logic [7:0]  head_word,
  input logic [1:0]  head_slot,
  input logic        deposit_valid,
  input logic [15:0] deposit_target,
  input logic [3:0]  deposit_slot,
  input logic [15:0] deposit_amount,
  input logic [15:0] cell_result
);

  logic        taken_before = 1'b0;
  logic [11:0] taken_cell;
  logic        deposited_before = 1'b0;
  logic [19:0] deposited_cell;
  logic [15:0] deposited_value;

  int back_to_back = 0;
  int run = 0;
  int longest_run = 0;
  int stalls = 0;
  int forwarded = 0;
  int forward_errors = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      taken_before <= 1'b0;
      deposited_before <= 1'b0;
    end else begin
      logic [11:0] shot_cell;
      logic [19:0] target;
      shot_cell = {head_bank, head_word, head_slot};

      // a shot into the cell taken last cycle must be taken now
      if (head_valid && taken_before && shot_cell == taken_cell) begin
        if (take) begin
          back_to_back++;
          run++;
          if (run > longest_run) longest_run = run;
        end else begin
          stalls++;
          run = 0;
        end
      end else begin
        run = 0;
      end
      taken_before <= take;
      taken_cell <= shot_cell;

      // each such deposit adds to the result of the one before, forwarded
      target = {deposit_target, deposit_slot};
      if (deposit_valid && deposited_before && target == deposited_cell) begin
        logic [16:0] sum;
        sum = {1'b0, deposited_value} + {1'b0, deposit_amount};
        forwarded++;
        if (cell_result != (sum[16] ? 16'hFFFF : sum[15:0])) begin
          forward_errors++;
        end
      end
      deposited_before <= deposit_valid;
      deposited_cell <= target;
      deposited_value <= cell_result;
    end
  end

  final begin
    $display("deposit loop: %0d same-cell shots taken in the cycle after the one before, longest run %0d, %0d stalls",
             back_to_back, longest_run + 1, stalls);
    $display("deposit loop: %0d back-to-back deposits forwarded, %0d wrong sums", forwarded, forward_errors);
    if (back_to_back > 0 && stalls == 0 && forwarded > 0 && forward_errors == 0) begin
      $display("DEPOSIT LOOP PASS");
    end else begin
      $display("DEPOSIT LOOP FAIL");
    end
  end

endmodule
