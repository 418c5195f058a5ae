FLE_HANDOFF ?= build/handoff/$(notdir $(FLE_BUILD))
FLE_PLATFORM := $(FLOW_HOME)/platforms/asap7
FLE_LEFS := $(FLE_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,$(subst VT,,$(FLE_VT)),$(FLE_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(FLE_PLATFORM)/lef/fakeram_256x128.lef
FLE_GDS_CELLS := $(foreach vt,$(subst VT,,$(FLE_VT)),$(FLE_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
FLE_BACKEND_COMMON = $(FLE_SCRIPTS)/load.tcl $(FLE_SCRIPTS)/corners.tcl constraints/fle_flow.sdc

FLE_CTS_INPUTS = $(FLE_BUILD)/3_place.odb $(FLE_BACKEND_COMMON) $(FLE_SCRIPTS)/cts.tcl
FLE_GRT_INPUTS = $(FLE_BUILD)/4_cts.odb $(FLE_BACKEND_COMMON) $(FLE_SCRIPTS)/hold.tcl $(FLE_SCRIPTS)/grt.tcl
FLE_ROUTE_INPUTS = $(FLE_BUILD)/5_1_grt.odb $(FLE_BACKEND_COMMON) $(FLE_SCRIPTS)/detail_route.tcl
FLE_ECO_INPUTS = $(FLE_BUILD)/5_route.odb $(FLE_BACKEND_COMMON) $(FLE_SCRIPTS)/hold.tcl $(FLE_SCRIPTS)/route_extract.tcl \
	$(FLE_SCRIPTS)/route_eco.tcl
FLE_ECO_ROUTE_INPUTS = $(FLE_BUILD)/5_2_eco_placed.odb $(FLE_BACKEND_COMMON) $(FLE_SCRIPTS)/drt_session.tcl \
	$(FLE_SCRIPTS)/route_eco_report.tcl
FLE_ECO2_INPUTS = $(FLE_BUILD)/5_2_eco.odb $(FLE_BACKEND_COMMON) $(FLE_SCRIPTS)/hold.tcl $(FLE_SCRIPTS)/outline.tcl \
	$(FLE_SCRIPTS)/route_eco2.tcl
FLE_ECO2_ROUTE_INPUTS = $(FLE_BUILD)/5_3_eco_placed.odb $(FLE_BACKEND_COMMON) $(FLE_SCRIPTS)/drt_session.tcl
FLE_ECO2_EXTRACT_INPUTS = $(FLE_BUILD)/5_3_eco.odb $(FLE_BACKEND_COMMON) $(FLE_SCRIPTS)/eco_extract.tcl
FLE_VT_SWAP_INPUTS = $(FLE_BUILD)/5_3_eco.spef $(FLE_BUILD)/5_3_eco.odb $(FLE_BACKEND_COMMON) $(FLE_SCRIPTS)/eco_vt.tcl
FLE_SPLIT_INPUTS = $(FLE_BUILD)/5_4_vt.odb $(FLE_BUILD)/5_3_eco.spef $(FLE_BACKEND_COMMON) $(FLE_SCRIPTS)/eco_split.tcl
FLE_SPLIT_ROUTE_INPUTS = $(FLE_BUILD)/5_5_split_placed.odb $(FLE_BACKEND_COMMON) $(FLE_SCRIPTS)/drt_session.tcl
FLE_SPLIT_EXTRACT_INPUTS = $(FLE_BUILD)/5_5_split.odb $(FLE_BACKEND_COMMON) $(FLE_SCRIPTS)/eco_extract.tcl
FLE_PORT_INPUTS = $(FLE_BUILD)/5_5_split.spef $(FLE_BUILD)/5_5_split.odb $(FLE_BACKEND_COMMON) constraints/fle_func.sdc \
	$(FLE_SCRIPTS)/eco_port.tcl
FLE_FINAL_INPUTS = $(FLE_BUILD)/5_6_port.odb $(FLE_BACKEND_COMMON) $(FLE_SCRIPTS)/final.tcl
FLE_GDS_INPUTS = $(FLE_BUILD)/final.def $(FLE_PLATFORM)/KLayout/asap7.lyt $(FLE_SCRIPTS)/layout_image.py
FLE_VIEWS_INPUTS = $(FLE_BUILD)/final.odb $(FLE_BUILD)/final.gds $(FLE_BUILD)/final.v $(FLE_SCRIPTS)/load.tcl \
	$(FLE_SCRIPTS)/corners.tcl $(FLE_SCRIPTS)/views.tcl constraints/fle_func.sdc constraints/fle_shift.sdc \
	$(FLE_PLATFORM)/rcx_patterns.rules

$(FLE_BUILD)/cts.key: $(FLE_BUILD)/3_place.odb fle-force
	$(call fle_key,$(FLE_CTS_INPUTS),)

$(FLE_BUILD)/grt.key: $(FLE_BUILD)/4_cts.odb fle-force
	$(call fle_key,$(FLE_GRT_INPUTS),)

$(FLE_BUILD)/route.key: $(FLE_BUILD)/5_1_grt.odb fle-force
	$(call fle_key,$(FLE_ROUTE_INPUTS),)

$(FLE_BUILD)/eco.key: $(FLE_BUILD)/5_route.odb fle-force
	$(call fle_key,$(FLE_ECO_INPUTS),)

$(FLE_BUILD)/ecoroute.key: $(FLE_BUILD)/5_2_eco_placed.odb fle-force
	$(call fle_key,$(FLE_ECO_ROUTE_INPUTS),)

$(FLE_BUILD)/eco2.key: $(FLE_BUILD)/5_2_eco.odb fle-force
	$(call fle_key,$(FLE_ECO2_INPUTS),)

$(FLE_BUILD)/eco2route.key: $(FLE_BUILD)/5_3_eco_placed.odb fle-force
	$(call fle_key,$(FLE_ECO2_ROUTE_INPUTS),)

$(FLE_BUILD)/eco2extract.key: $(FLE_BUILD)/5_3_eco.odb fle-force
	$(call fle_key,$(FLE_ECO2_EXTRACT_INPUTS),)

$(FLE_BUILD)/vtswap.key: $(FLE_BUILD)/5_3_eco.spef fle-force
	$(call fle_key,$(FLE_VT_SWAP_INPUTS),)

$(FLE_BUILD)/split.key: $(FLE_BUILD)/5_4_vt.odb fle-force
	$(call fle_key,$(FLE_SPLIT_INPUTS),)

$(FLE_BUILD)/splitroute.key: $(FLE_BUILD)/5_5_split_placed.odb fle-force
	$(call fle_key,$(FLE_SPLIT_ROUTE_INPUTS),)

$(FLE_BUILD)/splitextract.key: $(FLE_BUILD)/5_5_split.odb fle-force
	$(call fle_key,$(FLE_SPLIT_EXTRACT_INPUTS),)

$(FLE_BUILD)/port.key: $(FLE_BUILD)/5_5_split.spef fle-force
	$(call fle_key,$(FLE_PORT_INPUTS),)

$(FLE_BUILD)/final.key: $(FLE_BUILD)/5_6_port.odb fle-force
	$(call fle_key,$(FLE_FINAL_INPUTS),)

$(FLE_BUILD)/gds.key: $(FLE_BUILD)/final.def fle-force
	$(call fle_key,$(FLE_GDS_INPUTS),$(FLE_VT))

$(FLE_BUILD)/views.key: fle-force
	$(call fle_key,$(FLE_VIEWS_INPUTS),$(FLE_VIEW_SESSIONS))

# DETAILED ROUTE OF AN ECO
# Attempts of a stage's detailed route ($1 the OpenROAD command, $2 the build folder, $3 the stage), each in a
# session of its own from the stage's STAGE_placed.odb, unless the stage wrote STAGE.odb itself. One that stops on
# pins without access points lists them, and the next strips the nets around them; three attempts at most.
define fle_drt_attempts
	rm -f $(2)/$(3)_stuck.txt
	for attempt in 1 2 3; do \
		[ -f $(2)/$(3).odb ] && break; \
		log=$(2)/$(3)_route_$$attempt.log; \
		FLE_DRT_STAGE=$(3) FLE_DRT_LOG=$$log $(1) $(FLE_SCRIPTS)/drt_session.tcl > $$log 2>&1 && break; \
		if [ $$attempt = 3 ] || ! grep -q "pins without access points" $$log; then tail -n 30 $$log; exit 1; fi; \
	done
endef

# CLOCK TREE
$(FLE_BUILD)/4_cts.odb: $(FLE_BUILD)/cts.key
	$(FLE_OPENROAD) $(FLE_SCRIPTS)/cts.tcl > $(FLE_BUILD)/4_cts.log 2>&1 || { tail -n 30 $(FLE_BUILD)/4_cts.log; false; }

# GLOBAL ROUTE AND REPAIR
$(FLE_BUILD)/5_1_grt.odb: $(FLE_BUILD)/grt.key
	$(FLE_OPENROAD) $(FLE_SCRIPTS)/grt.tcl > $(FLE_BUILD)/5_1_grt.log 2>&1 || { tail -n 30 $(FLE_BUILD)/5_1_grt.log; false; }

# DETAILED ROUTE
# The script raises its own thread count to 12 for detailed routing.
$(FLE_BUILD)/5_route.odb: $(FLE_BUILD)/route.key
	$(FLE_OPENROAD) $(FLE_SCRIPTS)/detail_route.tcl > $(FLE_BUILD)/5_route.log 2>&1 || { tail -n 30 $(FLE_BUILD)/5_route.log; false; }

# ECO ON THE ROUTED DATABASE
# Repair on extracted parasitics; only new, resized and moved cells are placed and routed again. Extraction,
# repair, each detailed route attempt and the reports run in sessions of their own. An attempt that stops on pins
# without access points lists them, and the next one starts again from the repaired database with the nets
# around them stripped, three attempts at most. The final stage reads the database.
$(FLE_BUILD)/5_2_eco_placed.odb: $(FLE_BUILD)/eco.key
	rm -f $@
	$(FLE_OPENROAD) $(FLE_SCRIPTS)/route_extract.tcl > $(FLE_BUILD)/5_2_extract.log 2>&1 \
		|| { tail -n 30 $(FLE_BUILD)/5_2_extract.log; false; }
	$(FLE_OPENROAD) $(FLE_SCRIPTS)/route_eco.tcl > $(FLE_BUILD)/5_2_eco.log 2>&1 || { tail -n 30 $(FLE_BUILD)/5_2_eco.log; false; }

$(FLE_BUILD)/5_2_eco.odb: $(FLE_BUILD)/ecoroute.key
	rm -f $@
	$(call fle_drt_attempts,$(FLE_OPENROAD),$(FLE_BUILD),5_2_eco)
	$(FLE_OPENROAD) $(FLE_SCRIPTS)/route_eco_report.tcl > $(FLE_BUILD)/5_2_eco_report.log 2>&1 \
		|| { tail -n 30 $(FLE_BUILD)/5_2_eco_report.log; rm -f $@; false; }

# SECOND ECO ROUND
# The same repair on the first round's own extraction, with margins for the drift that its route brought, and
# the nets around every changed cell routed again.
$(FLE_BUILD)/5_3_eco_placed.odb: $(FLE_BUILD)/eco2.key
	rm -f $@
	$(FLE_OPENROAD) $(FLE_SCRIPTS)/route_eco2.tcl > $(FLE_BUILD)/5_3_eco.log 2>&1 || { tail -n 30 $(FLE_BUILD)/5_3_eco.log; false; }

$(FLE_BUILD)/5_3_eco.odb: $(FLE_BUILD)/eco2route.key
	rm -f $@
	$(call fle_drt_attempts,$(FLE_OPENROAD),$(FLE_BUILD),5_3_eco)

# THRESHOLD SWAPS ON THE ROUTED DATABASE
# The last setup misses are mended by swapping cells for their SLVT twins, which keeps every wire, on the
# second round's own extraction.
$(FLE_BUILD)/5_3_eco.spef: $(FLE_BUILD)/eco2extract.key
	FLE_EXTRACT_STAGE=5_3_eco $(FLE_OPENROAD) $(FLE_SCRIPTS)/eco_extract.tcl > $(FLE_BUILD)/5_4_extract.log 2>&1 \
		|| { tail -n 30 $(FLE_BUILD)/5_4_extract.log; rm -f $@; false; }

$(FLE_BUILD)/5_4_vt.odb: $(FLE_BUILD)/vtswap.key
	rm -f $@
	$(FLE_OPENROAD) $(FLE_SCRIPTS)/eco_vt.tcl > $(FLE_BUILD)/5_4_vt.log 2>&1 || { tail -n 30 $(FLE_BUILD)/5_4_vt.log; false; }

# NETS OVER THE SLEW LIMIT
# A second buffer for the far half of each net whose loads see over 300 ps of slew at SS, routed in sessions of
# its own.
$(FLE_BUILD)/5_5_split_placed.odb: $(FLE_BUILD)/split.key
	rm -f $@
	$(FLE_OPENROAD) $(FLE_SCRIPTS)/eco_split.tcl > $(FLE_BUILD)/5_5_split.log 2>&1 || { tail -n 30 $(FLE_BUILD)/5_5_split.log; false; }

$(FLE_BUILD)/5_5_split.odb: $(FLE_BUILD)/splitroute.key
	rm -f $@
	$(call fle_drt_attempts,$(FLE_OPENROAD),$(FLE_BUILD),5_5_split)

# PORT PATHS AS SIGN-OFF TIMES THEM
# Threshold swaps on paths from input ports, timed on the functional SDC read after the split stage's own
# extraction, so that the budgets count from the register that sign-off takes.
$(FLE_BUILD)/5_5_split.spef: $(FLE_BUILD)/splitextract.key
	FLE_EXTRACT_STAGE=5_5_split $(FLE_OPENROAD) $(FLE_SCRIPTS)/eco_extract.tcl > $(FLE_BUILD)/5_6_extract.log 2>&1 \
		|| { tail -n 30 $(FLE_BUILD)/5_6_extract.log; rm -f $@; false; }

$(FLE_BUILD)/5_6_port.odb: $(FLE_BUILD)/port.key
	rm -f $@
	$(FLE_OPENROAD) $(FLE_SCRIPTS)/eco_port.tcl > $(FLE_BUILD)/5_6_port.log 2>&1 || { tail -n 30 $(FLE_BUILD)/5_6_port.log; false; }

# FILL AND FINAL DATABASE
$(FLE_BUILD)/final.odb: $(FLE_BUILD)/final.key
	$(FLE_OPENROAD) $(FLE_SCRIPTS)/final.tcl > $(FLE_BUILD)/6_final.log 2>&1 || { tail -n 30 $(FLE_BUILD)/6_final.log; false; }

$(FLE_BUILD)/final.def $(FLE_BUILD)/final.v: $(FLE_BUILD)/final.odb

# GDS
# The technology file names its LEFs relative to the DEF's folder, or the stream loses its vias with only a
# warning, so it is written beside the DEF. The SRAMs have no layout and stay empty cells.
$(FLE_BUILD)/final.gds: $(FLE_BUILD)/gds.key
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLE_PLATFORM)/KLayout/asap7.lyt \
		--output $(FLE_BUILD)/klayout.lyt --lef-files $(FLE_LEFS) --reference-dir $(FLE_BUILD)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=fle_top -rd in_def=$(FLE_BUILD)/final.def \
		-rd in_files="$(FLE_GDS_CELLS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(FLE_BUILD)/klayout.lyt \
		-rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(FLE_BUILD)/6_gds.log 2>&1 \
		|| { tail -n 30 $(FLE_BUILD)/6_gds.log; false; }
	klayout -zz -rd gds=$@ -rd layers=$(FLE_PLATFORM)/KLayout/asap7.lyp -rd png=doc/layout.png \
		-r $(FLE_SCRIPTS)/layout_image.py >> $(FLE_BUILD)/6_gds.log 2>&1 || { tail -n 30 $(FLE_BUILD)/6_gds.log; false; }

# HAND-OFF VIEWS
# One session for each corner writes its SPEF and Liberty, then one for each mode writes its SDC on the SS SPEF.
# The func session comes last and writes the LEF, the target, which a failed session removes.
# The views take the revision's final files as they stand and never start the stages above, because the trimmed
# revision's final files come from its ECO. Run make gds first for the base revision.
FLE_VIEW_SESSIONS := SS TT FF shift func

$(FLE_HANDOFF)/fle_top.lef: $(FLE_BUILD)/views.key
	rm -rf $(FLE_HANDOFF)
	mkdir -p $(FLE_HANDOFF)
	cp $(FLE_BUILD)/final.gds $(FLE_HANDOFF)/fle_top.gds
	cp $(FLE_BUILD)/final.v $(FLE_HANDOFF)/fle_top.v
	for view in $(FLE_VIEW_SESSIONS); do \
		FLE_VIEW=$$view FLE_HANDOFF=$(FLE_HANDOFF) $(FLE_OPENROAD) $(FLE_SCRIPTS)/views.tcl \
			> $(FLE_BUILD)/7_views_$$view.log 2>&1 || { tail -n 30 $(FLE_BUILD)/7_views_$$view.log; rm -f $@; exit 1; }; \
	done

.PHONY: cts grt route eco final gds views
cts: $(FLE_BUILD)/4_cts.odb
grt: $(FLE_BUILD)/5_1_grt.odb
route: $(FLE_BUILD)/5_route.odb
eco: $(FLE_BUILD)/5_6_port.odb
final: $(FLE_BUILD)/final.odb
gds: $(FLE_BUILD)/final.gds
views: $(FLE_HANDOFF)/fle_top.lef
