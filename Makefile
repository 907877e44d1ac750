SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

PRQ_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PRQ_BUILD := $(PRQ_ROOT)/build
PRQ_THREADS := 8
PRQ_SDC := $(PRQ_ROOT)/constraints/prq_func.sdc
export PRQ_ROOT PRQ_BUILD PRQ_THREADS PRQ_SDC

include $(PRQ_ROOT)/tools/tools.mk

SIGNOFF := signoff run signoff/prq.toml
STAMPS := build/stamps
LAYOUT := build/layout

RTL := $(wildcard rtl/*.sv rtl/*.svh)
SDC := constraints/prq_func.sdc constraints/prq_shift.sdc
FLOW_SETUP := $(wildcard flow/setup.tcl flow/settings.tcl)

.PHONY: all synth floorplan place ci-flow equiv early checks checks-test bench model ci cts route eco final route-checks \
	four-state scan-shift scan-shift-final signoff handoff FORCE

all: place

# stamps
# a stamp is rewritten only when the md5 sums of its inputs change, so a stage reruns on content and not on dates
define stamp
mkdir -p $(@D)
md5sum $(filter-out FORCE,$^) > $@.new
if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
synth: build/synth/prq.v

$(STAMPS)/synth.md5: $(RTL) $(SDC) tools/synth.tcl tools/libraries.tcl FORCE
	@$(stamp)

build/synth/prq.v: $(STAMPS)/synth.md5
	rm -rf build/synth
	mkdir -p build/synth
	$(SYNTH_RUN)

# floorplan: die, macros, pins, power grid, taps and scan flops
floorplan: $(LAYOUT)/1_floorplan.odb

$(STAMPS)/floorplan.md5: build/synth/prq.v $(SDC) $(FLOW_SETUP) \
		$(wildcard flow/floorplan.tcl flow/pdn.tcl flow/pins.tcl flow/scan.tcl) FORCE
	@$(stamp)

$(LAYOUT)/1_floorplan.odb: $(STAMPS)/floorplan.md5
	mkdir -p $(LAYOUT)
	$(PNR_RUN) flow/floorplan.tcl 2>&1 | tee $(LAYOUT)/1_floorplan.log
	test -s $@

# placement: global placement with the chains stitched, then repair and detailed placement
place: $(LAYOUT)/3_place.odb $(LAYOUT)/3_place.png

$(STAMPS)/place.md5: $(LAYOUT)/1_floorplan.odb $(SDC) $(FLOW_SETUP) $(wildcard flow/place.tcl flow/scan.tcl) FORCE
	@$(stamp)

$(LAYOUT)/2_gplace.odb $(LAYOUT)/3_place.odb $(LAYOUT)/3_place.def $(LAYOUT)/3_place.v &: $(STAMPS)/place.md5
	$(PNR_RUN) flow/place.tcl 2>&1 | tee $(LAYOUT)/3_place.log
	test -s $(LAYOUT)/2_gplace.odb
	test -s $(LAYOUT)/3_place.odb

$(LAYOUT)/3_place.png: $(LAYOUT)/3_place.def flow/image.tcl flow/settings.tcl
	PRQ_IMAGE_DEF=$(PRQ_ROOT)/$< PRQ_IMAGE_PNG=$(PRQ_ROOT)/$@ QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -exit flow/image.tcl

# continuous integration: the flow through placement, whose one run also saves the global placement, and the
# project's checks on the placed design
ci-flow: checks

checks: $(LAYOUT)/3_place.odb
	$(PNR_RUN) checks/placement.tcl

# clock tree: the core_clk trunk by script, leaf trees below its taps, repair at both corners
cts: $(LAYOUT)/4_cts.odb

$(STAMPS)/cts.md5: $(LAYOUT)/3_place.odb $(SDC) $(FLOW_SETUP) flow/clocks.tcl flow/cts.tcl FORCE
	@$(stamp)

$(LAYOUT)/4_cts.odb: $(STAMPS)/cts.md5
	$(PNR_RUN) flow/cts.tcl 2>&1 | tee $(LAYOUT)/4_cts.log
	test -s $@

# routing: global route, judged before the detailed route, then filler cells
route: $(LAYOUT)/6_route.odb

$(STAMPS)/route.md5: $(LAYOUT)/4_cts.odb $(SDC) $(FLOW_SETUP) flow/clocks.tcl flow/route.tcl FORCE
	@$(stamp)

$(LAYOUT)/5_groute.odb $(LAYOUT)/6_route.odb &: $(STAMPS)/route.md5
	$(PNR_RUN) flow/route.tcl 2>&1 | tee $(LAYOUT)/6_route.log
	test -s $(LAYOUT)/5_groute.odb
	test -s $(LAYOUT)/6_route.odb

# routing ECO: the nets that the router left with violations are routed again alone
eco: $(LAYOUT)/6_eco.odb

$(STAMPS)/eco.md5: $(LAYOUT)/6_route.odb $(SDC) $(FLOW_SETUP) flow/clocks.tcl flow/eco.tcl FORCE
	@$(stamp)

$(LAYOUT)/6_eco.odb: $(STAMPS)/eco.md5
	$(PNR_RUN) flow/eco.tcl 2>&1 | tee $(LAYOUT)/6_eco.log
	test -s $@

# final views: database, DEF, netlist, parasitics and the GDS
final: $(LAYOUT)/7_final.gds

$(STAMPS)/final.md5: $(LAYOUT)/6_eco.odb $(SDC) $(FLOW_SETUP) flow/final.tcl flow/gds.py FORCE
	@$(stamp)

$(LAYOUT)/7_final.odb $(LAYOUT)/7_final.def $(LAYOUT)/7_final.v $(LAYOUT)/7_final.spef $(LAYOUT)/7_final.gds &: \
		$(STAMPS)/final.md5
	$(PNR_RUN) flow/final.tcl 2>&1 | tee $(LAYOUT)/7_final.log
	for view in odb def v spef gds; do test -s $(LAYOUT)/7_final.$$view; done

# the project's checks on the routed design: skew and insertion delay, the three rule counts, and the SLVT share,
# which the clock tree and repair raise after placement
route-checks: $(LAYOUT)/7_final.odb
	status=0; for check in checks/clock_tree.tcl checks/rules.tcl; do $(PNR_RUN) $$check || status=1; done; \
	PRQ_CHECK_INPUT=$(PRQ_ROOT)/$< PRQ_CHECK_ITEMS=slvt $(PNR_RUN) checks/placement.tcl || status=1; \
	exit $$status

# equivalence of the placed netlist against the rtl
equiv: build/equiv/pass

$(STAMPS)/equiv.md5: $(LAYOUT)/3_place.v build/synth/prq.v $(RTL) tools/eqcheck.tcl tools/eqcheck.job FORCE
	@$(stamp)

build/equiv/pass: $(STAMPS)/equiv.md5
	rm -f $@
	$(EQUIV_RUN) $(LAYOUT)/3_place.v
	mkdir -p $(@D)
	touch $@

early: $(LAYOUT)/3_place.def
	$(SIGNOFF) --early $<

# the checks' own tests: each must fail on a small broken layout
checks-test:
	bash tests/run_checks.sh

bench:
	BENCH_SIMULATOR="$(SIM_RUN)" bash tb/run.sh

# simulations of the project's own: no control output unknown after reset, and a pattern through every scan chain.
# Each check first runs on the design, then on a broken copy that it must fail.
CHECK_WORK := $(PRQ_BUILD)/checks
export CHECK_WORK

four-state:
	SIMULATOR="$(SIM_RUN)" bash tests/four_state.sh
	SIMULATOR="$(SIM_RUN)" bash tests/four_state.sh --self-test

scan-shift: $(LAYOUT)/3_place.v
	SIMULATOR="$(SIM_RUN)" bash tests/scan_shift.sh $<
	SIMULATOR="$(SIM_RUN)" bash tests/scan_shift.sh --self-test $<

scan-shift-final: $(LAYOUT)/7_final.v
	SIMULATOR="$(SIM_RUN)" bash tests/scan_shift.sh $<

model:
	bash murphi/run.sh

ci: ci-flow equiv early checks-test four-state scan-shift
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/ci

# the whole sign-off on the final views, one run at a time, then the project's own checks on the routed design.
# Every part runs, and the target fails if any part failed.
signoff: final
	status=0; \
	$(SIGNOFF) || status=1; \
	$(MAKE) route-checks || status=1; \
	$(MAKE) scan-shift-final || status=1; \
	$(MAKE) four-state || status=1; \
	exit $$status

# hand-off views from the final database: GDS, netlist and parasitics as built, the constraints of both modes
# written out resolved, the abstract with the reserved tracks open, a timing model for each corner checked against
# the block, the rule counts, and a list of them all. Each stage reruns only when the md5 sums of its inputs change.
HANDOFF := build/handoff
HANDOFF_CORNERS := SS FF TT
HANDOFF_MODES := func shift
HANDOFF_VIEWS := $(addprefix $(HANDOFF)/prq.,gds v spef lef) $(HANDOFF_MODES:%=$(HANDOFF)/prq_%.sdc) \
	$(HANDOFF_CORNERS:%=$(HANDOFF)/prq_%.lib) $(HANDOFF)/rule_counts.txt
HANDOFF_SETUP := flow/settings.tcl flow/handoff_setup.tcl
HANDOFF_FINAL := $(LAYOUT)/7_final.odb $(LAYOUT)/7_final.spef

.PHONY: handoff-check
.PRECIOUS: $(STAMPS)/handoff_sdc_%.md5 $(STAMPS)/handoff_check_%.md5

handoff: $(HANDOFF_VIEWS) $(LAYOUT)/7_final.def handoff-check $(HANDOFF)/VIEWS.rst
	for view in $(HANDOFF_VIEWS); do test -s $$view || { echo "make $@: $$view is missing or empty" >&2; exit 1; }; done
	tclsh checks/abstract.tcl $(HANDOFF)/prq.lef $(LAYOUT)/7_final.def
	bash tests/abstract.sh $(HANDOFF)/prq.lef $(LAYOUT)/7_final.def

# one SPEF only: the kit's extraction rules have a single RC corner
$(addprefix $(HANDOFF)/prq.,gds v spef): $(HANDOFF)/prq.%: $(LAYOUT)/7_final.%
	mkdir -p $(@D)
	cp $< $@

$(STAMPS)/handoff_abstract.md5: $(LAYOUT)/7_final.odb flow/settings.tcl flow/handoff_abstract.tcl FORCE
	@$(stamp)

$(HANDOFF)/prq.lef: $(STAMPS)/handoff_abstract.md5
	mkdir -p $(@D)
	$(PNR_RUN) flow/handoff_abstract.tcl 2>&1 | tee $(HANDOFF)/abstract.log
	test -s $@

$(STAMPS)/handoff_sdc_%.md5: constraints/prq_%.sdc $(HANDOFF_FINAL) $(HANDOFF_SETUP) flow/handoff_sdc.tcl FORCE
	@$(stamp)

$(HANDOFF)/prq_%.sdc: $(STAMPS)/handoff_sdc_%.md5
	mkdir -p $(@D)
	PRQ_HANDOFF_MODE=$* $(PNR_RUN) flow/handoff_sdc.tcl 2>&1 | tee $(HANDOFF)/sdc_$*.log
	test -s $@

# the timing models are written from the functional constraints without the input drivers; the file is rewritten
# only when its text changes
$(HANDOFF)/timing_model.sdc: constraints/prq_func.sdc
	mkdir -p $(@D)
	grep -v '^ *set_driving_cell ' $< > $@.new
	test $$(grep -c set_driving_cell $@.new) -eq 0
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STAMPS)/handoff_timing.md5: $(HANDOFF)/timing_model.sdc $(HANDOFF_FINAL) $(HANDOFF_SETUP) flow/handoff_timing.tcl FORCE
	@$(stamp)

$(HANDOFF)/prq_%.lib: $(STAMPS)/handoff_timing.md5
	PRQ_HANDOFF_CORNER=$* PRQ_SDC=$(PRQ_ROOT)/$(HANDOFF)/timing_model.sdc $(PNR_RUN) flow/handoff_timing.tcl 2>&1 | \
		tee $(HANDOFF)/timing_$*.log
	test -s $@

# the three rule counts of the final database; the counts file holds only lines that carry a count
$(STAMPS)/handoff_rules.md5: $(LAYOUT)/7_final.odb constraints/prq_func.sdc flow/settings.tcl checks/rules.tcl FORCE
	@$(stamp)

$(HANDOFF)/rule_counts.txt: $(STAMPS)/handoff_rules.md5
	mkdir -p $(@D)
	$(PNR_RUN) checks/rules.tcl 2>&1 | tee $(HANDOFF)/rules.log
	grep -E '^(PASS|FAIL) +(trunk_layers|padding|reserved_tracks) +[0-9]+ ' $(HANDOFF)/rules.log > $@.new
	test $$(wc -l < $@.new) -eq 3
	mv $@.new $@

# each arc of each model against the block's own timing at the same corner, then the check's own test on a
# model with one arc moved
handoff-check: $(HANDOFF_CORNERS:%=$(HANDOFF)/timing_model_%.rpt) $(HANDOFF)/timing_model_test.log

$(STAMPS)/handoff_check_%.md5: $(HANDOFF)/prq_%.lib $(HANDOFF)/timing_model.sdc $(HANDOFF_FINAL) $(HANDOFF_SETUP) \
		checks/timing_model.tcl FORCE
	@$(stamp)

$(HANDOFF)/timing_model_%.rpt: $(STAMPS)/handoff_check_%.md5
	PRQ_HANDOFF_CORNER=$* PRQ_SDC=$(PRQ_ROOT)/$(HANDOFF)/timing_model.sdc $(PNR_RUN) checks/timing_model.tcl 2>&1 | \
		tee $@.new | grep '^timing model '
	mv $@.new $@

$(STAMPS)/handoff_check_test.md5: $(HANDOFF)/prq_SS.lib $(HANDOFF)/timing_model.sdc $(HANDOFF_FINAL) \
		checks/timing_model.tcl tests/timing_model.sh FORCE
	@$(stamp)

$(HANDOFF)/timing_model_test.log: $(STAMPS)/handoff_check_test.md5
	PRQ_SDC=$(PRQ_ROOT)/$(HANDOFF)/timing_model.sdc MODEL_CHECK="$(PNR_RUN)" bash tests/timing_model.sh SS 2>&1 | tee $@.new
	mv $@.new $@

$(HANDOFF)/VIEWS.rst: $(HANDOFF_VIEWS) $(HANDOFF_CORNERS:%=$(HANDOFF)/timing_model_%.rpt) flow/handoff_views.tcl
	tclsh flow/handoff_views.tcl $(HANDOFF)
