# ECO revisions, each built from a patched copy of the frozen sources in build/LEVEL/src

ECO_LEVELS := ironwood_lpm_eco1 ironwood_lpm_eco2 ironwood_lpm_eco1_eco2

# Patch folders of each revision, applied in this order
ECO_STEPS_ironwood_lpm_eco1 := eco/eco1
ECO_STEPS_ironwood_lpm_eco2 := eco/eco2
ECO_STEPS_ironwood_lpm_eco1_eco2 := eco/eco1 eco/eco2

ECO_COPIED := rtl sim tb model tests doc
ECO_SOURCES := $(sort $(shell find $(ECO_COPIED) -type f)) design.json

.PHONY: eco-src eco-synth eco-check

# Patched design.json
# Every path that the copy holds is rewritten to point into it, relative to the repository root.
# The flow's settings and constraints are not copied, so their paths stay as they are.
define eco_design_script
import json
import sys

root = sys.argv[1]
path = root + "/design.json"
design = json.load(open(path))

def moved(name):
    return root + "/" + name

design["files"] = [moved(name) for name in design["files"]]
design["inc"] = [moved(name) for name in design["inc"]]
for key in ("files", "inc", "data"):
    design["bench"][key] = [moved(name) for name in design["bench"][key]]
design["spec"] = moved(design["spec"])
design["model"] = moved(design["model"])

