# ----------------------------------------------------------------------
# Makefile
# Model checks of the replay protocol
# ----------------------------------------------------------------------

BUILD   ?= ../build/model
RUMUR   ?= rumur
CC      ?= cc
THREADS ?= 4
LIMIT   ?= 600

RUMUR_FLAGS  = --deadlock-detection stuck --pack-state off --threads $(THREADS)
MODEL_CFLAGS = -std=c11 -O2 -mcx16

MODELS = replay_messages window_pipeline

# Variants that must pass as well: release 1.2's cancel at the issue
# stage in place of the bypass at the choice
VARIANTS = pipeline_issue_cancel

EDIT_pipeline_issue_cancel      = s/^  CHOICE_BYPASS : true;/  CHOICE_BYPASS : false;/; s/^  ISSUE_CANCEL : false;/  ISSUE_CANCEL : true;/
BASE_pipeline_issue_cancel      = window_pipeline

.PHONY: all negative clean
.SECONDARY:

all: $(MODELS:%=$(BUILD)/%.pass) $(VARIANTS:%=$(BUILD)/%.pass)

# ----------------------------------------------------------------------
# Verifiers
# ----------------------------------------------------------------------

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# A verifier exits non-zero on any error, and a run cut by the time limit fails too.
$(BUILD)/%.pass: $(BUILD)/%.verifier
	rm -f $@
	timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1 || { tail -n 40 $(BUILD)/$*.log; exit 1; }
	grep -q "No error found" $(BUILD)/$*.log
	grep -A 3 "State Space Explored" $(BUILD)/$*.log
	touch $@

# ----------------------------------------------------------------------
# Negative runs: each variant must fail with its own message
# ----------------------------------------------------------------------

NEGATIVE = replay_no_quiet replay_quiet_ack_path replay_ack_before_restart \
           replay_overfill replay_no_timer replay_no_acks \
           pipeline_no_bypass pipeline_overfill pipeline_no_read_priority pipeline_cancel_off

negative: $(NEGATIVE:%=$(BUILD)/%.fail)

EDIT_replay_no_quiet            = s/^  restart_quiet := true;/  restart_quiet := false;/
EXPECT_replay_no_quiet          = ack frees a flit the far end never delivered
BASE_replay_no_quiet            = replay_messages

EDIT_replay_quiet_ack_path      = s/^      line\[i\]\.before_reset := true;/      line[i].before_reset := false;/
EXPECT_replay_quiet_ack_path    = ack frees a flit the far end never delivered
BASE_replay_quiet_ack_path      = replay_messages

EDIT_replay_ack_before_restart  = s/^    if message.restart_ack & restart_sent then$$/    if message.restart_ack then/
EXPECT_replay_ack_before_restart = ack frees a flit the far end never delivered
BASE_replay_ack_before_restart  = replay_messages

EDIT_replay_overfill            = s/^  stored_total < MAX_FLITS & window_count() < WINDOW$$/  stored_total < MAX_FLITS \& window_count() <= WINDOW/
EXPECT_replay_overfill          = slot reused before the ack passed it
BASE_replay_overfill            = replay_messages

EDIT_replay_no_timer            = s/^  MAX_FLITS  : 6;/  MAX_FLITS  : 3;/; s/^  MAX_RESETS : 2;/  MAX_RESETS : 0;/; s/^  | (!restart_pending & oldest != sent_limit)$$/  | (false \& oldest != sent_limit)/
EXPECT_replay_no_timer          = deadlock
BASE_replay_no_timer            = replay_messages

EDIT_replay_no_acks             = s/^  MAX_FLITS  : 6;/  MAX_FLITS  : 3;/; s/^  MAX_RESETS : 2;/  MAX_RESETS : 0;/; s/^  if ack_count < ACK_DEPTH then$$/  if false \& ack_count < ACK_DEPTH then/
EXPECT_replay_no_acks           = liveness property "window drains" violated
BASE_replay_no_acks             = replay_messages

EDIT_pipeline_no_bypass         = s/^  CHOICE_BYPASS : true;/  CHOICE_BYPASS : false;/
EXPECT_pipeline_no_bypass       = replay chosen for a slot freed at the same edge
BASE_pipeline_no_bypass         = window_pipeline

EDIT_pipeline_cancel_off        = s/^  CHOICE_BYPASS : true;/  CHOICE_BYPASS : false;/; s/^  ISSUE_CANCEL : false;/  ISSUE_CANCEL : true;/; s/^    issued := false;/    issued := true;/
EXPECT_pipeline_cancel_off      = replay issued for a slot freed at its choice
BASE_pipeline_cancel_off        = window_pipeline

EDIT_pipeline_overfill          = s/^    elsif flit_in & window_count() < WINDOW then$$/    elsif flit_in \& window_count() <= WINDOW then/; s/^    & (!flit_in | (!write_half1 & window_count() < WINDOW))$$/    \& (!flit_in | !write_half1)/
EXPECT_pipeline_overfill        = held slots hold their flit
BASE_pipeline_overfill          = window_pipeline

EDIT_pipeline_no_read_priority  = s/^  if !group_read\[slot\] then$$/  if true then/
EXPECT_pipeline_no_read_priority = bank group read and written at one edge
BASE_pipeline_no_read_priority  = window_pipeline

.SECONDEXPANSION:
$(BUILD)/%.m: $$(BASE_$$*).m | $(BUILD)
	sed -e '$(EDIT_$*)' $< > $@
	! cmp -s $< $@

$(BUILD)/%.fail: $(BUILD)/%.verifier
	rm -f $@
	! timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1
	grep -q '$(EXPECT_$*)' $(BUILD)/$*.log
	touch $@

clean:
	rm -rf $(BUILD)
