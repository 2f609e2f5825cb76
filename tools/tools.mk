# SYNTHESIS
GATESYN ?= gatesyn
SYNTH_THREADS ?= 4

# $(1) build folder, $(2) level, $(3) parameter overrides
define synthesis_rule
$$(SYNTH_DIR)/$(1)/synth.v: $$(RTL_$(2)) $$(SDC_FUNC_$(2)) $$(SDC_BODY_$(2)) tools/synth_level.tcl tools/synth_summary.py
	@mkdir -p $$(@D)
	@echo "synthesis of $(1): log in $$(@D)/synth.log"
	@SYNTH_TOP=$(2) SYNTH_OUT=$$(@D) SYNTH_THREADS=$$(SYNTH_THREADS) \
	  SYNTH_LIBS="$$(LIBS_$(2))" SYNTH_TECH_LEF=$$(TECH_LEF) SYNTH_CELL_LEFS="$$(LEFS_$(2))" \
	  SYNTH_BLACKBOXES="$$(BLACKBOXES_$(2))" SYNTH_PARAMETERS="$(3)" \
	  SYNTH_RTL="$$(RTL_$(2))" SYNTH_SDC=$$(SDC_FUNC_$(2)) \
	  /usr/bin/time -f "%e %M" -o $$(@D)/time.txt \
	  $$(GATESYN) tools/synth_level.tcl > $$(@D)/synth.log 2>&1 || (tail -40 $$(@D)/synth.log; false)
	@python3 tools/synth_summary.py $$(@D) > $$(@D)/summary.txt
endef

$(eval $(call synthesis_rule,rs_codec,rs_codec,$(PARAMETERS_rs_codec)))
$(eval $(call synthesis_rule,edac_top,edac_top,))
$(eval $(call synthesis_rule,rs_codec_lanes1,rs_codec,LANES=1))
$(eval $(call synthesis_rule,rs_codec_lanes2,rs_codec,LANES=2))

# EQUIVALENCE
# The netlist is the last one of the layout flow where its make include names it (FINAL_NETLIST_<level>),
# else the synthesized one. The check runs in the real folder behind build, with its inputs one level
# below, and without the scan outputs, which only the stitched netlist drives.
EQCHECK ?= eqcheck
EQCHECK_THREADS ?= 4
EQCHECK_WALL_S ?= 3600
EQCHECK_DIR = $(BUILD)/eqcheck
equivalence_netlist = $(or $(FINAL_NETLIST_$(1)),$(SYNTH_NETLIST_$(1)))
equivalence_libs = $(filter-out $(RS_CODEC_SLOW_LIB),$(LIBS_$(1)))

.PHONY: eqcheck
eqcheck: $(addprefix eqcheck-,$(LEVELS))

eqcheck-%: $(SYNTH_DIR)/%/synth.v
	@set -e; \
	dir=$$(realpath -m $(BUILD))/eqcheck/$*; \
	rm -rf $$dir; mkdir -p $$dir/in; \
	echo "equivalence of $(call equivalence_netlist,$*) against the RTL: $$dir"; \
	$(GATESYN) ref --top $* $(addprefix --lib ,$(call equivalence_libs,$*)) \
	  $(addprefix --blackbox ,$(BLACKBOXES_$*)) $(addprefix -G ,$(PARAMETERS_$*)) \
	  --remove-port scan_out --findings $$dir/in/findings.txt -o $$dir/in/ref.v \
	  $(RTL_$*) > $$dir/ref.log 2>&1 || (tail -20 $$dir/ref.log; false); \
	test -f $$dir/in/ref.v.boxes || : > $$dir/in/ref.v.boxes; \
	python3 tools/drop_outputs.py $(call equivalence_netlist,$*) $* $$dir/in/net.v scan_out; \
	cp -r $(SYNTH_DIR)/$*/stages $$dir/in/stages; \
	libs=$$(for lib in $(call equivalence_libs,$*); do printf "'%s', " $$(realpath $$lib); done); \
	sed -e "s|@TOP@|$*|" -e "s|@LIBS@|$${libs%, }|" -e "s|@THREADS@|$(EQCHECK_THREADS)|" \
	  -e "s|@WALL@|$(EQCHECK_WALL_S)|" tools/eqcheck_job.yaml > $$dir/job.yaml; \
	cd $$dir; status=0; \
	/usr/bin/time -f "%e %M" -o time.txt $(EQCHECK) --config job.yaml > run.log 2>&1 || status=$$?; \
	tail -5 run.log; \
	echo "exit $$status"; test $$status -eq 0

# LATENCY BENCH
.PHONY: latency
latency:
	@mkdir -p $(LATENCY_DIR)
	poppy sim --timescale 1ns/1ps -DFUNCTIONAL -Itb --top latency_tb --threads 4 --build-threads 4 --cache $(LATENCY_DIR)/cache \
	  $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v -v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	  $(LATENCY_MODELS) $(LATENCY_RTL) tb/latency_tb.sv +seed=$(LATENCY_SEED) > $(LATENCY_DIR)/latency.log
	@sed -n '/^worst-case/,/^LATENCY/p' $(LATENCY_DIR)/latency.log
	@grep -q '^LATENCY PASS' $(LATENCY_DIR)/latency.log

# The project's names for the equivalence targets, which follow the layout's last netlist
.PHONY: equivalence
equivalence: $(addprefix equivalence-,$(LEVELS))
equivalence-%: eqcheck-%
	@true
eqcheck-rs_codec: $(BUILD)/rs_codec/2_place.odb
eqcheck-edac_top: $(BUILD)/edac_top/4_groute.odb
