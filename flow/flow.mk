PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
LAYOUT_BUILD ?= build

# Netlists and constraints come from synthesis and constraints/, under the names that the Makefile gives
NETLIST_rs_codec ?= $(or $(SYNTH_NETLIST_rs_codec),build/synth/rs_codec/synth.v)
NETLIST_edac_top ?= $(or $(SYNTH_NETLIST_edac_top),build/synth/edac_top/synth.v)
SDC_rs_codec     ?= $(or $(SDC_FUNC_rs_codec),constraints/rs_codec_func.sdc)
SDC_edac_top     ?= $(or $(SDC_FUNC_edac_top),constraints/edac_top_func.sdc)
SDC_VIEWS        ?= $(or $(SDC_VIEWS_rs_codec),constraints/rs_codec_views.sdc)

# Stage that global routing starts from
GROUTE_FROM_rs_codec ?= 3_cts
GROUTE_FROM_edac_top ?= 3_cts

# DEF that the floorplan and scan check reads
CHECK_DEF_rs_codec ?= $(LAYOUT_BUILD)/rs_codec/final.def
CHECK_DEF_edac_top ?= $(LAYOUT_BUILD)/edac_top/final.def

# Routed stage that an ECO edits, and the stage that fill and extraction start from
ECO_FROM   ?= 5_route
ECO_SCRIPT ?=
ECO_ROUNDS ?= 3
ECO_SCRIPT_edac_top ?= flow/edac_top/eco_timing.tcl
ECO_SCRIPT_rs_codec ?= flow/rs_codec/eco_timing.tcl
FINAL_FROM_rs_codec ?= 6_eco
FINAL_FROM_edac_top ?= 6_eco

# Stage of the partition that its abstract and timing views come from
ABSTRACT_FROM ?= final
ABSTRACT_DIR   = $(LAYOUT_BUILD)/rs_codec/abstract

# GDS: the layouts of the cells and macros replace their LEF views
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),/opt/eda/bin/python)
GDS_LEFS_rs_codec = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
GDS_LIBS_rs_codec = $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
GDS_LEFS_edac_top = $(GDS_LEFS_rs_codec) $(PLATFORM_DIR)/lef/$(SRAM_NAME).lef $(ABSTRACT_DIR)/rs_codec.lef
GDS_LIBS_edac_top = $(GDS_LIBS_rs_codec) $(KIT_REF)/sg13g2_sram/gds/$(SRAM_NAME).gds $(LAYOUT_BUILD)/rs_codec/final.gds

# Pictures go to 32 colours, enough for the units and small enough to keep
shrink_png = convert $(1) -colors 32 PNG8:$(1)

# picture LEVEL DEF IMAGE [VARIABLES]
define picture
	FLOW_DIR=flow BUILD_DIR=$(LAYOUT_BUILD)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) ABSTRACT_DIR=$(ABSTRACT_DIR) \
	LEVEL=$(1) DEF=$(2) IMAGE=$(3) $(4) $(VIEW) scripts/picture.tcl
	$(call shrink_png,$(3))
endef

