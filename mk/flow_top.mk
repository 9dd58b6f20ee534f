# The top takes the synthesized netlist and the partition's views as they stand. The views are hashed into
# the stamps but are no prerequisite, so a top build never starts the partition's own rules.
TOP_DIR ?= build/gateway_frq
TOP_NETLIST := $(SYNTH_BUILD)/gateway_frq.v
TOP_VIEWS ?= $(PORT_BUILD)/views
TOP_VIEW_LEF := $(TOP_VIEWS)/frq_port.lef
TOP_VIEW_LIBS := $(TOP_VIEWS)/frq_port_slow.lib $(TOP_VIEWS)/frq_port_fast.lib
TOP_SDC := constraints/gateway_frq_func.sdc
TOP_THREADS ?= 8
TOP_ROUTE_THREADS ?= 12
TOP_OPENROAD := openroad -threads $(TOP_THREADS) -no_init -exit
TOP_ENV := TOP_BUILD=$(abspath $(TOP_DIR)) TOP_NETLIST=$(abspath $(TOP_NETLIST)) PORT_VIEWS=$(abspath $(TOP_VIEWS))
TOP_SCRIPTS := flow/gateway_frq/setup.tcl flow/lib/asap7.tcl flow/lib/reports.tcl
TOP_TIMED := $(TOP_SCRIPTS) $(TOP_SDC) $(TOP_VIEW_LIBS)

.PHONY: top-floorplan top-pdn top-place top-clock top-groute top-route top-eco top-final top-power-sources \
  check-floorplan check-floorplan-top

# A stage runs its script with the log beside its database, and on failure removes the database and shows
# the end of the log.
define top_stage
	$(TOP_ENV) $(2) openroad -threads $(or $(3),$(TOP_THREADS)) -no_init -exit flow/gateway_frq/$(1).tcl > $(TOP_DIR)/$(1).log 2>&1 || \
	  { rm -f $@; tail -20 $(TOP_DIR)/$(1).log; exit 1; }
endef

# floorplan and power grid
$(TOP_DIR)/floorplan.inputs: flow-stamp-force | $(TOP_NETLIST)
	$(call content_stamp,$(TOP_NETLIST) $(TOP_VIEW_LEF) $(TOP_SCRIPTS) flow/gateway_frq/floorplan.tcl,$(shell openroad -version))

$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/floorplan.inputs
	$(call top_stage,floorplan)

top-floorplan: $(TOP_DIR)/floorplan.odb

$(TOP_DIR)/pdn.inputs: flow-stamp-force | $(TOP_DIR)/floorplan.odb
	$(call content_stamp,$(TOP_DIR)/floorplan.odb $(TOP_SCRIPTS) flow/gateway_frq/pdn.tcl,)

$(TOP_DIR)/pdn.odb: $(TOP_DIR)/pdn.inputs
	$(call top_stage,pdn)

top-pdn: $(TOP_DIR)/pdn.odb

# the committed bump sites follow the power grid; sign-off compares the two
top-power-sources: $(TOP_DIR)/pdn.odb
	cp $(TOP_DIR)/power_sources.toml flow/gateway_frq/power_sources.toml

# placement, with the congestion table of its trial global route
$(TOP_DIR)/place.inputs: flow-stamp-force | $(TOP_DIR)/pdn.odb
	$(call content_stamp,$(TOP_DIR)/pdn.odb $(TOP_TIMED) flow/lib/ties.tcl flow/gateway_frq/timing.tcl flow/gateway_frq/place.tcl,)

$(TOP_DIR)/place.odb: $(TOP_DIR)/place.inputs
	$(call top_stage,place)
	sed -n '/GRT-0096/,/^Total /p' $(TOP_DIR)/place.log >> $(TOP_DIR)/place.rpt
	cat $(TOP_DIR)/place.rpt

top-place: $(TOP_DIR)/place.odb

# clock trees on the stitched database (scan stage in scan.mk)
$(TOP_DIR)/clock.inputs: flow-stamp-force | $(TOP_DIR)/scan.odb
	$(call content_stamp,$(TOP_DIR)/scan.odb $(TOP_TIMED) flow/gateway_frq/timing.tcl flow/gateway_frq/clock.tcl,)

$(TOP_DIR)/clock.odb: $(TOP_DIR)/clock.inputs
	$(call top_stage,clock)
	cat $(TOP_DIR)/clock.rpt

top-clock: $(TOP_DIR)/clock.odb

# global route, judged before the detailed router is started
$(TOP_DIR)/global.inputs: flow-stamp-force | $(TOP_DIR)/clock.odb
	$(call content_stamp,$(TOP_DIR)/clock.odb $(TOP_TIMED) flow/gateway_frq/timing.tcl flow/gateway_frq/global_route.tcl \
	  flow/gateway_frq/groute_lib.tcl,)

$(TOP_DIR)/global.odb: $(TOP_DIR)/global.inputs
	$(call top_stage,global_route)
	sed -n '/GRT-0096/,/^Total /p' $(TOP_DIR)/global_route.log >> $(TOP_DIR)/global.rpt
	cat $(TOP_DIR)/global.rpt

top-groute: $(TOP_DIR)/global.odb

$(TOP_DIR)/route.inputs: flow-stamp-force | $(TOP_DIR)/global.odb
	$(call content_stamp,$(TOP_DIR)/global.odb $(TOP_TIMED) flow/gateway_frq/timing.tcl flow/gateway_frq/route.tcl,passes $(TOP_ROUTE_PASSES))

$(TOP_DIR)/route.odb: $(TOP_DIR)/route.inputs
	$(call top_stage,route,,$(TOP_ROUTE_THREADS))
	grep 'DRT-0199' $(TOP_DIR)/route.log | tail -1 >> $(TOP_DIR)/route.rpt
	cat $(TOP_DIR)/route.rpt

