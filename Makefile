# Adamello-IOTLB build: RTL to placed database in ASAP7
SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow

# LEVEL selects the layout that the stage targets build: the base revision
# iotlb, or the derivative iotlb_compact, which is the ECO revision's function
# on its own outline. The stage scripts read it and take the base's settings
# for any other value.
LEVEL ?= iotlb
BUILD ?= build/$(LEVEL)
RESULTS := $(BUILD)
REPORTS := $(BUILD)/reports
LOGS := $(BUILD)/logs
STAMPS := $(BUILD)/stamps
FLOW_SDC ?= constraints/iotlb_func.sdc

# The RTL list is the design description's.
ifeq ($(LEVEL),iotlb_compact)
DESIGN := design_eco.json
LEVEL_DEFINES := IOTLB_ECO
else
DESIGN := design.json
LEVEL_DEFINES :=
endif
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')

export FLOW_HOME THREADS FLOW_SDC RTL_FILES LEVEL
export RESULTS_DIR := $(RESULTS)
export REPORTS_DIR := $(REPORTS)

OPENROAD := openroad -exit -no_init -threads $(THREADS)
PLATFORM_SCRIPT := flow/platform.tcl

.PHONY: all synth floorplan place cts route eco final gds views handoff model bench early ci clean FORCE
.PHONY: signoff signoff-run own-checks freeze check-floorplan check-clock-tree check-vt-share scan-shift-sim reset-xcheck-sim
all: gds

synth: $(RESULTS)/1_synth.v
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
route: $(RESULTS)/5_2_route.odb
eco: $(RESULTS)/5_3_eco.odb
final: $(RESULTS)/6_final.odb
gds: $(RESULTS)/6_final.gds

# Liberty models: a late and an early library for each mode and corner
VIEW_MODES := func shift
VIEW_CORNERS := slow typical fast
model_files = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(1)/views/iotlb_$(mode)_$(corner)_late.lib $(1)/views/iotlb_$(mode)_$(corner)_early.lib))
view_mode = $(word 1,$(subst _, ,$(1)))
view_corner = $(word 2,$(subst _, ,$(1)))
model_archives = $(addsuffix .gz,$(call model_files,$(1)))
views: $(call model_files,$(RESULTS)) $(call model_archives,$(RESULTS)) $(RESULTS)/views/iotlb.lef

$(REPORTS) $(LOGS) $(STAMPS):
	mkdir -p $@

