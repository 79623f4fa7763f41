MODEL_DIR = $(BUILD)/model
MODEL_THREADS = 2
MODEL_TIMEOUT = 300
MODEL_CFLAGS = -O2 -mcx16 -pthread

# run name, model, constant changes, expected result ("pass" or the assertion that must fail)
MODEL_RUNS = \
  msgs|cxb_msgs|CHECK_LIVENESS=false|pass; \
  msgs_live|cxb_msgs|NUM_LINES=1|pass; \
  msgs_no_drain|cxb_msgs|LINK_DRAINS=false|that is not outstanding; \
  msgs_no_ring_wait|cxb_msgs|RING_WAITS=false|NDR for an entry that was not issued; \
  msgs_no_hash_hold|cxb_msgs|HASH_HOLD=false|later write passes earlier write of its line; \
  pipe_packer|cxb_pipe|CHECK_LIVENESS=false|pass; \
  pipe_packer_live|cxb_pipe|RING=2|pass; \
  pipe_egress|cxb_pipe|PIPELINED_EGRESS=true WRITES=false|pass; \
  pipe_no_read_mask|cxb_pipe|READ_MASK=false CROSS_MASK=false|read issued for no waiting entry; \
  pipe_no_write_mask|cxb_pipe|WRITE_MASK=false CROSS_MASK=false RWD_POOL=2|write issued for no waiting entry; \
  pipe_no_tag_countdown|cxb_pipe|TAG_COUNTDOWN=false|tag given to two reads; \
  pipe_no_credit_countdown|cxb_pipe|CREDIT_COUNTDOWN=false|Req credit spent twice; \
  pipe_egress_no_mask|cxb_pipe|PIPELINED_EGRESS=true WRITES=false EGRESS_MASK_CYCLES=0|line sent twice; \
  pipe_egress_short_mask|cxb_pipe|PIPELINED_EGRESS=true WRITES=false EGRESS_MASK_CYCLES=1|line released; \
  pipe_reset|cxb_pipe|ROOT_RESETS=true SECOND_CHANNEL=false|pass; \
  pipe_reset_last_cycle_read|cxb_pipe|ROOT_RESETS=true SECOND_CHANNEL=false STICKY_HOLD=false WRITES=false|read issued for no waiting entry; \
  pipe_reset_last_cycle_write|cxb_pipe|ROOT_RESETS=true SECOND_CHANNEL=false STICKY_HOLD=false READS=false|write issued for no waiting entry; \
  pipe_reset_last_cycle_new|cxb_pipe|ROOT_RESETS=true SECOND_CHANNEL=false STICKY_HOLD=false WRITES=false ISSUE_NEEDS_ENTRY=true|read issued for an entry newer than its candidate

.PHONY: model model-tool

model-tool:
	@if ! command -v rumur >/dev/null; then \
	  if [ -n "$$CI" ]; then echo "model: rumur is not installed"; exit 1; fi; \
	  apt-get install -y rumur || exit 1; \
	fi

# each run is a copy of its model with the listed constants changed. A run that must
# fail takes one thread, so that its trace is a shortest one.
model: model-tool
	@mkdir -p $(MODEL_DIR)
	@failed=0; \
	runs='$(MODEL_RUNS)'; \
	IFS=';'; \
	for run in $$runs; do \
	  IFS=' '; \
	  run=$$(echo $$run); \
	  name=$$(echo "$$run" | cut -d'|' -f1); \
	  source=$$(echo "$$run" | cut -d'|' -f2); \
	  settings=$$(echo "$$run" | cut -d'|' -f3); \
	  expect=$$(echo "$$run" | cut -d'|' -f4); \
	  cp formal/$$source.m $(MODEL_DIR)/$$name.m; \
	  for setting in $$settings; do \
	    key=$${setting%%=*}; \
	    value=$${setting#*=}; \
	    grep -q "^  $$key: " $(MODEL_DIR)/$$name.m || { echo "$$name: no constant $$key"; exit 1; }; \
	    sed -i "s/^  $$key: .*;/  $$key: $$value;/" $(MODEL_DIR)/$$name.m; \
	  done; \
	  threads=$(MODEL_THREADS); \
	  if [ "$$expect" != pass ]; then threads=1; fi; \
	  rumur --threads $$threads --output $(MODEL_DIR)/$$name.c $(MODEL_DIR)/$$name.m > $(MODEL_DIR)/$$name.gen.log 2>&1 \
	    && cc $(MODEL_CFLAGS) -o $(MODEL_DIR)/$$name $(MODEL_DIR)/$$name.c > $(MODEL_DIR)/$$name.cc.log 2>&1; \
	  if [ $$? -ne 0 ]; then echo "FAIL $$name: model does not build"; failed=1; continue; fi; \
	  start=$$(date +%s); \
	  timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1; \
	  status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $(MODEL_DIR)/$$name.log); \
	  if [ "$$expect" = pass ]; then \
	    if [ $$status -eq 0 ] && grep -q 'No error found' $(MODEL_DIR)/$$name.log; then \
	      echo "PASS $$name: $$states, $$seconds s"; \
	    else \
	      echo "FAIL $$name: exit $$status, see $(MODEL_DIR)/$$name.log"; failed=1; \
	    fi; \
	  else \
	    if [ $$status -eq 1 ] && grep -q "$$expect" $(MODEL_DIR)/$$name.log; then \
	      echo "PASS $$name: finds \"$$expect\", $$states, $$seconds s"; \
	    else \
	      echo "FAIL $$name: exit $$status, expected \"$$expect\""; failed=1; \
	    fi; \
	  fi; \
	done; \
	exit $$failed
