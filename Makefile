# ----------------------------------------------------------------------
# Makefile
# Build, layout and checks of the dsmem block
# ----------------------------------------------------------------------

SHELL := /bin/bash

DESIGN    := dsmem
BUILD     := build/$(DESIGN)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Parameter overrides of the top, such as ATOMIC_LANES=1 for a trial in build
PARAMETERS ?=

# ----------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------

FLOW_HOME    ?= /opt/orfs/flow
SIGNOFF_HOME ?= /opt/signoff
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef

# Synthesis mixes the three flavours, and units.rpt gives their shares
VT_FLAVOURS := LVT RVT SLVT
MACROS      := fakeregfile_64x64 fakeregfile_32x46

corner_libs = $(foreach vt,$(VT_FLAVOURS),                                   \
                $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz      \
                $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz  \
                $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz      \
                $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib        \
                $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)

SLOW_LIBS    := $(strip $(call corner_libs,SS))
TYPICAL_LIBS := $(strip $(call corner_libs,TT))
FAST_LIBS    := $(strip $(call corner_libs,FF))
MACRO_LIBS   := $(MACROS:%=$(LIB_DIR)/%.lib)

TECH_LEF   := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS  := $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef  \
              $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef  \
              $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
MACRO_LEFS := $(MACROS:%=$(LEF_DIR)/%.lef)
WIRE_RC    := $(PLATFORM_DIR)/setRC.tcl

# DFFHQx4 has no scan twin, so it is kept out; the rest is the platform's list
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# ----------------------------------------------------------------------
# Constraints and tools
# ----------------------------------------------------------------------

FUNC_SDC  := constraints/$(DESIGN)_func.sdc
SHIFT_SDC := constraints/$(DESIGN)_shift.sdc
SDC_FILES := $(FUNC_SDC) $(SHIFT_SDC)

include tools/tools.mk

STAGE          := python3 scripts/stage.py
SIGNOFF        := signoff
SIGNOFF_CONFIG := signoff/$(DESIGN).toml

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

SYNTH_DIR     ?= $(BUILD)/synth
SYNTH_NETLIST  = $(SYNTH_DIR)/$(DESIGN).v
SYNTH_INPUTS   = $(RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPT)                 \
                 $(SLOW_LIBS) $(MACRO_LIBS) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

.PHONY: synth
synth:
	@$(STAGE) $(SYNTH_DIR)/stamp --log $(SYNTH_DIR)/synth.log \
	  --in $(SYNTH_INPUTS) \
	  --out $(SYNTH_NETLIST) \
	  -- $(SYNTH_COMMAND)
	@$(STAGE) $(SYNTH_DIR)/units.stamp \
	  --in $(SYNTH_NETLIST) scripts/cell_report.py \
	  --out $(SYNTH_DIR)/units.rpt \
	  -- python3 scripts/cell_report.py --libs $(SLOW_LIBS) --macro-libs $(MACRO_LIBS) \
	     --netlist $(SYNTH_NETLIST) --output $(SYNTH_DIR)/units.rpt
	@cat $(SYNTH_DIR)/units.rpt

# ----------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------

# Each stage runs flow/STAGE.tcl on the database of the stage before and
# leaves $(BUILD)/STAGE/$(DESIGN).odb, .def and .v
FLOW_STAGES := floorplan place cts route eco final views
FLOW_SHARED := $(filter-out $(FLOW_STAGES:%=flow/%.tcl),$(shell find flow -type f 2>/dev/null | sort))

FLOW_ENV = DESIGN=$(DESIGN)                \
           BUILD=$(BUILD)                  \
           FUNC_SDC=$(FUNC_SDC)            \
           SHIFT_SDC=$(SHIFT_SDC)          \
           PLATFORM_DIR=$(PLATFORM_DIR)    \
           SLOW_LIBS='$(SLOW_LIBS)'        \
           TYPICAL_LIBS='$(TYPICAL_LIBS)'  \
           FAST_LIBS='$(FAST_LIBS)'        \
           MACRO_LIBS='$(MACRO_LIBS)'      \
           TECH_LEF=$(TECH_LEF)            \
           CELL_LEFS='$(CELL_LEFS)'        \
           MACRO_LEFS='$(MACRO_LEFS)'      \
           WIRE_RC=$(WIRE_RC)              \
           DONT_USE_CELLS='$(DONT_USE_CELLS)'

stage_outputs = $(addprefix $(BUILD)/$(1)/$(DESIGN),.odb .def .v)

