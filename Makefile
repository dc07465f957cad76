# ironwood_lpm implementation

DESIGN      := ironwood_lpm
BUILD_DIR   ?= build/$(DESIGN)
NUM_THREADS ?= 4
# The outline is fixed at RTL freeze: the standard-cell area, by the cells' LEF outlines, that the
# frozen netlist gave at synthesis. The floorplan sizes the core from it and the macros at 45%.
OUTLINE_CELL_AREA ?= 3776.4
export OUTLINE_CELL_AREA
PYTHON      ?= $(or $(PYTHON_EXE),python3)
export BUILD_DIR NUM_THREADS
export TMPDIR ?= /tmp

# Level
# The build folder's name, which the flow reads for the settings of the speed grade
# ironwood_lpm_fast. It is assigned rather than defaulted, so that a sub-make for another folder
# does not inherit the caller's level from the environment.
LEVEL = $(notdir $(BUILD_DIR))
export LEVEL
FAST := ironwood_lpm_fast
FAST_DIR := build/$(FAST)
FUNC_SDC := $(if $(filter $(FAST),$(LEVEL)),constraints/func_fast.sdc,constraints/func.sdc)

RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export RTL_FILES

OPENROAD := openroad -no_init -exit
YOSYS    := yosys
KLAYOUT  := klayout
STAMPS   := $(BUILD_DIR)/stamps
LOGS     := $(BUILD_DIR)/logs

COMMON := flow/config.tcl flow/setup.tcl $(FUNC_SDC)

.PHONY: all synth floorplan global place cts groute route rrepair teco final ci early clean FORCE
all: final

# Stamps
# A stamp holds the hash of a stage's inputs and is rewritten only when that hash changes, so
# a stage reruns when the content of its inputs changes, never for a newer date alone.
define stamp
$(STAMPS)/$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# run(stage, command): log to LOGS/stage.log, report the time, and show the tail on failure
define run
	@mkdir -p $(LOGS)
	@echo "$(1): started"
	@start=$$(date +%s); \
	if $(2) > $(LOGS)/$(1).log 2>&1; then \
		echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	else \
		tail -30 $(LOGS)/$(1).log; echo "$(1): failed, see $(LOGS)/$(1).log"; exit 1; \
	fi
endef

# Synthesis
$(eval $(call stamp,synth,$(RTL_FILES) flow/synth.tcl flow/config.tcl,$(RTL_FILES)))
$(BUILD_DIR)/1_synth.v: $(STAMPS)/synth
	$(call run,synth,$(YOSYS) -c flow/synth.tcl)
synth: $(BUILD_DIR)/1_synth.v

# Floorplan, pins, scan flops and power grid
$(eval $(call stamp,floorplan,$(BUILD_DIR)/1_synth.v flow/floorplan.tcl flow/scan_replace.tcl flow/pdn.tcl $(COMMON),$(OUTLINE_CELL_AREA)))
$(BUILD_DIR)/2_floorplan.odb: $(STAMPS)/floorplan
	$(call run,floorplan,$(OPENROAD) flow/floorplan.tcl)
floorplan: $(BUILD_DIR)/2_floorplan.odb

# Global placement and scan chains
$(eval $(call stamp,global,$(BUILD_DIR)/2_floorplan.odb flow/global_place.tcl flow/scan_stitch.tcl $(COMMON)))
$(BUILD_DIR)/3_1_global.odb: $(STAMPS)/global
	$(call run,global,$(OPENROAD) flow/global_place.tcl)
global: $(BUILD_DIR)/3_1_global.odb

# Repair and legalisation
$(eval $(call stamp,place,$(BUILD_DIR)/3_1_global.odb flow/place.tcl $(COMMON)))
$(BUILD_DIR)/3_place.odb: $(STAMPS)/place
	$(call run,place,$(OPENROAD) flow/place.tcl)
place: $(BUILD_DIR)/3_place.odb

