LEVELS := rs_codec edac_top
BUILD := build
SYNTH_DIR := $(BUILD)/synth

.PHONY: all synth lanes clean-synth help
all: synth

.DELETE_ON_ERROR:

help:
	@echo "make synth                 synthesize every level into $(SYNTH_DIR)/<level>/synth.v"
	@echo "make synth-<level>         one level"
	@echo "make lanes                 rs_codec at LANES=1 and LANES=2, for the area comparison"
	@echo "make area                  per-unit area tables of both levels into $(BUILD)/area"
	@echo "make sdc-<level>           list the constraint files of a level"
	@echo "make signoff               every level to GDS, the sign-off command on each, and the project's checks"
	@echo "make handoff               the views that chip integration takes, into $(BUILD)/handoff"
	@echo "make reset-noise           the router's crosstalk estimate at reset pins on each final layout"
	@echo "make bench-lanes           the partition bench's flush run with rs_codec at LANES=2"

# KIT
PDK_ROOT ?= /opt/pdk
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
STDCELL_SLOW_LIB ?= $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
STDCELL_TYP_LIB ?= $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
STDCELL_FAST_LIB ?= $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAM_NAME := RM_IHPSG13_1P_256x64_c2_bm_bist
SRAM_SLOW_LIB ?= $(KIT_REF)/sg13g2_sram/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
SRAM_TYP_LIB ?= $(KIT_REF)/sg13g2_sram/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
SRAM_FAST_LIB ?= $(KIT_REF)/sg13g2_sram/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
SRAM_LEF ?= $(KIT_REF)/sg13g2_sram/lef/$(SRAM_NAME).lef
TECH_LEF ?= $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef
STDCELL_LEF ?= $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# RTL
# The partition takes every file but the top's own, the top every file but the partition's inner ones,
# with rs_codec kept as a hardened block.
RTL_PACKAGES = $(wildcard rtl/*_pkg.sv)
RTL_SHARED = $(addprefix rtl/,clock_gate.sv sync_2ff.sv reset_sync.sv ring_node.sv)
RTL_TOP_ONLY = $(wildcard $(addprefix rtl/,edac_top.sv sram_256x64.sv bank_ctrl.sv host_ingress.sv host_egress.sv top_regs.sv xbar_*.sv))
RTL_rs_codec ?= $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES) $(RTL_TOP_ONLY),$(wildcard rtl/*.sv))
RTL_edac_top ?= $(RTL_PACKAGES) $(RTL_SHARED) $(RTL_TOP_ONLY) rtl/rs_codec.sv

# CONSTRAINTS
SDC_FUNC_rs_codec := constraints/rs_codec_func.sdc
SDC_SHIFT_rs_codec := constraints/rs_codec_shift.sdc
SDC_VIEWS_rs_codec := constraints/rs_codec_views.sdc
SDC_BODY_rs_codec := constraints/rs_codec.sdc
SDC_FUNC_edac_top := constraints/edac_top_func.sdc
SDC_SHIFT_edac_top := constraints/edac_top_shift.sdc
SDC_BODY_edac_top := constraints/edac_top.sdc

sdc-%:
	@echo $(SDC_FUNC_$*) $(SDC_SHIFT_$*) $(SDC_VIEWS_$*) $(SDC_BODY_$*)

# SYNTHESIS
# LANES is left to the RTL's default unless given, and then only for the partition.
LANES ?=
PARAMETERS_rs_codec = $(if $(LANES),LANES=$(LANES))
PARAMETERS_edac_top =
LIBS_rs_codec = $(STDCELL_SLOW_LIB)
LEFS_rs_codec = $(STDCELL_LEF)
BLACKBOXES_rs_codec =

# The top is synthesized against the routed partition's slow view with the clock ideal. The view
# on the built tree adds the partition's insertion delay to every output, which the top's tree
# matches once it is built; read with ideal clocks, it made synthesis restructure the logic behind
# the partition outputs, and at global route that netlist read -0.724 ns against -0.095 ns and
# overflowed seven times as much (187,501 against 27,464, on the floorplan of 94dd64a).
RS_CODEC_SYNTH_LIB ?= $(BUILD)/rs_codec/abstract/rs_codec_slow_ideal.lib
LIBS_edac_top = $(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIB) $(RS_CODEC_SYNTH_LIB)
LEFS_edac_top = $(STDCELL_LEF) $(SRAM_LEF)
BLACKBOXES_edac_top = rs_codec
SYNTH_INPUTS_edac_top = $(RS_CODEC_SYNTH_LIB)

SYNTH_NETLIST_rs_codec := $(SYNTH_DIR)/rs_codec/synth.v
SYNTH_NETLIST_edac_top := $(SYNTH_DIR)/edac_top/synth.v

synth: $(addprefix synth-,$(LEVELS))

synth-%: $(SYNTH_DIR)/%/synth.v
	@cat $(SYNTH_DIR)/$*/summary.txt

lanes: synth-rs_codec_lanes1 synth-rs_codec_lanes2

clean-synth:
	rm -rf $(SYNTH_DIR)

# The equivalence check takes the last netlist of the layout flow
FINAL_STAGE_rs_codec = $(BUILD)/rs_codec/final.odb
FINAL_STAGE_edac_top = $(BUILD)/edac_top/final.odb
FINAL_NETLIST_rs_codec = $(BUILD)/rs_codec/final.v
FINAL_NETLIST_edac_top = $(BUILD)/edac_top/final.v

include tools/tools.mk
-include tools/pnr.mk
-include flow/flow.mk

# LATENCY BENCH
# The bench watches each partition's bank port and prints the 4 x 10 table of worst-case read latencies.
LATENCY_DIR = $(BUILD)/latency
LATENCY_SEED ?= 1
LATENCY_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/edac_top.json'))['files']))")
LATENCY_MODELS = $(KIT_REF)/sg13g2_sram/verilog/$(SRAM_NAME).v $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# CONTINUOUS INTEGRATION
# The sign-off command judges function and the placed layout of each level. The stage checks hold the
# layout's slack and overflow to signoff/pending, and the layout checks hold it to the floorplan.
SIGNOFF ?= signoff
CI_DIR = $(BUILD)/ci

.PHONY: ci ci-model ci-function ci-latency ci-layout ci-early ci-checks ci-simulation
ci: ci-model ci-function ci-latency ci-layout ci-early ci-checks ci-simulation equivalence

ci-model:
	$(MAKE) -C model check

ci-function:
	$(SIGNOFF) run signoff/rs_codec.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/rs_codec_function
	$(SIGNOFF) run signoff/edac_top.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/edac_top_function

ci-latency: latency

ci-layout: rs_codec-place rs_codec-final rs_codec-abstract edac_top-place edac_top-groute edac_top-congestion edac_top-final

ci-early: ci-layout
	$(SIGNOFF) run signoff/rs_codec.toml --early $(BUILD)/rs_codec/2_place.def --out $(CI_DIR)/rs_codec_early
	$(SIGNOFF) run signoff/edac_top.toml --early $(BUILD)/edac_top/2_place.def --out $(CI_DIR)/edac_top_early

ci-checks: ci-layout
	python3 scripts/check_stage.py rs_codec $(BUILD)/rs_codec/reports/2_place.rpt signoff/pending
	python3 scripts/check_stage.py rs_codec $(BUILD)/rs_codec/reports/4_groute.rpt signoff/pending
	python3 scripts/check_stage.py rs_codec $(BUILD)/rs_codec/reports/5_route.rpt signoff/pending
	python3 scripts/check_stage.py rs_codec $(BUILD)/rs_codec/reports/final.rpt signoff/pending
	python3 scripts/check_stage.py edac_top $(BUILD)/edac_top/reports/2_place.rpt signoff/pending
	python3 scripts/check_stage.py edac_top $(BUILD)/edac_top/reports/4_groute.rpt signoff/pending
	python3 scripts/check_stage.py edac_top $(BUILD)/edac_top/reports/5_route.rpt signoff/pending
	python3 scripts/check_stage.py edac_top $(BUILD)/edac_top/reports/final.rpt signoff/pending
	$(MAKE) rs_codec-check edac_top-check reset-noise

# The scan flush runs on the last netlist of each level, the reset check and the two-lane bench on the RTL
ci-simulation: ci-layout
	$(MAKE) scan-flush reset-x bench-lanes

# SIGN-OFF
# Every level to GDS from this checkout, then the sign-off command on the partition and on the top, and
# then the project's own checks. The partition goes first, because the top's DRC and LVS read its
# passing run. The top's run takes most of the machine's memory, so nothing else should run beside it.
SIGNOFF_JOBS ?= 6
SIGNOFF_FLAGS ?=

.PHONY: signoff
signoff: layout rs_codec-abstract
	$(SIGNOFF) run signoff/rs_codec.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(SIGNOFF) run signoff/edac_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(MAKE) flat-check scan-flush reset-x latency rs_codec-check edac_top-check reset-noise