# Every stage's database is then held to each mode's constraints: names
# that match nothing, untimed ends, illegal macros or cells, and supply
# pins off the grid fail the stage
CHECK_SCRIPT := scripts/check_stage.tcl

# $(1) stage, $(2) constraints, $(3) 1 once standard cells are placed
check_name  = $(BUILD)/$(1)/check_$(basename $(notdir $(2)))
check_stage = $(STAGE) $(call check_name,$(1),$(2)).stamp               \
                --log $(call check_name,$(1),$(2)).log                  \
                --in $(call stage_outputs,$(1)) $(2) $(CHECK_SCRIPT)    \
                --out $(call check_name,$(1),$(2)).rpt                  \
                -- env $(FLOW_ENV) STAGE=$(1) STAGE_DIR=$(BUILD)/$(1)   \
                   CHECK_SDC=$(2) CHECK_PLACEMENT=$(3)                  \
                   $(PNR_COMMAND) $(CHECK_SCRIPT)

# $(1) stage, $(2) stage before, $(3) database it reads, $(4) placed
define flow_stage
.PHONY: $(1)
$(1): $(2)
	@$$(STAGE) $$(BUILD)/$(1)/stamp --log $$(BUILD)/$(1)/$(1).log \
	  --in flow/$(1).tcl $$(FLOW_SHARED) $$(SDC_FILES) $(3) \
	  --out $$(call stage_outputs,$(1)) \
	  -- env $$(FLOW_ENV) STAGE=$(1) STAGE_DIR=$$(BUILD)/$(1) STAGE_INPUT=$(3) \
	     $$(PNR_COMMAND) flow/$(1).tcl
	@$$(call check_stage,$(1),$$(FUNC_SDC),$(4))
	@$$(call check_stage,$(1),$$(SHIFT_SDC),$(4))
endef

$(eval $(call flow_stage,floorplan,synth,$(SYNTH_NETLIST),0))
$(eval $(call flow_stage,place,floorplan,$(BUILD)/floorplan/$(DESIGN).odb,1))
$(eval $(call flow_stage,cts,place,$(BUILD)/place/$(DESIGN).odb,1))
$(eval $(call flow_stage,route,cts,$(BUILD)/cts/$(DESIGN).odb,1))
$(eval $(call flow_stage,eco,route,$(BUILD)/route/$(DESIGN).odb,1))

# Global-route trial of the placed block: overflow and the midline cuts
.PHONY: route_trial
route_trial: place
	@$(STAGE) $(BUILD)/route_trial/stamp --log $(BUILD)/route_trial/route_trial.log \
	  --in flow/route_trial.tcl $(FLOW_SHARED) $(SDC_FILES) $(BUILD)/place/$(DESIGN).odb \
	  --out $(BUILD)/route_trial/congestion.rpt $(BUILD)/route_trial/figures.tsv \
	  -- env $(FLOW_ENV) STAGE=route_trial STAGE_DIR=$(BUILD)/route_trial \
	     STAGE_INPUT=$(BUILD)/place/$(DESIGN).odb $(PNR_COMMAND) flow/route_trial.tcl

# Pictures of the placed layout and of the trial's congestion
PICTURE_DIR     := $(BUILD)/pictures
PICTURE_COMMAND := openroad -no_init -no_splash -gui

.PHONY: pictures
pictures: route_trial
	@$(STAGE) $(PICTURE_DIR)/stamp --log $(PICTURE_DIR)/pictures.log \
	  --in flow/picture.tcl $(BUILD)/place/$(DESIGN).def $(BUILD)/route_trial/congestion.rpt \
	  --out $(PICTURE_DIR)/placed.png $(PICTURE_DIR)/congestion.png \
	  -- env $(FLOW_ENV) QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/place/$(DESIGN).def \
	     PICTURE_MARKERS=$(BUILD)/route_trial/congestion.rpt PICTURE_DIR=$(PICTURE_DIR) \
	     $(PICTURE_COMMAND) flow/picture.tcl

# The final layout by unit, for the README: the GUI's picture, then the
# same in 64 indexed colours, a third of the size
LAYOUT_DEF := $(BUILD)/final/$(DESIGN).def

