// Refill of the partition's 32 gates, in order, after a gap start.
module partition_sequencer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       init_done,

  // GAP START
  input  logic       gap_valid,
  input  logic [5:0] gap_fill,

  // STATUS
  output logic       refill_busy,
  output logic [5:0] refill_count,

  // JOB
  output logic [4:0] job_gate,
  output logic [5:0] job_fill,
  output logic       launch,           // estimator start and sample stream
  output logic       commit,
  input  logic       estimator_busy,
  input  logic       estimator_staged,
  input  logic       commit_blocked,
  input  logic       commit_done
);

  typedef enum logic [1:0] {
    IDLE,
    LAUNCH,
    ESTIMATE,
    COMMIT
  } state_t;

  state_t     state;
  logic [5:0] fill_limited;

  // Fill counts above 32 are taken as 32.
  assign fill_limited = (gap_fill > 6'd32) ? 6'd32 : gap_fill;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      refill_busy  <= 1'b0;
      refill_count <= '0;
      job_gate     <= '0;
      job_fill     <= '0;
      launch       <= 1'b0;
      commit       <= 1'b0;
    end else begin
      launch <= 1'b0;
      commit <= 1'b0;
      case (state)
        IDLE: begin
          if (init_done && gap_valid && fill_limited != 6'd0) begin
            state        <= LAUNCH;
            refill_busy  <= 1'b1;
            refill_count <= '0;
            job_gate     <= '0;
            job_fill     <= fill_limited;
          end
        end

        LAUNCH: begin
          if (!estimator_busy) begin
            state  <= ESTIMATE;
            launch <= 1'b1;
          end
        end

        ESTIMATE: begin
          if (estimator_staged && !commit_blocked) begin
            state  <= COMMIT;
            commit <= 1'b1;
          end
        end

        COMMIT: begin
          if (commit_done) begin
            refill_count <= {1'b0, job_gate} + 6'd1;
            if (job_gate == 5'd31) begin
              state       <= IDLE;
              refill_busy <= 1'b0;
            end else begin
              state    <= LAUNCH;
              job_gate <= job_gate + 5'd1;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
