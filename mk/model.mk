# Murphi models of the replication protocol, run outside CI: make -f mk/model.mk model

MODEL_SRC := model
MODEL_BUILD := build/model
MODEL_THREADS := 2
MODEL_TIMEOUT := 300
RUMUR := rumur
RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection off --colour off
MUTANT_FLAGS := --threads 1 --deadlock-detection off --colour off
MODEL_CC := cc -O2 -mcx16

MODEL_RUNS := messages interface interface_drain session

# each mutant: source model, sed edit, message the run must report
act_early.model := mre_interface_pipe.m
act_early.edit := s/^  ACT_DELAY: 2;/  ACT_DELAY: 1;/
act_early.expect := the scheduler will track exactly the interfaces that hold a packet" failed

act_late.model := mre_interface_pipe.m
act_late.edit := s/^  ACT_DELAY: 2;/  ACT_DELAY: 3;/
act_late.expect := the scheduler will track exactly the interfaces that hold a packet" failed

flag_bypass.model := mre_interface_pipe.m
flag_bypass.edit := s/^  TRANSMIT_FIRST: true;/  TRANSMIT_FIRST: false;/
flag_bypass.expect := the scheduler will track exactly the interfaces that hold a packet" failed

tail_forward.model := mre_interface_pipe.m
tail_forward.edit := s/^  TAIL_FORWARD: true;/  TAIL_FORWARD: false;/
tail_forward.expect := link behind a descriptor that has a successor

head_forward.model := mre_interface_pipe.m
head_forward.edit := s/^  HEAD_FORWARD: true;/  HEAD_FORWARD: false;/
head_forward.expect := read of undefined value in successor[head.cur]

count_forward.model := mre_interface_pipe.m
count_forward.edit := s/^  COUNT_FORWARD: true;/  COUNT_FORWARD: false;/
count_forward.expect := count memory differs from the copies sent

descriptor_forward.model := mre_interface_pipe.m
descriptor_forward.edit := s/^  DESC_FORWARD: true;/  DESC_FORWARD: false;/
descriptor_forward.expect := read of undefined value in word.next

flag_early.model := mre_interface_pipe.m
flag_early.edit := s/^  FLAG_AT_READ: true;/  FLAG_AT_READ: false;/
flag_early.expect := descriptor word of a linked successor left unread

last_without_successor.model := mre_messages.m
last_without_successor.edit := s/^  LAST_CHECKS_SUCCESSOR: true;/  LAST_CHECKS_SUCCESSOR: false;/
last_without_successor.expect := the scheduler tracks exactly the interfaces that hold a packet" failed

head_same_cycle.model := mre_session_pipe.m
head_same_cycle.edit := s/^  HEAD_READ_SEES_SAME_CYCLE: false;/  HEAD_READ_SEES_SAME_CYCLE: true;/
head_same_cycle.expect := batch starts at the wrong packet

head_late.model := mre_session_pipe.m
head_late.edit := s/^  HEAD_READ_DELAY: 1;/  HEAD_READ_DELAY: 2;/
head_late.expect := batch starts at the wrong packet

session_tail_forward.model := mre_session_pipe.m
session_tail_forward.edit := s/^  TAIL_FORWARD: true;/  TAIL_FORWARD: false;/
session_tail_forward.expect := read of undefined value in tail_word

commit_arrivals.model := mre_session_pipe.m
commit_arrivals.edit := s/^  BUSY_ON_ARRIVALS: true;/  BUSY_ON_ARRIVALS: false;/
commit_arrivals.expect := packet fan-out differs from the row it is copied to

commit_visit.model := mre_session_pipe.m
commit_visit.edit := s/^  BUSY_ON_VISIT: true;/  BUSY_ON_VISIT: false;/
commit_visit.expect := packet fan-out differs from the row it is copied to

MODEL_MUTANTS := act_early act_late flag_bypass tail_forward head_forward count_forward \
  descriptor_forward flag_early last_without_successor head_same_cycle head_late session_tail_forward \
  commit_arrivals commit_visit

.PHONY: model model-checks model-mutants model-cases model-clean FORCE
.PRECIOUS: $(MODEL_BUILD)/%.m $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier

model: model-checks model-mutants

$(MODEL_BUILD):
	mkdir -p $@

# model variants
$(MODEL_BUILD)/messages.m: $(MODEL_SRC)/mre_messages.m | $(MODEL_BUILD)
	cp $< $@

# three handles for safety; the drain property runs on two handles to stay under five minutes
$(MODEL_BUILD)/interface.m: $(MODEL_SRC)/mre_interface_pipe.m | $(MODEL_BUILD)
	sed '/^liveness/,$$d' $< > $@

$(MODEL_BUILD)/interface_drain.m: $(MODEL_SRC)/mre_interface_pipe.m | $(MODEL_BUILD)
	sed 's/^  HANDLES: 3;/  HANDLES: 2;/' $< > $@
	! cmp -s $< $@

$(MODEL_BUILD)/session.m: $(MODEL_SRC)/mre_session_pipe.m | $(MODEL_BUILD)
	cp $< $@

define mutant_rule
$(MODEL_BUILD)/mutant_$(1).m: $(MODEL_SRC)/$($(1).model) | $(MODEL_BUILD)
	sed '$($(1).edit)' $$< > $$@
	! cmp -s $$< $$@
endef
$(foreach m,$(MODEL_MUTANTS),$(eval $(call mutant_rule,$(m))))

# verifier build and run; a timeout or crash leaves no pass line in the log
# One thread for the edited models keeps their traces the same from run to run.
$(MODEL_BUILD)/mutant_%.c: $(MODEL_BUILD)/mutant_%.m
	$(RUMUR) $(MUTANT_FLAGS) $< -o $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) $< -o $@

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -o $@ $< -lpthread

$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier FORCE
	timeout $(MODEL_TIMEOUT) /usr/bin/time -f "wall %e s" $< > $@ 2>&1 || true

model-checks: $(MODEL_RUNS:%=$(MODEL_BUILD)/%.log)
	@status=0; \
	for run in $(MODEL_RUNS); do \
	  log=$(MODEL_BUILD)/$$run.log; \
	  states=$$(grep -E '^[[:space:]]+[0-9]+ states' $$log | sed 's/^[[:space:]]*//'); \
	  if grep -q 'No error found' $$log; then echo "PASS $$run: $$states, $$(tail -1 $$log)"; \
	  else echo "FAIL $$run (see $$log)"; status=1; fi; \
	done; exit $$status

model-mutants: $(MODEL_MUTANTS:%=$(MODEL_BUILD)/mutant_%.log)
	@status=0; \
	$(foreach m,$(MODEL_MUTANTS),if grep -qF '$($(m).expect)' $(MODEL_BUILD)/mutant_$(m).log; \
	  then echo "FAILS AS EXPECTED $(m)"; else echo "NOT CAUGHT $(m) (see $(MODEL_BUILD)/mutant_$(m).log)"; status=1; fi;) \
	exit $$status

# counterexample traces kept as test cases
model-cases: model-mutants
	$(foreach m,$(MODEL_MUTANTS),{ \
	  echo "Counterexample from the Murphi model $($(m).model) with the edit $($(m).edit)"; \
	  echo "Generated by make -f mk/model.mk model-cases; do not edit."; \
	  echo; \
	  sed -n '/error trace for the error/,/End of the error trace/p' $(MODEL_BUILD)/mutant_$(m).log; \
	} > tests/cases/model_$(m).txt;)

model-clean:
	rm -rf $(MODEL_BUILD)
