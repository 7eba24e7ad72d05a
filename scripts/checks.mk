include tools/checks.mk

BUILD ?= build
CHECKS_DIR ?= $(BUILD)/checks
OPENROAD ?= openroad
# the chains are stitched at placement and re-ordered after the tree, so the
# routed layout is the one to check; CI checks the placed partition
SCAN_STAGE ?= final/final
SCAN_DEF_filter_bank ?= $(BUILD)/filter_bank/$(SCAN_STAGE).def
SCAN_DEF_skua_rs ?= $(BUILD)/skua_rs/$(SCAN_STAGE).def

# the ECO checks its patched copy through its own design files
DESIGN_skua_rs ?= design.json
DESIGN_filter_bank ?= designs/filter_bank.json

scan_shift = CHECK_SIMULATOR_NETLIST="$(check_netlist_simulator)" OPENROAD="$(OPENROAD)" \
  python3 scripts/scan_shift.py --lef-list $(BUILD)/tech/lef.txt --tech $(BUILD)/tech/tech.tcl --rtl-list $(DESIGN_skua_rs)
scan_shift_filter_bank = $(scan_shift) --level filter_bank --def $(SCAN_DEF_filter_bank)
scan_shift_skua_rs = $(scan_shift) --level skua_rs --def $(SCAN_DEF_skua_rs) \
  --partition-def $(SCAN_DEF_filter_bank) --lef $(BUILD)/filter_bank/abstract/filter_bank.lef
reset_check = CHECK_SIMULATOR="$(check_simulator)" python3 scripts/reset_check.py
reset_structure = python3 scripts/reset_structure.py
structure_cases := tests/cases/reset_structure

# the checks read the layout as it stands and never start a layout run
require = @for file in $(1); do \
  if [ ! -f $$file ]; then echo "$@: $$file missing, run the layout first"; exit 1; fi; done

scan-check-filter_bank:
	$(call require,$(SCAN_DEF_filter_bank) $(BUILD)/tech/lef.txt)
	$(scan_shift_filter_bank) --work $(CHECKS_DIR)/scan/filter_bank

scan-check-skua_rs:
	$(call require,$(SCAN_DEF_skua_rs) $(SCAN_DEF_filter_bank) $(BUILD)/filter_bank/abstract/filter_bank.lef $(BUILD)/tech/lef.txt)
	$(scan_shift_skua_rs) --work $(CHECKS_DIR)/scan/skua_rs

# the top's own wiring on the partitions' supply pin layer stays in the strips
strips_report := $(BUILD)/skua_rs/final/strips.check
strips_check = python3 scripts/check_strips.py --tech $(BUILD)/tech/tech.tcl --partition-config flow/filter_bank/config.tcl

strips-check:
	$(call require,$(BUILD)/skua_rs/final/final.def $(BUILD)/filter_bank/views/filter_bank.lef $(BUILD)/tech/lef.txt)
	@$(strips_check) --def $(BUILD)/skua_rs/final/final.def \
	  --lef-list $(BUILD)/tech/lef.txt $(BUILD)/filter_bank/views/filter_bank.lef > $(strips_report).new; \
	status=$$?; cat $(strips_report).new; mv $(strips_report).new $(strips_report); exit $$status

reset-check:
	$(reset_check) --level filter_bank --design $(DESIGN_filter_bank) --work $(CHECKS_DIR)/reset/filter_bank
	$(reset_check) --level skua_rs --design $(DESIGN_skua_rs) --work $(CHECKS_DIR)/reset/skua_rs

# no flop or memory that a reset leaves alone may see that reset's
# asynchronous assertion through logic; the RTL is read, no layout needed
reset-structure:
	$(reset_structure) --rtl-list $(DESIGN_skua_rs) --work $(CHECKS_DIR)/reset_structure/skua_rs

# each bad input must fail its check, and for the reason given
# $(1) name, $(2) command, $(3) words that the output must hold
define expect_failure
	@mkdir -p $(CHECKS_DIR)/faults
	@if $(2) > $(CHECKS_DIR)/faults/$(1).log 2>&1; then \
	  echo "fault $(1): the check passed"; exit 1; fi
	@for words in $(3); do \
	  if ! grep -qF "$$words" $(CHECKS_DIR)/faults/$(1).log; then \
	    echo "fault $(1): failed, but not with '$$words'"; tail -5 $(CHECKS_DIR)/faults/$(1).log; exit 1; fi; done
	@echo "fault $(1): caught"