.PHONY: layout_picture
layout_picture:
	@$(STAGE) $(PICTURE_DIR)/layout.stamp --log $(PICTURE_DIR)/layout.log \
	  --in flow/picture.tcl flow/settings.tcl $(LAYOUT_DEF) \
	  --out $(PICTURE_DIR)/$(DESIGN)_layout_full.png \
	  -- env $(FLOW_ENV) QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LAYOUT_DEF) PICTURE_DIR=$(PICTURE_DIR) \
	     PICTURE_LAYOUT=$(PICTURE_DIR)/$(DESIGN)_layout_full.png $(PICTURE_COMMAND) flow/picture.tcl
	@$(STAGE) $(PICTURE_DIR)/palette.stamp --log $(PICTURE_DIR)/palette.log \
	  --in scripts/picture_palette.py $(PICTURE_DIR)/$(DESIGN)_layout_full.png \
	  --out $(PICTURE_DIR)/$(DESIGN)_layout.png \
	  -- python3 scripts/picture_palette.py $(PICTURE_DIR)/$(DESIGN)_layout_full.png $(PICTURE_DIR)/$(DESIGN)_layout.png

# The final stage also merges the GDS
.PHONY: final
final: eco
	@$(STAGE) $(BUILD)/final/stamp --log $(BUILD)/final/final.log \
	  --in flow/final.tcl $(FLOW_SHARED) $(SDC_FILES) $(BUILD)/eco/$(DESIGN).odb \
	  --out $(call stage_outputs,final) $(BUILD)/final/$(DESIGN).gds \
	  -- env $(FLOW_ENV) STAGE=final STAGE_DIR=$(BUILD)/final STAGE_INPUT=$(BUILD)/eco/$(DESIGN).odb \
	     GDS_MERGE='$(GDS_MERGE)' $(PNR_COMMAND) flow/final.tcl
	@$(call check_stage,final,$(FUNC_SDC),1)
	@$(call check_stage,final,$(SHIFT_SDC),1)

# ----------------------------------------------------------------------
# Static IR drop estimate of the placed block, for the grid's settings
# ----------------------------------------------------------------------

# PROBE_SETTINGS takes Tcl lines that change flow/settings.tcl for a trial
IR_PROBE_DIR   ?= $(BUILD)/ir_probe
IR_PROBE_INPUT ?= $(BUILD)/place/$(DESIGN).odb
PROBE_SETTINGS ?=

.PHONY: ir_probe
ir_probe:
	env $(FLOW_ENV) STAGE=ir_probe STAGE_DIR=$(IR_PROBE_DIR) STAGE_INPUT=$(IR_PROBE_INPUT) \
	  PROBE_SETTINGS='$(PROBE_SETTINGS)' $(PNR_COMMAND) scripts/ir_probe.tcl > $(IR_PROBE_DIR).log 2>&1
	python3 scripts/ir_map.py $(IR_PROBE_DIR)

# Supply metal on M4 to M7 of a stage's database, by layer
GRID_USAGE_STAGE ?= final
GRID_USAGE_DIR   ?= $(BUILD)/grid_usage

.PHONY: grid_usage
grid_usage:
	env $(FLOW_ENV) STAGE=grid_usage STAGE_DIR=$(GRID_USAGE_DIR) \
	  STAGE_INPUT=$(BUILD)/$(GRID_USAGE_STAGE)/$(DESIGN).odb $(PNR_COMMAND) scripts/grid_usage.tcl

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------

# One session writes the abstract, parasitics, netlists and constraints,
# then one session a mode writes that mode's constraints, and one session a
# corner writes that corner's Liberty model
VIEW_DIR     ?= $(BUILD)/views
VIEW_MODES   := func shift
VIEW_CORNERS := slow typical fast
# A mode's constraints at the slow corner keep the mode's plain name, and
# one file a mode and corner holds those at the other corners
VIEW_SDC_CORNERS := typical fast
VIEW_SDC_NAMES    = $(VIEW_MODES) $(foreach mode,$(VIEW_MODES),$(VIEW_SDC_CORNERS:%=$(mode)_%))
VIEW_INPUT    = $(BUILD)/final/$(DESIGN).odb
view_command  = env $(FLOW_ENV) STAGE=views STAGE_DIR=$(VIEW_DIR) STAGE_INPUT=$(VIEW_INPUT) VIEW=$(1) \
                  $(PNR_COMMAND) flow/views.tcl

VIEW_FILES = $(BUILD)/final/$(DESIGN).gds \
             $(addprefix $(VIEW_DIR)/$(DESIGN),.lef .v _physical.v .spef .sdc _model.sdc \
               $(VIEW_SDC_NAMES:%=_%.sdc) $(VIEW_CORNERS:%=_%.lib))