top-route: $(TOP_DIR)/route.odb

# ECO on the routed database: repairs judged on its own extraction, rerouted and extracted again
# The repairs and a global route of the whole top (eco.tcl, which removes every wire) write eco_groute.odb;
# the detailed route (eco_route.tcl) starts from it in a session of its own. The detailed router cannot route
# the ECO's nets on the routed database: on top-route-5 every attempt stopped on scan-enable pins without an
# access point (DRT-1231, top-eco-6), while the full route got past them (top-eco-7, top-eco-9). It is run
# again while it exits with 3 after listing such pins; TOP_ECO_ROUTED_ATTEMPTS counts the attempts before
# the one with TOP_ECO_REROUTE_ALL=1, and since eco.tcl leaves no wire, it stays 0.
TOP_ECO_ROUTED_ATTEMPTS ?= 0
$(TOP_DIR)/eco.inputs: flow-stamp-force | $(TOP_DIR)/route.odb
	$(call content_stamp,$(TOP_DIR)/route.odb $(TOP_TIMED) flow/gateway_frq/timing.tcl flow/gateway_frq/eco.tcl flow/gateway_frq/eco_lib.tcl flow/gateway_frq/groute_lib.tcl \
	  flow/gateway_frq/eco_route.tcl,)

$(TOP_DIR)/eco.odb: $(TOP_DIR)/eco.inputs
	rm -f $(TOP_DIR)/eco_access.txt $(TOP_DIR)/eco_groute.odb
	$(call top_stage,eco,,$(TOP_ROUTE_THREADS))
	for attempt in $$(seq 1 $$(($(TOP_ECO_ROUTED_ATTEMPTS) + 1))); do \
	  full=$$([ $$attempt -gt $(TOP_ECO_ROUTED_ATTEMPTS) ] && echo 1 || echo 0); \
	  $(TOP_ENV) TOP_ECO_REROUTE_ALL=$$full openroad -threads $(TOP_ROUTE_THREADS) -no_init -exit flow/gateway_frq/eco_route.tcl \
	    > $(TOP_DIR)/eco_route.log 2>&1; status=$$?; \
	  cp $(TOP_DIR)/eco_route.log $(TOP_DIR)/eco_route_$$attempt.log; \
	  [ $$status -eq 3 ] || break; \
	done; \
	if [ $$status -ne 0 ]; then rm -f $@; tail -20 $(TOP_DIR)/eco_route.log; exit 1; fi
	cat $(TOP_DIR)/eco.rpt

top-eco: $(TOP_DIR)/eco.odb

# fill, final database, DEF, netlist and SPEF, then the GDS with the partitions' own layout merged
TOP_PORT_GDS := $(PORT_BUILD)/final.gds
TOP_LEFS := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(KIT_DIR)/lef/fakeram7_256x256.lef $(KIT_DIR)/lef/fakeregfile_128x64.lef $(abspath $(TOP_VIEW_LEF))

$(TOP_DIR)/final.inputs: flow-stamp-force | $(TOP_DIR)/eco.odb
	$(call content_stamp,$(TOP_DIR)/eco.odb $(TOP_TIMED) flow/gateway_frq/timing.tcl flow/gateway_frq/final.tcl,)

$(TOP_DIR)/final.odb: $(TOP_DIR)/final.inputs
	$(call top_stage,final)
	cat $(TOP_DIR)/final.rpt

# The technology file names its LEFs relative to the DEF's folder, so it is written there.
$(TOP_DIR)/final.lyt: $(KIT_DIR)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TOP_LEFS) --reference-dir $(TOP_DIR)

$(TOP_DIR)/gds.inputs: flow-stamp-force | $(TOP_DIR)/final.odb $(TOP_DIR)/final.lyt
	$(call content_stamp,$(TOP_DIR)/final.def $(TOP_DIR)/final.lyt $(TOP_PORT_GDS) $(PORT_GDS),$(shell klayout -v))

# The kit's SRAMs have no layout, so their cells stay empty in the merge, as the platform allows for them.
$(TOP_DIR)/final.gds: $(TOP_DIR)/gds.inputs
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=gateway_frq -rd in_def=$(TOP_DIR)/final.def \
	  -rd in_files="$(PORT_GDS) $(TOP_PORT_GDS)" -rd seal_file="" -rd layer_map="" -rd out_file=$@ \
	  -rd tech_file=$(TOP_DIR)/final.lyt -r $(FLOW_HOME)/util/def2stream.py > $(TOP_DIR)/gds.log 2>&1 || \
	  { rm -f $@; tail -20 $(TOP_DIR)/gds.log; exit 1; }
	grep -E 'WARNING|ERROR' $(TOP_DIR)/gds.log || true

top-final: $(TOP_DIR)/final.gds

# layout pictures of a stage's database, for runs/
$(TOP_DIR)/%_layout.png: $(TOP_DIR)/%.odb flow/gateway_frq/picture.tcl
	$(TOP_ENV) STAGE=$* $(TOP_OPENROAD) flow/gateway_frq/picture.tcl > $(TOP_DIR)/$*_layout.log 2>&1 || \
	  { rm -f $@; tail -20 $(TOP_DIR)/$*_layout.log; exit 1; }

# floorplan and scan targets on the placed and stitched partition, and on the stitched top
check-floorplan: port-scan
	FLOORPLAN_DB=build/frq_port/scan.odb $(TOP_OPENROAD) scripts/check_floorplan.tcl

check-floorplan-top: top-scan
	FLOORPLAN_DB=$(TOP_DIR)/scan.odb $(TOP_OPENROAD) scripts/check_floorplan.tcl
