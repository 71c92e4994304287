PD ?= $(BUILD)/pd
THREADS ?= 8
FLUSH_DEPTH ?=

export KIT_LIB_DIR := $(abspath $(PD)/kit)
export FLUSH_DEPTH
export PD

RTL_FILES := rtl/gro_pkg.sv $(filter-out rtl/gro_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SLICE_RTL := rtl/gro_pkg.sv $(sort $(wildcard rtl/gro_slice*.sv)) rtl/gro_sram_key.sv rtl/gro_sram_state.sv rtl/gro_mbist.sv
LEVEL_RTL = $(if $(filter gro_slice,$(1)),$(SLICE_RTL),$(RTL_FILES))
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
ASAP7_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM

.SECONDARY:

.PHONY: kit synth-slice floorplan-slice pdn-slice place-slice abstract-slice \
	synth-top floorplan-top pdn-top place-top ir-top floorplan-check floorplan-check-slice ci-flow \
	check-place-slice check-cases spef-cases early-slice early-top pictures \
	cts-slice grt-slice route-slice gds-slice cts-top grt-top route-top gds-top power-sources

# unpacked liberty, read by yosys, abc and openroad
kit: $(PD)/kit/.unpacked
$(PD)/kit/.unpacked:
	mkdir -p $(PD)/kit
	for file in $(ASAP7_LIB)/asap7sc7p5t_*_LVT_*_nldm_2*.lib* $(ASAP7_LIB)/asap7sc7p5t_*_SLVT_*_nldm_2*.lib*; do \
	  name=$$(basename $$file .gz); \
	  case $$file in *.gz) gunzip -c $$file > $(PD)/kit/$$name ;; *) cp $$file $(PD)/kit/$$name ;; esac; \
	done
	touch $@

# synthesis
$(PD)/%/synth.v: $(PD)/kit/.unpacked flow/lib/synth.tcl flow/lib/kit.tcl flow/%/setup.tcl
	mkdir -p $(PD)/$*
	LEVEL=$* OUT=$(PD)/$* RTL="$(call LEVEL_RTL,$*)" yosys -q -l $(PD)/$*/synth.log -c flow/lib/synth.tcl
	python3 scripts/cell_mix.py $(PD)/$*/synth.v --top $* | tee $(PD)/$*/cell_mix.txt

$(PD)/gro_slice/synth.v: $(SLICE_RTL)
$(PD)/gro_top/synth.v: $(RTL_FILES)

synth-slice: $(PD)/gro_slice/synth.v
synth-top: $(PD)/gro_top/synth.v

# floorplan, grid and placement, one database a stage
STAGE = LEVEL=$(1) OUT=$(PD)/$(1) $(OPENROAD) flow/lib/$(2).tcl 2>&1 | tee $(PD)/$(1)/$(2).log; test $${PIPESTATUS[0]} -eq 0

$(PD)/%/2_floorplan.odb: $(PD)/%/synth.v flow/lib/floorplan.tcl flow/lib/scan_swap.tcl flow/%/floorplan.tcl flow/%/pins.tcl constraints/%.func.sdc constraints/%.shift.sdc
	$(call STAGE,$*,floorplan)

$(PD)/%/3_pdn.odb: $(PD)/%/2_floorplan.odb flow/lib/pdn.tcl flow/%/pdn.tcl
	$(call STAGE,$*,pdn)

$(PD)/%/4_1_global.odb: $(PD)/%/3_pdn.odb flow/lib/place.tcl
	$(call STAGE,$*,place)

$(PD)/%/4_place.odb: $(PD)/%/4_1_global.odb flow/lib/resize.tcl flow/lib/scan_stitch.tcl flow/lib/report_place.tcl \
	flow/lib/port_buffers.tcl flow/%/resize.tcl
	$(call STAGE,$*,resize)

# clock tree, global and detailed routing, fill
$(PD)/%/5_cts.odb: $(PD)/%/4_place.odb flow/lib/cts.tcl flow/lib/read_corners.tcl flow/lib/report_stage.tcl flow/%/clock.tcl \
	flow/lib/port_clock.tcl
	$(call STAGE,$*,cts)

$(PD)/%/6_1_grt.odb: $(PD)/%/5_cts.odb flow/lib/grt.tcl flow/%/route.tcl
	$(call STAGE,$*,grt)

$(PD)/%/6_2_route.odb: $(PD)/%/6_1_grt.odb flow/lib/route.tcl
	$(call STAGE,$*,route)

$(PD)/%/6_2_route.spef: $(PD)/%/6_2_route.odb flow/lib/extract.tcl
	$(call STAGE,$*,extract)

