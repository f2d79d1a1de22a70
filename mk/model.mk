MODEL_DIR := build/model
MODEL_CASES := tests/cases/tunnel_model
MODEL_LIMIT := 300
MODEL_BUGS := $(MODEL_CASES)/bugs.txt
QM_HEADER_BUGS := $(MODEL_CASES)/qm_bugs.txt

# CHECK ONE MODEL
# $(1) source, $(2) output stem. The verifier exits 0 only when every
# invariant, assertion and liveness property holds and nothing deadlocks.
define model_run
	rumur $(1) -o $(2).c
	cc -O2 -mcx16 -o $(2) $(2).c -lpthread
	timeout $(MODEL_LIMIT) $(2) > $(2).log 2>&1 || { tail -40 $(2).log; echo "FAIL $(2)"; exit 1; }
	grep -q 'No error found' $(2).log || { echo "FAIL $(2): no pass line"; exit 1; }
	grep -E 'states, .* rules fired' $(2).log
endef

# A VARIANT OF A MODEL
# $(1) source, $(2) output file, $(3) sed scripts. Every line that a script
# sets must be in the copy, so a script that no longer matches fails.
define model_variant
	cp $(1) $(2)
	for script in $(3); do \
	  sed -i -f $$script $(2); \
	  sed -n 's/^s\/\^\(.*\)\/\(.*\)\/$$/\2/p' $$script | while IFS= read -r line; do \
	    grep -qF -- "$$line" $(2) || { echo "FAIL $$script does not apply to $(1)"; exit 1; }; \
	  done; \
	done
endef

.PHONY: tunnel-model tunnel-model-bugs qm-header-model qm-header-model-bugs

tunnel-model:
	mkdir -p $(MODEL_DIR)
	$(call model_run,model/tunnel.m,$(MODEL_DIR)/tunnel)
	$(call model_variant,model/tunnel.m,$(MODEL_DIR)/tunnel_up.m,$(MODEL_CASES)/upstream.sed)
	$(call model_run,$(MODEL_DIR)/tunnel_up.m,$(MODEL_DIR)/tunnel_up)
	$(call model_variant,model/tunnel.m,$(MODEL_DIR)/tunnel_count.m,$(MODEL_CASES)/account.sed $(MODEL_CASES)/one_class.sed)
	$(call model_run,$(MODEL_DIR)/tunnel_count.m,$(MODEL_DIR)/tunnel_count)
	$(call model_variant,model/tunnel.m,$(MODEL_DIR)/tunnel_count_up.m,$(MODEL_CASES)/account.sed $(MODEL_CASES)/upstream.sed)
	$(call model_run,$(MODEL_DIR)/tunnel_count_up.m,$(MODEL_DIR)/tunnel_count_up)

# Every planted bug must make the verifier stop with its expected report. A
# time-out, a build failure or another report fails the target.
tunnel-model-bugs:
	mkdir -p $(MODEL_DIR)
	set -e; grep -v '^#' $(MODEL_BUGS) | while read bug variant expect; do \
	  stem=$(MODEL_DIR)/bug$$bug; \
	  case $$variant in \
	    up) scripts="$(MODEL_CASES)/upstream.sed" ;; \
	    down1) scripts="$(MODEL_CASES)/one_class.sed" ;; \
	    down) scripts="" ;; \
	    count1) scripts="$(MODEL_CASES)/account.sed $(MODEL_CASES)/one_class.sed" ;; \
	    countup) scripts="$(MODEL_CASES)/account.sed $(MODEL_CASES)/upstream.sed" ;; \
	    *) echo "FAIL bug $$bug: unknown variant $$variant"; exit 1 ;; \
	  esac; \
	  sed "s/^  BUG: 0;/  BUG: $$bug;/" model/tunnel.m > $$stem.m; \
	  grep -q "^  BUG: $$bug;" $$stem.m || { echo "FAIL bug $$bug: BUG line not set"; exit 1; }; \
	  for script in $$scripts; do \
	    sed -i -f $$script $$stem.m; \
	    sed -n 's/^s\/\^\(.*\)\/\(.*\)\/$$/\2/p' $$script | while IFS= read -r line; do \
	      grep -qF -- "$$line" $$stem.m || { echo "FAIL bug $$bug: $$script does not apply"; exit 1; }; \
	    done; \
	  done; \
	  rumur -q $$stem.m -o $$stem.c; \
	  cc -O2 -mcx16 -o $$stem $$stem.c -lpthread; \
	  status=0; timeout $(MODEL_LIMIT) $$stem > $$stem.log 2>&1 || status=$$?; \
	  if [ $$status -eq 0 ] || [ $$status -eq 124 ]; then \
	    echo "FAIL bug $$bug: verifier status $$status"; exit 1; fi; \
	  grep -qF "$$expect" $$stem.log || { echo "FAIL bug $$bug: expected '$$expect'"; exit 1; }; \
	  echo "bug $$bug ($$variant): $$expect"; \
	done

# QUEUE MANAGER HEADER CHECK
# qm-model in mk/qm.mk runs model/qm_pipeline.m as written. This run adds bad
# headers and persistent parity errors.
qm-header-model:
	mkdir -p $(MODEL_DIR)
	$(call model_variant,model/qm_pipeline.m,$(MODEL_DIR)/qm_header.m,$(MODEL_CASES)/header_faults.sed)
	$(call model_run,$(MODEL_DIR)/qm_header.m,$(MODEL_DIR)/qm_header)

qm-header-model-bugs:
	mkdir -p $(MODEL_DIR)
	set -e; grep -v '^#' $(QM_HEADER_BUGS) | while read bug expect; do \
	  stem=$(MODEL_DIR)/qm_bug$$bug; \
	  sed "s/^  BUG: 0;/  BUG: $$bug;/" model/qm_pipeline.m > $$stem.m; \
	  grep -q "^  BUG: $$bug;" $$stem.m || { echo "FAIL qm bug $$bug: BUG line not set"; exit 1; }; \
	  sed -i -f $(MODEL_CASES)/header_faults.sed $$stem.m; \
	  grep -q '^  HEADER_FAULTS: true;' $$stem.m || { echo "FAIL qm bug $$bug: header_faults.sed does not apply"; exit 1; }; \
	  rumur -q $$stem.m -o $$stem.c; \
	  cc -O2 -mcx16 -o $$stem $$stem.c -lpthread; \
	  status=0; timeout $(MODEL_LIMIT) $$stem > $$stem.log 2>&1 || status=$$?; \
	  if [ $$status -eq 0 ] || [ $$status -eq 124 ]; then \
	    echo "FAIL qm bug $$bug: verifier status $$status"; exit 1; fi; \
	  grep -qF "$$expect" $$stem.log || { echo "FAIL qm bug $$bug: expected '$$expect'"; exit 1; }; \
	  echo "qm bug $$bug: $$expect"; \
	done