# Content stamps
# A stage depends on a stamp holding the hash of its inputs' content and of
# the thread count, and the stamp is rewritten only when that hash changes. A fresh checkout, whose
# files all have new dates, then redoes nothing that it need not.
define stamp
$(or $(4),$(STAMPS))/$(1).hash: $(2) FORCE | $(or $(4),$(STAMPS))
	@{ echo '$(3)'; echo 'threads $(THREADS)'; sha256sum $(2); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

$(eval $(call stamp,synth,flow/synth.tcl $(RTL_FILES),$(strip $(LEVEL_DEFINES) $(RTL_FILES))))
$(eval $(call stamp,floorplan,flow/floorplan.tcl flow/level.tcl $(PLATFORM_SCRIPT) $(FLOW_SDC) $(RESULTS)/1_synth.v))
$(eval $(call stamp,scan,flow/scan.tcl flow/level.tcl $(RESULTS)/2_1_floorplan.odb))
$(eval $(call stamp,pdn,flow/pdn.tcl $(RESULTS)/2_2_scan.odb))
$(eval $(call stamp,global_place,flow/global_place.tcl flow/level.tcl $(PLATFORM_SCRIPT) $(FLOW_SDC) $(RESULTS)/2_floorplan.odb))
$(eval $(call stamp,stitch,flow/stitch.tcl flow/level.tcl $(RESULTS)/3_1_global.odb))
$(eval $(call stamp,place,flow/place.tcl flow/level.tcl $(PLATFORM_SCRIPT) $(FLOW_SDC) $(RESULTS)/3_2_stitch.odb))
$(eval $(call stamp,cts,flow/cts.tcl flow/restitch.tcl flow/level.tcl $(PLATFORM_SCRIPT) $(FLOW_SDC) $(RESULTS)/3_place.odb))
$(eval $(call stamp,global_route,flow/global_route.tcl flow/level.tcl $(PLATFORM_SCRIPT) $(FLOW_SDC) $(RESULTS)/4_cts.odb))
$(eval $(call stamp,detail_route,flow/detail_route.tcl $(PLATFORM_SCRIPT) $(RESULTS)/5_1_grt.odb))
$(eval $(call stamp,port_eco,flow/port_eco.tcl flow/eco_hold.tcl $(PLATFORM_SCRIPT) $(RESULTS)/5_2_route.odb))
$(eval $(call stamp,eco,flow/eco.tcl flow/eco_apply.tcl $(PLATFORM_SCRIPT) $(FLOW_SDC) $(RESULTS)/5_2_port.odb))
$(eval $(call stamp,final,flow/final.tcl $(PLATFORM_SCRIPT) $(FLOW_SDC) $(RESULTS)/5_3_eco.odb))
$(eval $(call stamp,gds,scripts/gds.sh $(RESULTS)/6_final.def))

# stages
$(RESULTS)/1_synth.v: $(STAMPS)/synth.hash | $(REPORTS) $(LOGS)
	$(if $(LEVEL_DEFINES),SYNTH_DEFINES="$(LEVEL_DEFINES)") yosys -q -c flow/synth.tcl -l $(LOGS)/1_synth.log

$(RESULTS)/2_1_floorplan.odb: $(STAMPS)/floorplan.hash | $(REPORTS) $(LOGS)
	$(OPENROAD) flow/floorplan.tcl | tee $(LOGS)/2_1_floorplan.log

$(RESULTS)/2_2_scan.odb: $(STAMPS)/scan.hash
	$(OPENROAD) flow/scan.tcl | tee $(LOGS)/2_2_scan.log

$(RESULTS)/2_floorplan.odb: $(STAMPS)/pdn.hash
	$(OPENROAD) flow/pdn.tcl | tee $(LOGS)/2_3_pdn.log

$(RESULTS)/3_1_global.odb: $(STAMPS)/global_place.hash
	$(OPENROAD) flow/global_place.tcl | tee $(LOGS)/3_1_global.log

$(RESULTS)/3_2_stitch.odb: $(STAMPS)/stitch.hash
	$(OPENROAD) flow/stitch.tcl | tee $(LOGS)/3_2_stitch.log

$(RESULTS)/3_place.odb: $(STAMPS)/place.hash
	$(OPENROAD) flow/place.tcl | tee $(LOGS)/3_place.log

$(RESULTS)/4_cts.odb: $(STAMPS)/cts.hash
	$(OPENROAD) flow/cts.tcl | tee $(LOGS)/4_cts.log

$(RESULTS)/5_1_grt.odb: $(STAMPS)/global_route.hash
	$(OPENROAD) flow/global_route.tcl | tee $(LOGS)/5_1_grt.log

$(RESULTS)/5_2_route.odb: $(STAMPS)/detail_route.hash
	$(OPENROAD) flow/detail_route.tcl | tee $(LOGS)/5_2_route.log

# The port ECO moves the clk root buffer beside its pin, so that the timing
# ECO and sign-off see the long wire that the die's driver would otherwise
# carry (runs/r18). The derivative's root buffers stand at their pins from
# the floorplan on, which the floorplan check holds, so its routed database
# passes on as it is.
ifeq ($(LEVEL),iotlb_compact)
$(RESULTS)/5_2_port.odb: $(RESULTS)/5_2_route.odb
	cp $< $@
else
$(RESULTS)/5_2_port.odb: $(STAMPS)/port_eco.hash
	PORT_ECO_INPUT=$(RESULTS)/5_2_route.odb PORT_ECO_OUTPUT=$@ $(OPENROAD) flow/port_eco.tcl | tee $(LOGS)/5_2_port_eco.log
endif

# The timing ECO repairs what the extracted routed wires still miss by
# threshold voltage swaps, which keep every wire, and passes the database on
# unchanged when nothing does. Its reroute path is off unless ECO_REROUTE=1.
$(RESULTS)/5_3_eco.odb: $(STAMPS)/eco.hash
	ECO_INPUT=$(RESULTS)/5_2_port.odb $(OPENROAD) flow/eco.tcl | tee $(LOGS)/5_3_eco.log
	ECO_INPUT=$(RESULTS)/5_2_port.odb $(OPENROAD) flow/eco_apply.tcl | tee $(LOGS)/5_3_eco_apply.log

# 6_final.def, .v, .sdc and .spef come with the database
$(RESULTS)/6_final.odb: $(STAMPS)/final.hash
	$(OPENROAD) flow/final.tcl | tee $(LOGS)/6_final.log

$(RESULTS)/6_final.def $(RESULTS)/6_final.v $(RESULTS)/6_final.spef: $(RESULTS)/6_final.odb

$(RESULTS)/6_final.gds: $(STAMPS)/gds.hash
	scripts/gds.sh $(RESULTS) | tee $(LOGS)/6_gds.log

# hand-off views
# The timing figures of each mode and corner come from a session of their
# own, since with several corners loaded a fast view takes slow delays. The
# LEF comes with the functional slow corner.
# The output loads of the models' tables, in fF, each a SPEF of the output nets
MODEL_LOADS := 0.5 1 2 5 10 20
export MODEL_LOADS
VIEW_INPUTS := flow/views.tcl flow/platform.tcl constraints/iotlb_func.sdc constraints/iotlb_shift.sdc
$(RESULTS)/views/port_loads/done: $(RESULTS)/6_final.spef flow/port_loads.py
	python3 flow/port_loads.py $< $(@D) $(MODEL_LOADS)
	touch $@

$(RESULTS)/views/iotlb_%.figures: $(RESULTS)/6_final.odb $(RESULTS)/views/port_loads/done $(VIEW_INPUTS)
	REVISION=base VIEW_MODE=$(call view_mode,$*) VIEW_CORNER=$(call view_corner,$*) MODE_SDC=constraints/iotlb_$(call view_mode,$*).sdc \
		PORT_LOADS=$(RESULTS)/views/port_loads $(OPENROAD) flow/views.tcl | tee $(LOGS)/views_$*.log

$(RESULTS)/views/iotlb.lef: $(RESULTS)/views/iotlb_func_slow.figures
.SECONDARY:

# The input pins' effective capacitance for the die's driver, one corner a session
$(RESULTS)/views/iotlb_%.input_pins: $(RESULTS)/6_final.v $(RESULTS)/6_final.spef flow/input_pins.tcl
	RESULTS_DIR=$(RESULTS) VIEW_CORNER=$* INPUT_PINS=$@ sta -no_init -no_splash -threads $(THREADS) -exit flow/input_pins.tcl | tee $(LOGS)/input_pins_$*.log

.SECONDEXPANSION:
$(RESULTS)/views/iotlb_%_late.lib $(RESULTS)/views/iotlb_%_early.lib: $(RESULTS)/views/iotlb_%.figures \
		$(RESULTS)/views/iotlb_$$(call view_corner,$$*).input_pins flow/models.py
	python3 flow/models.py $< --input-pins $(RESULTS)/views/iotlb_$(call view_corner,$*).input_pins \
		--late $(RESULTS)/views/iotlb_$*_late.lib --early $(RESULTS)/views/iotlb_$*_early.lib

# ECO revision
# The frozen base layout with ECOs A and B patched in: the ECO RTL is
# synthesized, flow/functional_eco.tcl patches the base's final database
# (scripts/eco_patch.py computes and proves the patch), places and routes
# only what changed, and the base's timing ECO and final stages finish it.
ECO_RESULTS := build/iotlb_eco
ECO_REPORTS := $(ECO_RESULTS)/reports
ECO_LOGS := $(ECO_RESULTS)/logs
ECO_STAMPS := $(ECO_RESULTS)/stamps
ECO_ENV := RESULTS_DIR=$(ECO_RESULTS) REPORTS_DIR=$(ECO_REPORTS)

.PHONY: eco-revision signoff-eco signoff-eco-run own-checks-eco
eco-revision: $(ECO_RESULTS)/6_final.gds

$(ECO_REPORTS) $(ECO_LOGS) $(ECO_STAMPS):
	mkdir -p $@

$(eval $(call stamp,synth,flow/synth.tcl $(RTL_FILES),IOTLB_ECO $(RTL_FILES),$(ECO_STAMPS)))
$(eval $(call stamp,functional_eco,flow/functional_eco.tcl flow/functional_eco_fix.tcl flow/eco_new_cells.tcl flow/functional_eco_nets.txt flow/eco_hold.tcl scripts/eco_patch.py $(PLATFORM_SCRIPT) $(ECO_RESULTS)/1_synth.v $(RESULTS)/6_final.def $(RESULTS)/6_final.v,,$(ECO_STAMPS)))
$(eval $(call stamp,eco,flow/eco.tcl flow/eco_apply.tcl $(PLATFORM_SCRIPT) $(FLOW_SDC) $(ECO_RESULTS)/5_2_route.odb,,$(ECO_STAMPS)))
$(eval $(call stamp,final,flow/final.tcl $(PLATFORM_SCRIPT) $(FLOW_SDC) $(ECO_RESULTS)/5_3_eco.odb,,$(ECO_STAMPS)))
$(eval $(call stamp,gds,scripts/gds.sh $(ECO_RESULTS)/6_final.def,,$(ECO_STAMPS)))

$(ECO_RESULTS)/1_synth.v: $(ECO_STAMPS)/synth.hash | $(ECO_REPORTS) $(ECO_LOGS)
	$(ECO_ENV) SYNTH_DEFINES=IOTLB_ECO yosys -q -c flow/synth.tcl -l $(ECO_LOGS)/1_synth.log

$(ECO_RESULTS)/5_2_route.odb: $(ECO_STAMPS)/functional_eco.hash $(RESULTS)/6_final.odb
	$(ECO_ENV) ECO_BASE_DB=$(RESULTS)/6_final.odb $(OPENROAD) flow/functional_eco.tcl | tee $(ECO_LOGS)/5_2_functional_eco.log
	$(ECO_ENV) ECO_CHECK_DB=$(ECO_RESULTS)/5_2_route_first.odb ECO_CHECK_REPORT=$(ECO_REPORTS)/5_2_eco_new_cells_first.rpt \
		$(OPENROAD) flow/eco_new_cells.tcl | tee $(ECO_LOGS)/5_2_eco_new_cells_first.log
	$(ECO_ENV) $(OPENROAD) flow/functional_eco_fix.tcl | tee $(ECO_LOGS)/5_2_functional_eco_fix.log
	$(ECO_ENV) ECO_CHECK_DB=$(ECO_RESULTS)/5_2_route.odb ECO_CHECK_REPORT=$(ECO_REPORTS)/5_2_eco_new_cells.rpt ECO_CHECK_FINAL=1 \
		$(OPENROAD) flow/eco_new_cells.tcl | tee $(ECO_LOGS)/5_2_eco_new_cells.log

$(ECO_RESULTS)/5_3_eco.odb: $(ECO_STAMPS)/eco.hash
	$(ECO_ENV) $(OPENROAD) flow/eco.tcl | tee $(ECO_LOGS)/5_3_eco.log
	$(ECO_ENV) $(OPENROAD) flow/eco_apply.tcl | tee $(ECO_LOGS)/5_3_eco_apply.log

$(ECO_RESULTS)/6_final.odb: $(ECO_STAMPS)/final.hash
	$(ECO_ENV) $(OPENROAD) flow/final.tcl | tee $(ECO_LOGS)/6_final.log

$(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.spef: $(ECO_RESULTS)/6_final.odb

$(ECO_RESULTS)/6_final.gds: $(ECO_STAMPS)/gds.hash
	scripts/gds.sh $(ECO_RESULTS) | tee $(ECO_LOGS)/6_gds.log

signoff-eco: eco-revision
	$(MAKE) -j6 views-eco
	$(MAKE) handoff-folder-eco
	$(MAKE) -k -j2 signoff-eco-run own-checks-eco
	$(MAKE) handoff-eco

signoff-eco-run: views-eco
	signoff run signoff/iotlb_eco.toml -j 12 --record --out build/signoff/iotlb_eco

own-checks-eco: $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.v
	RESULTS_DIR=$(ECO_RESULTS) REPORTS_DIR=$(ECO_REPORTS) $(OPENROAD) scripts/check_clock_tree.tcl | tee $(ECO_LOGS)/check_clock_tree.log
	RESULTS_DIR=$(ECO_RESULTS) CHECK_DB=$(ECO_RESULTS)/6_final.odb $(OPENROAD) scripts/check_vt_share.tcl | tee $(ECO_REPORTS)/check_vt_share.txt
	RESULTS_DIR=$(ECO_RESULTS) CHECK_DB=$(ECO_RESULTS)/6_final.odb $(OPENROAD) scripts/check_floorplan.tcl | tee $(ECO_REPORTS)/check_floorplan.txt
	python3 scripts/scan_shift_sim.py $(ECO_RESULTS)/6_final.v --work build/scan_sim_eco | tee $(ECO_LOGS)/scan_shift_sim.log
	python3 scripts/reset_xcheck_sim.py $(ECO_RESULTS)/6_final.v --work build/reset_xcheck_eco | tee $(ECO_LOGS)/reset_xcheck_sim.log

# hand-off views of each revision, in one folder each, checked against its layout
HANDOFF_SCRIPTS := scripts/handoff.sh scripts/handoff_sdc.tcl scripts/handoff_timing.tcl scripts/check_handoff_sdc.tcl \
	scripts/die_harness.py scripts/die_harness.tcl scripts/check_lef.py scripts/pin_order.tcl constraints/iotlb_func.sdc constraints/iotlb_shift.sdc \
	scripts/check_port_timing.py scripts/check_port_timing.tcl

.PHONY: handoff-eco views-eco views-commit
handoff: views $(RESULTS)/6_final.gds $(RESULTS)/6_final.v $(RESULTS)/6_final.spef $(HANDOFF_SCRIPTS)
	SIGNOFF_FOLDER=build/signoff/iotlb scripts/handoff.sh $(RESULTS) base doc/pin_order.rst "Pin order"

views-eco: $(call model_files,$(ECO_RESULTS)) $(call model_archives,$(ECO_RESULTS)) $(ECO_RESULTS)/views/iotlb.lef
$(ECO_RESULTS)/views/port_loads/done: $(ECO_RESULTS)/6_final.spef flow/port_loads.py
	python3 flow/port_loads.py $< $(@D) $(MODEL_LOADS)
	touch $@

$(ECO_RESULTS)/views/iotlb_%.figures: $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/views/port_loads/done $(VIEW_INPUTS)
	$(ECO_ENV) REVISION=ECO VIEW_MODE=$(call view_mode,$*) VIEW_CORNER=$(call view_corner,$*) MODE_SDC=constraints/iotlb_$(call view_mode,$*).sdc \
		PORT_LOADS=$(ECO_RESULTS)/views/port_loads $(OPENROAD) flow/views.tcl | tee $(ECO_LOGS)/views_$*.log

$(ECO_RESULTS)/views/iotlb.lef: $(ECO_RESULTS)/views/iotlb_func_slow.figures

$(ECO_RESULTS)/views/iotlb_%.input_pins: $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.spef flow/input_pins.tcl
	RESULTS_DIR=$(ECO_RESULTS) VIEW_CORNER=$* INPUT_PINS=$@ sta -no_init -no_splash -threads $(THREADS) -exit flow/input_pins.tcl | tee $(ECO_LOGS)/input_pins_$*.log

$(ECO_RESULTS)/views/iotlb_%_late.lib $(ECO_RESULTS)/views/iotlb_%_early.lib: $(ECO_RESULTS)/views/iotlb_%.figures \
		$(ECO_RESULTS)/views/iotlb_$$(call view_corner,$$*).input_pins flow/models.py
	python3 flow/models.py $< --input-pins $(ECO_RESULTS)/views/iotlb_$(call view_corner,$*).input_pins \
		--late $(ECO_RESULTS)/views/iotlb_$*_late.lib --early $(ECO_RESULTS)/views/iotlb_$*_early.lib

# compressed copy of a model, for views/
%.lib.gz: %.lib
	gzip -n -9 -c $< > $@

# the hand-off folders alone, which sign-off's planted model faults read
.PHONY: handoff-folder handoff-folder-eco
handoff-folder: views $(RESULTS)/6_final.gds $(RESULTS)/6_final.v $(RESULTS)/6_final.spef $(HANDOFF_SCRIPTS)
	HANDOFF_COLLECT_ONLY=1 scripts/handoff.sh $(RESULTS) base doc/pin_order.rst "Pin order"

handoff-folder-eco: views-eco $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.spef $(HANDOFF_SCRIPTS)
	HANDOFF_COLLECT_ONLY=1 scripts/handoff.sh $(ECO_RESULTS) ECO doc/pin_order_eco.rst "Pin order of the ECO revision"

handoff-eco: views-eco $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.spef $(HANDOFF_SCRIPTS)
	SIGNOFF_FOLDER=build/signoff/iotlb_eco scripts/handoff.sh $(ECO_RESULTS) ECO doc/pin_order_eco.rst "Pin order of the ECO revision"

# The released LEF and Liberty models go into views/, and sign-off's rebuilt
# check compares them with every new build. The models are kept compressed
# (gzip -n, so the bytes repeat), since their text is 4.6 MB a file; OpenSTA
# reads them as they are. RUN names the run whose build they come from.
REVISIONS ?= iotlb iotlb_eco
views-commit:
	test -n "$(RUN)"
	for revision in $(REVISIONS); do \
		mkdir -p views/$$revision; \
		cp build/$$revision/views/iotlb.lef views/$$revision/iotlb.lef; \
		rm -f views/$$revision/*.lib views/$$revision/*.lib.gz; \
		for model in $(notdir $(call model_archives,.)); do \
			cp build/$$revision/views/$$model views/$$revision/$$model; \
		done; \
		echo "Released views of $$revision from the build of runs/$(RUN) (make views-commit)" > views/$$revision/SOURCE; \
	done

# checks and other work
model:
	command -v rumur > /dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	$(MAKE) -C model

bench:
	signoff run signoff/iotlb.toml -j 6 --only lock,design,bench,coverage,mutants --out build/signoff-bench
	signoff run signoff/iotlb_eco.toml -j 6 --only design,bench --out build/signoff-bench-eco

# constraints and taps of the placed block, then its floorplan and scan targets
EARLY_OUT := $(if $(filter iotlb_compact,$(LEVEL)),build/signoff-early-compact,build/signoff-early)
early: $(RESULTS)/3_place.odb
	signoff run signoff/$(LEVEL).toml --early $(RESULTS)/3_place.odb --out $(EARLY_OUT)
	$(OPENROAD) scripts/check_floorplan.tcl | tee $(LOGS)/check_floorplan.log

# The bench runs beside the flow of the base and of the derivative, and any
# of them failing fails the run.
ci:
	$(MAKE) -k -j3 bench early early-compact

# Derivative iotlb_compact
# The ECO revision's function on its own outline, built by the base's stage
# targets with LEVEL=iotlb_compact in build/iotlb_compact (*Specification*,
# section Derivative iotlb_compact).
.PHONY: compact compact-grt early-compact
compact:
	$(MAKE) LEVEL=iotlb_compact gds

compact-grt:
	$(MAKE) LEVEL=iotlb_compact build/iotlb_compact/5_1_grt.odb

early-compact:
	$(MAKE) LEVEL=iotlb_compact early

# Sign-off: the command on the final layout, then the project's own checks.
# Either failing fails the target, and every failure has a pending row.
# The base's hand-off views and their checks go beside the ECO revision's build,
# about 15 GB next to its 22 GB at most.
signoff: gds
	$(MAKE) -j6 views
	$(MAKE) handoff-folder
	$(MAKE) -k -j2 signoff-run own-checks
	$(MAKE) freeze
	$(MAKE) -k -j2 handoff signoff-eco

signoff-run: views
	signoff run signoff/iotlb.toml -j 12 --record --out build/signoff/iotlb

own-checks: check-floorplan check-clock-tree check-vt-share scan-shift-sim reset-xcheck-sim

check-floorplan: $(RESULTS)/6_final.odb
	CHECK_DB=$< $(OPENROAD) scripts/check_floorplan.tcl | tee $(REPORTS)/check_floorplan.txt

check-clock-tree: $(RESULTS)/6_final.odb
	$(OPENROAD) scripts/check_clock_tree.tcl | tee $(LOGS)/check_clock_tree.log

check-vt-share: $(RESULTS)/6_final.odb
	$(OPENROAD) scripts/check_vt_share.tcl | tee $(REPORTS)/check_vt_share.txt

scan-shift-sim: $(RESULTS)/6_final.v
	python3 scripts/scan_shift_sim.py $< --work build/scan_sim | tee $(LOGS)/scan_shift_sim.log

reset-xcheck-sim: $(RESULTS)/6_final.v
	python3 scripts/reset_xcheck_sim.py $< --work build/reset_xcheck | tee $(LOGS)/reset_xcheck_sim.log

# Port budgets with each port's own wire, also run by the hand-off of each revision
.PHONY: check-port-timing check-port-timing-eco
check-port-timing: $(RESULTS)/6_final.odb $(RESULTS)/6_final.v $(RESULTS)/6_final.spef
	python3 scripts/check_port_timing.py --results $(RESULTS) --revision base --signoff build/signoff/iotlb \
		--report $(REPORTS)/check_port_timing.txt --work $(RESULTS)/port_timing

check-port-timing-eco: $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.spef
	python3 scripts/check_port_timing.py --results $(ECO_RESULTS) --revision ECO --signoff build/signoff/iotlb_eco \
		--report $(ECO_REPORTS)/check_port_timing.txt --work $(ECO_RESULTS)/port_timing

# Release: both revisions under the release bars, in runs of their own,
# since a release run compares its figures with the record and can't write it.
.PHONY: release
# The two runs go side by side at 7 jobs each, about 15 GB of memory each.
.PHONY: release-base release-eco
release:
	$(MAKE) -k -j2 release-base release-eco

release-base:
	signoff run signoff/iotlb.toml -j 7 --release --out build/signoff/iotlb_release

release-eco:
	signoff run signoff/iotlb_eco.toml -j 7 --release --out build/signoff/iotlb_eco_release

# Figures and hashes of the final layout that an ECO is measured against.
# The SPEF carries its date and the GDS its writing time, so neither is hashed.
freeze: $(RESULTS)/6_final.odb $(RESULTS)/6_final.v $(RESULTS)/6_final.def | $(REPORTS)
	CHECK_DB=$< $(OPENROAD) scripts/freeze_figures.tcl | grep '^freeze:' > $(REPORTS)/freeze.txt
	cd $(RESULTS) && sha256sum 6_final.v 6_final.def | sed 's/^/freeze: sha256 /' >> reports/freeze.txt
	cat $(REPORTS)/freeze.txt

# layout picture of the placed database for the run records
picture: $(RESULTS)/3_place.odb
	ODB=$< BOXES=$(REPORTS)/3_place_boxes.txt $(OPENROAD) scripts/layout_boxes.tcl
	klayout -zz -r scripts/layout_picture.py -rd boxes=$(REPORTS)/3_place_boxes.txt -rd png=$(REPORTS)/3_place.png

# layout picture and congestion map of the global route, for the run records
.PHONY: picture-grt congestion-map
picture-grt: $(RESULTS)/5_1_grt.odb
	ODB=$< BOXES=$(REPORTS)/5_1_grt_boxes.txt $(OPENROAD) scripts/layout_boxes.tcl
	klayout -zz -r scripts/layout_picture.py -rd boxes=$(REPORTS)/5_1_grt_boxes.txt -rd png=$(REPORTS)/5_1_grt.png

congestion-map: $(RESULTS)/5_1_grt.odb
	ODB=$< BOXES=$(REPORTS)/5_1_congestion_boxes.txt $(OPENROAD) scripts/congestion_map.tcl | tee $(LOGS)/congestion_map.log
	klayout -zz -r scripts/layout_picture.py -rd boxes=$(REPORTS)/5_1_congestion_boxes.txt -rd png=$(REPORTS)/5_1_congestion.png

# layout pictures of the final layouts; the ECO revision's marks its own cells
.PHONY: picture-final picture-eco
picture-final: $(RESULTS)/6_final.odb
	ODB=$< BOXES=$(REPORTS)/6_final_boxes.txt $(OPENROAD) scripts/layout_boxes.tcl
	klayout -zz -r scripts/layout_picture.py -rd boxes=$(REPORTS)/6_final_boxes.txt -rd png=$(REPORTS)/6_final.png

picture-eco: $(ECO_RESULTS)/6_final.odb
	ECO_CELLS="eco_* u_control.bitmap_error*" ODB=$< BOXES=$(ECO_REPORTS)/6_final_boxes.txt $(OPENROAD) scripts/layout_boxes.tcl
	klayout -zz -r scripts/layout_picture.py -rd boxes=$(ECO_REPORTS)/6_final_boxes.txt -rd png=$(ECO_REPORTS)/6_final.png

clean:
	rm -rf $(BUILD) build/signoff-bench $(EARLY_OUT)
