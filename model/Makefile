BUILD   ?= ../build/model
RESULTS ?= ../runs/model/results.txt
export BUILD RESULTS

SAFETY   = s/LIVENESS_RUN : true;/LIVENESS_RUN : false;/; /^liveness /d
LIVENESS = s/GHOST_RUNS   : true;/GHOST_RUNS   : false;/
IDLE     = s/RESET_MID_HANDSHAKE : true;/RESET_MID_HANDSHAKE : false;/
NO_CLEAR_CHECK = s/^  assert !is_open(far(s)).*$$/  -- planted: no check at the clear/
NO_LIVENESS    = /^liveness /d
NO_BOUND       = /^invariant "both sides open within/,+1d
HANDSHAKE_ONLY = s/^  POINTERS : true;/  POINTERS : false;/
AS_BUILT       = s/HANDSHAKE_ON_POR : true;/HANDSHAKE_ON_POR : false;/

.PHONY: model clean

# The runs after the first three keep a rule that the models replace, or
# plant a fault, and must stop on the error named. The clear handshake gets
# the same treatment after its first two runs. Its liveness property is
# checked with the pointers left out, which the handshake never reads, to
# keep the run short.
model:
	mkdir -p $(BUILD) $(dir $(RESULTS))
	printf '%-24s %-10s %10s %12s %6s  %s\n' model expected states rules s outcome > $(RESULTS)
	./run_model.sh tribuf tribuf.m pass
	./run_model.sh ring_safety ring.m pass '$(SAFETY)'
	./run_model.sh ring_liveness ring.m pass '$(LIVENESS)'
	./run_model.sh tribuf_request_both tribuf.m "GRANT the core did not expect" \
	    's/REQUEST_ON_BOTH_FAR_RESETS : false;/REQUEST_ON_BOTH_FAR_RESETS : true;/'
	./run_model.sh ring_need_both ring.m "GRANT the writer did not expect" \
	    '$(SAFETY); s/NEED_ON_BOTH_FAR_RESETS : false;/NEED_ON_BOTH_FAR_RESETS : true;/'
	./run_model.sh ring_restart_at_done ring.m "full job pairs fields of different capture runs" \
	    '$(SAFETY); s/RESTART_AT_START : true;/RESTART_AT_START : false;/'
	./run_model.sh ring_no_answer_stall ring.m 'liveness property "jobs keep starting" violated' \
	    '$(LIVENESS); s/STALL_FOR_ANSWER : true;/STALL_FOR_ANSWER : false;/'
	./run_model.sh tribuf_no_request tribuf.m deadlock \
	    's/  if c_state = C_NONE then c_need := true; endif;/  -- planted fault/'
	./run_model.sh ring_no_need ring.m 'liveness property "jobs keep starting" violated' \
	    '$(LIVENESS); s/  if !w_has_slot then w_need := true; endif;/  -- planted fault/'
	./run_model.sh ring_loss_index_only ring.m "loss job runs on a field other than the last job's" \
	    '$(SAFETY); s/LOSS_SAME_FIELD : true;/LOSS_SAME_FIELD : false;/'
	./run_model.sh fifo_clear fifo_clear.m pass '$(NO_LIVENESS)'
	./run_model.sh fifo_clear_liveness fifo_clear.m pass '$(HANDSHAKE_ONLY)'
	./run_model.sh fifo_clear_short_bound fifo_clear.m "both sides open within the rounds" \
	    '$(HANDSHAKE_ONLY); $(NO_LIVENESS); s/^  ROUNDS       : 30;/  ROUNDS       : 29;/'
	./run_model.sh fifo_clear_ack_stuck fifo_clear.m 'liveness property "both sides open" violated' \
	    '$(HANDSHAKE_ONLY); $(NO_BOUND); s/^  if x.clear_ack & !x.req_sync\[1\] then side\[s\].clear_ack := false; endif;$$/  -- planted fault/'
	./run_model.sh fifo_clear_as_built fifo_clear.m "pointers cleared while the far side is open" \
	    '$(NO_LIVENESS); $(AS_BUILT)'
	./run_model.sh fifo_clear_as_built_copy fifo_clear.m "did not launch since" \
	    '$(NO_LIVENESS); $(AS_BUILT); $(NO_CLEAR_CHECK)'
	./run_model.sh fifo_clear_keep_wait fifo_clear.m "pointers cleared while the far side is open" \
	    '$(NO_LIVENESS); $(AS_BUILT); s/WAIT_ACK_LOW_KEPT : false;/WAIT_ACK_LOW_KEPT : true;/'
	./run_model.sh fifo_clear_as_built_idle fifo_clear.m pass '$(AS_BUILT); $(IDLE)'
	./run_model.sh fifo_clear_no_reset_seen fifo_clear.m "side opens before its own request has cleared" \
	    '$(NO_LIVENESS); s/RESET_SEEN : true;/RESET_SEEN : false;/'
	./run_model.sh fifo_clear_raise_in_wait fifo_clear.m "pointers cleared while the far side is open" \
	    '$(NO_LIVENESS); s/RAISE_AFTER_ACK_LOW : true;/RAISE_AFTER_ACK_LOW : false;/'
	./run_model.sh fifo_clear_no_want fifo_clear.m "side opens before its own request has cleared" \
	    '$(NO_LIVENESS); s/^    side\[s\].want := true;$$/    -- planted fault/'
	./run_model.sh fifo_clear_wait_reset fifo_clear.m "pointers cleared while the far side is open" \
	    '$(NO_LIVENESS); s/WAIT_ACK_LOW_ON_POR : true;/WAIT_ACK_LOW_ON_POR : false;/'
	./run_model.sh fifo_clear_lines_reset fifo_clear.m "pointers cleared while the far side is open" \
	    '$(NO_LIVENESS); s/LINES_ON_POR        : true;/LINES_ON_POR        : false;/'
	./run_model.sh fifo_clear_early_lower fifo_clear.m pass \
	    '$(NO_LIVENESS); s/LOWER_AFTER_CLEAR : true;/LOWER_AFTER_CLEAR : false;/'
	./run_model.sh fifo_clear_no_settled fifo_clear.m "did not launch since" \
	    '$(NO_LIVENESS); s/OPEN_FROM_FLOP : true;/OPEN_FROM_FLOP : false;/'
	./run_model.sh fifo_clear_reset_clears fifo_clear.m "pointers cleared while the far side is open" \
	    '$(NO_LIVENESS); s/RESET_HOLDS_POINTERS : true;/RESET_HOLDS_POINTERS : false;/'
	./run_model.sh fifo_clear_reset_copy fifo_clear.m "did not launch since" \
	    '$(NO_LIVENESS); $(NO_CLEAR_CHECK); s/RESET_HOLDS_POINTERS : true;/RESET_HOLDS_POINTERS : false;/'
	./run_model.sh fifo_clear_decode_open fifo_clear.m "decoded read pointer" \
	    '$(NO_LIVENESS); s/DECODE_HELD_CLOSED : true;/DECODE_HELD_CLOSED : false;/'
	./run_model.sh fifo_clear_no_full fifo_clear.m "holds more words than its depth" \
	    '$(NO_LIVENESS); s/step := enable & open & !bit(x.used, PTR_BITS-1);/step := enable \& open;/'

clean:
	rm -rf $(BUILD)
