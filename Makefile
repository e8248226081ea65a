# ============================================================================
# Makefile
# Flumendosa-PDX implementation flow, RTL to GDS
# ============================================================================

include flow/settings.mk

THREADS  ?= 8
BUILD    ?= build/flumendosa
DESIGN   ?= design.json
PYTHON   ?= python3
YOSYS    ?= yosys
OPENROAD ?= openroad
KLAYOUT  ?= klayout
PLATFORM := $(FLOW_HOME)/platforms/asap7

DESIGN_FILES := $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN))

export THREADS BUILD LANES UTIL REPAIR_GROWTH CORE_WIDTH DESIGN_FILES

SETUP    := flow/setup.tcl
OPENROAD_RUN = $(OPENROAD) -exit -no_init -threads $(THREADS)

.PHONY: synth floorplan pdn place cts route extract finish check-floorplan check-placed early test ci picture bumps signoff own-checks eco clean FORCE
.DELETE_ON_ERROR:

synth:     $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn:       $(BUILD)/3_pdn.odb
place:     $(BUILD)/4_place.odb
cts:       $(BUILD)/5_cts.odb
route:     $(BUILD)/6_route.odb
finish:    $(BUILD)/final.gds

# The test command: sign-off's function checks on the sources, the flow
# through placement, the placed-design gates, the floorplan and scan
# targets, and sign-off's early run on the placed database
ci: test place check-placed check-floorplan early

clean:
	rm -rf $(BUILD)

# ============================================================================
# Stamps
# ============================================================================

# A stamp holds the hash of every input of a stage and its settings. It is
# rewritten only when one of them changes, so stages rerun on content and
# never on file dates.
define stamp
@mkdir -p $(BUILD)
@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Runs a stage with its log in the build folder, and shows the log's end
# when the stage fails
define run
@echo "$(2)"
@$(1) > $(BUILD)/$(2).log 2>&1 || { tail -40 $(BUILD)/$(2).log; exit 1; }
endef

# ============================================================================
# Pin table
# ============================================================================

$(BUILD)/pins.stamp: scripts/pin_table.py FORCE
	$(call stamp,)

flow/pins.csv: $(BUILD)/pins.stamp
	$(PYTHON) scripts/pin_table.py $@

# ============================================================================
# Stages
# ============================================================================

$(BUILD)/synth.stamp: $(DESIGN) $(DESIGN_FILES) flow/synth.tcl $(SETUP) FORCE
	$(call stamp,LANES=$(LANES))

$(BUILD)/1_synth.v: $(BUILD)/synth.stamp
	$(call run,$(YOSYS) -c flow/synth.tcl,1_synth)

$(BUILD)/floorplan.stamp: $(BUILD)/1_synth.v flow/floorplan.tcl flow/pins.csv $(SETUP) FORCE
	$(call stamp,UTIL=$(UTIL) REPAIR_GROWTH=$(REPAIR_GROWTH) CORE_WIDTH=$(CORE_WIDTH))

$(BUILD)/2_floorplan.odb: $(BUILD)/floorplan.stamp
	$(call run,$(OPENROAD_RUN) flow/floorplan.tcl,2_floorplan)

$(BUILD)/pdn.stamp: $(BUILD)/2_floorplan.odb flow/pdn.tcl $(SETUP) FORCE
	$(call stamp,)

$(BUILD)/3_pdn.odb: $(BUILD)/pdn.stamp
	$(call run,$(OPENROAD_RUN) flow/pdn.tcl,3_pdn)

# Placement runs at a fixed thread count, since the global placer's result
# depends on it; run r19 placed at 4 threads
PLACE_THREADS := 4

$(BUILD)/place.stamp: $(BUILD)/3_pdn.odb flow/place.tcl constraints/func.sdc $(SETUP) FORCE
	$(call stamp,THREADS=$(PLACE_THREADS))

$(BUILD)/4_place.odb: $(BUILD)/place.stamp
	$(call run,THREADS=$(PLACE_THREADS) $(OPENROAD) -exit -no_init -threads $(PLACE_THREADS) flow/place.tcl,4_place)

$(BUILD)/cts.stamp: $(BUILD)/4_place.odb flow/cts.tcl constraints/func.sdc $(SETUP) FORCE
	$(call stamp,)

$(BUILD)/5_cts.odb: $(BUILD)/cts.stamp
	$(call run,$(OPENROAD_RUN) flow/cts.tcl,5_cts)

# Detailed routing is most of the run and its result depends on the thread
# count, so it runs at a fixed count, as the ECO stage does
ROUTE_THREADS := 14

$(BUILD)/route.stamp: $(BUILD)/5_cts.odb flow/route.tcl constraints/func.sdc $(SETUP) FORCE
	$(call stamp,THREADS=$(ROUTE_THREADS))

