# Weight stores across a clk reset, included by the Makefile

WEIGHT_RESET := build/verif_weights
WEIGHT_RESET_CASE := tests/cases/weight_reset
WEIGHT_RESET_BENCH := verif/chest_weight_reset_tb.sv
WEIGHT_RESET_RTL := $(filter-out rtl/chest_pkg.sv,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
WEIGHT_RESET_MODELS := tb/models/ICGx1_ASAP7_75t_R.v tb/models/fakeram_256x128.v tb/models/fakeram7_256x256.v \
	tb/models/fakeram_256x64.v

# source list of one lane count: package, list file
weight_reset_sources = printf '%s\n' $(WEIGHT_RESET_MODELS) $(1) $(WEIGHT_RESET_RTL) $(WEIGHT_RESET_BENCH) > $(2)

.PHONY: weight-reset weight-reset-bad weight-reset-case

weight-reset: $(L2_PACKAGE)
	@mkdir -p $(WEIGHT_RESET)/l1 $(WEIGHT_RESET)/l2
	@$(call weight_reset_sources,rtl/chest_pkg.sv,$(WEIGHT_RESET)/l1/sources.f)
	$(call bench_passes,$(WEIGHT_RESET)/l1/sources.f,chest_weight_reset_tb,$(WEIGHT_RESET)/l1/run.log,$(call simulation_parameter,LANES,1),^WEIGHT RESET PASS)
	@$(call weight_reset_sources,$(L2_PACKAGE),$(WEIGHT_RESET)/l2/sources.f)
	$(call bench_passes,$(WEIGHT_RESET)/l2/sources.f,chest_weight_reset_tb,$(WEIGHT_RESET)/l2/run.log,$(call simulation_parameter,LANES,2),^WEIGHT RESET PASS)

# A copy whose store no longer waits for both registers must fail on the set 0
# slot or on WEIGHT_ERROR.
weight-reset-bad:
	@rm -rf $(WEIGHT_RESET)/unmended
	@python3 $(WEIGHT_RESET_CASE)/unmend.py . $(WEIGHT_RESET)/unmended/rtl
	@{ printf '%s\n' $(WEIGHT_RESET_MODELS); cat $(WEIGHT_RESET)/unmended/rtl/rtl.f; echo $(WEIGHT_RESET_BENCH); } \
		> $(WEIGHT_RESET)/unmended/sources.f
	$(call bench_fails,$(WEIGHT_RESET)/unmended/sources.f,chest_weight_reset_tb,$(WEIGHT_RESET)/unmended/run.log,$(call simulation_parameter,LANES,1),^WEIGHT RESET FAIL)
	@grep -q "^ERROR.*\(set 0 slot\|WEIGHT_ERROR\)" $(WEIGHT_RESET)/unmended/run.log \
		|| { echo "$@: the run failed on neither the set 0 slot nor WEIGHT_ERROR"; exit 1; }

# The case folder against a fresh run of its generator
weight-reset-case:
	@rm -rf $(WEIGHT_RESET)/case
	@mkdir -p $(WEIGHT_RESET)/case
	@python3 verif/gen_weight_reset.py --out $(WEIGHT_RESET)/case > $(WEIGHT_RESET)/case.log 2>&1 \
		|| { cat $(WEIGHT_RESET)/case.log; echo "$@: the generator failed"; exit 1; }
	@cat $(WEIGHT_RESET)/case.log
	@test -n "$$(ls $(WEIGHT_RESET)/case)" || { echo "$@: the generator wrote no file"; exit 1; }
	@for file in $$(ls $(WEIGHT_RESET)/case) $$(cd $(WEIGHT_RESET_CASE) && ls *.hex); do \
		cmp -s $(WEIGHT_RESET)/case/$$file $(WEIGHT_RESET_CASE)/$$file \
			|| { echo "$@: $(WEIGHT_RESET_CASE)/$$file differs from the generator's output"; exit 1; }; \
	done
	@echo "$@: $(WEIGHT_RESET_CASE) matches verif/gen_weight_reset.py"
