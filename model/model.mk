# Protocol models

MODEL_DIR := $(BUILD)/model
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300
MODELS := retry_messages retry_pipeline

# planted faults and the property each must break
FAULTS_retry_messages := 1 2 3
FAULTS_retry_pipeline := 1 2 3 4
EXPECT_retry_messages_1 := replay of a slot that no write has filled
EXPECT_retry_messages_2 := replay of a slot that no write has filled
EXPECT_retry_messages_3 := read returns the latest write
EXPECT_retry_pipeline_1 := retry SRAM read and written at one edge
EXPECT_retry_pipeline_2 := report within the stack's figure refused
EXPECT_retry_pipeline_3 := retry raised for every report taken
EXPECT_retry_pipeline_4 := retry raised for every report taken

.PHONY: model model-faults

model: $(MODELS:%=$(MODEL_DIR)/%.pass)

# Check one model. A time-out or a verifier that does not finish fails.
$(MODEL_DIR)/%.pass: model/murphi/%.m
	@mkdir -p $(MODEL_DIR)
	@rm -f $@
	@echo "model: generating the $* verifier"
	rumur --quiet --threads $(MODEL_THREADS) --output $(MODEL_DIR)/$*.c $<
	$(CC) -std=c11 -O2 -mcx16 -o $(MODEL_DIR)/$* $(MODEL_DIR)/$*.c -lpthread
	@echo "model: checking $* (at most $(MODEL_TIMEOUT) s)"
	@start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$* > $(MODEL_DIR)/$*.log 2>&1; \
	status=$$?; \
	end=$$(date +%s); \
	grep -E "states, [0-9]+ rules fired" $(MODEL_DIR)/$*.log | sed "s/^[[:space:]]*/model: $*: /"; \
	if [ $$status -eq 0 ] && grep -q "No error found" $(MODEL_DIR)/$*.log; then \
	  echo "model: $* PASS in $$((end - start)) s"; \
	  touch $@; \
	else \
	  grep -m1 -E "failed|Assertion" $(MODEL_DIR)/$*.log; \
	  echo "model: $* FAIL (exit $$status, see $(MODEL_DIR)/$*.log)"; \
	  exit 1; \
	fi

# Show each property failing once. Every planted fault must end in its own
# error, so a fault that passes or fails for another reason fails the target.
model-faults:
	@mkdir -p $(MODEL_DIR)/faults
	@for model in $(MODELS); do \
	  case $$model in \
	    retry_messages) faults="$(FAULTS_retry_messages)" ;; \
	    retry_pipeline) faults="$(FAULTS_retry_pipeline)" ;; \
	  esac; \
	  for fault in $$faults; do \
	    name=$(MODEL_DIR)/faults/$${model}_$$fault; \
	    case $$model-$$fault in \
	      retry_messages-1) expect="$(EXPECT_retry_messages_1)" ;; \
	      retry_messages-2) expect="$(EXPECT_retry_messages_2)" ;; \
	      retry_messages-3) expect="$(EXPECT_retry_messages_3)" ;; \
	      retry_pipeline-1) expect="$(EXPECT_retry_pipeline_1)" ;; \
	      retry_pipeline-2) expect="$(EXPECT_retry_pipeline_2)" ;; \
	      retry_pipeline-3) expect="$(EXPECT_retry_pipeline_3)" ;; \
	      retry_pipeline-4) expect="$(EXPECT_retry_pipeline_4)" ;; \
	    esac; \
	    echo "model: $$model with planted fault $$fault"; \
	    sed "s/^  PLANTED_FAULT: 0;/  PLANTED_FAULT: $$fault;/" model/murphi/$$model.m > $$name.m || exit 1; \
	    grep -q "^  PLANTED_FAULT: $$fault;" $$name.m || { echo "model: fault switch not found"; exit 1; }; \
	    rumur --quiet --threads 1 --output $$name.c $$name.m || exit 1; \
	    $(CC) -std=c11 -O2 -mcx16 -o $$name $$name.c -lpthread || exit 1; \
	    timeout $(MODEL_TIMEOUT) $$name > $$name.log 2>&1; \
	    status=$$?; \
	    if [ $$status -eq 1 ] && grep -q "$$expect" $$name.log; then \
	      echo "model: $$model fault $$fault caught: $$expect"; \
	    else \
	      echo "model: $$model fault $$fault NOT caught (exit $$status, see $$name.log)"; \
	      exit 1; \
	    fi; \
	  done; \
	done
	@echo "model: every planted fault caught"
