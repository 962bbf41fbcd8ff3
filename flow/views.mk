# Ouse-LSU hand-off views

VIEWS_SAVED_GOAL := $(.DEFAULT_GOAL)
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
VIEWS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
VIEWS_PROJECT := $(abspath $(VIEWS_DIR)/..)

# A revision's final database, its functional constraints and the folder
# for its views: the 820 MHz revision's, then the 850 MHz revision's from
# the last ECO round.
VIEWS_INPUT ?= $(VIEWS_PROJECT)/build/flow/results/asap7/lsu/base
VIEWS_SDC ?= $(VIEWS_PROJECT)/constraints/lsu_func.sdc
VIEWS_OUTPUT ?= $(VIEWS_PROJECT)/build/views/820
VIEWS_850_INPUT ?= $(VIEWS_PROJECT)/build/eco/round_1
VIEWS_850_SDC ?= $(VIEWS_PROJECT)/constraints/lsu_func_850.sdc
VIEWS_850_OUTPUT ?= $(VIEWS_PROJECT)/build/views/850

# Load every Vt at each corner, since an ECO may swap cells to SLVT.
# Arguments: database folder, constraints, output folder.
views_stage = $(MAKE) --no-print-directory -f $(VIEWS_DIR)/views.mk VIEWS_PLATFORM_SHELL=1 \
	ASAP7_USE_VT='LVT RVT SLVT' VIEWS_INPUT=$(abspath $(1)) \
	VIEWS_SDC=$(abspath $(2)) VIEWS_OUTPUT=$(abspath $(3)) views-check

.PHONY: views views-820 views-850

# both revisions, one after the other
views:
	$(MAKE) --no-print-directory -f $(VIEWS_DIR)/views.mk views-820
	$(MAKE) --no-print-directory -f $(VIEWS_DIR)/views.mk views-850

views-820:
	$(call views_stage,$(VIEWS_INPUT),$(VIEWS_SDC),$(VIEWS_OUTPUT))

views-850:
	$(call views_stage,$(VIEWS_850_INPUT),$(VIEWS_850_SDC),$(VIEWS_850_OUTPUT))

# Leave the including Makefile's default target alone.
.DEFAULT_GOAL := $(VIEWS_SAVED_GOAL)

# View and check rules, run in a sub-make that has the platform's variables
ifdef VIEWS_PLATFORM_SHELL

include $(VIEWS_DIR)/config.mk
include $(FLOW_HOME)/scripts/variables.mk

# Run one session at a time, since each loads the whole routed database.
.NOTPARALLEL:
.DELETE_ON_ERROR:

ifeq ($(wildcard $(VIEWS_INPUT)/6_final.odb),)
$(error views: no 6_final.odb in $(VIEWS_INPUT). Run make gds first, or give VIEWS_INPUT)
endif

export VIEWS_INPUT VIEWS_SDC VIEWS_OUTPUT
export VIEWS_CORNERS := SS TT FF
export VIEWS_CHECK := $(VIEWS_OUTPUT)/check
export VIEWS_LIBRARIES_SS = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export VIEWS_LIBRARIES_TT = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export VIEWS_LIBRARIES_FF = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export VIEWS_TECH_LEF = $(TECH_LEF)
export VIEWS_LEFS = $(SC_LEF) $(ADDITIONAL_LEFS)

VIEWS_SCRIPTS := $(VIEWS_DIR)/views
VIEWS_LOGS := $(VIEWS_OUTPUT)/logs
VIEWS_OPENROAD = openroad -exit -no_init -threads 2
$(shell mkdir -p $(VIEWS_CHECK) $(VIEWS_LOGS))

VIEWS_SPEF := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUTPUT)/lsu_$(corner).spef)
VIEWS_LIBERTY := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUTPUT)/lsu_$(corner).lib)
VIEWS_CONSTRAINTS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUTPUT)/lsu_func_$(corner).sdc)
VIEWS_ALL := $(VIEWS_OUTPUT)/lsu.gds $(VIEWS_OUTPUT)/lsu.v $(VIEWS_OUTPUT)/lsu.lef \
	$(VIEWS_SPEF) $(VIEWS_CONSTRAINTS) $(VIEWS_LIBERTY)

# Name the tables for the checks, so that make keeps them.
VIEWS_TABLES := $(foreach corner,$(VIEWS_CORNERS),$(foreach table,project clocks flat nominal,$(VIEWS_CHECK)/$(table)_$(corner).tsv))