# The manifest names the run and the commit of the views, with -dirty when
# tracked files differ from it
RUN_NAME    ?= local
VIEW_COMMIT  = $(shell git rev-parse HEAD 2>/dev/null || echo unknown)$(shell \
                 git status --porcelain --untracked-files=no 2>/dev/null | grep -q . && echo -dirty)

.PHONY: views
views: final
	@$(STAGE) $(VIEW_DIR)/abstract.stamp --log $(VIEW_DIR)/abstract.log \
	  --in flow/views.tcl $(FLOW_SHARED) $(FUNC_SDC) $(VIEW_INPUT) \
	  --out $(addprefix $(VIEW_DIR)/$(DESIGN),.lef .sdc .v _physical.v .spef _model.sdc) \
	  -- $(call view_command,abstract)
	@$(foreach name,$(VIEW_SDC_NAMES), \
	  $(STAGE) $(VIEW_DIR)/$(name).stamp --log $(VIEW_DIR)/$(name).log \
	    --in flow/views.tcl $(FLOW_SHARED) $(SDC_FILES) $(VIEW_INPUT) $(VIEW_DIR)/$(DESIGN).spef \
	    --out $(VIEW_DIR)/$(DESIGN)_$(name).sdc \
	    -- $(call view_command,$(name)) &&) true
	@$(foreach corner,$(VIEW_CORNERS), \
	  $(STAGE) $(VIEW_DIR)/$(corner).stamp --log $(VIEW_DIR)/$(corner).log \
	    --in flow/views.tcl $(FLOW_SHARED) $(VIEW_INPUT) $(addprefix $(VIEW_DIR)/$(DESIGN),.spef _model.sdc) \
	    --out $(VIEW_DIR)/$(DESIGN)_$(corner).lib \
	    -- $(call view_command,$(corner)) &&) true
	@commit=$(VIEW_COMMIT); \
	{ printf 'file\tbytes\tsha256\trun\tcommit\n'; \
	  for file in $(VIEW_FILES); do \
	    test -f $$file || { echo "views: $$file is missing" >&2; exit 1; }; \
	    printf '%s\t%s\t%s\t%s\t%s\n' $$(basename $$file) $$(stat -c %s $$file) \
	      $$(sha256sum $$file | cut -d ' ' -f 1) '$(RUN_NAME)' $$commit; \
	  done; } > $(VIEW_DIR)/manifest.tsv.part && mv $(VIEW_DIR)/manifest.tsv.part $(VIEW_DIR)/manifest.tsv
	@echo "views: $(VIEW_DIR)/manifest.tsv lists $(words $(VIEW_FILES)) files"

# ----------------------------------------------------------------------
# Checks of the hand-off views
# ----------------------------------------------------------------------

# The Liberty models against the block's own timing on its parasitics. The
# block is timed once a corner, and again only when its inputs change. The
# slow model comes first in MODEL_CHECK_LIBS, then the fast one.
MODEL_CHECK_DIR    ?= $(BUILD)/model_check
MODEL_CHECK_LIBS   ?= $(VIEW_DIR)/$(DESIGN)_slow.lib $(VIEW_DIR)/$(DESIGN)_fast.lib
MODEL_CHECK_SCRIPT := scripts/check_model.tcl
MODEL_CHECK_SPEF    = $(VIEW_DIR)/$(DESIGN).spef

# $(1) side, $(2) corner, $(3) model
model_check_command = env $(FLOW_ENV) CHECK_SIDE=$(1) CHECK_CORNER=$(2) CHECK_DIR=$(MODEL_CHECK_DIR) \
                        CHECK_SDC=$(FUNC_SDC) CHECK_DB=$(VIEW_INPUT) CHECK_SPEF=$(MODEL_CHECK_SPEF) \
                        CHECK_MODEL=$(3) $(PNR_COMMAND) $(MODEL_CHECK_SCRIPT)

# Models written from other constraints, MODEL_BAD_SDC, into a folder of
# their own. Without the derates model_check must fail on them:
#   make model_bad
#   make model_check MODEL_CHECK_LIBS='$(MODEL_BAD_LIBS)'
# The router writes the same model from the full functional constraints as
# from the views' own, since it leaves the driving cells out of the model.
MODEL_BAD_SDC  ?= tests/cases/model_bad.sdc
MODEL_BAD_DIR   = $(MODEL_CHECK_DIR)/bad
MODEL_BAD_LIBS  = $(MODEL_BAD_DIR)/$(DESIGN)_slow.lib $(MODEL_BAD_DIR)/$(DESIGN)_fast.lib

