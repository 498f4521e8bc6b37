# ----------------------------------------------------------------------
# Makefile
# Murphi models of the fabric protocol
# ----------------------------------------------------------------------

RUMUR   ?= rumur
THREADS ?= 4
LIMIT   ?= 300
BUILD   ?= ../../build/model

RUMUR_FLAGS  := --pack-state off --deadlock-detection stuck
VERIFY_FLAGS := -O2 -mcx16

.SECONDEXPANSION:
.DEFAULT_GOAL := all

# Every model present
all: messages $$(if $$(wildcard target_pipeline.m),target_pipeline)

.PHONY: all

# ----------------------------------------------------------------------
# Message model
# ----------------------------------------------------------------------

MESSAGES_BUILD := $(BUILD)/messages

# Two-word configuration
# Requests act on two 32-bit words of the 128-bit word. The request count
# drops to two and one so that the run stays within the time limit.
TWO_WORDS_EDITS := -e 's/^(  LANES +): 1;/\1: 2;/' \
                   -e 's/^(  REQUESTS +): 3;/\1: 2;/' \
                   -e 's/^(  SECOND_REQUESTS +): 2;/\1: 1;/'

# Design choices and the error that each fault run must report
FAULTS := READS_WAIT_FOR_HAZARD READS_HOLD_HAZARD ANSWER_AFTER_ACCEPT \
          RESERVE_RESPONSE CROSSBAR_CREDITS FENCE_WAITS_ATOMICS

error_READS_WAIT_FOR_HAZARD := read inside an atomic
error_READS_HOLD_HAZARD     := response data of no serial order
error_ANSWER_AFTER_ACCEPT   := write or atomic answered before the memory accepted it
error_RESERVE_RESPONSE      := response with the response queue full
error_CROSSBAR_CREDITS      := flit with the target queue full
error_FENCE_WAITS_ATOMICS   := fence completes with a write or atomic not performed

# Each generated verifier takes most of a minute to compile, so the runs
# are built side by side. The fault runs take one thread each.
messages: | rumur-present
	$(MAKE) --no-print-directory -j 4 messages-one-word messages-two-words messages-faults

messages-one-word: messages.m | $(MESSAGES_BUILD)
	cp messages.m $(MESSAGES_BUILD)/one_word.m
	$(RUMUR) $(RUMUR_FLAGS) --threads $(THREADS) --output $(MESSAGES_BUILD)/one_word.c $(MESSAGES_BUILD)/one_word.m
	$(CC) $(VERIFY_FLAGS) -o $(MESSAGES_BUILD)/one_word $(MESSAGES_BUILD)/one_word.c -lpthread
	timeout $(LIMIT) $(MESSAGES_BUILD)/one_word > $(MESSAGES_BUILD)/one_word.log 2>&1 || \
	  { tail -n 40 $(MESSAGES_BUILD)/one_word.log; exit 1; }
	grep -A 2 'State Space Explored' $(MESSAGES_BUILD)/one_word.log

messages-two-words: messages.m | $(MESSAGES_BUILD)
	sed -E $(TWO_WORDS_EDITS) messages.m > $(MESSAGES_BUILD)/two_words.m
	test $$(diff messages.m $(MESSAGES_BUILD)/two_words.m | grep -c '^>') -eq 3
	$(RUMUR) $(RUMUR_FLAGS) --threads $(THREADS) --output $(MESSAGES_BUILD)/two_words.c $(MESSAGES_BUILD)/two_words.m
	$(CC) $(VERIFY_FLAGS) -o $(MESSAGES_BUILD)/two_words $(MESSAGES_BUILD)/two_words.c -lpthread
	timeout $(LIMIT) $(MESSAGES_BUILD)/two_words > $(MESSAGES_BUILD)/two_words.log 2>&1 || \
	  { tail -n 40 $(MESSAGES_BUILD)/two_words.log; exit 1; }
	grep -A 2 'State Space Explored' $(MESSAGES_BUILD)/two_words.log

