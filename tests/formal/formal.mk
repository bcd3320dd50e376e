# CROSSBAR WAIT
# A word can take an engine's second write buffer entry only after its request has waited 32 cycles
# in a row in the crossbar. The bounded check holds that wait, with every engine requesting freely
# and the replay reader driven from free controls and playlist data, below that figure.
#   make formal-crossbar-wait        the check passes on rtl/
#   make formal-crossbar-wait-fail   the check fails on a copy whose bank arbiter keeps a fixed order
FORMAL_BUILD := build/checks/formal
FORMAL_FILES := rtl/sde_bank_xbar.sv rtl/sde_replay.sv tests/formal/crossbar_wait.sv tests/formal/crossbar_wait.sby

# The round-robin mask of every bank stays at its reset value, so the lowest engine always wins.
FORMAL_FAULT_XBAR := s/arb_mask_q\[b\] <= ~((new_grant\[b\] << 1) - 1'b1);/arb_mask_q[b] <= arb_mask_q[b];/

# CROSSBAR WAIT PROOF
# The same limit for traces of any length. The replay reader's invariants are proved by PDR on the
# reader alone, with every input free. The crossbar's invariants and the wait limit are then proved
# by 12-step induction, with the reader's invariants assumed. A cover under the same assumptions
# reaches the limit, so they leave the worst wait in.
#   make formal-crossbar-wait-proof        the proof closes on rtl/
#   make formal-crossbar-wait-proof-fail   the proof fails on the fixed-order copy
FORMAL_PROOF_FILES := rtl/sde_bank_xbar.sv rtl/sde_replay.sv tests/formal/crossbar_wait.sv \
                      tests/formal/crossbar_invariants.sv tests/formal/replay_invariants.sv \
                      tests/formal/replay_harness.sv tests/formal/crossbar_wait_proof.sby

.PHONY: formal-crossbar-wait formal-crossbar-wait-fail formal-crossbar-wait-proof formal-crossbar-wait-proof-fail

formal-crossbar-wait:
	rm -rf $(FORMAL_BUILD)/crossbar_wait
	mkdir -p $(FORMAL_BUILD)/crossbar_wait
	cp $(FORMAL_FILES) $(FORMAL_BUILD)/crossbar_wait/
	cd $(FORMAL_BUILD)/crossbar_wait && sby -f crossbar_wait.sby bound reach > sby.log 2>&1; status=$$?; \
	grep "summary" sby.log; exit $$status

formal-crossbar-wait-fail:
	rm -rf $(FORMAL_BUILD)/crossbar_wait_fault
	mkdir -p $(FORMAL_BUILD)/crossbar_wait_fault
	cp $(FORMAL_FILES) $(FORMAL_BUILD)/crossbar_wait_fault/
	sed -i -e "$(FORMAL_FAULT_XBAR)" $(FORMAL_BUILD)/crossbar_wait_fault/sde_bank_xbar.sv
	! cmp -s rtl/sde_bank_xbar.sv $(FORMAL_BUILD)/crossbar_wait_fault/sde_bank_xbar.sv
	cd $(FORMAL_BUILD)/crossbar_wait_fault && sby -f crossbar_wait.sby limit > sby.log 2>&1; status=$$?; \
	grep "summary" sby.log; \
	[ $$status -ne 0 ] && grep -q "failed assertion" sby.log

formal-crossbar-wait-proof:
	rm -rf $(FORMAL_BUILD)/crossbar_wait_proof
	mkdir -p $(FORMAL_BUILD)/crossbar_wait_proof
	cp $(FORMAL_PROOF_FILES) $(FORMAL_BUILD)/crossbar_wait_proof/
	cd $(FORMAL_BUILD)/crossbar_wait_proof && sby -f crossbar_wait_proof.sby replay induction reach > sby.log 2>&1; status=$$?; \
	grep -E "summary|DONE" sby.log; \
	[ $$status -eq 0 ] && [ $$(grep -c "DONE (PASS" sby.log) -eq 3 ]

# Induction alone would only come back undecided, so the fault must give a failing trace from reset.
formal-crossbar-wait-proof-fail:
	rm -rf $(FORMAL_BUILD)/crossbar_wait_proof_fault
	mkdir -p $(FORMAL_BUILD)/crossbar_wait_proof_fault
	cp $(FORMAL_PROOF_FILES) $(FORMAL_BUILD)/crossbar_wait_proof_fault/
	sed -i -e "$(FORMAL_FAULT_XBAR)" $(FORMAL_BUILD)/crossbar_wait_proof_fault/sde_bank_xbar.sv
	! cmp -s rtl/sde_bank_xbar.sv $(FORMAL_BUILD)/crossbar_wait_proof_fault/sde_bank_xbar.sv
	cd $(FORMAL_BUILD)/crossbar_wait_proof_fault && sby -f crossbar_wait_proof.sby induction > sby.log 2>&1; status=$$?; \
	grep -E "summary|DONE" sby.log; \
	[ $$status -ne 0 ] && grep -q "DONE (FAIL" sby.log