# The top's route runs a pass at a time (flow/gro_top/route.tcl), so that a session can stop it
# between passes and a later one resume it (ROUTE_RESUME=1).
$(PD)/gro_top/6_2_route.odb: $(PD)/gro_top/6_1_grt.odb flow/lib/route.tcl flow/gro_top/route.tcl
	ROUTE_STEPPED=1 LEVEL=gro_top OUT=$(PD)/gro_top $(OPENROAD) flow/lib/route.tcl 2>&1 | tee $(PD)/gro_top/route.log; \
		test $${PIPESTATUS[0]} -eq 0

# ECO on the routed database (port register clocks, hold), routed again and extracted again; a
# level that sets no route_eco passes its routed database on
$(PD)/%/6_2_eco_route.odb: $(PD)/%/6_2_route.odb $(PD)/%/6_2_route.spef flow/lib/route_eco.tcl flow/lib/port_clock.tcl flow/lib/shift_hold.tcl \
	flow/%/route.tcl flow/%/clock.tcl constraints/%.func.sdc constraints/%.shift.sdc
	$(call STAGE,$*,route_eco)

$(PD)/%/6_2_eco_route.spef: $(PD)/%/6_2_eco_route.odb flow/lib/extract.tcl
	EXTRACT_FROM=6_2_eco_route LEVEL=$* OUT=$(PD)/$* $(OPENROAD) flow/lib/extract.tcl 2>&1 | tee $(PD)/$*/extract_eco.log; \
		test $${PIPESTATUS[0]} -eq 0

$(PD)/%/6_3_eco.odb: $(PD)/%/6_2_eco_route.odb $(PD)/%/6_2_eco_route.spef flow/lib/eco.tcl
	$(call STAGE,$*,eco)

# The final database is filled from the ECO's result. FINISH_FROM=6_2_route fills the routed
# database as it is, for a first pass while the ECO runs.
FINISH_FROM ?= 6_3_eco
export FINISH_FROM

$(PD)/%/6_final.odb $(PD)/%/6_final.def: $(PD)/%/$(FINISH_FROM).odb flow/lib/finish.tcl
	$(call STAGE,$*,finish)