.PHONY: model_check model_bad
model_check model_bad: PNR_THREADS = 4

model_check:
	@$(foreach corner,slow fast, \
	  $(STAGE) $(MODEL_CHECK_DIR)/block_$(corner).stamp --log $(MODEL_CHECK_DIR)/block_$(corner).log \
	    --in $(MODEL_CHECK_SCRIPT) $(FUNC_SDC) $(VIEW_INPUT) $(MODEL_CHECK_SPEF) \
	    --out $(MODEL_CHECK_DIR)/block_$(corner).tsv \
	    -- $(call model_check_command,block,$(corner)) &&) true
	@status=0; \
	$(call model_check_command,model,slow,$(word 1,$(MODEL_CHECK_LIBS))) || status=1; \
	$(call model_check_command,model,fast,$(word 2,$(MODEL_CHECK_LIBS))) || status=1; \
	exit $$status

model_bad:
	@$(foreach corner,slow fast, \
	  $(STAGE) $(MODEL_BAD_DIR)/$(corner).stamp --log $(MODEL_BAD_DIR)/$(corner).log \
	    --in flow/views.tcl $(FLOW_SHARED) $(FUNC_SDC) $(MODEL_BAD_SDC) $(VIEW_INPUT) $(MODEL_CHECK_SPEF) \
	    --out $(MODEL_BAD_DIR)/$(DESIGN)_$(corner).lib \
	    -- env $(FLOW_ENV) STAGE=views STAGE_DIR=$(MODEL_BAD_DIR) STAGE_INPUT=$(VIEW_INPUT) VIEW=$(corner) \
	       VIEW_SDC=$(MODEL_BAD_SDC) VIEW_SPEF=$(MODEL_CHECK_SPEF) $(PNR_COMMAND) flow/views.tcl &&) true

# The written constraints of each mode against the project's own, on the
# final layout and its parasitics: setup at the slow corner, hold at the fast
# one and both at the typical one, each mode and corner in a session of its
# own. The project side is timed again only when its inputs change.
# SDC_CHECK_ONE_FILE = yes times each mode's slow-corner file at every
# corner, as views without the files of the other corners hold it. A bad
# input is made by SDC_CHECK_EDIT, a sed script from tests/cases applied to
# copies of the written files:
#   make sdc_check SDC_CHECK_EDIT=tests/cases/sdc_bad.sed
SDC_CHECK_DIR      ?= $(BUILD)/sdc_check
SDC_CHECK_SCRIPT   := scripts/check_sdc.tcl
SDC_CHECK_CORNERS  := slow typical fast
SDC_CHECK_EDIT     ?=
SDC_CHECK_ONE_FILE ?= no
SDC_CHECK_FOLDER    = $(if $(SDC_CHECK_EDIT),$(SDC_CHECK_DIR)/edited,$(VIEW_DIR))
sdc_check_project   = $(if $(filter func,$(1)),$(FUNC_SDC),$(SHIFT_SDC))
# $(1) mode, $(2) corner
sdc_check_view      = $(SDC_CHECK_FOLDER)/$(DESIGN)_$(1)$(if $(filter slow,$(2))$(filter yes,$(SDC_CHECK_ONE_FILE)),,_$(2)).sdc

# $(1) side, $(2) mode, $(3) corner, $(4) constraints
sdc_check_command = env $(FLOW_ENV) CHECK_SIDE=$(1) CHECK_MODE=$(2) CHECK_CORNER=$(3) CHECK_DIR=$(SDC_CHECK_DIR) \
                      CHECK_SDC=$(4) CHECK_DB=$(VIEW_INPUT) CHECK_SPEF=$(MODEL_CHECK_SPEF) \
                      $(PNR_COMMAND) $(SDC_CHECK_SCRIPT)

.PHONY: sdc_check
sdc_check: PNR_THREADS = 4

