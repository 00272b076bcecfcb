// Invariants of the gate job: every gate job leaves the gate unit as eight elements and then stops.
`include "lemma.svh"

module gate_lemmas
  import penticton_pkg::*;
#(
  parameter bit ASSUMED = 1'b0    // taken as proved, in a proof that rests on them
) (
  input  logic                       settled,
  input  logic                       frame_busy,
  input  logic                       gate_active,
  input  logic [2:0]                 gate_count,
  input  logic [3:0]                 valid_pipe,
  input  logic                       job_active,
  input  logic [4:0]                 job_pass,
  input  logic [2:0]                 job_row,
  input  logic                       post,          // a job is posted in this cycle
  input  logic [4:0]                 pending_pass,
  input  lane_control_t              control_a,
  input  lane_control_t              control_m,
  input  lane_control_t              control_l,
  input  logic [REQUANT_LATENCY-1:0] result_valid,
  input  logic [4:0]                 result_pass [REQUANT_LATENCY]
);

  logic [3:0] queued;         // a gate job waits in the lane control pipeline
  logic [3:0] in_job;         // elements of the gate job not yet issued
  logic [3:0] in_results;     // in the requantizer result pipeline
  logic [3:0] in_unit;        // in the gate unit
  logic       any_job;

  always_comb begin
    queued = '0;
    if (pass_dest(pending_pass) == DEST_GATE
        && ((control_a.op == OP_PARAM && control_a.word == 2'd3) || (control_m.op == OP_PARAM && control_m.word == 2'd3)
            || (control_l.op == OP_PARAM && control_l.word == 2'd3))) begin
      queued = 4'd8;
    end
    in_job = job_active && pass_dest(job_pass) == DEST_GATE ? 4'd8 - {1'b0, job_row} : 4'd0;
    in_results = '0;
    any_job = job_active;
    for (int stage = 0; stage < REQUANT_LATENCY; stage++) begin
      in_results = in_results + {3'd0, result_valid[stage] && pass_dest(result_pass[stage]) == DEST_GATE};
      any_job = any_job || result_valid[stage];
    end
    in_unit = {3'd0, valid_pipe[0]} + {3'd0, valid_pipe[1]} + {3'd0, valid_pipe[2]} + {3'd0, valid_pipe[3]};
  end

  always_comb begin
    if (settled) begin
      `LEMMA(gate_idle_empty, gate_active || in_unit == 4'd0)
      `LEMMA(gate_elements, !gate_active || {1'b0, gate_count} + in_results + in_unit + in_job == 4'd8)
      `LEMMA(gate_waiting, gate_active || in_results + in_job == 4'd0
                            || (in_results + in_job == 4'd8 && gate_count == 3'd0))
      `LEMMA(gate_queued_alone, queued == 4'd0 || (!gate_active && in_results + in_job == 4'd0))
      `LEMMA(no_truncation, !post || !job_active || job_row == 3'd7)
      `LEMMA(jobs_in_frame, !(any_job || in_unit != 4'd0) || frame_busy)
    end
  end

endmodule