endef

checks-faults:
	$(call require,$(SCAN_DEF_filter_bank) $(BUILD)/tech/lef.txt)
	@mkdir -p $(CHECKS_DIR)/faults
	sed 's/^set inner_pin_span .*/set inner_pin_span 24.0/' flow/filter_bank/config.tcl > $(CHECKS_DIR)/faults/short_span.tcl
	$(call expect_failure,floorplan_east_span,python3 scripts/check_floorplan.py --level filter_bank \
	  --def $(BUILD)/filter_bank/place.def --floorplan-def $(BUILD)/filter_bank/floorplan.def \
	  --lef-list $(BUILD)/tech/lef.txt --config $(CHECKS_DIR)/faults/short_span.tcl,\
	  "below the pin edge on the east edge")
	$(call expect_failure,scan_cut_link,$(scan_shift_filter_bank) --cut-link 0:100 --work $(CHECKS_DIR)/faults/scan_cut_link,\
	  "chain 0 broken after" "chain 0: scan_out never repeats")
	$(call expect_failure,scan_open_gate,$(scan_shift_filter_bank) --open-gate --work $(CHECKS_DIR)/faults/scan_open_gate,\
	  "test enable from constant 0" "never repeats")
	$(call expect_failure,reset_agent_out_valid,$(reset_check) --level skua_rs \
	  --fault tests/faults/reset_agent_out_valid.patch --work $(CHECKS_DIR)/faults/reset_agent_out_valid,\
	  "RESET unknown agent_out_valid")
	$(call expect_failure,reset_bank_clearing,$(reset_check) --level filter_bank \
	  --fault tests/faults/reset_bank_clearing.patch --work $(CHECKS_DIR)/faults/reset_bank_clearing,\
	  "RESET unknown lookup_credit")

# the frozen RTL, before the ECO, is a bad input too
reset-structure-faults:
	$(call expect_failure,structure_frozen,$(reset_structure) --rtl-list design.json \
	  --work $(CHECKS_DIR)/faults/structure_frozen,"VIOLATION rst_agent_n")
	$(call expect_failure,structure_gated_port,$(reset_structure) --rtl-list $(structure_cases)/gated_port.json \
	  --work $(CHECKS_DIR)/faults/structure_gated_port,\
	  "VIOLATION rst_agent_n: count (flop D)" "held_data (clock gate u_gate ENA)" "u_store (macro wen_in)")
	$(call expect_failure,structure_unsynchronized,$(reset_structure) --rtl-list $(structure_cases)/unsynchronized_reset.json \
	  --work $(CHECKS_DIR)/faults/structure_unsynchronized,"no reset_sync takes reset in_valid")
	$(call expect_failure,structure_unreadable,$(reset_structure) --rtl-list $(structure_cases)/unreadable.json \
	  --work $(CHECKS_DIR)/faults/structure_unreadable,"the RTL could not be read")
	$(reset_structure) --rtl-list $(structure_cases)/registered_port.json --work $(CHECKS_DIR)/reset_structure/registered_port

top_cases := tests/cases/top