sdc_check:
	@$(if $(SDC_CHECK_EDIT),mkdir -p $(SDC_CHECK_DIR)/edited && \
	  for file in $(sort $(foreach mode,$(VIEW_MODES),$(foreach corner,$(SDC_CHECK_CORNERS), \
	                $(notdir $(call sdc_check_view,$(mode),$(corner)))))); do \
	    sed -f $(SDC_CHECK_EDIT) $(VIEW_DIR)/$$file > $(SDC_CHECK_DIR)/edited/$$file || exit 1; \
	  done)
	@$(foreach mode,$(VIEW_MODES),$(foreach corner,$(SDC_CHECK_CORNERS), \
	  $(STAGE) $(SDC_CHECK_DIR)/project_$(mode)_$(corner).stamp --log $(SDC_CHECK_DIR)/project_$(mode)_$(corner).log \
	    --in $(SDC_CHECK_SCRIPT) scripts/check_report.tcl $(call sdc_check_project,$(mode)) $(VIEW_INPUT) $(MODEL_CHECK_SPEF) \
	    --out $(SDC_CHECK_DIR)/project_$(mode)_$(corner).tsv \
	    -- $(call sdc_check_command,project,$(mode),$(corner),$(call sdc_check_project,$(mode))) &&)) true
	@status=0; \
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(SDC_CHECK_CORNERS), \
	  $(call sdc_check_command,view,$(mode),$(corner),$(call sdc_check_view,$(mode),$(corner))) || status=1;)) \
	exit $$status

# The functional and physical netlists against the final DEF: ports,
# instances, every signal connection and the supply pins. NETLIST_EDIT takes
# a sed script from tests/cases that changes a copy of the physical netlist:
#   make netlist_check NETLIST_EDIT=tests/cases/netlist_bad.sed
NETLIST_CHECK_DIR ?= $(BUILD)/netlist_check
NETLIST_EDIT      ?=
NETLIST_PHYSICAL   = $(if $(NETLIST_EDIT),$(NETLIST_CHECK_DIR)/$(DESIGN)_physical_edited.v,$(VIEW_DIR)/$(DESIGN)_physical.v)
NETLIST_CHECK      = python3 scripts/check_netlist.py --def $(BUILD)/final/$(DESIGN).def

.PHONY: netlist_check
netlist_check:
	@$(if $(NETLIST_EDIT),mkdir -p $(NETLIST_CHECK_DIR) && \
	  sed -f $(NETLIST_EDIT) $(VIEW_DIR)/$(DESIGN)_physical.v > $(NETLIST_PHYSICAL) &&) true
	@status=0; \
	$(NETLIST_CHECK) --netlist $(NETLIST_PHYSICAL) --kind physical --leave-out 'FILLER*' || status=1; \
	$(NETLIST_CHECK) --netlist $(VIEW_DIR)/$(DESIGN).v --kind functional \
	  --leave-out 'FILLER*' 'DECAP*' 'TAPCELL*' || status=1; \
	exit $$status

# The reserved tracks in the abstract. ABSTRACT_EDIT takes a sed script
# from tests/cases that changes a copy of the abstract.
ABSTRACT_CHECK_DIR ?= $(BUILD)/abstract_check
ABSTRACT_EDIT      ?=
ABSTRACT_LEF        = $(if $(ABSTRACT_EDIT),$(ABSTRACT_CHECK_DIR)/$(DESIGN)_edited.lef,$(VIEW_DIR)/$(DESIGN).lef)
ABSTRACT_OPTIONS    = --def $(BUILD)/final/$(DESIGN).def --tech-lef $(TECH_LEF) --settings flow/settings.tcl

.PHONY: abstract_check
abstract_check:
	@$(if $(ABSTRACT_EDIT),mkdir -p $(ABSTRACT_CHECK_DIR) && \
	  sed -f $(ABSTRACT_EDIT) $(VIEW_DIR)/$(DESIGN).lef > $(ABSTRACT_LEF))
	python3 scripts/check_abstract.py --lef $(ABSTRACT_LEF) $(ABSTRACT_OPTIONS)

# Outline, signal pins, supply pins and reserved tracks of the final DEF
# and the abstract against release 1.0, whose reference is made by
# scripts/dropin_reference.py. DROPIN_EDIT takes a sed script from
# tests/cases that changes copies of both:
#   make dropin_check DROPIN_EDIT=tests/cases/dropin_bad.sed
DROPIN_CHECK_DIR ?= $(BUILD)/dropin_check
DROPIN_REFERENCE ?= tests/cases/dropin_reference.json
DROPIN_EDIT      ?=
DROPIN_DEF        = $(if $(DROPIN_EDIT),$(DROPIN_CHECK_DIR)/$(DESIGN)_edited.def,$(BUILD)/final/$(DESIGN).def)
DROPIN_LEF        = $(if $(DROPIN_EDIT),$(DROPIN_CHECK_DIR)/$(DESIGN)_edited.lef,$(VIEW_DIR)/$(DESIGN).lef)

