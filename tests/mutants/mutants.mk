MUTANT_PROOFS_DIR = $(BUILD)/mutants
mutant_proof = (cd tests/mutants && sby -f $(1).sby $(2) -d $(abspath $(MUTANT_PROOFS_DIR))/$(1)_$(2) > /dev/null)

# the register reset synchronizer with its first stage left out of the reset,
# placed on the ring side (the surviving mutant) or on the register side
mutant_inputs:
	@mkdir -p $(MUTANT_PROOFS_DIR)/ring_side $(MUTANT_PROOFS_DIR)/register_side
	sed -e 's/^module reset_sync (/module reset_sync_changed (/' -e '/stage1 <= 1.b0;/d' \
	  rtl/common/reset_sync.sv > $(MUTANT_PROOFS_DIR)/reset_sync_changed.sv
	sed -e 's/^module reset_control (/module reset_control_changed (/' \
	  -e 's/  reset_sync u_ring_reg (/  reset_sync_changed u_ring_reg (/' \
	  rtl/top/reset_control.sv > $(MUTANT_PROOFS_DIR)/ring_side/reset_control_changed.sv
	sed -e 's/^module reset_control (/module reset_control_changed (/' \
	  -e 's/  reset_sync u_reg_ring (/  reset_sync_changed u_reg_ring (/' \
	  rtl/top/reset_control.sv > $(MUTANT_PROOFS_DIR)/register_side/reset_control_changed.sv
	sed -e 's/lookup_valid\[bank\]\[0\] <= |taken_count\[bank\];/lookup_valid[bank][0] <= taken_count[bank][1];/' \
	  -e 's/lookup_valid\[bank\]\[1\] <= taken_count\[bank\]\[1\];/lookup_valid[bank][1] <= |taken_count[bank];/' \
	  rtl/top/home_dispatch.sv > $(MUTANT_PROOFS_DIR)/home_dispatch_swapped.sv
	@for pair in rtl/common/reset_sync.sv:reset_sync_changed.sv rtl/top/reset_control.sv:ring_side/reset_control_changed.sv \
	  rtl/top/reset_control.sv:register_side/reset_control_changed.sv rtl/top/home_dispatch.sv:home_dispatch_swapped.sv; do \
	  if [ $$(diff $${pair%%:*} $(MUTANT_PROOFS_DIR)/$${pair##*:} | grep -c '^>') -lt 1 ]; then \
	    echo "mutant_inputs: $${pair##*:} is unchanged from $${pair%%:*}"; exit 1; fi; done

# lanes: the top's dispatch never sends lane 1 of a bank without lane 0, and
# the partition's lane 1 candidate then never heads its lookup queue.
# register_reset: the ring-side synchronizer of the register reset may leave
# its first stage set, and the register port's outputs stay the same.
mutant-proofs: mutant_inputs
	@for proof in lanes:dispatch lanes:bank register_reset:ring_side; do \
	  if $(call mutant_proof,$${proof%%:*},$${proof##*:}); then echo "proof $$proof: passed"; \
	  else echo "proof $$proof: failed (see $(MUTANT_PROOFS_DIR)/$${proof%%:*}_$${proof##*:}/logfile.txt)"; exit 1; fi; done

# sby ends with status 2 only for a counterexample; an error or an undecided
# run fails here too
mutant-proofs-faults: mutant_inputs
	@for proof in lanes:dispatch_fault lanes:bank_fault register_reset:register_side; do \
	  $(call mutant_proof,$${proof%%:*},$${proof##*:}); status=$$?; \
	  if [ $$status -ne 2 ]; then echo "fault $$proof: sby status $$status, not a counterexample"; exit 1; fi; \
	  echo "fault $$proof: caught"; done

.PHONY: mutant_inputs mutant-proofs mutant-proofs-faults