.PHONY: views-build views-check

views-build: $(VIEWS_ALL)

views-check: $(VIEWS_ALL) $(VIEWS_TABLES) $(VIEWS_CHECK)/netlist.rpt \
	$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_CHECK)/constraints_$(corner).rpt $(VIEWS_CHECK)/model_$(corner).rpt)
	@echo "views: every view of $(VIEWS_INPUT) written to $(VIEWS_OUTPUT) and read back"

# copies of the flow's layout and netlist
$(VIEWS_OUTPUT)/lsu.gds: $(VIEWS_INPUT)/6_final.gds
	cp $< $@

$(VIEWS_OUTPUT)/lsu.v: $(VIEWS_INPUT)/6_final.v
	cp $< $@

# abstract and parasitics
$(VIEWS_OUTPUT)/lsu.lef $(VIEWS_SPEF) $(VIEWS_CHECK)/pins.tsv &: $(VIEWS_INPUT)/6_final.odb $(VIEWS_SCRIPTS)/abstract.tcl
	$(VIEWS_OPENROAD) -log $(VIEWS_LOGS)/abstract.log $(VIEWS_SCRIPTS)/abstract.tcl

# standalone constraints, one corner a session
$(VIEWS_OUTPUT)/lsu_func_%.sdc $(VIEWS_CHECK)/project_%.tsv $(VIEWS_CHECK)/clocks_%.tsv: \
	$(VIEWS_OUTPUT)/lsu_%.spef $(VIEWS_SDC) \
	$(VIEWS_SCRIPTS)/constraints.tcl $(VIEWS_SCRIPTS)/port_timing.tcl
	VIEWS_CORNER=$* $(VIEWS_OPENROAD) -log $(VIEWS_LOGS)/constraints_$*.log $(VIEWS_SCRIPTS)/constraints.tcl

# timing model, one corner a session
$(VIEWS_OUTPUT)/lsu_%.lib $(VIEWS_CHECK)/flat_%.tsv $(VIEWS_CHECK)/nominal_%.tsv: \
	$(VIEWS_OUTPUT)/lsu_func_%.sdc $(VIEWS_CHECK)/clocks_%.tsv \
	$(VIEWS_SCRIPTS)/model.tcl $(VIEWS_SCRIPTS)/output_tables.tcl $(VIEWS_SCRIPTS)/port_timing.tcl
	VIEWS_CORNER=$* $(VIEWS_OPENROAD) -log $(VIEWS_LOGS)/model_$*.log $(VIEWS_SCRIPTS)/model.tcl

# read-back checks
$(VIEWS_CHECK)/netlist.rpt $(VIEWS_CHECK)/lsu_wrapper.v &: $(VIEWS_OUTPUT)/lsu.v $(VIEWS_OUTPUT)/lsu.lef \
	$(VIEWS_LIBERTY) $(VIEWS_SPEF) $(VIEWS_SCRIPTS)/check_netlist.tcl
	$(VIEWS_OPENROAD) -log $(VIEWS_LOGS)/check_netlist.log $(VIEWS_SCRIPTS)/check_netlist.tcl

$(VIEWS_CHECK)/constraints_%.rpt: $(VIEWS_OUTPUT)/lsu_func_%.sdc $(VIEWS_CHECK)/project_%.tsv \
	$(VIEWS_SCRIPTS)/check_constraints.tcl $(VIEWS_SCRIPTS)/port_timing.tcl
	VIEWS_CORNER=$* $(VIEWS_OPENROAD) -log $(VIEWS_LOGS)/check_constraints_$*.log $(VIEWS_SCRIPTS)/check_constraints.tcl

$(VIEWS_CHECK)/model_%.rpt: $(VIEWS_OUTPUT)/lsu_%.lib $(VIEWS_CHECK)/flat_%.tsv $(VIEWS_CHECK)/nominal_%.tsv \
	$(VIEWS_CHECK)/clocks_%.tsv $(VIEWS_CHECK)/lsu_wrapper.v $(VIEWS_SCRIPTS)/check_model.tcl $(VIEWS_SCRIPTS)/port_timing.tcl
	VIEWS_CORNER=$* $(VIEWS_OPENROAD) -log $(VIEWS_LOGS)/check_model_$*.log $(VIEWS_SCRIPTS)/check_model.tcl

endif