# Clock tree
$(eval $(call stamp,cts,$(BUILD_DIR)/3_place.odb flow/cts.tcl $(COMMON)))
$(BUILD_DIR)/4_cts.odb: $(STAMPS)/cts
	$(call run,cts,$(OPENROAD) flow/cts.tcl)
cts: $(BUILD_DIR)/4_cts.odb

# Global routing and repair
$(eval $(call stamp,groute,$(BUILD_DIR)/4_cts.odb flow/global_route.tcl $(COMMON)))
# A stop on the router's wrapped edge usage (flow/global_route.tcl) is run again without its
# incremental mode; any other failure stops here.
$(BUILD_DIR)/5_1_global_route.odb: $(STAMPS)/groute
	@rm -f $(LOGS)/groute_full.log
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) groute-incremental || { \
		grep -Eq 'GRT-022[89].*usage=6553[45]' $(LOGS)/groute.log || exit 1; \
		echo "groute: the router's edge usage wrapped; routing again without incremental mode"; \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) groute-full; }
groute-incremental:
	$(call run,groute,$(OPENROAD) flow/global_route.tcl)
groute-full:
	$(call run,groute_full,GROUTE_INCREMENTAL=0 $(OPENROAD) flow/global_route.tcl)
.PHONY: groute-incremental groute-full
groute: $(BUILD_DIR)/5_1_global_route.odb

# Detailed routing
# A detailed route holds about 20 GB, so the levels take turns at it under make -j.
ROUTE_ONE := flock build/.route.lock
$(eval $(call stamp,route,$(BUILD_DIR)/5_1_global_route.odb flow/route.tcl $(COMMON)))
$(BUILD_DIR)/5_route.odb: $(STAMPS)/route
	$(call run,route,$(ROUTE_ONE) $(OPENROAD) flow/route.tcl)
route: $(BUILD_DIR)/5_route.odb

# Repair on the routed database
# Extraction runs in its own session, since it rewrites the wires that it reads.
$(eval $(call stamp,rrepair,$(BUILD_DIR)/5_route.odb flow/net_names.tcl flow/route_extract.tcl flow/route_repair.tcl $(COMMON)))
$(BUILD_DIR)/5_3_route_repair.odb: $(STAMPS)/rrepair
	$(call run,route_extract,$(OPENROAD) flow/route_extract.tcl)
	$(call run,route_repair,$(ROUTE_ONE) $(OPENROAD) flow/route_repair.tcl)
rrepair: $(BUILD_DIR)/5_3_route_repair.odb

# Setup, slew and hold ECO by threshold swap, which changes no wire
$(eval $(call stamp,teco,$(BUILD_DIR)/5_3_route_repair.odb flow/eco_extract.tcl flow/timing_eco.tcl $(COMMON)))
$(BUILD_DIR)/5_4_timing_eco.odb: $(STAMPS)/teco
	$(call run,eco_extract,$(OPENROAD) flow/eco_extract.tcl)
	$(call run,timing_eco,$(OPENROAD) flow/timing_eco.tcl)
teco: $(BUILD_DIR)/5_4_timing_eco.odb

# Fill, final views and GDS
$(eval $(call stamp,final,$(BUILD_DIR)/5_4_timing_eco.odb flow/finish.tcl flow/gds.py $(COMMON)))
$(BUILD_DIR)/6_final.odb: $(STAMPS)/final
	$(call run,finish,$(OPENROAD) flow/finish.tcl)
	$(call run,gds,$(KLAYOUT) -zz -rd design=$(DESIGN) -rd build=$(BUILD_DIR) -r flow/gds.py)
final: $(BUILD_DIR)/6_final.odb

# Continuous integration
# Through global placement, then the design checks and the constraints against the limits.
ci: $(BUILD_DIR)/3_1_global.odb
	$(call run,check,$(OPENROAD) flow/check.tcl)
	$(call run,check_shift,MODE=shift $(OPENROAD) flow/check.tcl)
	$(call run,early,signoff run signoff/$(DESIGN).toml -j $(NUM_THREADS) --early $(BUILD_DIR)/3_1_global.odb --out $(BUILD_DIR)/early)

