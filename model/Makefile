BUILD   ?= ../build/model
RESULTS ?= ../runs/model/results.txt
export BUILD RESULTS

SAFETY   = s/LIVENESS_RUN : true;/LIVENESS_RUN : false;/; /^liveness /d
LIVENESS = s/GHOST_RUNS   : true;/GHOST_RUNS   : false;/

.PHONY: model clean

# The runs after the first three keep a rule that the models replace, or
# plant a fault, and must stop on the error named.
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

clean:
	rm -rf $(BUILD)
