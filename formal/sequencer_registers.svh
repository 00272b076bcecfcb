// Every register of the sequencer but key_written and gate_active, equal in the two copies a and b.
`define SEQUENCER_REGISTERS_EQUAL(a, b) ( \
  (a.phase == b.phase) && (a.pass == b.pass) && (a.count == b.count) && (a.wait_count == b.wait_count) && \
  (a.control_a == b.control_a) && (a.control_m == b.control_m) && (a.control_l == b.control_l) && \
  (a.control_p == b.control_p) && (a.control_s == b.control_s) && (a.control_t == b.control_t) && \
  (a.frame_busy == b.frame_busy) && (a.clear_pending == b.clear_pending) && \
  (a.feat_release == b.feat_release) && (a.x_ready == b.x_ready) && (a.att_ready == b.att_ready) && \
  (a.o_ready == b.o_ready) && (a.query_ready == b.query_ready) && (a.value_written == b.value_written) && \
  (a.state1_ready == b.state1_ready) && (a.state2_ready == b.state2_ready) && (a.recip_seen == b.recip_seen) && \
  (a.pv_done == b.pv_done) && (a.score_active == b.score_active) && (a.job_active == b.job_active) && \
  (a.job_row == b.job_row) && (a.att_posted == b.att_posted) && (a.pending_pass == b.pending_pass) && \
  (a.job_pass == b.job_pass) && (a.select_pv == b.select_pv) && (a.select_bias_shift == b.select_bias_shift) && \
  (a.select_shift == b.select_shift) && (a.mask_commit == b.mask_commit) && (a.gate_count == b.gate_count) && \
  (a.gate_target == b.gate_target) && (a.score_start == b.score_start) && (a.pv_shift == b.pv_shift) && \
  (a.scale == b.scale) && (a.cycle_count == b.cycle_count) && (a.frame_count == b.frame_count) && \
  (a.frame_cycles == b.frame_cycles) && (a.g_read_later.fire_line == b.g_read_later.fire_line) && \
  (a.result_pipe[0] == b.result_pipe[0]) && (a.g_read_later.slot_line[0] == b.g_read_later.slot_line[0]) && \
  (a.result_pipe[1] == b.result_pipe[1]) && (a.g_read_later.slot_line[1] == b.g_read_later.slot_line[1]) && \
  (a.result_pipe[2] == b.result_pipe[2]) && (a.g_read_later.slot_line[2] == b.g_read_later.slot_line[2]) && \
  (a.result_pipe[3] == b.result_pipe[3]) && (a.g_read_later.slot_line[3] == b.g_read_later.slot_line[3]) && \
  (a.result_pipe[4] == b.result_pipe[4]) && (a.g_read_later.slot_line[4] == b.g_read_later.slot_line[4]) && \
  (a.bias_shift[0] == b.bias_shift[0]) && (a.out_shift[0] == b.out_shift[0]) && \
  (a.bias_shift[1] == b.bias_shift[1]) && (a.out_shift[1] == b.out_shift[1]) && \
  (a.bias_shift[2] == b.bias_shift[2]) && (a.out_shift[2] == b.out_shift[2]) && \
  (a.bias_shift[3] == b.bias_shift[3]) && (a.out_shift[3] == b.out_shift[3]) && \
  (a.bias_shift[4] == b.bias_shift[4]) && (a.out_shift[4] == b.out_shift[4]) && \
  (a.bias_shift[5] == b.bias_shift[5]) && (a.out_shift[5] == b.out_shift[5]) && \
  (a.bias_shift[6] == b.bias_shift[6]) && (a.out_shift[6] == b.out_shift[6]) && \
  (a.bias_shift[7] == b.bias_shift[7]) && (a.out_shift[7] == b.out_shift[7]) && \
  (a.bias_shift[8] == b.bias_shift[8]) && (a.out_shift[8] == b.out_shift[8]) && \
  (a.bias_shift[9] == b.bias_shift[9]) && (a.out_shift[9] == b.out_shift[9]) && \
  (a.bias_shift[10] == b.bias_shift[10]) && (a.out_shift[10] == b.out_shift[10]) && \
  (a.bias_shift[11] == b.bias_shift[11]) && (a.out_shift[11] == b.out_shift[11]) && \
  (a.bias_shift[12] == b.bias_shift[12]) && (a.out_shift[12] == b.out_shift[12]) && \
  (a.bias_shift[13] == b.bias_shift[13]) && (a.out_shift[13] == b.out_shift[13]) && \
  (a.bias_shift[14] == b.bias_shift[14]) && (a.out_shift[14] == b.out_shift[14]) && \
  (a.bias_shift[15] == b.bias_shift[15]) && (a.out_shift[15] == b.out_shift[15]) && \
  (a.bias_shift[16] == b.bias_shift[16]) && (a.out_shift[16] == b.out_shift[16]) && \
  (a.g_query_select[0].replica == b.g_query_select[0].replica) && \
  (a.g_query_select[1].replica == b.g_query_select[1].replica) && \
  (a.g_query_select[2].replica == b.g_query_select[2].replica) && \
  (a.g_query_select[3].replica == b.g_query_select[3].replica) && \
  (a.g_query_select[4].replica == b.g_query_select[4].replica) && \
  (a.g_query_select[5].replica == b.g_query_select[5].replica) && \
  (a.g_query_select[6].replica == b.g_query_select[6].replica) && \
  (a.g_query_select[7].replica == b.g_query_select[7].replica))
