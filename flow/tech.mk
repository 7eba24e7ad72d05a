# the set-up's lists with their reasons, committed under tech/ as generated
# files; later partitions take them from there
tech_lists_dir := $(BUILD)/tech_lists

tech-lists:
	python3 flow/tech.py $(tech_lists_dir)/setup --lists tech

tech-lists-check:
	rm -rf $(tech_lists_dir)/check
	python3 flow/tech.py $(tech_lists_dir)/check/setup --lists $(tech_lists_dir)/check/lists --compare tech

# each bad committed folder must fail the check, and for the reason given;
# $(1) name, $(2) committed folder, $(3) words that the output must hold
define tech_expect_failure
	@mkdir -p $(tech_lists_dir)/faults
	@if python3 flow/tech.py $(tech_lists_dir)/faults/$(1)/setup --lists $(tech_lists_dir)/faults/$(1)/lists \
	  --compare $(2) > $(tech_lists_dir)/faults/$(1).log 2>&1; then \
	  echo "fault $(1): the check passed"; exit 1; fi
	@for words in $(3); do \
	  if ! grep -qF "$$words" $(tech_lists_dir)/faults/$(1).log; then \
	    echo "fault $(1): failed, but not with '$$words'"; tail -5 $(tech_lists_dir)/faults/$(1).log; exit 1; fi; done
	@echo "fault $(1): caught"
endef

tech-lists-faults:
	rm -rf $(tech_lists_dir)/faults && mkdir -p $(tech_lists_dir)/faults
	cp -r tech $(tech_lists_dir)/faults/missing_entry.committed
	patch -p1 --fuzz=0 -d $(tech_lists_dir)/faults/missing_entry.committed -i $(CURDIR)/tests/cases/tech/missing_entry.patch
	$(call tech_expect_failure,missing_entry,$(tech_lists_dir)/faults/missing_entry.committed,\
	  "FAIL dont_use_layout.tsv: 'FAx1_ASAP7_75t_L' generated but missing from the committed list" "(1 faults)")
	$(call tech_expect_failure,no_folder,$(tech_lists_dir)/faults/absent,"FAIL no committed list folder")

.PHONY: tech-lists tech-lists-check tech-lists-faults
