// Tile and pass sequencer. A tile starts when the next shot buffer is full,
// the engine is idle and the update path is empty; each pass then runs
// build, coarse (reduce and column filter) and interpolation in order. The
// next pass's build starts as soon as the interpolator has made its last
// reads, while the path drains. After the last pass the buffer goes back to
// the loader at once and the tile ends when the path is empty.

module pec_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [1:0]  buffer_full,
  input  logic [9:0]  buffer_count0,
  input  logic [9:0]  buffer_count1,
  output logic [1:0]  buffer_release,
  output logic        engine_buffer,
  output logic [9:0]  shot_count,
  output logic        first_pass,
  output logic        last_pass,
  input  logic [1:0]  passes,

  output logic        tile_start,
  input  logic        load_wait,
  output logic        build_start,
  input  logic        build_done,
  output logic        coarse_start,
  input  logic        coarse_done,
  output logic        interp_start,
  input  logic        interp_done,
  input  logic        path_empty,

  output logic        busy,
  output logic [15:0] build_cycles,
  output logic [15:0] tile_cycles
);

  // The build of a later pass reads each dose from WD. In a tile this short,
  // the path could still be writing a dose that the build reads, so the
  // build waits for the path to drain.
  localparam logic [9:0] SHORT_TILE = 10'd16;

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    BUILD,
    COARSE,
    INTERP,
    SETTLE,
    DRAIN
  } state_t;

  state_t     state;
  logic       next_buffer;
  logic [1:0] pass_index;
  logic       tile_ready;
  logic       tile_end;
  logic       build_end;

  assign tile_ready = (state == IDLE) && buffer_full[next_buffer] && path_empty;
  assign build_end  = (state == BUILD) && build_done;
  assign tile_end   = (state == DRAIN) && path_empty;

  // The shadow pass count is loaded at the tile start, one cycle before the
  // first build starts, so the comparison stays combinational.
  assign last_pass = pass_index >= passes;

  // phase control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= IDLE;
      next_buffer    <= 1'b0;
      engine_buffer  <= 1'b0;
      shot_count     <= 10'd0;
      pass_index     <= 2'd1;
      first_pass     <= 1'b1;
      busy           <= 1'b0;
      tile_start     <= 1'b0;
      build_start    <= 1'b0;
      coarse_start   <= 1'b0;
      interp_start   <= 1'b0;
      buffer_release <= 2'b00;
    end else begin
      tile_start     <= 1'b0;
      build_start    <= 1'b0;
      coarse_start   <= 1'b0;
      interp_start   <= 1'b0;
      buffer_release <= 2'b00;

      case (state)
        IDLE: begin
          if (tile_ready) begin
            tile_start    <= 1'b1;
            engine_buffer <= next_buffer;
            next_buffer   <= !next_buffer;
            shot_count    <= next_buffer ? buffer_count1 : buffer_count0;
            pass_index    <= 2'd1;
            first_pass    <= 1'b1;
            busy          <= 1'b1;
            state         <= LOAD;
          end
        end

        LOAD: begin
          if (!load_wait) begin
            build_start <= 1'b1;
            state       <= BUILD;
          end
        end

        BUILD: begin
          if (build_done) begin
            coarse_start <= 1'b1;
            state        <= COARSE;
          end
        end

        COARSE: begin
          if (coarse_done) begin
            interp_start <= 1'b1;
            state        <= INTERP;
          end
        end

        INTERP: begin
          if (interp_done) begin
            if (last_pass) begin
              buffer_release[engine_buffer] <= 1'b1;
              state                         <= DRAIN;
            end else begin
              pass_index <= pass_index + 2'd1;
              first_pass <= 1'b0;
              if (shot_count < SHORT_TILE) begin
                state <= SETTLE;
              end else begin
                build_start <= 1'b1;
                state       <= BUILD;
              end
            end
          end
        end

        SETTLE: begin
          if (path_empty) begin
            build_start <= 1'b1;
            state       <= BUILD;
          end
        end

        DRAIN: begin
          if (path_empty) begin
            busy  <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Running counters. Each starts at zero in the cycle of its start pulse and
  // saturates at 0xFFFF.
  logic [15:0] build_count;
  logic [15:0] tile_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      build_count <= 16'd0;
      tile_count  <= 16'd0;
    end else begin
      if ((state == LOAD) || ((state == INTERP) && interp_done) || ((state == SETTLE) && path_empty)) begin
        build_count <= 16'd0;
      end else if (build_count != 16'hFFFF) begin
        build_count <= build_count + 16'd1;
      end
      if (tile_ready) begin
        tile_count <= 16'd0;
      end else if (tile_count != 16'hFFFF) begin
        tile_count <= tile_count + 16'd1;
      end
    end
  end

  // results of the last finished build and tile
  logic build_result_clk;
  logic tile_result_clk;

  // The gate also opens during reset, so that the reset reaches these flops in
  // a simulation that starts with the reset already low.
  pec_clock_gate build_result_gate (
    .clk         (clk),
    .enable      (build_end || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (build_result_clk)
  );

  pec_clock_gate tile_result_gate (
    .clk         (clk),
    .enable      (tile_end || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (tile_result_clk)
  );

  always_ff @(posedge build_result_clk or negedge rst_n) begin
    if (!rst_n) begin
      build_cycles <= 16'd0;
    end else begin
      build_cycles <= build_count;
    end
  end

  always_ff @(posedge tile_result_clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_cycles <= 16'd0;
    end else begin
      tile_cycles <= tile_count;
    end
  end

endmodule