# Fault runs
# Each turns one design choice off and passes only when the verifier
# stops on the expected error.
messages-faults: $(addprefix messages-fault-,$(FAULTS))

messages-fault-%: messages.m | $(MESSAGES_BUILD)
	sed -E 's/^(  $* +): true;/\1: false;/' messages.m > $(MESSAGES_BUILD)/fault_$*.m
	test $$(diff messages.m $(MESSAGES_BUILD)/fault_$*.m | grep -c '^>') -eq 1
	$(RUMUR) $(RUMUR_FLAGS) --threads 1 --output $(MESSAGES_BUILD)/fault_$*.c $(MESSAGES_BUILD)/fault_$*.m
	$(CC) $(VERIFY_FLAGS) -o $(MESSAGES_BUILD)/fault_$* $(MESSAGES_BUILD)/fault_$*.c -lpthread
	! timeout $(LIMIT) $(MESSAGES_BUILD)/fault_$* > $(MESSAGES_BUILD)/fault_$*.log 2>&1
	grep -q -F '$(error_$*)' $(MESSAGES_BUILD)/fault_$*.log
	@echo "$*: stopped on '$(error_$*)'"

$(MESSAGES_BUILD):
	mkdir -p $@

rumur-present:
	@command -v $(RUMUR) > /dev/null || { echo "$(RUMUR) not found, install the rumur package"; exit 1; }

.PHONY: messages messages-one-word messages-two-words messages-faults rumur-present

# ----------------------------------------------------------------------
# Target pipeline model
# ----------------------------------------------------------------------

TARGET_BUILD := $(BUILD)/target_pipeline

# An idle edge is always possible, so a stuck unit shows as a state whose
# every edge leads back to it, which the stuttering check reports. Fault
# runs use one thread, so that the search stops on the same error every
# time.
TARGET_FLAGS       := --pack-state off --deadlock-detection stuttering
TARGET_FAULT_FLAGS := --threads 1 $(TARGET_FLAGS)

# Design choices and the error that each fault run must report
TARGET_FAULTS := READS_HOLD_ENTRY WRITES_CLEAR_LAST FORWARD_SAME_WORD \
                 FORWARDED_HOLD_ENTRY WRITES_WAIT_FORWARD FORWARD_WAITS_READ \
                 ANSWER_AFTER_WRITE QUEUED_WRITES_HIT LOADS_CLEAR_LAST \
                 FORWARD_EMPTY_QUEUE

target_error_READS_HOLD_ENTRY     := access to a word out of arrival order
target_error_WRITES_CLEAR_LAST    := memory matches the serial order when idle
target_error_FORWARD_SAME_WORD    := memory matches the serial order when idle
target_error_FORWARDED_HOLD_ENTRY := access to a word out of arrival order
target_error_WRITES_WAIT_FORWARD  := memory matches the serial order when idle
target_error_FORWARD_WAITS_READ   := response data
target_error_ANSWER_AFTER_WRITE   := write or atomic answered before its write was accepted
target_error_QUEUED_WRITES_HIT    := access to a word out of arrival order
target_error_LOADS_CLEAR_LAST     := memory matches the serial order when idle
target_error_FORWARD_EMPTY_QUEUE  := memory matches the serial order when idle

target_pipeline: target_pipeline-design target_pipeline-one-entry target_pipeline-faults

target_pipeline-design: target_pipeline.m | $(TARGET_BUILD)
	cp target_pipeline.m $(TARGET_BUILD)/design.m
	$(RUMUR) $(TARGET_FLAGS) --threads $(THREADS) --output $(TARGET_BUILD)/design.c $(TARGET_BUILD)/design.m
	$(CC) $(VERIFY_FLAGS) -o $(TARGET_BUILD)/design $(TARGET_BUILD)/design.c -lpthread
	timeout $(LIMIT) $(TARGET_BUILD)/design > $(TARGET_BUILD)/design.log 2>&1 || \
	  { tail -n 40 $(TARGET_BUILD)/design.log; exit 1; }
	grep 'cover' $(TARGET_BUILD)/design.log
	grep -A 2 'State Space Explored' $(TARGET_BUILD)/design.log

