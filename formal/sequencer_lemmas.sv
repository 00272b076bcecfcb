// Invariants of the sequencer that the mutant proofs rest on, asserted from the end of the first reset.
`include "lemma.svh"

module sequencer_lemmas
  import penticton_pkg::*;
#(
  parameter bit ASSUMED = 1'b0    // taken as proved, in a proof that rests on them
) (
  input  logic                 settled,          // the first reset is over
  input  logic                 frame_busy,
  input  logic [2:0]           phase,
  input  logic [4:0]           pass,
  input  logic [6:0]           count,
  input  logic                 key_written,
  input  logic                 query_ready,
  input  logic                 pv_done,
  input  logic                 att_posted,
  input  logic                 att_ready,
  input  logic                 state1_ready,
  input  logic                 job_active,
  input  logic [4:0]           job_pass,
  input  logic [4:0]           pending_pass,
  input  lane_control_t        control_a,
  input  lane_control_t        control_m,
  input  lane_control_t        control_l,
  input  logic [REQUANT_LATENCY-1:0] result_valid,
  input  logic [4:0]           result_pass [REQUANT_LATENCY]
);

  localparam logic [2:0] IDLE = 3'd0, CONST = 3'd1, COLUMNS = 3'd2, PARAMS = 3'd3, SCORE = 3'd4, PV = 3'd5,
                         FINISH = 3'd6;

  logic weights;        // COLUMNS or PARAMS of a weight pass
  logic after_score;    // past the score and P x V phases
  logic query_job;      // the Q job is posted or in flight
  logic attention_job;  // the P x V job is in flight

  assign weights = phase == COLUMNS || phase == PARAMS;
  assign after_score = phase == IDLE || phase == FINISH || (weights && pass >= PASS_WO && pass <= PASS_OUT3);

  always_comb begin
    query_job = job_active && job_pass == PASS_Q;
    if (pending_pass == PASS_Q) begin
      query_job = query_job || (control_a.op == OP_PARAM && control_a.word == 2'd3)
                  || (control_m.op == OP_PARAM && control_m.word == 2'd3)
                  || (control_l.op == OP_PARAM && control_l.word == 2'd3);
    end
    attention_job = job_active && job_pass == PASS_ATT;
    for (int stage = 0; stage < REQUANT_LATENCY; stage++) begin
      query_job = query_job || (result_valid[stage] && result_pass[stage] == PASS_Q);
      attention_job = attention_job || (result_valid[stage] && result_pass[stage] == PASS_ATT);
    end
  end

  always_comb begin
    if (settled) begin
      // FRAME
      `LEMMA(frame_phase, phase == IDLE || frame_busy)
      `LEMMA(phase_known, phase <= FINISH)
      `LEMMA(control_in_frame, frame_busy || (control_a.op == OP_IDLE && control_m.op == OP_IDLE
                                               && control_l.op == OP_IDLE))
      `LEMMA(pass_known, pass <= PASS_OUT3)
      `LEMMA(column_count, phase != COLUMNS || count <= (wide_pass(pass) ? 7'd127 : 7'd63))
      `LEMMA(param_count, phase != PARAMS || count <= 7'd3)
      `LEMMA(score_count, phase != SCORE || count <= 7'd63)
      `LEMMA(job_pending_pass, !job_active || job_pass == PASS_ATT || job_pass == pending_pass)

      // KEY BEFORE QUERY
      `LEMMA(key_before_query, !query_ready || key_written)
      `LEMMA(key_early, key_written || phase == IDLE || phase == CONST || (weights && pass <= PASS_K)
              || (phase == COLUMNS && pass == PASS_V && count < 7'd20))
      `LEMMA(query_late, !query_ready || after_score || phase == SCORE || phase == PV)
      `LEMMA(idle_flags, !(phase == IDLE && query_ready && !key_written))
      `LEMMA(query_job_in_score, !query_job || (phase == SCORE && count == 7'd0 && !query_ready))

      // ATTENTION
      `LEMMA(pv_done_late, !pv_done || after_score)
      `LEMMA(attention_ready, !att_ready || (att_posted && after_score))
      `LEMMA(attention_job_waits, !attention_job || (att_posted && phase == COLUMNS && pass == PASS_WO
                                                     && count == 7'd0))
      `LEMMA(attention_waits, !pv_done || att_posted || (phase == COLUMNS && pass == PASS_WO && count == 7'd0))

      // HIDDEN STATE 1
      `LEMMA(state1_kept, state1_ready || !((phase == COLUMNS && (pass == PASS_V || pass == PASS_Q
                                                      || (pass == PASS_K && count != 7'd0)))
                                || (phase == PARAMS && (pass == PASS_K || pass == PASS_V || pass == PASS_Q))))
    end
  end

endmodule