early: $(BUILD_DIR)/3_1_global.odb
	signoff run signoff/$(DESIGN).toml -j $(NUM_THREADS) --early $(BUILD_DIR)/3_1_global.odb --out $(BUILD_DIR)/early

clean:
	rm -rf $(BUILD_DIR)

FORCE:

# Project checks
include scripts/checks.mk

# ECO revisions
include eco/eco.mk

# Hand-off views
# Each Liberty corner, and each mode's constraints at each corner, are written in a session of
# their own. The level is the build folder's name, so an ECO revision's views come from
# make level-views BUILD_DIR=build/LEVEL once its final database exists.
VIEWS := $(BUILD_DIR)/views
views: $(BUILD_DIR)/6_final.odb
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) level-views

level-views:
	@for file in 6_final.odb 6_final.spef 6_final.v 6_final.gds; do \
		test -f $(BUILD_DIR)/$$file || { echo "views: no $(BUILD_DIR)/$$file"; exit 1; }; \
	done
	rm -rf $(VIEWS)
	$(call run,views_slow,VIEW_CORNER=slow $(OPENROAD) flow/views.tcl)
	$(call run,views_typical,VIEW_CORNER=typical $(OPENROAD) flow/views.tcl)
	$(call run,views_fast,VIEW_CORNER=fast $(OPENROAD) flow/views.tcl)
	$(call run,views_func_slow,VIEW_MODE=func VIEW_CORNER=slow $(OPENROAD) flow/handoff_sdc.tcl)
	$(call run,views_func_typical,VIEW_MODE=func VIEW_CORNER=typical $(OPENROAD) flow/handoff_sdc.tcl)
	$(call run,views_func_fast,VIEW_MODE=func VIEW_CORNER=fast $(OPENROAD) flow/handoff_sdc.tcl)
	$(call run,views_shift_slow,VIEW_MODE=shift VIEW_CORNER=slow $(OPENROAD) flow/handoff_sdc.tcl)
	$(call run,views_shift_typical,VIEW_MODE=shift VIEW_CORNER=typical $(OPENROAD) flow/handoff_sdc.tcl)
	$(call run,views_shift_fast,VIEW_MODE=shift VIEW_CORNER=fast $(OPENROAD) flow/handoff_sdc.tcl)
	cp $(BUILD_DIR)/6_final.gds $(VIEWS)/$(LEVEL).gds
	cp $(BUILD_DIR)/6_final.v $(VIEWS)/$(LEVEL).v
	cp $(BUILD_DIR)/6_final.spef $(VIEWS)/$(LEVEL).spef

# Hand-off constraints against the project's, at SS (VIEW_CORNER=fast for FF)
check-handoff-sdc:
	scripts/check_handoff_sdc

.PHONY: level-views check-handoff-sdc

# Full sign-off
# The base and the three ECO revisions, which start from the base's final database (eco/eco.mk),
# are built and signed off in one run. Each level's target runs the sign-off command and the
# project's own checks, records what failed in build/LEVEL/signoff.result and goes on, so that every
# level is judged; make signoff then fails if any level did. make -j2 lets a level's sign-off run
# beside the next revision's routing. SIGNOFF_ARGS passes options such as --record, which renews the
# level's rows in runs/signoff.csv.
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= $(NUM_THREADS)
# One sign-off run at a time under make -j, since each renews its own rows of runs/signoff.csv
SIGNOFF_ONE := flock build/.signoff.lock
LEVELS := $(DESIGN) $(ECO_LEVELS) $(FAST)

signoff-$(DESIGN): final views
	@failed=; \
	$(SIGNOFF_ONE) signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory checks || failed="$$failed checks"; \
	echo "$$failed" > $(BUILD_DIR)/signoff.result