# One-entry write queue
# With three words the two-entry queue is never full when a third write
# comes, so this run covers a write that issues as the full queue's head
# leaves.
ONE_ENTRY_EDITS := -e 's/^(  WRITES +): 2;/\1: 1;/'

target_pipeline-one-entry: target_pipeline.m | $(TARGET_BUILD)
	sed -E $(ONE_ENTRY_EDITS) target_pipeline.m > $(TARGET_BUILD)/one_entry.m
	test $$(diff target_pipeline.m $(TARGET_BUILD)/one_entry.m | grep -c '^>') -eq 1
	$(RUMUR) $(TARGET_FLAGS) --threads $(THREADS) --output $(TARGET_BUILD)/one_entry.c $(TARGET_BUILD)/one_entry.m
	$(CC) $(VERIFY_FLAGS) -o $(TARGET_BUILD)/one_entry $(TARGET_BUILD)/one_entry.c -lpthread
	timeout $(LIMIT) $(TARGET_BUILD)/one_entry > $(TARGET_BUILD)/one_entry.log 2>&1 || \
	  { tail -n 40 $(TARGET_BUILD)/one_entry.log; exit 1; }
	grep 'cover' $(TARGET_BUILD)/one_entry.log
	grep -A 2 'State Space Explored' $(TARGET_BUILD)/one_entry.log

# Fault runs
# Each turns one design choice off and passes only when the verifier
# stops on the expected error. One thread searches the five-request state
# space too slowly to reach a deep counterexample within the limit, so
# each run is cut to the smallest size that still shows its error: four
# requests, or five with single-lane adds only (FLITS set to 3).
target_pipeline-faults: $(addprefix target_pipeline-fault-,$(TARGET_FAULTS))

FOUR_REQUESTS := -e 's/^(  REQUESTS +): 5;/\1: 4;/'

# Edits besides the choice itself, and the number of lines they change
target_edits_LOADS_CLEAR_LAST  := -e 's/^(  FLITS +): 5;/\1: 3;/'
target_lines_LOADS_CLEAR_LAST  := 2

# The clear on a load covers every write that issues after the last
# atomic, so this run turns that clear off too.
target_edits_WRITES_CLEAR_LAST := $(FOUR_REQUESTS) -e 's/^(  LOADS_CLEAR_LAST +): true;/\1: false;/'
target_lines_WRITES_CLEAR_LAST := 3

target_pipeline-fault-%: target_pipeline.m | $(TARGET_BUILD)
	sed -E -e 's/^(  $* +): true;/\1: false;/' $(or $(target_edits_$*),$(FOUR_REQUESTS)) \
	  target_pipeline.m > $(TARGET_BUILD)/fault_$*.m
	test $$(diff target_pipeline.m $(TARGET_BUILD)/fault_$*.m | grep -c '^>') -eq $(or $(target_lines_$*),2)
	$(RUMUR) $(TARGET_FAULT_FLAGS) --output $(TARGET_BUILD)/fault_$*.c $(TARGET_BUILD)/fault_$*.m
	$(CC) $(VERIFY_FLAGS) -o $(TARGET_BUILD)/fault_$* $(TARGET_BUILD)/fault_$*.c -lpthread
	! timeout $(LIMIT) $(TARGET_BUILD)/fault_$* > $(TARGET_BUILD)/fault_$*.log 2>&1
	grep -q -F '$(target_error_$*)' $(TARGET_BUILD)/fault_$*.log
	@echo "$*: stopped on '$(target_error_$*)'"

$(TARGET_BUILD):
	mkdir -p $@

.PHONY: target_pipeline target_pipeline-design target_pipeline-one-entry target_pipeline-faults