.PHONY: dropin_check
dropin_check:
	@$(if $(DROPIN_EDIT),mkdir -p $(DROPIN_CHECK_DIR) && \
	  sed -f $(DROPIN_EDIT) $(BUILD)/final/$(DESIGN).def > $(DROPIN_DEF) && \
	  sed -f $(DROPIN_EDIT) $(VIEW_DIR)/$(DESIGN).lef > $(DROPIN_LEF))
	python3 scripts/check_dropin.py --def $(DROPIN_DEF) --lef $(DROPIN_LEF) --reference $(DROPIN_REFERENCE)

# Picture of the abstract's M6 and M7 near the north-west corner, with a
# thumbnail of the die, drawn by KLayout's Python module
PICTURE_PYTHON   ?= $(or $(PYTHON_EXE),python3)
ABSTRACT_PICTURE ?= doc/pictures/$(DESIGN)_abstract_m6m7.png

.PHONY: abstract_picture
abstract_picture:
	$(PICTURE_PYTHON) scripts/abstract_picture.py --lef $(VIEW_DIR)/$(DESIGN).lef $(ABSTRACT_OPTIONS) \
	  --output $(ABSTRACT_PICTURE)

# ----------------------------------------------------------------------
# Equivalence of a stage's netlist with the RTL
# ----------------------------------------------------------------------

EQ_STAGE   ?= place
EQ_NETLIST  = $(BUILD)/$(EQ_STAGE)/$(DESIGN).v
EQ_DIR      = $(BUILD)/equivalence/$(EQ_STAGE)

.PHONY: equivalence
equivalence: $(EQ_STAGE)
	@$(STAGE) $(EQ_DIR)/stamp --log $(EQ_DIR)/equivalence.log \
	  --in $(EQ_NETLIST) $(RTL_FILES) $(EQ_SCRIPTS) \
	  --out $(EQ_DIR)/report.json \
	  -- $(EQ_COMMAND) $(EQ_NETLIST) $(EQ_DIR)

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------

FLOORPLAN_CHECK ?= python3 scripts/check_floorplan.py

# The sign-off runs three timing sessions of this block side by side; run
# r08 took 4.7 hours on 12 cores, most of it in the constraint audit
SIGNOFF_CORES ?= 12

# Extra flags of the whole sign-off run, such as --record or --release
SIGNOFF_FLAGS ?=

.PHONY: bench
bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only design,bench --out $(BUILD)/so-bench

# The layout's own checks: clock tree, SLVT share and utilization from the
# routed database with its parasitics, and the manufacturing report
CLOCK_CHECK = env $(FLOW_ENV) CHECK_DEF=$(BUILD)/final/$(DESIGN).def CHECK_SPEF=$(VIEW_DIR)/$(DESIGN).spef \
                CHECK_SDC=$(FUNC_SDC) $(PNR_COMMAND) scripts/check_clock.tcl
MANUFACTURING_CHECK = python3 scripts/check_manufacturing.py --def $(BUILD)/final/$(DESIGN).def

.PHONY: clock_check manufacturing_check
clock_check:
	$(CLOCK_CHECK)

manufacturing_check:
	$(MANUFACTURING_CHECK)

# Every check runs, and any failure fails the target at the end
.PHONY: signoff
signoff: views
	@status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff || status=1; \
	$(FLOORPLAN_CHECK) --floorplan $(BUILD)/floorplan/$(DESIGN).def --placed $(BUILD)/place/$(DESIGN).def \
	  --chains $(BUILD)/place/scan_chains.txt || status=1; \
	$(CLOCK_CHECK) || status=1; \
	$(MANUFACTURING_CHECK) || status=1; \
	$(SUBMAKE) scan_shift SCAN_NETLIST=$(BUILD)/final/$(DESIGN).v || status=1; \
	$(SUBMAKE) reset_check || status=1; \
	$(SUBMAKE) model_check || status=1; \
	$(SUBMAKE) abstract_check || status=1; \
	$(SUBMAKE) dropin_check || status=1; \
	$(SUBMAKE) sdc_check || status=1; \
	$(SUBMAKE) netlist_check || status=1; \
	exit $$status

.PHONY: model
model:
	$(MAKE) -C model/rumur

# ----------------------------------------------------------------------
# Worst path of each class
# ----------------------------------------------------------------------

# The routed database with the sign-off's parasitics, setup in a session
# of the slow corner and hold in one of the fast corner
PATH_DIR     ?= $(BUILD)/path_classes
PATH_DB      ?= $(BUILD)/final/$(DESIGN).odb
PATH_SPEF_SS ?= $(BUILD)/signoff/parasitics/SS.spef
PATH_SPEF_FF ?= $(BUILD)/signoff/parasitics/FF.spef
PATH_SCRIPT  := scripts/path_classes.tcl

