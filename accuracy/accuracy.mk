# Accuracy of the converter and solver models against double precision
#
# Each measurement runs on one core. The converter's full count takes about 25 minutes and the solver's
# cases about 20; a smaller CONVERTER_SAMPLES or SOLVER_TRIALS gives a quicker, weaker check. The files
# sit outside scripts/, whose contents key the scripts stage of the l5 and 1g25 flows.

ACCURACY_BUILD ?= build/accuracy
ACCURACY_DIR := accuracy
ACCURACY_RUN := $(ACCURACY_DIR)/run.sh
ACCURACY_MODELS := tb/model/model_lane_pkg.sv tb/model/model_converter_pkg.sv tb/model/model_fp32_pkg.sv \
  tb/model/model_solver_pkg.sv
ACCURACY_VERILATOR := verilator --binary -j 1 -Wno-fatal -Wno-lint -Wno-style -I$(CURDIR)/accuracy \
  -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O2 OPT_GLOBAL=-O2"

# converter, bounds of doc/units/converter.rst
CONVERTER_SAMPLES ?= 2000000000
CONVERTER_SEED ?= 1
CONVERTER_BOUNDS ?= +bound_phase=0.72 +bound_log_ratio=0.65 +bound_weight=0.58

# solver cases at both lane counts, bounds of doc/units/solver.rst (the weak case has none)
SOLVER_TRIALS ?= 200000
SOLVER_SEED ?= 1
SOLVER_CASES := spread500 spread1000 spread2000 random line weak
SOLVER_ARGS_spread500 := +case=spread +spread=500 +trials=1000000
SOLVER_ARGS_spread1000 := +case=spread +spread=1000 +trials=$(SOLVER_TRIALS)
SOLVER_ARGS_spread2000 := +case=spread +spread=2000 +trials=$(SOLVER_TRIALS)
SOLVER_ARGS_random := +case=random +trials=$(SOLVER_TRIALS)
SOLVER_ARGS_line := +case=line +trials=$(SOLVER_TRIALS)
SOLVER_ARGS_weak := +case=weak +trials=$(SOLVER_TRIALS)
solver_bounds = +bound_phase=$(1) +bound_delay=$(1) +bound_gain=$(1)
SOLVER_BOUNDS_spread500_4 := $(call solver_bounds,2)
SOLVER_BOUNDS_spread500_5 := $(call solver_bounds,2)
SOLVER_BOUNDS_spread1000_4 := $(call solver_bounds,4)
SOLVER_BOUNDS_spread1000_5 := $(call solver_bounds,4)
SOLVER_BOUNDS_spread2000_4 := $(call solver_bounds,7)
SOLVER_BOUNDS_spread2000_5 := $(call solver_bounds,7)
SOLVER_BOUNDS_random_4 := $(call solver_bounds,10)
SOLVER_BOUNDS_random_5 := $(call solver_bounds,10)
SOLVER_BOUNDS_line_4 := $(call solver_bounds,12)
SOLVER_BOUNDS_line_5 := $(call solver_bounds,51)
RECIPROCAL_BOUND ?= 0.0056

.PHONY: accuracy accuracy_converter accuracy_solver accuracy_reciprocal accuracy_fails
.PRECIOUS: $(ACCURACY_BUILD)/lanes%/band_aligner_pkg.sv

accuracy: accuracy_converter accuracy_solver accuracy_reciprocal

# The models take LANES from the package, so each lane count gets its own copy.
$(ACCURACY_BUILD)/lanes%/band_aligner_pkg.sv: rtl/band_aligner_pkg.sv
	@mkdir -p $(@D)
	sed 's/LANES_DEFAULT = [0-9]*;/LANES_DEFAULT = $*;/' $< > $@
	grep -q 'LANES_DEFAULT = $*;' $@

define accuracy_build
$(ACCURACY_BUILD)/lanes%/$(1)/$(1)_accuracy: $(ACCURACY_BUILD)/lanes%/band_aligner_pkg.sv $(ACCURACY_MODELS) \
    $(ACCURACY_DIR)/$(1)_accuracy.sv $(ACCURACY_DIR)/random.svh
	@mkdir -p $$(@D)
	@echo "== accuracy: building the $(1) measurement at LANES $$*"
	@$(ACCURACY_VERILATOR) --Mdir $$(@D) --top-module $(1)_accuracy -o $(1)_accuracy \
	  $(ACCURACY_BUILD)/lanes$$*/band_aligner_pkg.sv $(ACCURACY_MODELS) $(ACCURACY_DIR)/$(1)_accuracy.sv \
	  > $$(@D)/build.log 2>&1 || { tail -20 $$(@D)/build.log; echo "ACCURACY FAIL: $(1) does not build"; exit 1; }
endef
$(eval $(call accuracy_build,converter))
$(eval $(call accuracy_build,solver))

# The converter does not depend on LANES.
accuracy_converter: $(ACCURACY_BUILD)/lanes4/converter/converter_accuracy
	$(ACCURACY_RUN) $(ACCURACY_BUILD)/converter.log $< +samples=$(CONVERTER_SAMPLES) +seed=$(CONVERTER_SEED) \
	  $(CONVERTER_BOUNDS)

# every case at both lane counts, all run before the result
solver_run = $(ACCURACY_RUN) $(ACCURACY_BUILD)/solver_$(2)_lanes$(1).log \
  $(ACCURACY_BUILD)/lanes$(1)/solver/solver_accuracy $(SOLVER_ARGS_$(2)) +seed=$(SOLVER_SEED) \
  $(SOLVER_BOUNDS_$(2)_$(1)) || status=1;
accuracy_solver: $(ACCURACY_BUILD)/lanes4/solver/solver_accuracy $(ACCURACY_BUILD)/lanes5/solver/solver_accuracy
	@status=0; $(foreach lanes,4 5,$(foreach case,$(SOLVER_CASES),$(call solver_run,$(lanes),$(case)))) \
	exit $$status

accuracy_reciprocal: $(ACCURACY_BUILD)/lanes4/solver/solver_accuracy
	$(ACCURACY_RUN) $(ACCURACY_BUILD)/reciprocal.log $< +check=reciprocal +bound_seed=$(RECIPROCAL_BOUND)

# The corners and sweeps alone reach 0.7032 LSB of phase, so a bound of 0.703 must fail.
accuracy_fails: $(ACCURACY_BUILD)/lanes4/converter/converter_accuracy
	@if $(ACCURACY_RUN) $(ACCURACY_BUILD)/spoiled/converter.log $< +samples=0 +bound_phase=0.703; then \
	  echo "accuracy_converter passed a phase bound of 0.703 LSB"; exit 1; \
	elif ! grep -q "^ACCURACY FAIL: worst phase" $(ACCURACY_BUILD)/spoiled/converter.log; then \
	  echo "accuracy_converter failed, but not on its phase bound"; exit 1; \
	else \
	  echo "accuracy_converter failed on a phase bound of 0.703 LSB, as it must"; \
	fi
