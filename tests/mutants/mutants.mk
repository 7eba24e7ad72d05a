# proofs that surviving mutants cannot be reached from the ports of their
# level, each with a bad input that its proof must reject
MUTANT_PROOFS_DIR := build/mutants
mutant_proof = (cd tests/mutants && sby -f lanes.sby $(1) -d $(abspath $(MUTANT_PROOFS_DIR))/lanes_$(1) > /dev/null)

# the top's dispatch never sends lane 1 of a bank without lane 0, and the
# partition's lane 1 candidate then never heads its lookup queue
mutant-proofs:
	@mkdir -p $(MUTANT_PROOFS_DIR)
	@for task in dispatch bank; do \
	  if $(call mutant_proof,$$task); then echo "proof lanes_$$task: passed"; \
	  else echo "proof lanes_$$task: failed (see $(MUTANT_PROOFS_DIR)/lanes_$$task/logfile.txt)"; exit 1; fi; done

# sby ends with status 2 only for a counterexample; an error or an undecided
# run fails here too
mutant-proofs-faults:
	@mkdir -p $(MUTANT_PROOFS_DIR)
	sed -e 's/lookup_valid\[bank\]\[0\] <= |taken_count\[bank\];/lookup_valid[bank][0] <= taken_count[bank][1];/' \
	  -e 's/lookup_valid\[bank\]\[1\] <= taken_count\[bank\]\[1\];/lookup_valid[bank][1] <= |taken_count[bank];/' \
	  rtl/top/home_dispatch.sv > $(MUTANT_PROOFS_DIR)/home_dispatch_swapped.sv
	@if cmp -s rtl/top/home_dispatch.sv $(MUTANT_PROOFS_DIR)/home_dispatch_swapped.sv; then \
	  echo "fault lanes_dispatch_fault: the lane swap no longer applies to home_dispatch.sv"; exit 1; fi
	@for task in dispatch_fault bank_fault; do \
	  $(call mutant_proof,$$task); status=$$?; \
	  if [ $$status -ne 2 ]; then echo "fault lanes_$$task: sby status $$status, not a counterexample"; exit 1; fi; \
	  echo "fault lanes_$$task: caught"; done

.PHONY: mutant-proofs mutant-proofs-faults