$(BUILD)/6_route.odb: $(BUILD)/route.stamp
	$(call run,THREADS=$(ROUTE_THREADS) $(OPENROAD) -exit -no_init -threads $(ROUTE_THREADS) flow/route.tcl,6_route)

# Extraction of the routed database, one file a corner
ROUTE_SPEF = $(foreach corner,SS FF TT,$(BUILD)/spef/$(corner).spef)
FINAL_SPEF = $(foreach corner,SS FF TT,$(BUILD)/spef/final_$(corner).spef)

$(BUILD)/extract.stamp: $(BUILD)/6_route.odb flow/extract.tcl $(SETUP) FORCE
	$(call stamp,)

$(ROUTE_SPEF) &: $(BUILD)/extract.stamp
	$(call run,EXTRACT_DB=$(BUILD)/6_route.odb EXTRACT_PREFIX=$(BUILD)/spef/ $(OPENROAD_RUN) flow/extract.tcl,6_extract)

extract: $(ROUTE_SPEF)

# Timing ECO on the routed database with its extracted parasitics. It routes
# the whole block again, so it runs at a fixed thread count, that of run r25,
# whose views are committed
ECO_THREADS := 14

$(BUILD)/eco.stamp: $(BUILD)/6_route.odb $(ROUTE_SPEF) flow/eco.tcl constraints/func.sdc $(SETUP) FORCE
	$(call stamp,THREADS=$(ECO_THREADS))

$(BUILD)/6_eco.odb: $(BUILD)/eco.stamp
	$(call run,THREADS=$(ECO_THREADS) $(OPENROAD) -exit -no_init -threads $(ECO_THREADS) flow/eco.tcl,6_eco)

eco: $(BUILD)/6_eco.odb

$(BUILD)/finish.stamp: $(BUILD)/6_eco.odb flow/finish.tcl $(SETUP) FORCE
	$(call stamp,)

$(BUILD)/7_finish.odb: $(BUILD)/finish.stamp
	$(call run,$(OPENROAD_RUN) flow/finish.tcl,7_finish)
	cp $@ $(BUILD)/final.odb

# Extraction of the finished database, the parasitics that are handed off
$(BUILD)/final_extract.stamp: $(BUILD)/7_finish.odb flow/extract.tcl $(SETUP) FORCE
	$(call stamp,)

$(FINAL_SPEF) &: $(BUILD)/final_extract.stamp
	$(call run,EXTRACT_DB=$(BUILD)/7_finish.odb EXTRACT_PREFIX=$(BUILD)/spef/final_ $(OPENROAD_RUN) flow/extract.tcl,9_extract)

$(BUILD)/stream.stamp: $(BUILD)/7_finish.odb flow/stream.py FORCE
	$(call stamp,)

STREAM_ARGS = \
  -rd design=flumendosa \
  -rd def_file=$(BUILD)/final.def \
  -rd gds=$(BUILD)/final.gds \
  -rd tech=$(PLATFORM)/KLayout/asap7.lyt \
  -rd lefs="$(addprefix $(PLATFORM)/lef/,$(STREAM_LEFS))" \
  -rd layouts="$(addprefix $(PLATFORM)/gds/,$(STREAM_LAYOUTS))"
STREAM_LEFS = \
  asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef \
  asap7sc7p5t_28_R_1x_220121a.lef \
  fakeregfile_64x64.lef \
  fakeregfile_128x64.lef
STREAM_LAYOUTS = \
  asap7sc7p5t_28_L_220121a.gds \
  asap7sc7p5t_28_SL_220121a.gds \
  asap7sc7p5t_28_R_220121a.gds

$(BUILD)/final.gds: $(BUILD)/stream.stamp
	$(call run,$(KLAYOUT) -zz -r flow/stream.py $(STREAM_ARGS),8_stream)

# ============================================================================
# Checks
# ============================================================================

SIGNOFF      ?= signoff
SIGNOFF_CFG  := signoff/flumendosa.toml
CI_CHECKS    ?= lock,design,bench,coverage,mutants

test:
	$(SIGNOFF) run $(SIGNOFF_CFG) -D build=$(BUILD) --only $(CI_CHECKS) --out $(BUILD)/signoff_test

early: $(BUILD)/4_place.odb
	$(SIGNOFF) run $(SIGNOFF_CFG) -D build=$(BUILD) --early $< --out $(BUILD)/signoff_early

# Constraints that match nothing, unconstrained endpoints, illegal macros
# and unconnected supplies, one mode at a time
check-placed: $(BUILD)/4_place.odb
	@for mode in func shift; do \
	  MODE=$$mode $(OPENROAD_RUN) scripts/check_placed.tcl > $(BUILD)/check_placed_$$mode.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|check_placed)' $(BUILD)/check_placed_$$mode.log; \
	  if grep -E 'WARNING STA-[0-9]+' $(BUILD)/check_placed_$$mode.log; then \
	    echo "FAIL sdc:$$mode: a constraint warning, see $(BUILD)/check_placed_$$mode.log"; exit 1; fi; \
	  grep -q '^check_placed: PASS' $(BUILD)/check_placed_$$mode.log || exit 1; \
	  [ $$status -eq 0 ] || exit 1; \
	done