# The layout is streamed with the kit's cells. The SRAM macros have no layout in the kit and
# stay empty cells, and the top takes each slice's own stream.
KIT_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(foreach macro,fakeram7_64x256 fakeram7_128x64 fakeram_256x128 fakeram_256x64,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
KIT_GDS = $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds \
	$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds

$(PD)/%/klayout.lyt:
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
		--output $@ --lef-files $(KIT_LEFS) $(if $(filter gro_top,$*),$(abspath $(PD)/gro_slice/gro_slice.lef)) \
		--reference-dir $(abspath $(PD)/$*)

$(PD)/%/6_final.gds: $(PD)/%/6_final.def $(PD)/%/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$* -rd in_def=$(PD)/$*/6_final.def \
		-rd in_files="$(KIT_GDS) $(if $(filter gro_top,$*),$(PD)/gro_slice/6_final.gds)" -rd seal_file="" \
		-rd out_file=$@ -rd tech_file=$(PD)/$*/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(PD)/$*/gds.log; test $${PIPESTATUS[0]} -eq 0

$(PD)/gro_top/6_final.gds: $(PD)/gro_slice/6_final.gds

# the top's repair reads the slice's fast view too
$(PD)/gro_top/5_cts.odb: $(PD)/gro_slice/gro_slice_ff.lib

cts-top: $(PD)/gro_top/5_cts.odb
grt-top: $(PD)/gro_top/6_1_grt.odb
route-top: $(PD)/gro_top/6_2_route.odb
gds-top: $(PD)/gro_top/6_final.gds

cts-slice: $(PD)/gro_slice/5_cts.odb
grt-slice: $(PD)/gro_slice/6_1_grt.odb
route-slice: $(PD)/gro_slice/6_2_route.odb
gds-slice: $(PD)/gro_slice/6_final.gds

floorplan-slice: $(PD)/gro_slice/2_floorplan.odb
pdn-slice: $(PD)/gro_slice/3_pdn.odb
place-slice: $(PD)/gro_slice/4_place.odb

# The slice as the top sees it: abstract, a timing view for each corner and logic power. CI
# takes them from the placement, a full build from the routed and extracted slice. A view from
# the tree's database (5_cts) lets the top's tree start before the slice is routed.
SLICE_VIEW_STAGE ?= 4_place
export VIEW_STAGE := $(SLICE_VIEW_STAGE)

$(PD)/gro_slice/gro_slice.lef $(PD)/gro_slice/gro_slice_ss.lib &: $(PD)/gro_slice/$(SLICE_VIEW_STAGE).odb flow/lib/abstract.tcl
	CORNER=SS $(call STAGE,gro_slice,abstract)

$(PD)/gro_slice/gro_slice_%.lib: $(PD)/gro_slice/$(SLICE_VIEW_STAGE).odb flow/lib/abstract.tcl
	CORNER=$(shell echo $* | tr a-z A-Z) $(call STAGE,gro_slice,abstract)

$(PD)/gro_slice/reports/logic_mw.txt: $(PD)/gro_slice/4_place.odb flow/lib/power.tcl
	$(call STAGE,gro_slice,power)

abstract-slice: $(PD)/gro_slice/gro_slice.lef $(PD)/gro_slice/gro_slice_tt.lib $(PD)/gro_slice/gro_slice_ff.lib \
	$(PD)/gro_slice/reports/logic_mw.txt

$(PD)/gro_top/2_floorplan.odb: $(PD)/gro_slice/gro_slice.lef $(PD)/gro_slice/gro_slice_ss.lib

floorplan-top: $(PD)/gro_top/2_floorplan.odb
pdn-top: $(PD)/gro_top/3_pdn.odb
place-top: $(PD)/gro_top/4_place.odb

# static drop of the top grid from the bumps
$(PD)/gro_top/reports/ir_VDD.csv: $(PD)/gro_top/4_place.odb $(PD)/gro_slice/reports/logic_mw.txt flow/lib/ir.tcl
	$(call STAGE,gro_top,ir)

ir-top: $(PD)/gro_top/reports/ir_VDD.csv

# the bump feed points in the top's sign-off configuration, from its grid; run after a floorplan
# change and commit the configuration with the result
power-sources: $(PD)/gro_top/3_pdn.odb
	DB=$< TOML=signoff/gro_top.toml $(OPENROAD) scripts/power_sources.tcl

# floorplan and scan targets of the placed levels, and the check's own bad inputs
$(PD)/%/floorplan.json: $(PD)/%/4_place.odb flow/lib/dump_floorplan.tcl
	LEVEL=$* OUT=$(PD)/$* $(OPENROAD) flow/lib/dump_floorplan.tcl > $(PD)/$*/dump_floorplan.log

floorplan-check-slice: $(PD)/gro_slice/floorplan.json
	python3 scripts/check_floorplan.py $(PD)/gro_slice/floorplan.json flow/gro_slice/setup.tcl --stitched

floorplan-check: floorplan-check-slice $(PD)/gro_top/floorplan.json
	python3 scripts/check_floorplan.py $(PD)/gro_top/floorplan.json flow/gro_top/setup.tcl --stitched

# constraints, faults and supplies of the placed slice in both modes
check-place-slice: $(PD)/gro_slice/4_place.odb
	for mode in func shift; do \
	  LEVEL=gro_slice OUT=$(PD)/gro_slice MODE=$$mode $(OPENROAD) flow/lib/checks.tcl > $(PD)/gro_slice/checks_$$mode.log 2>&1; \
	  status=$$?; grep -E "^(FAIL|checks:)" $(PD)/gro_slice/checks_$$mode.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done

ci-flow: synth-slice place-slice check-place-slice floorplan-check-slice spef-cases

# the global route stage's SPEF merge on a good and a bad input
spef-cases:
	bash tests/cases/spef/run.sh

early-slice: $(PD)/gro_slice/4_place.odb
	signoff run signoff/gro_slice.toml --early $(PD)/gro_slice/4_place.odb -j $(THREADS) --out $(BUILD)/signoff/gro_slice.early

early-top: $(PD)/gro_top/synth.v abstract-slice
	signoff run signoff/gro_top.toml --early $(PD)/gro_top/synth.v -j $(THREADS) --out $(BUILD)/signoff/gro_top.early

# layout pictures of the placed levels, kept under runs/
runs/%.place.png: $(PD)/%/4_place.odb flow/lib/picture.tcl
	PICTURE_STAGE=4_place LEVEL=$* OUT=$(PD)/$* QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/lib/picture.tcl > $(PD)/$*/picture.log 2>&1
	convert $(PD)/$*/$*.4_place.png -resize '1600x1600>' -colors 16 PNG8:$@

runs/%.route.png: $(PD)/%/6_final.odb flow/lib/picture.tcl
	PICTURE_STAGE=6_final LEVEL=$* OUT=$(PD)/$* QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/lib/picture.tcl > $(PD)/$*/picture.log 2>&1
	convert $(PD)/$*/$*.6_final.png -resize '1600x1600>' -colors 16 PNG8:$@

pictures: runs/gro_slice.place.png runs/gro_top.place.png

# the flow's own checks, each shown failing on a deliberately bad input
check-cases: $(PD)/gro_slice/4_place.odb $(PD)/gro_slice/floorplan.json
	bash tests/cases/flow/run.sh $(PD)/gro_slice
	bash tests/cases/floorplan/run.sh $(PD)/gro_slice/floorplan.json
	bash tests/cases/spef/run.sh