# $(1) corner, $(2) its parasitics
path_session = $(STAGE) $(PATH_DIR)/$(1).stamp --log $(PATH_DIR)/$(1).log            \
                 --in $(PATH_SCRIPT) flow/settings.tcl $(FUNC_SDC) $(PATH_DB) $(2)   \
                 --out $(PATH_DIR)/$(1).tsv                                          \
                 -- env $(FLOW_ENV) PATH_CORNER=$(1) PATH_DB=$(PATH_DB) PATH_SPEF=$(2) \
                    PATH_DIR=$(PATH_DIR) $(PNR_COMMAND) $(PATH_SCRIPT)

.PHONY: path_classes
path_classes: PNR_THREADS = 4
path_classes:
	@$(call path_session,SS,$(PATH_SPEF_SS))
	@$(call path_session,FF,$(PATH_SPEF_FF))
	@env PATH_CORNER=table PATH_DIR=$(PATH_DIR) tclsh $(PATH_SCRIPT)

# ----------------------------------------------------------------------
# Scan shift and reset simulations
# ----------------------------------------------------------------------

CELL_MODELS  := $(PLATFORM_DIR)/verilog/stdcell
MACRO_MODELS := $(MACROS:%=model/macros/%.sv)

# The latest layout netlist against the chain list of placement. SCAN_EDIT
# takes a test input from tests/cases that changes a copy of either.
SCAN_NETLIST ?= $(firstword $(wildcard $(BUILD)/final/$(DESIGN).v $(BUILD)/route/$(DESIGN).v \
                                       $(BUILD)/place/$(DESIGN).v))
SCAN_CHAINS  ?= $(BUILD)/place/scan_chains.txt
SCAN_DIR     ?= $(BUILD)/scan_shift
SCAN_EDIT    ?=

.PHONY: scan_shift
scan_shift:
	@$(SCAN_SHIFT_COMMAND) --netlist '$(SCAN_NETLIST)' --chains $(SCAN_CHAINS) --out $(SCAN_DIR) \
	  $(SCAN_EDIT:%=--edit %)

# The RTL, then the final netlist once it exists. RESET_PATCH takes a test
# input from tests/cases that changes a copy of the RTL.
RESET_NETLIST ?= $(wildcard $(BUILD)/final/$(DESIGN).v)
RESET_DIR     ?= $(BUILD)/reset_check
RESET_PATCH   ?=

.PHONY: reset_check
reset_check:
	@$(RESET_CHECK_COMMAND) --rtl '$(RTL_FILES)' --out $(RESET_DIR)/rtl $(RESET_PATCH:%=--patch %)
	@$(if $(RESET_NETLIST), \
	  $(RESET_CHECK_COMMAND) --netlist $(RESET_NETLIST) --out $(RESET_DIR)/netlist, \
	  echo "reset_check: no final netlist, the RTL alone was checked")

# ----------------------------------------------------------------------
# Pin tables of the final layout, for the integration document
# ----------------------------------------------------------------------

PIN_TABLE_DIR := $(BUILD)/pin_table

.PHONY: pin_table
pin_table:
	python3 scripts/pin_table.py --def $(BUILD)/final/$(DESIGN).def --out $(PIN_TABLE_DIR)

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------

CI_DIR   := build/ci
SUBMAKE   = $(MAKE) --no-print-directory
CI_BENCH  = $(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/so-bench
CI_EARLY  = $(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(BUILD)/place/$(DESIGN).def --out $(CI_DIR)/so-early

# Steps with their needs; the sign-off runs and the checks of the placed
# block run beside each other. Sub-makes go through SUBMAKE, so that make -n
# stays a dry run here.
.PHONY: ci
ci:
	@CI_LOG_DIR=$(CI_DIR)/logs scripts/ci_steps.sh          \
	  "bench           |           | $(CI_BENCH)"           \
	  "synth           |           | $(SUBMAKE) synth"      \
	  "floorplan       | synth     | $(SUBMAKE) floorplan"  \
	  "place           | floorplan | $(SUBMAKE) place"      \
	  "equivalence     | place     | $(SUBMAKE) equivalence" \
	  "early           | place     | $(CI_EARLY)"           \
	  "floorplan_check | place     | $(FLOORPLAN_CHECK)"

.PHONY: clean
clean:
	rm -rf $(BUILD) $(CI_DIR)