checks-faults-skua_rs:
	$(call require,$(SCAN_DEF_skua_rs) $(SCAN_DEF_filter_bank) $(BUILD)/filter_bank/abstract/filter_bank.lef $(BUILD)/tech/lef.txt \
	  $(BUILD)/skua_rs/place.def $(BUILD)/skua_rs/floorplan.def $(BUILD)/filter_bank/views/filter_bank.lef)
	$(call expect_failure,floorplan_pin_room,python3 scripts/check_floorplan.py --level skua_rs \
	  --def $(top_cases)/crowded_pins.def --floorplan-def $(top_cases)/crowded_pins.def \
	  --lef-list $(BUILD)/tech/lef.txt $(top_cases)/small_bank.lef --config flow/skua_rs/config.tcl \
	  --tech $(BUILD)/tech/tech.tcl,"macro u_regfile stands 0.10 um in front of 3 pins of u_bank3" \
	  "a routing blockage stands 0.20 um in front of 1 pins of u_bank0" \
	  "supply wiring of VDD stands 0.30 um in front of 1 pins of u_bank1")
	sed 's/^set pin_end_density .*/set pin_end_density 20/' flow/skua_rs/config.tcl > $(CHECKS_DIR)/faults/tight_pin_end.tcl
	$(call expect_failure,floorplan_pin_end,python3 scripts/check_floorplan.py --level skua_rs \
	  --def $(BUILD)/skua_rs/place.def --floorplan-def $(BUILD)/skua_rs/floorplan.def \
	  --lef-list $(BUILD)/tech/lef.txt $(BUILD)/filter_bank/views/filter_bank.lef \
	  --config $(CHECKS_DIR)/faults/tight_pin_end.tcl --tech $(BUILD)/tech/tech.tcl,\
	  "of the vertical channel at the end of the pin span")
	$(call expect_failure,strips_crossed,$(strips_check) --def $(top_cases)/strips_crossed.def \
	  --lef-list $(BUILD)/tech/lef.txt $(top_cases)/small_bank.lef,\
	  "over u_bank1 outside its strip" "body_cross" "over u_bank2 outside its strip" "edge_graze" \
	  "over u_bank3 outside its strip" "body_via" "supply wiring of VDD over u_bank2" \
	  "supply wiring of VSS over u_bank1")
	$(call expect_failure,scan_synchronizer,$(scan_shift_skua_rs) --break-synchronizer --work $(CHECKS_DIR)/faults/scan_synchronizer,\
	  "is followed by")
	$(call expect_failure,scan_mixed_domains,$(scan_shift_skua_rs) --mix-domains --work $(CHECKS_DIR)/faults/scan_mixed_domains,\
	  "mixes clock domains")

.PHONY: scan-check-filter_bank scan-check-skua_rs strips-check reset-check reset-structure reset-structure-faults \
  checks-faults checks-faults-skua_rs

# the full-set rate run on other seeds than the bench's: the dispatch retries
# that traffic of that shape sees (specification, testbench). Neither CI nor
# sign-off runs it; each sweep writes a table of its seeds.
SEEDS ?= 1-200
seeds_dir := $(CHECKS_DIR)/seeds
seed_sweep = python3 scripts/seed_sweep.py --seeds $(SEEDS) --out $(seeds_dir)
# the RTL, bench and cell model files of a design file, one a line
seed_files = python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
  print("\n".join(d["files"] + d["bench"]["files"] + sys.argv[2:]))' $(1) $(wildcard models/cells/*.v) > $(2)

full-set-seeds: eco-source
	@mkdir -p $(seeds_dir)
	@$(call seed_files,design.json,$(seeds_dir)/frozen.f)
	@$(call seed_files,eco/design.json,$(seeds_dir)/eco.f)
	$(seed_sweep) --jobs 4 --label frozen -- $(call seed_simulator,$(seeds_dir)/frozen.f) +seed={seed} +test=full_sets
	$(seed_sweep) --jobs 4 --label eco -- $(call seed_simulator,$(seeds_dir)/eco.f) +seed={seed} +test=full_sets
	verilator --binary --timing -j 8 -Wno-fatal -O2 --top-module skua_rs_tb -f $(seeds_dir)/eco.f \
	  -Mdir $(seeds_dir)/verilator > $(seeds_dir)/verilator.log 2>&1 || { tail -20 $(seeds_dir)/verilator.log; exit 1; }
	$(seed_sweep) --jobs 8 --label eco_verilator -- $(seeds_dir)/verilator/Vskua_rs_tb +seed={seed} +test=full_sets

# the ECO bench's bank_order run on the bench's seed with its figures printed;
# sign-off runs its cases within the burst run
bank-order: eco-source
	@mkdir -p $(seeds_dir)
	@$(call seed_files,eco/design.json,$(seeds_dir)/eco.f)
	$(call seed_simulator,$(seeds_dir)/eco.f) +seed=1 +test=bank_order +verbose

.PHONY: full-set-seeds bank-order