# Picture of the finished layout
picture: $(BUILD)/final.gds
	DATABASE=$(BUILD)/final.odb IMAGE=$(BUILD)/final.png $(OPENROAD) -exit -no_init scripts/layout_picture.tcl
	DATABASE=$(BUILD)/final.odb IMAGE=runs/layout_floorplan.png QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -exit -no_init scripts/layout_floorplan.tcl

# Feed points of the drop analysis under the chip's bumps, from the power
# grid. The generated file is committed; a changed outline rewrites it.
bumps: $(BUILD)/3_pdn.odb
	$(OPENROAD) -python -exit scripts/bump_sources.py $< signoff/bumps.toml

# The whole rebuild to GDS, the sign-off command and every own check. A
# failing check does not stop the others; the target fails at the end.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves
# the main figures.
SIGNOFF_CORES ?= 8
SIGNOFF_FLAGS ?=

signoff: $(BUILD)/final.gds bumps views
	-$(SIGNOFF) run $(SIGNOFF_CFG) -D build=$(BUILD) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff_full; echo $$? > $(BUILD)/signoff_full.status
	$(MAKE) own-checks
	@test "$$(cat $(BUILD)/signoff_full.status)" = 0 || { echo "FAIL signoff run, see $(BUILD)/signoff_full"; exit 1; }

SPEF_FINAL ?= $(BUILD)/spef/final_
FINAL    := $(BUILD)/final.odb

own-checks: $(BUILD)/final.gds $(FINAL_SPEF)
	@failed=""; \
	scripts/reset_xcheck.sh || failed="$$failed reset_xcheck:rtl"; \
	scripts/reset_xcheck.sh $(FINAL) || failed="$$failed reset_xcheck:final"; \
	scripts/scan_shift.sh $(FINAL) $(BUILD)/scan_chains.txt || failed="$$failed scan_shift"; \
	DATABASE=$(FINAL) SPEF_SS=$(SPEF_FINAL)SS.spef $(OPENROAD_RUN) scripts/read_path.tcl || failed="$$failed read_path"; \
	$(OPENROAD) -python -exit scripts/vt_share.py $(FINAL) || failed="$$failed vt_share"; \
	DATABASE=$(FINAL) SPEF_SS=$(SPEF_FINAL)SS.spef SPEF_FF=$(SPEF_FINAL)FF.spef SPEF_TT=$(SPEF_FINAL)TT.spef \
	  $(OPENROAD_RUN) scripts/clock_report.tcl || failed="$$failed clock_report"; \
	$(OPENROAD) -python -exit scripts/m7_reserved.py $(FINAL) || failed="$$failed m7_reserved"; \
	$(OPENROAD) -python -exit scripts/check_floorplan.py $(FINAL) || failed="$$failed check_floorplan"; \
	$(MAKE) --no-print-directory check-views || failed="$$failed check_views"; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks: PASS"

check-floorplan: $(BUILD)/4_place.odb
	@$(OPENROAD) -python -exit scripts/check_floorplan.py $< > $(BUILD)/check_floorplan.txt 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|check_floorplan)' $(BUILD)/check_floorplan.txt; \
	  grep -q '^check_floorplan' $(BUILD)/check_floorplan.txt || tail -5 $(BUILD)/check_floorplan.txt; \
	  exit $$status

FORCE:

# ============================================================================
# Hand-off views
# ============================================================================

# The views are written from the finished database and the flow's own
# extraction, where % in VIEWS_SPEF stands for the corner. VIEWS_INPUTS names
# what make builds first. Set empty, it lets make write the views of the
# database that already lies in $(BUILD), whatever the stamps of the earlier
# stages say.
VIEWS         = $(BUILD)/views
VIEWS_CORNERS = SS TT FF
VIEWS_SPEF   ?= $(BUILD)/spef/final_%.spef
VIEWS_INPUTS ?= $(BUILD)/final.gds $(foreach corner,$(VIEWS_CORNERS),$(subst %,$(corner),$(VIEWS_SPEF)))
VIEWS_RUN    ?= $(notdir $(BUILD))
VIEWS_COMMIT ?= $(shell git rev-parse --short HEAD)

VIEWS_DATA  = $(BUILD)/final.odb $(BUILD)/final.gds $(BUILD)/final.v \
  $(foreach corner,$(VIEWS_CORNERS),$(subst %,$(corner),$(VIEWS_SPEF)))