FLOW_LIB = $(wildcard flow/lib/*.tcl) $(PNR_HOOKS)

# run_stage LEVEL SCRIPT [VARIABLES] [LOG]
define run_stage
	@mkdir -p $(LAYOUT_BUILD)/$(1)/logs
	FLOW_DIR=flow BUILD_DIR=$(LAYOUT_BUILD)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(PNR_THREADS) \
	NETLIST=$(NETLIST_$(1)) SDC=$(SDC_$(1)) ABSTRACT_DIR=$(ABSTRACT_DIR) $(3) \
	$(PNR) -log $(LAYOUT_BUILD)/$(1)/logs/$(or $(4),$(2)).log flow/$(1)/$(2).tcl
endef

define layout_level
$(LAYOUT_BUILD)/$(1)/1_floorplan.odb: $$(NETLIST_$(1)) $$(SDC_$(1)) $(FLOW_LIB) $(2) \
    $$(wildcard flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl flow/$(1)/pins.tcl flow/$(1)/macros.tcl flow/$(1)/pdn.tcl flow/$(1)/scan.tcl)
	$$(call run_stage,$(1),floorplan)

$(LAYOUT_BUILD)/$(1)/2_place.odb: $(LAYOUT_BUILD)/$(1)/1_floorplan.odb flow/$(1)/place.tcl flow/$(1)/scan.tcl $$(wildcard flow/$(1)/reset_tree.tcl)
	$$(call run_stage,$(1),place)

$(LAYOUT_BUILD)/$(1)/3_cts.odb: $(LAYOUT_BUILD)/$(1)/2_place.odb flow/$(1)/clock.tcl
	$$(call run_stage,$(1),clock)

$(LAYOUT_BUILD)/$(1)/4_groute.odb: $(LAYOUT_BUILD)/$(1)/$$(GROUTE_FROM_$(1)).odb flow/$(1)/route.tcl $$(wildcard flow/$(1)/reset_tree.tcl)
	$$(call run_stage,$(1),route,ROUTE_STEP=global ROUTE_FROM=$$(GROUTE_FROM_$(1)),groute)
	grep -q '^overflow ' $(LAYOUT_BUILD)/$(1)/reports/4_groute.rpt || \
	  $$(call pnr_overflow,$(LAYOUT_BUILD)/$(1)/logs/groute.log) >> $(LAYOUT_BUILD)/$(1)/reports/4_groute.rpt

$(LAYOUT_BUILD)/$(1)/5_route.odb: $(LAYOUT_BUILD)/$(1)/4_groute.odb flow/$(1)/route.tcl $$(wildcard flow/$(1)/reset_tree.tcl)
	$$(call run_stage,$(1),route,ROUTE_STEP=detail ROUTE_FROM=4_groute,droute)

# A stage's picture shows its cells by unit, and the routed view its signal wires dimmed below them
$(LAYOUT_BUILD)/$(1)/%.png: $(LAYOUT_BUILD)/$(1)/%.odb scripts/picture.tcl
	$$(call picture,$(1),$(LAYOUT_BUILD)/$(1)/$$*.def,$$@)

$(LAYOUT_BUILD)/$(1)/%_routed.png: $(LAYOUT_BUILD)/$(1)/%.odb scripts/picture.tcl
	$$(call picture,$(1),$(LAYOUT_BUILD)/$(1)/$$*.def,$$@,WIRES=1)

$(LAYOUT_BUILD)/$(1)/final.odb: $(LAYOUT_BUILD)/$(1)/$$(FINAL_FROM_$(1)).odb flow/$(1)/final.tcl
	$$(call run_stage,$(1),final,FINAL_FROM=$$(FINAL_FROM_$(1)))

$(LAYOUT_BUILD)/$(1)/final.gds: $(LAYOUT_BUILD)/$(1)/final.odb scripts/stream_gds.py $$(GDS_LIBS_$(1))
	$(KLAYOUT_PYTHON) scripts/stream_gds.py --def $(LAYOUT_BUILD)/$(1)/final.def --map $(PLATFORM_DIR)/sg13g2.map \
	  $$(addprefix --lef ,$$(GDS_LEFS_$(1))) $$(addprefix --gds ,$$(GDS_LIBS_$(1))) --top $(1) --out $$@

$(1)-floorplan: $(LAYOUT_BUILD)/$(1)/1_floorplan.odb
$(1)-place: $(LAYOUT_BUILD)/$(1)/2_place.odb $(LAYOUT_BUILD)/$(1)/2_place.png
$(1)-cts: $(LAYOUT_BUILD)/$(1)/3_cts.odb
$(1)-groute: $(LAYOUT_BUILD)/$(1)/4_groute.odb
$(1)-route: $(LAYOUT_BUILD)/$(1)/5_route.odb
$(1)-final: $(LAYOUT_BUILD)/$(1)/final.odb $(LAYOUT_BUILD)/$(1)/final.gds

$(1)-check: $$(CHECK_DEF_$(1)) scripts/check_layout.tcl
	FLOW_DIR=flow BUILD_DIR=$(LAYOUT_BUILD)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) ABSTRACT_DIR=$(ABSTRACT_DIR) \
	LEVEL=$(1) DEF=$$(CHECK_DEF_$(1)) PENDING=signoff/pending $(CHECK) scripts/check_layout.tcl

# The ECO runs the edits in ECO_SCRIPT, or the level's own, on the routed stage
$(LAYOUT_BUILD)/$(1)/6_eco.odb: $(LAYOUT_BUILD)/$(1)/$$(ECO_FROM).odb flow/$(1)/eco.tcl $$(or $$(ECO_SCRIPT),$$(ECO_SCRIPT_$(1))) $$(wildcard flow/$(1)/reset_tree.tcl)
	$$(if $$(or $$(ECO_SCRIPT),$$(ECO_SCRIPT_$(1))),,$$(error ECO_SCRIPT names no edit script))
	$$(call run_stage,$(1),eco,ECO_FROM=$$(ECO_FROM) ECO_ROUNDS=$$(ECO_ROUNDS) ECO_SCRIPT=$$(or $$(ECO_SCRIPT),$$(ECO_SCRIPT_$(1))))

$(1)-eco: $(LAYOUT_BUILD)/$(1)/6_eco.odb

$(1)-clean-layout:
	rm -rf $(LAYOUT_BUILD)/$(1)/*.odb $(LAYOUT_BUILD)/$(1)/*.def $(LAYOUT_BUILD)/$(1)/*.sdc

.PHONY: $(1)-floorplan $(1)-place $(1)-cts $(1)-groute $(1)-route $(1)-final $(1)-check $(1)-eco $(1)-clean-layout
endef

ABSTRACT_FILES = $(ABSTRACT_DIR)/rs_codec.lef $(ABSTRACT_DIR)/rs_codec_slow.lib $(ABSTRACT_DIR)/rs_codec_typ.lib \
  $(ABSTRACT_DIR)/rs_codec_fast.lib

$(eval $(call layout_level,rs_codec,))
$(eval $(call layout_level,edac_top,$(ABSTRACT_FILES)))

# Each timing view is written in a session with its corner alone, so that the fast view
# does not take the slow corner's clock-to-output. The typical view is for sign-off alone, and
# the slow view with the clock ideal for the top's synthesis.
# The extraction rules are nominal. Sign-off times the slow corner with 1.12 times their capacitance
# and the fast corner with 0.88 times it (its corners check). The partition's views and flat timing
# take the same factors, and so does the top's ECO (slow_cap_factor and fast_cap_factor in
# flow/edac_top/setup.tcl).
CAP_FACTOR_slow = 1.12
CAP_FACTOR_typ  = 1.0
CAP_FACTOR_fast = 0.88
$(ABSTRACT_DIR)/rs_codec.lef: $(LAYOUT_BUILD)/rs_codec/$(ABSTRACT_FROM).odb flow/rs_codec/abstract.tcl
	$(call run_stage,rs_codec,abstract,ABSTRACT_FROM=$(ABSTRACT_FROM) VIEW=lef,abstract_lef)

$(ABSTRACT_DIR)/rs_codec_%.lib: $(LAYOUT_BUILD)/rs_codec/$(ABSTRACT_FROM).odb $(SDC_VIEWS) flow/rs_codec/abstract.tcl scripts/scale_spef.py
	$(call run_stage,rs_codec,abstract,ABSTRACT_FROM=$(ABSTRACT_FROM) VIEW=$* SDC_VIEWS=$(SDC_VIEWS) CAP_FACTOR=$(CAP_FACTOR_$(firstword $(subst _, ,$*))),abstract_$*)

rs_codec-abstract: $(ABSTRACT_FILES) $(ABSTRACT_DIR)/rs_codec_slow_ideal.lib

# The top's congestion map: the placed top with the router's crowded gcells laid over it
edac_top-congestion: $(LAYOUT_BUILD)/edac_top/4_groute.odb scripts/picture.tcl
	$(call picture,edac_top,$(LAYOUT_BUILD)/edac_top/4_groute.def,$(LAYOUT_BUILD)/edac_top/congestion.png,MARKERS=$(LAYOUT_BUILD)/edac_top/reports/congestion.rpt)

layout: edac_top-final edac_top-congestion rs_codec-final

# The README's pictures, from the final layouts
pictures: $(foreach level,rs_codec edac_top,$(LAYOUT_BUILD)/$(level)/final.png $(LAYOUT_BUILD)/$(level)/final_routed.png) \
  edac_top-congestion

.PHONY: rs_codec-abstract edac_top-congestion layout pictures

# FLAT TIMING
# The top's netlist and extracted parasitics, with the routed partition's netlist and extracted
# parasitics under each copy, in each mode at each corner, one session each. An earlier stage of the
# top may stand in (FLAT_FROM), with the parasitics estimated for each corner.
FLAT_FROM ?= final
FLAT_DIR = $(LAYOUT_BUILD)/flat
FLAT_RUNS = func_slow func_fast shift_slow shift_fast
FLAT_LIBS_slow = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(PLATFORM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
FLAT_LIBS_fast = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(PLATFORM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib

$(FLAT_DIR)/flat_%.rpt: $(LAYOUT_BUILD)/edac_top/$(FLAT_FROM).odb $(LAYOUT_BUILD)/rs_codec/final.odb scripts/flat_timing.tcl scripts/scale_spef.py
	@mkdir -p $(FLAT_DIR)
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) OUT=$(FLAT_DIR) \
	LIBS="$(FLAT_LIBS_$(word 2,$(subst _, ,$*)))" SDC=constraints/edac_top_$(word 1,$(subst _, ,$*)).sdc \
	CAP_FACTOR=$(CAP_FACTOR_$(word 2,$(subst _, ,$*))) \
	TOP_NETLIST=$(LAYOUT_BUILD)/edac_top/$(FLAT_FROM).v TOP_SPEF=$(LAYOUT_BUILD)/edac_top/$(FLAT_FROM).spef \
	PARTITION_NETLIST=$(LAYOUT_BUILD)/rs_codec/final.v PARTITION_SPEF=$(LAYOUT_BUILD)/rs_codec/final.spef \
	$(PNR) -log $(FLAT_DIR)/flat_$*.log scripts/flat_timing.tcl

flat-timing: $(addprefix $(FLAT_DIR)/flat_,$(addsuffix .rpt,$(FLAT_RUNS)))
	@cat $^

.PHONY: flat-timing

# Flat timing is judged as a stage is: a negative slack fails unless signoff/pending lists it
flat-check: flat-timing
	@for run in $(FLAT_RUNS); do python3 scripts/check_stage.py edac_top $(FLAT_DIR)/flat_$$run.rpt signoff/pending || exit 1; done

.PHONY: flat-check

# Crosstalk ahead of reset pins, which sign-off does not judge. The router's design repair on a copy
# of each final layout names the nets that switching neighbours could flip, and any such net fails
# unless signoff/pending lists the level (the tools' notes, section Crosstalk ahead of reset pins).
RESET_NOISE_LEVELS = rs_codec edac_top

reset-noise-%: $(LAYOUT_BUILD)/%/final.odb scripts/reset_noise.tcl
	@mkdir -p $(LAYOUT_BUILD)/checks
	FLOW_DIR=flow BUILD_DIR=$(LAYOUT_BUILD)/$* PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(PNR_THREADS) \
	LEVEL=$* SDC=$(SDC_$*) ABSTRACT_DIR=$(ABSTRACT_DIR) \
	$(PNR) -log $(LAYOUT_BUILD)/checks/$*_reset_noise.log scripts/reset_noise.tcl > /dev/null
	$(call pnr_reset_noise,$*,$(LAYOUT_BUILD)/checks/$*_reset_noise.log)

reset-noise: $(addprefix reset-noise-,$(RESET_NOISE_LEVELS))

.PHONY: reset-noise

# HAND-OFF
# What chip integration takes from each level: GDS (the top's with its partitions merged), netlist,
# extracted parasitics at each corner, and the constraints of both modes and of the timing views
# written with the port budgets resolved on the built tree. The top also gets its abstract and a
# timing view for each corner, the partition its abstract and views, and each level its pin order,
# which must equal the frozen order in designs/. The flat timing reports and the latency table go
# with them, and MANIFEST gives every file's size and checksum.
HANDOFF_DIR = $(LAYOUT_BUILD)/handoff
HANDOFF_CORNERS = slow typ fast
HANDOFF_VIEWS = $(HANDOFF_DIR)/edac_top.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/edac_top_$(corner).lib) \
  $(foreach level,$(LEVELS),$(HANDOFF_DIR)/$(level)_func.sdc $(HANDOFF_DIR)/$(level)_shift.sdc $(HANDOFF_DIR)/$(level)_views.sdc) \
  $(foreach level,$(LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(level)_$(corner).spef)) \
  $(foreach level,$(LEVELS),$(HANDOFF_DIR)/$(level)_pins.csv)
SDC_VIEWS_FILE_rs_codec = constraints/rs_codec_views.sdc
SDC_VIEWS_FILE_edac_top = constraints/edac_top_views.sdc

# handoff_view LEVEL VIEW SDC [VARIABLES]
define handoff_view
	@mkdir -p $(HANDOFF_DIR)/logs
	FLOW_DIR=flow BUILD_DIR=$(LAYOUT_BUILD)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(PNR_THREADS) \
	ABSTRACT_DIR=$(ABSTRACT_DIR) HANDOFF_DIR=$(HANDOFF_DIR) LEVEL=$(1) VIEW=$(2) SDC=$(3) $(4) \
	$(PNR) -log $(HANDOFF_DIR)/logs/$(1)_$(2).log scripts/handoff_views.tcl
endef

$(HANDOFF_DIR)/edac_top.lef: $(LAYOUT_BUILD)/edac_top/final.odb scripts/handoff_views.tcl
	$(call handoff_view,edac_top,lef,$(SDC_edac_top))

$(HANDOFF_DIR)/edac_top_%.lib: $(LAYOUT_BUILD)/edac_top/final.odb $(ABSTRACT_FILES) constraints/edac_top_views.sdc \
    constraints/edac_top.sdc scripts/handoff_views.tcl scripts/scale_spef.py
	$(call handoff_view,edac_top,$*,$(SDC_edac_top),SDC_VIEWS=constraints/edac_top_views.sdc CAP_FACTOR=$(CAP_FACTOR_$*))

$(HANDOFF_DIR)/%_func.sdc: $(LAYOUT_BUILD)/%/final.odb $(wildcard constraints/*.sdc) scripts/handoff_views.tcl
	$(call handoff_view,$*,sdc_func,constraints/$*_func.sdc)

$(HANDOFF_DIR)/%_shift.sdc: $(LAYOUT_BUILD)/%/final.odb $(wildcard constraints/*.sdc) scripts/handoff_views.tcl
	$(call handoff_view,$*,sdc_shift,constraints/$*_shift.sdc)

$(HANDOFF_DIR)/%_views.sdc: $(LAYOUT_BUILD)/%/final.odb $(wildcard constraints/*.sdc) scripts/handoff_views.tcl
	$(call handoff_view,$*,sdc_views,$(SDC_VIEWS_FILE_$*))

# Nominal extraction scaled by the corner's capacitance factor, as sign-off and flat timing read it
define handoff_spef
$(HANDOFF_DIR)/$(1)_$(2).spef: $(LAYOUT_BUILD)/$(1)/final.odb scripts/scale_spef.py
	@mkdir -p $(HANDOFF_DIR)
	python3 scripts/scale_spef.py $(LAYOUT_BUILD)/$(1)/final.spef $$@ --factor $(CAP_FACTOR_$(2))
endef
$(foreach level,$(LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_spef,$(level),$(corner)))))

# The pin order as the final layout has it. A pin that moved or changed layer or side fails.
$(HANDOFF_DIR)/%_pins.csv: $(LAYOUT_BUILD)/%/final.odb scripts/pin_order.py designs/%_pins.csv
	@mkdir -p $(HANDOFF_DIR)
	python3 scripts/pin_order.py $(LAYOUT_BUILD)/$*/final.def $@ --frozen designs/$*_pins.csv

handoff: $(HANDOFF_VIEWS) $(ABSTRACT_FILES) $(foreach level,$(LEVELS),$(LAYOUT_BUILD)/$(level)/final.gds) flat-timing latency
	@set -e; \
	for level in $(LEVELS); do \
	  cp $(LAYOUT_BUILD)/$$level/final.gds $(HANDOFF_DIR)/$$level.gds; \
	  cp $(LAYOUT_BUILD)/$$level/final.v $(HANDOFF_DIR)/$$level.v; \
	done; \
	cp $(ABSTRACT_FILES) $(HANDOFF_DIR)/; \
	mkdir -p $(HANDOFF_DIR)/flat; \
	cp $(FLAT_DIR)/flat_*.rpt $(HANDOFF_DIR)/flat/; \
	sed -n '/^worst-case/,/^LATENCY/p' $(LATENCY_DIR)/latency.log > $(HANDOFF_DIR)/latency.txt; \
	grep -q '^LATENCY PASS' $(HANDOFF_DIR)/latency.txt; \
	commit=$$(git rev-parse HEAD)$$(git status --porcelain --untracked-files=no | grep -q . && echo ' with local changes' || true); \
	cd $(HANDOFF_DIR); \
	{ echo "built from commit $$commit"; echo "bytes sha256 file"; \
	  find . -type f ! -path './logs/*' ! -name MANIFEST | sort | while read -r file; do \
	    echo "$$(stat -c %s "$$file") $$(sha256sum "$$file" | cut -d' ' -f1) $$file"; done; } > MANIFEST
	@cat $(HANDOFF_DIR)/MANIFEST

.PHONY: handoff
