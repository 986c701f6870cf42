// Buffer set sequencer. Each set goes from free to filling, waits to solve, solves for the configured number of
// iterations, waits for the classifier, is classified and cleared, and is free again. Sets solve and classify one
// at a time in frame order. The clear engine zeroes both sets after a core reset and the set of a frame aborted by
// a disparity reset, and core_ready stays low until it is done.
module gpe_sequencer
  import gpe_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          reset_request,
  input  logic          flushing,

  input  config_t [1:0] cfg_set,

  // Parser
  input  logic          frame_start,
  input  logic          frame_set,
  input  logic          frame_abort,
  input  logic          abort_set,
  output logic [1:0]    set_free,

  // Filling
  input  logic          bin_done,
  input  logic          bin_done_set,
  input  logic          fill_done,
  input  logic          fill_done_set,
  output logic          pstore_abort,
  output logic          pstore_abort_set,

  // Solving
  output logic          solve_init,
  output logic          stream_start,
  output logic          stream_set,
  output logic [3:0]    stream_iterations,
  input  logic          sol_done,
  input  logic          stream_busy,

  // Classifying
  output logic          cls_start,
  output logic          cls_set,
  input  logic          cls_done,
  input  logic          cls_busy,

  // Grid bank owners
  output logic [1:0]    set_filling,
  output logic [1:0]    set_classifying,
  output logic [1:0]    clear_active,
  output logic [6:0]    clear_address,

  output logic          core_ready
);

  typedef enum logic [2:0] {
    FREE,
    FILLING,
    SOLVE_WAIT,
    SOLVING,
    CLASSIFY_WAIT,
    CLASSIFYING,
    CLEARING
  } set_state_t;

  set_state_t  state [2];
  logic [1:0]  bin_seen;
  logic [1:0]  fill_seen;
  logic        oldest;
  logic [6:0]  solve_count;
  logic [1:0]  clear_request;
  logic        clear_last;

  // Start conditions
  logic [1:0]  may_solve;
  logic [1:0]  may_classify;
  logic [1:0]  filled;

  for (genvar g = 0; g < 2; g++) begin : g_rule
    localparam int OTHER = 1 - g;
    logic other_older;

    assign other_older = (oldest == 1'(OTHER)) && state[OTHER] != FREE && state[OTHER] != CLEARING;

    assign filled[g] = (bin_seen[g] | (bin_done & (bin_done_set == 1'(g))))
                     & (fill_seen[g] | (fill_done & (fill_done_set == 1'(g))));

    assign may_solve[g] = state[g] == SOLVE_WAIT
                        && !stream_busy
                        && state[OTHER] != SOLVING
                        && state[OTHER] != CLASSIFY_WAIT
                        && !(other_older && (state[OTHER] == FILLING || state[OTHER] == SOLVE_WAIT));

    assign may_classify[g] = state[g] == CLASSIFY_WAIT
                           && !cls_busy
                           && state[OTHER] != CLASSIFYING
                           && !(other_older && state[OTHER] != CLASSIFYING);

    assign clear_request[g] = frame_abort & (abort_set == 1'(g));
  end

  logic solve_last;

  assign solve_last = sol_done && (solve_count + 7'd1 == {cfg_set[stream_set].iterations, 3'b000});
  assign clear_last = (clear_active != 2'b00) && (clear_address == 7'd127);

  // Set states
  for (genvar g = 0; g < 2; g++) begin : g_state
    always_ff @(posedge clk) begin
      if (rst) begin
        state[g] <= CLEARING;
        bin_seen[g] <= 1'b0;
        fill_seen[g] <= 1'b0;
      end else begin
        case (state[g])
          FREE: begin
            if (frame_start && frame_set == 1'(g)) begin
              state[g] <= FILLING;
              bin_seen[g] <= 1'b0;
              fill_seen[g] <= 1'b0;
            end
          end
          FILLING: begin
            if (clear_request[g]) begin
              state[g] <= CLEARING;
            end else if (filled[g]) begin
              state[g] <= SOLVE_WAIT;
            end else begin
              bin_seen[g] <= bin_seen[g] | (bin_done & (bin_done_set == 1'(g)));
              fill_seen[g] <= fill_seen[g] | (fill_done & (fill_done_set == 1'(g)));
            end
          end
          SOLVE_WAIT: begin
            if (may_solve[g]) begin
              state[g] <= SOLVING;
            end
          end
          SOLVING: begin
            if (solve_last) begin
              state[g] <= CLASSIFY_WAIT;
            end
          end
          CLASSIFY_WAIT: begin
            if (may_classify[g]) begin
              state[g] <= CLASSIFYING;
            end
          end
          CLASSIFYING: begin
            if (cls_done) begin
              state[g] <= FREE;
            end
          end
          CLEARING: begin
            if (clear_last && clear_active[g]) begin
              state[g] <= FREE;
            end
          end
          default: begin
            state[g] <= FREE;
          end
        endcase
      end
    end

    assign set_free[g] = state[g] == FREE;
    assign set_filling[g] = state[g] == FILLING;
    assign set_classifying[g] = state[g] == CLASSIFYING;
  end

  // Frame order
  always_ff @(posedge clk) begin
    if (rst) begin
      oldest <= 1'b0;
    end else if (frame_start) begin
      if (state[!frame_set] == FREE || state[!frame_set] == CLEARING) begin
        oldest <= frame_set;
      end else begin
        oldest <= !frame_set;
      end
    end
  end

  // Solve and classify starts
  always_ff @(posedge clk) begin
    if (rst) begin
      solve_init <= 1'b0;
      stream_start <= 1'b0;
      cls_start <= 1'b0;
      pstore_abort <= 1'b0;
    end else begin
      solve_init <= may_solve != 2'b00;
      stream_start <= solve_init;
      cls_start <= may_classify != 2'b00;
      pstore_abort <= frame_abort;
    end
    if (may_solve != 2'b00) begin
      stream_set <= may_solve[1];
      solve_count <= 7'd0;
    end else if (sol_done) begin
      solve_count <= solve_count + 7'd1;
    end
    if (may_classify != 2'b00) begin
      cls_set <= may_classify[1];
    end
    pstore_abort_set <= abort_set;
  end

  assign stream_iterations = cfg_set[stream_set].iterations;

  // Clear engine
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_active <= 2'b11;
      clear_address <= 7'd0;
    end else if (clear_request != 2'b00) begin
      clear_active <= clear_active | clear_request;
      clear_address <= 7'd0;
    end else if (clear_last) begin
      clear_active <= 2'b00;
    end else if (clear_active != 2'b00) begin
      clear_address <= clear_address + 7'd1;
    end
  end

  // Ready for disparity beats
  always_ff @(posedge clk) begin
    if (rst | reset_request) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= !flushing && clear_active == 2'b00 && clear_request == 2'b00;
    end
  end

endmodule