signoff: $(addprefix signoff-,$(LEVELS))
	@failed=; for level in $(LEVELS); do \
		test -f build/$$level/signoff.result || { failed="$$failed $$level(no result)"; continue; }; \
		result=$$(cat build/$$level/signoff.result); \
		if [ -n "$$result" ]; then echo "$$level failed:$$result"; failed="$$failed $$level"; \
		else echo "$$level: sign-off command and own checks passed or open"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# Speed grade
# ironwood_lpm_fast is the frozen netlist built at 833 ps in its own folder by the same stage rules.
# make fast-TARGET runs any target there, for example fast-groute, fast-final, fast-views or
# fast-checks. Its sign-off runs the command on its configuration and the own checks on its build.
fast-%:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $* BUILD_DIR=$(FAST_DIR) CHECKS_DIR=$(FAST_DIR)/checks

signoff-$(FAST):
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) final views BUILD_DIR=$(FAST_DIR)
	@failed=; \
	$(SIGNOFF_ONE) signoff run signoff/$(FAST).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) checks BUILD_DIR=$(FAST_DIR) CHECKS_DIR=$(FAST_DIR)/checks \
		|| failed="$$failed checks"; \
	echo "$$failed" > $(FAST_DIR)/signoff.result

# Early sign-off of the speed grade on its synthesised netlist, for CI
fast-early-check:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) synth BUILD_DIR=$(FAST_DIR)
	signoff run signoff/$(FAST).toml -j $(NUM_THREADS) --early $(FAST_DIR)/1_synth.v --out $(FAST_DIR)/early

.PHONY: signoff-$(FAST) fast-early-check

# Test command
# Four parts in their own folders, side by side: the RTL checks of the sign-off command; the flow
# through global placement with its checks; each ECO revision's bench and early sign-off run on its
# patched copy; and the speed grade's early sign-off run on its synthesised netlist. Every part
# runs to its end (-k), and each part's output is shown whole when it ends.
CHECK_PARTS := check-function check-flow eco-check fast-early-check
check:
	$(MAKE) --no-print-directory -k -j $(words $(CHECK_PARTS)) --output-sync=target $(CHECK_PARTS)

check-function:
	signoff run signoff/$(DESIGN).toml -j $(NUM_THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/function

check-flow:
	$(MAKE) --no-print-directory ci
	$(MAKE) --no-print-directory check-floorplan

.PHONY: views signoff signoff-$(DESIGN) check check-function check-flow

# Worst setup path of each path class at SS
# Any stage's database, with its SPEF where the flow wrote one; PATH_SDC takes other constraints.
PATH_STAGE ?= 6_final
PATH_SDC ?= $(FUNC_SDC)
PATH_SPEF ?= $(wildcard $(BUILD_DIR)/$(PATH_STAGE).spef)
PATH_REPORT := $(BUILD_DIR)/reports/path_classes_$(PATH_STAGE).rpt
path-classes:
	$(call run,path_classes_$(PATH_STAGE),PATH_DATABASE=$(BUILD_DIR)/$(PATH_STAGE).odb PATH_SPEF=$(PATH_SPEF) PATH_SDC=$(PATH_SDC) PATH_REPORT=$(PATH_REPORT) $(OPENROAD) flow/path_classes.tcl)
	@sed -n '1,/^other /p' $(PATH_REPORT)
.PHONY: path-classes

# README picture of the latest stage
PICTURE_STAGE ?= 6_final
PICTURE_NAME = $(if $(filter $(FAST),$(LEVEL)),layout_fast,layout)
picture:
	PICTURE_DATABASE=$(BUILD_DIR)/$(PICTURE_STAGE).odb PICTURE_FILE=doc/$(PICTURE_NAME).png QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl
.PHONY: picture

# Clock tree picture of the same stage
clock-picture:
	PICTURE_DATABASE=$(BUILD_DIR)/$(PICTURE_STAGE).odb PICTURE_FILE=doc/clock_tree.png QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/clock_picture.tcl
.PHONY: clock-picture