with open(path, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
endef
export eco_design_script

# eco_stamp(level, name, inputs): the hash of the inputs, rewritten only when it changes, as the
# Makefile's stamps are
define eco_stamp
build/$(1)/stamps/$(2): $(3) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(3) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

define eco_level
$(1)_PATCHES := $(foreach step,$(ECO_STEPS_$(1)),$(sort $(wildcard $(step)/*.patch)))

# Source copy
# patch refuses any fuzz and any reversed hunk, so a patch that no longer fits fails here.
$(call eco_stamp,$(1),src,$(ECO_SOURCES) $$($(1)_PATCHES) eco/eco.mk)

build/$(1)/src/design.json: build/$(1)/stamps/src
	rm -rf build/$(1)/src
	mkdir -p build/$(1)/src
	cp -R $(ECO_COPIED) design.json build/$(1)/src/
	for patch in $$($(1)_PATCHES); do \
		echo "$(1): $$$$patch"; \
		patch -d build/$(1)/src -p1 --forward --fuzz=0 -s < $$$$patch || exit 1; \
	done
	$$(PYTHON) -c "$$$$eco_design_script" build/$(1)/src

eco-src-$(1): build/$(1)/src/design.json

# Synthesis of the patched RTL, with the committed flow script
build/$(1)/stamps/synth: build/$(1)/src/design.json flow/synth.tcl flow/config.tcl FORCE
	@mkdir -p $$(@D)
	@files=$$$$($$(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' build/$(1)/src/design.json); \
	{ sha256sum $$$$files flow/synth.tcl flow/config.tcl; echo "$$$$files"; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

build/$(1)/1_synth.v: build/$(1)/stamps/synth
	@mkdir -p build/$(1)/logs
	@echo "$(1) synth: started"
	@start=$$$$(date +%s); \
	files=$$$$($$(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' build/$(1)/src/design.json); \
	if RTL_FILES="$$$$files" BUILD_DIR=build/$(1) $$(YOSYS) -c flow/synth.tcl > build/$(1)/logs/synth.log 2>&1; then \
		echo "$(1) synth: done in $$$$(( $$$$(date +%s) - start )) s"; \
	else \
		tail -30 build/$(1)/logs/synth.log; echo "$(1) synth: failed, see build/$(1)/logs/synth.log"; exit 1; \
	fi

eco-synth-$(1): build/$(1)/1_synth.v

# Checks for CI: the function checks on the patched copy, then the early run on its netlist.
# Both run, and the target fails if either did.
eco-check-$(1): build/$(1)/src/design.json build/$(1)/1_synth.v
	@failed=; \
	signoff run signoff/$(1).toml -j $$(NUM_THREADS) --only lock,design,bench --out build/$(1)/signoff/function \
		|| failed="$$$$failed function"; \
	signoff run signoff/$(1).toml -j $$(NUM_THREADS) --early build/$(1)/1_synth.v --out build/$(1)/early \
		|| failed="$$$$failed early"; \
	if [ -n "$$$$failed" ]; then echo "$(1) failed:$$$$failed"; exit 1; fi

.PHONY: eco-src-$(1) eco-synth-$(1) eco-check-$(1)
endef

$(foreach level,$(ECO_LEVELS),$(eval $(call eco_level,$(level))))

eco-src: $(addprefix eco-src-,$(ECO_LEVELS))
eco-synth: $(addprefix eco-synth-,$(ECO_LEVELS))

# Every revision is checked, and the target fails if any of them did.
eco-check:
	@failed=; for level in $(ECO_LEVELS); do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-check-$$level || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco-check failed:$$failed"; exit 1; fi

# Routed revisions
# Each revision's final database comes from its start database by one ECO script, which maps the
# change to cells by hand, so the patched netlist is not one of its inputs. Sign-off proves the two
# equal.
# ECO_BASE may name another routed base database, with its SPEF beside it. The hold repair reads that
# SPEF for the start's nets. The revision's own SPEF, Verilog and GDS come from the same run.
ECO_BASE ?= build/ironwood_lpm/6_final.odb
ECO_START_ironwood_lpm_eco1 := $(ECO_BASE)
ECO_START_ironwood_lpm_eco2 := $(ECO_BASE)
ECO_START_ironwood_lpm_eco1_eco2 := build/ironwood_lpm_eco1/6_final.odb
ECO_SCRIPT_ironwood_lpm_eco1 := eco/eco1/eco.tcl
ECO_SCRIPT_ironwood_lpm_eco2 := eco/eco2/eco.tcl
ECO_SCRIPT_ironwood_lpm_eco1_eco2 := eco/eco2/eco.tcl
ECO_FLOW := eco/eco_common.tcl flow/setup.tcl flow/config.tcl constraints/func.sdc flow/gds.py

# A final database's SPEF is written in the same run
build/%/6_final.spef: build/%/6_final.odb ;

# eco_run(level, step, command): as the Makefile's run, with the log in the revision's folder
define eco_run
	@mkdir -p build/$(1)/logs
	@echo "$(1) $(2): started"
	@start=$$(date +%s); \
	if $(3) > build/$(1)/logs/$(2).log 2>&1; then \
		echo "$(1) $(2): done in $$(( $$(date +%s) - start )) s"; \
	else \
		tail -30 build/$(1)/logs/$(2).log; echo "$(1) $(2): failed, see build/$(1)/logs/$(2).log"; exit 1; \
	fi
endef

# One detailed router at a time
# An ECO's detailed route holds about 19 GB, so the revisions are routed one after another even under
# make -j: ECO 2 waits for ECO 1's database and the stacked revision for ECO 2's.
ECO_AFTER_ironwood_lpm_eco1 :=
ECO_AFTER_ironwood_lpm_eco2 := build/ironwood_lpm_eco1/6_final.odb
ECO_AFTER_ironwood_lpm_eco1_eco2 := build/ironwood_lpm_eco2/6_final.odb

# A revision's database is made here unless BUILD_DIR names that revision, in which case the
# Makefile's own stage rules hold the name.
define eco_route
$(call eco_stamp,$(1),eco,$$(ECO_START_$(1)) $$(ECO_START_$(1):.odb=.spef) $$(ECO_SCRIPT_$(1)) $(ECO_FLOW))

ifneq ($(abspath $(BUILD_DIR)),$(abspath build/$(1)))
build/$(1)/6_final.odb: build/$(1)/stamps/eco | $$(ECO_AFTER_$(1))
	$$(call eco_run,$(1),eco,ECO_START=$$(ECO_START_$(1)) BUILD_DIR=build/$(1) $$(ROUTE_ONE) $$(OPENROAD) $$(ECO_SCRIPT_$(1)))
	$$(call eco_run,$(1),gds,$$(KLAYOUT) -zz -rd design=$$(DESIGN) -rd build=build/$(1) -r flow/gds.py)
endif

eco-final-$(1): build/$(1)/6_final.odb

# Hand-off views of the revision, as the base's
eco-views-$(1): build/$(1)/6_final.odb
	$$(MAKE) --no-print-directory -f $$(firstword $$(MAKEFILE_LIST)) level-views BUILD_DIR=build/$(1)

# The project's scan and floorplan checks on the revision's final database, with their work in the
# revision's folder, and its supply grid against the start database. A revision has no placed stage
# of its own, so the floorplan check reads the final database.
eco-own-checks-$(1):
	@failed=; \
	BUILD_DIR=build/$(1) CHECKS_DIR=build/$(1)/checks scripts/scan_shift || failed="$$$$failed check-scan-shift"; \
	BUILD_DIR=build/$(1) CHECKS_DIR=build/$(1)/checks FLOORPLAN_DATABASE=build/$(1)/6_final.odb \
		scripts/openroad_check check_floorplan 600 || failed="$$$$failed check-floorplan"; \
	BUILD_DIR=build/$(1) CHECKS_DIR=build/$(1)/checks SUPPLY_START=$$(ECO_START_$(1)) SUPPLY_DATABASE=build/$(1)/6_final.odb \
		scripts/openroad_check check_supply_frozen 600 || failed="$$$$failed check-supply-frozen"; \
	if [ -n "$$$$failed" ]; then echo "$(1) failed:$$$$failed"; exit 1; fi

# Sign-off of the revision: the sign-off command on its configuration and its own checks. The
# target records what failed in build/LEVEL/signoff.result and goes on, so that make signoff judges
# every level.
signoff-$(1): build/$(1)/6_final.odb build/$(1)/1_synth.v build/$(1)/src/design.json eco-views-$(1)
	@failed=; \
	$$(SIGNOFF_ONE) signoff run signoff/$(1).toml -j $$(SIGNOFF_JOBS) $$(SIGNOFF_ARGS) || failed="$$$$failed signoff"; \
	$$(MAKE) --no-print-directory -f $$(firstword $$(MAKEFILE_LIST)) eco-own-checks-$(1) || failed="$$$$failed checks"; \
	echo "$$$$failed" > build/$(1)/signoff.result

.PHONY: eco-final-$(1) eco-views-$(1) eco-own-checks-$(1) signoff-$(1)
endef

$(foreach level,$(ECO_LEVELS),$(eval $(call eco_route,$(level))))

eco-final: $(addprefix eco-final-,$(ECO_LEVELS))

.PHONY: eco-final