VIEWS_FILES = $(VIEWS)/flumendosa.gds $(VIEWS)/flumendosa.lef $(VIEWS)/flumendosa.v \
  $(VIEWS)/flumendosa_func.sdc $(VIEWS)/flumendosa_shift.sdc $(VIEWS)/pin_order.rst \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/flumendosa_$(corner).lib $(VIEWS)/flumendosa_$(corner).spef)

.PHONY: views check-views

views: $(VIEWS_FILES) check-views

# The database files are hashed here rather than named as prerequisites, so
# that an empty VIEWS_INPUTS never starts the earlier stages
$(VIEWS)/views.stamp: $(VIEWS_INPUTS) $(SETUP) FORCE
	@mkdir -p $(VIEWS)
	@{ sha256sum $(sort $(VIEWS_DATA) flow/pins.csv constraints/func.sdc constraints/shift.sdc $(filter-out FORCE,$^)); \
	  echo 'VIEWS_RUN=$(VIEWS_RUN) VIEWS_COMMIT=$(VIEWS_COMMIT)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(VIEWS)/flumendosa.gds: $(VIEWS)/views.stamp
	cp $(BUILD)/final.gds $@

$(VIEWS)/flumendosa.v: $(VIEWS)/views.stamp
	cp $(BUILD)/final.v $@

$(VIEWS)/flumendosa_%.sdc: $(VIEWS)/views.stamp
	cp constraints/$*.sdc $@

$(VIEWS)/flumendosa_%.spef: $(VIEWS)/views.stamp
	cp $(subst %,$*,$(VIEWS_SPEF)) $@

# The model's constraints are the functional mode's without a driving cell
# on the clock ports, whose delay write_timing_model would add to every arc
$(VIEWS)/flumendosa_model.sdc: $(VIEWS)/views.stamp
	sed '/^set_driving_cell/s/\[all_inputs\]/[all_inputs -no_clocks]/' constraints/func.sdc > $@
	@grep -q '^set_driving_cell .*\[all_inputs -no_clocks\]' $@ || { echo "FAIL $@: no driving cell line to change"; rm $@; exit 1; }

$(VIEWS)/flumendosa.lef: $(VIEWS)/views.stamp scripts/write_views.tcl
	$(call run,VIEW=lef DATABASE=$(BUILD)/final.odb OUTPUT=$@ $(OPENROAD_RUN) scripts/write_views.tcl,views_lef)

$(VIEWS)/flumendosa_%.lib: $(VIEWS)/views.stamp $(VIEWS)/flumendosa_model.sdc scripts/write_views.tcl
	$(call run,VIEW=liberty CORNER=$* SPEF=$(subst %,$*,$(VIEWS_SPEF)) SDC=$(VIEWS)/flumendosa_model.sdc DATABASE=$(BUILD)/final.odb OUTPUT=$@ $(OPENROAD_RUN) scripts/write_views.tcl,views_$*)

$(VIEWS)/pin_order.rst: $(VIEWS)/views.stamp scripts/pin_order.py
	$(OPENROAD) -python -exit scripts/pin_order.py $(BUILD)/final.odb $@ --run $(VIEWS_RUN) --commit $(VIEWS_COMMIT)

# Each Liberty model against the block timed at its corner, and the
# abstract's M7 obstructions against the reserved tracks. A pass leaves a
# stamp, so that own-checks repeats the work only for changed views.
check-views: $(VIEWS)/checked.stamp

$(VIEWS)/checked.stamp: $(VIEWS_FILES) scripts/compare_views.tcl scripts/m7_reserved.py
	@rm -f $@; failed=""; \
	for corner in $(VIEWS_CORNERS); do \
	  DATABASE=$(BUILD)/final.odb CORNER=$$corner SPEF=$(VIEWS)/flumendosa_$$corner.spef \
	    SDC=$(VIEWS)/flumendosa_model.sdc LIBERTY=$(VIEWS)/flumendosa_$$corner.lib \
	    $(OPENROAD_RUN) scripts/compare_views.tcl > $(BUILD)/compare_views_$$corner.log 2>&1 || failed="$$failed compare_views:$$corner"; \
	  grep -E '^(PASS|FAIL)' $(BUILD)/compare_views_$$corner.log || tail -5 $(BUILD)/compare_views_$$corner.log; \
	done; \
	$(OPENROAD) -python -exit scripts/m7_reserved.py $(BUILD)/final.odb --lef $(VIEWS)/flumendosa.lef \
	  > $(BUILD)/m7_reserved_lef.log 2>&1 || failed="$$failed m7_reserved:lef"; \
	grep -E '^(PASS|FAIL) lef:' $(BUILD)/m7_reserved_lef.log || tail -5 $(BUILD)/m7_reserved_lef.log; \
	if [ -n "$$failed" ]; then echo "check-views failed:$$failed"; exit 1; fi; \
	echo "check-views: PASS"; touch $@
