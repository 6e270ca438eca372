# Port handshakes on the edges around each domain's reset

RESET_EDGES := build/verif_edges
RESET_EDGES_TOP := chest_reset_edges_tb
RESET_EDGES_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RESET_EDGES_BEFORE := tb/models/ICGx1_ASAP7_75t_R.v
RESET_EDGES_AFTER = $(SRAM_MODELS) verif/chest_reset_edges_tb.sv
RESET_EDGES_PERIOD_NS = $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

.PHONY: reset-edges reset-edges-bad

# one lane from the committed package, two from the build's copy
reset-edges: $(L2_PACKAGE)
	@mkdir -p $(RESET_EDGES)/l1 $(RESET_EDGES)/l2
	@printf '%s\n' $(RESET_EDGES_BEFORE) $(RESET_EDGES_RTL) $(RESET_EDGES_AFTER) > $(RESET_EDGES)/l1/sources.f
	$(call bench_passes,$(RESET_EDGES)/l1/sources.f,$(RESET_EDGES_TOP),$(RESET_EDGES)/l1/run.log,+period_ns=$(RESET_EDGES_PERIOD_NS) $(call simulation_parameter,LANES,1),^RESET EDGES PASS)
	@printf '%s\n' $(RESET_EDGES_BEFORE) $(L2_PACKAGE) $(filter-out rtl/chest_pkg.sv,$(RESET_EDGES_RTL)) $(RESET_EDGES_AFTER) > $(RESET_EDGES)/l2/sources.f
	@grep -q "DEFAULT_LANES = 2;" $(L2_PACKAGE) || { echo "$@: $(L2_PACKAGE) is not a two-lane package"; exit 1; }
	$(call bench_passes,$(RESET_EDGES)/l2/sources.f,$(RESET_EDGES_TOP),$(RESET_EDGES)/l2/run.log,+period_ns=$(RESET_EDGES_PERIOD_NS) $(call simulation_parameter,LANES,2),^RESET EDGES PASS)

# A copy whose port flops clear with the logic must fail on a beat taken in reset.
reset-edges-bad:
	@mkdir -p $(RESET_EDGES)/unmended
	@python3 tests/cases/reset_edges/unmend.py . $(RESET_EDGES)/unmended/rtl
	@{ echo $(RESET_EDGES_BEFORE); cat $(RESET_EDGES)/unmended/rtl/rtl.f; printf '%s\n' $(RESET_EDGES_AFTER); } > $(RESET_EDGES)/unmended/sources.f
	$(call bench_fails,$(RESET_EDGES)/unmended/sources.f,$(RESET_EDGES_TOP),$(RESET_EDGES)/unmended/run.log,+period_ns=$(RESET_EDGES_PERIOD_NS) $(call simulation_parameter,LANES,1),^RESET EDGES FAIL)
	@grep -m1 "^ERROR .*tone_valid && tone_ready" $(RESET_EDGES)/unmended/run.log \
		|| { echo "$@: no ERROR on a beat taken while the logic is reset"; exit 1; }
	@grep -m1 "^ERROR .*trial estimate.*est_valid && est_ready" $(RESET_EDGES)/unmended/run.log || true
