# Hand-off constraints check

HANDOFF_DIR ?= build/flow/handoff
HANDOFF_SPOILED ?= $(BUILD)/checks/spoiled/handoff_sdc
HANDOFF_MODES := func shift capture
CHECK_SDC := sta -no_init -no_splash -exit scripts/check_handoff_sdc.tcl

.PHONY: check_handoff_sdc check_handoff_sdc_fails

# Read each mode's SDC on the hand-off netlist and SPEF at SS, in a session of its own.
check_handoff_sdc:
	@test -d $(HANDOFF_DIR) || { echo "No hand-off folder at $(HANDOFF_DIR)"; exit 1; }
	@failed=""; \
	for mode in $(HANDOFF_MODES); do \
	  HANDOFF_DIR=$(HANDOFF_DIR) MODE=$$mode $(CHECK_SDC) || failed="$$failed $$mode"; \
	done; \
	if [ -n "$$failed" ]; then echo "check_handoff_sdc failed in:$$failed"; exit 1; fi; \
	echo "check_handoff_sdc passed in every mode"

# Put the project's own SDC, which sources the sign-off command's helper, beside the hand-off netlist
# and SPEF, and expect the check to fail in every mode.
check_handoff_sdc_fails:
	@test -d $(HANDOFF_DIR) || { echo "No hand-off folder at $(HANDOFF_DIR)"; exit 1; }
	@rm -rf $(HANDOFF_SPOILED) && mkdir -p $(HANDOFF_SPOILED)
	@ln -s $(abspath $(HANDOFF_DIR))/$(DESIGN).v $(abspath $(HANDOFF_DIR))/$(DESIGN)_ss.spef $(HANDOFF_SPOILED)/
	@cp $(foreach mode,$(HANDOFF_MODES),constraints/$(DESIGN)_$(mode).sdc) $(HANDOFF_SPOILED)/
	@passed=""; \
	for mode in $(HANDOFF_MODES); do \
	  HANDOFF_DIR=$(HANDOFF_SPOILED) MODE=$$mode $(CHECK_SDC) && passed="$$passed $$mode"; \
	done; \
	if [ -n "$$passed" ]; then echo "check_handoff_sdc passed the project's own SDC in:$$passed"; exit 1; fi; \
	echo "check_handoff_sdc failed on the project's own SDC in every mode, as it must"
