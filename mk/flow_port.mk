FLOW_PYTHON ?= python3
FLOW_YOSYS ?= yosys
FLOW_OPENROAD ?= openroad -threads 4 -no_init -exit

SYNTH_BUILD := build/synth
PORT_BUILD := build/frq_port
KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM

PORT_RTL ?= $(shell $(FLOW_PYTHON) flow/synth/files.py designs/frq_port.json)
TOP_RTL ?= $(shell $(FLOW_PYTHON) flow/synth/files.py designs/gateway_frq.json)
TOP_MACRO_LIBS := $(KIT_LIB)/fakeram7_256x256.lib $(KIT_LIB)/fakeregfile_128x64.lib
# equal registers of the top that synthesis would merge (the rtl check in sign-off)
TOP_KEEP_REGISTERS := port_rst_q *.core_rst_delay *axil_awready *axil_wready *.timeout_floor_q ev_granted_q *.set_q \
  *.pair_tag_q *.lookup_bank_q
PORT_SDC ?= constraints/frq_port_func.sdc
PORT_VIEWS_SDC ?= constraints/frq_port_views.sdc
PORT_VIEW_ROLES := slow typical fast

SYNTH_SCRIPTS := flow/synth/synth.tcl flow/synth/scan_flops.v flow/lib/asap7.tcl
PORT_SCRIPTS := flow/frq_port/setup.tcl $(wildcard flow/lib/*.tcl)

# A stamp holds the hashes of a stage's inputs and tool, and is rewritten only when they change, so a
# stage reruns on new content and never on a new date alone.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(@F) changed"; fi
endef

.PHONY: port-synth port-floorplan port-place port-cts port-groute port-route port-eco port-final port-link port-views \
  port-views-early port-picture port-all top-synth flow-stamp-force
flow-stamp-force:

# synthesis
$(SYNTH_BUILD)/frq_port.inputs: flow-stamp-force
	$(call content_stamp,$(PORT_RTL) $(SYNTH_SCRIPTS),$(shell $(FLOW_YOSYS) -V))

$(SYNTH_BUILD)/frq_port.v: $(SYNTH_BUILD)/frq_port.inputs
	SYNTH_TOP=frq_port SYNTH_NETLIST=$@ SYNTH_REPORTS=$(SYNTH_BUILD)/reports SYNTH_FILES="$(PORT_RTL)" \
	  $(FLOW_YOSYS) -q -l $(SYNTH_BUILD)/frq_port.log -c flow/synth/synth.tcl || { rm -f $@; exit 1; }

port-synth: $(SYNTH_BUILD)/frq_port.v

$(SYNTH_BUILD)/gateway_frq.inputs: flow-stamp-force
	$(call content_stamp,$(TOP_RTL) $(TOP_MACRO_LIBS) $(SYNTH_SCRIPTS),$(shell $(FLOW_YOSYS) -V) words $(TOP_KEEP_REGISTERS))

$(SYNTH_BUILD)/gateway_frq.v: $(SYNTH_BUILD)/gateway_frq.inputs
	SYNTH_TOP=gateway_frq SYNTH_NETLIST=$@ SYNTH_REPORTS=$(SYNTH_BUILD)/reports SYNTH_FILES="$(TOP_RTL)" \
	  SYNTH_BLACKBOXES=frq_port SYNTH_MACRO_LIBS="$(TOP_MACRO_LIBS)" \
	  SYNTH_WORD_ARRAYS=1 SYNTH_KEEP_REGISTERS="$(TOP_KEEP_REGISTERS)" \
	  $(FLOW_YOSYS) -q -l $(SYNTH_BUILD)/gateway_frq.log -c flow/synth/synth.tcl || { rm -f $@; exit 1; }

top-synth: $(SYNTH_BUILD)/gateway_frq.v

# partition floorplan, power grid and placement
PORT_ENV := PORT_BUILD=$(PORT_BUILD) PORT_NETLIST=$(SYNTH_BUILD)/frq_port.v PORT_SDC=$(PORT_SDC)
# scan_en and test_mode stay free in the flow, so that repair sees the shift paths
PORT_STAGE_ENV := $(PORT_ENV) FRQ_SCAN_FREE=1

$(PORT_BUILD)/floorplan.inputs: flow-stamp-force | $(SYNTH_BUILD)/frq_port.v
	$(call content_stamp,$(SYNTH_BUILD)/frq_port.v $(PORT_SDC) $(PORT_SCRIPTS) \
	  flow/frq_port/floorplan.tcl flow/frq_port/pdn.tcl,$(shell openroad -version))

$(PORT_BUILD)/floorplan.odb: $(PORT_BUILD)/floorplan.inputs
	$(PORT_STAGE_ENV) $(FLOW_OPENROAD) flow/frq_port/floorplan.tcl > $(PORT_BUILD)/floorplan.log 2>&1 || { rm -f $@; exit 1; }

port-floorplan: $(PORT_BUILD)/floorplan.odb

$(PORT_BUILD)/place.inputs: flow-stamp-force | $(PORT_BUILD)/floorplan.odb
	$(call content_stamp,$(PORT_BUILD)/floorplan.odb $(PORT_SDC) $(PORT_SCRIPTS) flow/frq_port/place.tcl,)

$(PORT_BUILD)/place.odb: $(PORT_BUILD)/place.inputs
	$(PORT_STAGE_ENV) $(FLOW_OPENROAD) flow/frq_port/place.tcl > $(PORT_BUILD)/place.log 2>&1 || { rm -f $@; exit 1; }

port-place: $(PORT_BUILD)/place.odb

# clock tree, from the scan-stitched database once the scan stage exists
PORT_CTS_FROM ?= $(if $(wildcard flow/frq_port/scan.tcl),scan,place)
PORT_STAGE_SCRIPTS := $(PORT_SCRIPTS) flow/frq_port/timing.tcl

$(PORT_BUILD)/clock.inputs: flow-stamp-force | $(PORT_BUILD)/$(PORT_CTS_FROM).odb
	$(call content_stamp,$(PORT_BUILD)/$(PORT_CTS_FROM).odb $(PORT_SDC) $(PORT_STAGE_SCRIPTS) flow/frq_port/clock.tcl,)

$(PORT_BUILD)/clock.odb: $(PORT_BUILD)/clock.inputs
	$(PORT_STAGE_ENV) CTS_SOURCE=$(PORT_BUILD)/$(PORT_CTS_FROM).odb \
	  $(FLOW_OPENROAD) flow/frq_port/clock.tcl > $(PORT_BUILD)/clock.log 2>&1 || { rm -f $@; exit 1; }

port-cts: $(PORT_BUILD)/clock.odb

# routing, judged at global route before the detailed router starts
$(PORT_BUILD)/global.inputs: flow-stamp-force | $(PORT_BUILD)/clock.odb
	$(call content_stamp,$(PORT_BUILD)/clock.odb $(PORT_SDC) $(PORT_STAGE_SCRIPTS) flow/frq_port/global_route.tcl,)

$(PORT_BUILD)/global.odb: $(PORT_BUILD)/global.inputs
	$(PORT_STAGE_ENV) $(FLOW_OPENROAD) flow/frq_port/global_route.tcl > $(PORT_BUILD)/global.log 2>&1 || { rm -f $@; exit 1; }

port-groute: $(PORT_BUILD)/global.odb

$(PORT_BUILD)/route.inputs: flow-stamp-force | $(PORT_BUILD)/global.odb
	$(call content_stamp,$(PORT_BUILD)/global.odb $(PORT_SDC) $(PORT_STAGE_SCRIPTS) flow/frq_port/route.tcl,)

$(PORT_BUILD)/route.odb: $(PORT_BUILD)/route.inputs
	$(PORT_STAGE_ENV) $(FLOW_OPENROAD) flow/frq_port/route.tcl > $(PORT_BUILD)/route.log 2>&1 || { rm -f $@; exit 1; }

port-route: $(PORT_BUILD)/route.odb

# ECO on the routed database: repairs judged on its own extraction, rerouted and extracted again
$(PORT_BUILD)/eco.inputs: flow-stamp-force | $(PORT_BUILD)/route.odb
	$(call content_stamp,$(PORT_BUILD)/route.odb $(PORT_SDC) $(PORT_STAGE_SCRIPTS) flow/frq_port/eco.tcl,)

$(PORT_BUILD)/eco.odb: $(PORT_BUILD)/eco.inputs
	$(PORT_STAGE_ENV) $(FLOW_OPENROAD) flow/frq_port/eco.tcl > $(PORT_BUILD)/eco.log 2>&1 || { rm -f $@; exit 1; }

port-eco: $(PORT_BUILD)/eco.odb

# fill, final database, DEF, netlist, extraction and GDS
KIT_DIR := $(FLOW_HOME)/platforms/asap7
PORT_LEFS := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
PORT_GDS := $(foreach vt,L R SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(PORT_BUILD)/final.inputs: flow-stamp-force | $(PORT_BUILD)/eco.odb
	$(call content_stamp,$(PORT_BUILD)/eco.odb $(PORT_SDC) $(PORT_STAGE_SCRIPTS) flow/frq_port/final.tcl,)

$(PORT_BUILD)/final.odb: $(PORT_BUILD)/final.inputs
	$(PORT_STAGE_ENV) $(FLOW_OPENROAD) flow/frq_port/final.tcl > $(PORT_BUILD)/final.log 2>&1 || { rm -f $@; exit 1; }

# The technology file names its LEFs relative to the DEF's folder, so it is written there.
$(PORT_BUILD)/final.lyt: $(KIT_DIR)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(PORT_LEFS) --reference-dir $(PORT_BUILD)

$(PORT_BUILD)/final.gds: $(PORT_BUILD)/final.odb $(PORT_BUILD)/final.lyt
	klayout -zz -rd design_name=frq_port -rd in_def=$(PORT_BUILD)/final.def -rd in_files="$(PORT_GDS)" \
	  -rd seal_file="" -rd layer_map="" -rd out_file=$@ -rd tech_file=$(PORT_BUILD)/final.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > $(PORT_BUILD)/gds.log 2>&1 || { rm -f $@; exit 1; }

port-final: $(PORT_BUILD)/final.gds

# picture of the final layout for runs/
runs/frq_port_final.png: $(PORT_BUILD)/final.odb flow/frq_port/picture.tcl
	$(PORT_ENV) PICTURE_SOURCE=$< PICTURE=$@ $(FLOW_OPENROAD) flow/frq_port/picture.tcl > $(PORT_BUILD)/picture.log 2>&1 || \
	  { rm -f $@; exit 1; }

port-picture: runs/frq_port_final.png

# link windows of the final layout, one corner a session
$(PORT_BUILD)/reports/final_link_%.txt: $(PORT_BUILD)/final.odb flow/frq_port/report.tcl
	$(PORT_ENV) REPORT_CORNER=$* REPORT_STAGE=final REPORT_DB=$(PORT_BUILD)/final.odb REPORT_SPEF=$(PORT_BUILD)/final.spef \
	  $(FLOW_OPENROAD) flow/frq_port/report.tcl > $(PORT_BUILD)/final_link_$*.log 2>&1 || { rm -f $@; exit 1; }

port-link: $(PORT_BUILD)/reports/final_link_slow.txt $(PORT_BUILD)/reports/final_link_fast.txt

# abstract and timing views for the top, from the final database and its extraction, one corner a session
PORT_VIEWS := $(PORT_BUILD)/views
PORT_VIEW_ENV := $(PORT_ENV) PORT_VIEWS_SDC=$(PORT_VIEWS_SDC) VIEW_SOURCE=$(PORT_BUILD)/final.odb \
  VIEW_SPEF=$(PORT_BUILD)/final.spef

$(PORT_VIEWS)/views.inputs: flow-stamp-force | $(PORT_BUILD)/final.odb
	$(call content_stamp,$(PORT_BUILD)/final.odb $(PORT_BUILD)/final.spef $(PORT_VIEWS_SDC) $(PORT_SDC) $(PORT_SCRIPTS) \
	  flow/frq_port/abstract.tcl flow/lib/views/timing_model.tcl flow/frq_port/view_check.tcl,)

$(PORT_VIEWS)/frq_port.lef: $(PORT_VIEWS)/views.inputs
	$(PORT_VIEW_ENV) VIEW=lef $(FLOW_OPENROAD) flow/frq_port/abstract.tcl > $(PORT_VIEWS)/lef.log 2>&1 || { rm -f $@; exit 1; }

# Each view is checked against the flat partition at once: the falling txclk edge at the pin must agree
# within 5 ps.
$(PORT_VIEWS)/frq_port_%.lib: $(PORT_VIEWS)/views.inputs
	$(PORT_VIEW_ENV) VIEW=$* $(FLOW_OPENROAD) flow/frq_port/abstract.tcl > $(PORT_VIEWS)/$*.log 2>&1 || { rm -f $@; exit 1; }
	$(PORT_VIEW_ENV) VIEW=$* CHECK=flat $(FLOW_OPENROAD) flow/frq_port/view_check.tcl > $(PORT_VIEWS)/check_$*.log 2>&1 && \
	  $(PORT_VIEW_ENV) VIEW=$* CHECK=view sta -no_init -exit flow/frq_port/view_check.tcl >> $(PORT_VIEWS)/check_$*.log 2>&1 || \
	  { rm -f $@; tail -3 $(PORT_VIEWS)/check_$*.log; exit 1; }
	cat $(PORT_VIEWS)/check_$*.txt

port-views: $(PORT_VIEWS)/frq_port.lef $(foreach role,$(PORT_VIEW_ROLES),$(PORT_VIEWS)/frq_port_$(role).lib)

# Trial views for the top's first run only, written from the clock-tree database on estimated wires as soon
# as it exists. Their clock latency and arcs are not the routed partition's, so nothing is signed off on
# them: the sign-off views are port-views, from the final database. Each is checked against the flat
# partition on the same estimate.
PORT_VIEWS_EARLY := $(PORT_BUILD)/views_early
PORT_VIEW_EARLY_ENV := $(PORT_ENV) PORT_VIEWS_SDC=$(PORT_VIEWS_SDC) VIEW_SOURCE=$(PORT_BUILD)/clock.odb \
  VIEW_DIR=$(PORT_VIEWS_EARLY)
PORT_VIEWS_EARLY_INPUTS := $(PORT_BUILD)/clock.odb $(PORT_VIEWS_SDC) $(PORT_SDC) flow/frq_port/abstract.tcl \
  flow/lib/views/timing_model.tcl \
  flow/frq_port/view_check.tcl

$(PORT_VIEWS_EARLY)/frq_port.lef: $(PORT_VIEWS_EARLY_INPUTS)
	@mkdir -p $(@D)
	$(PORT_VIEW_EARLY_ENV) VIEW=lef $(FLOW_OPENROAD) flow/frq_port/abstract.tcl > $(@D)/lef.log 2>&1 || { rm -f $@; exit 1; }

$(PORT_VIEWS_EARLY)/frq_port_%.lib: $(PORT_VIEWS_EARLY_INPUTS)
	@mkdir -p $(@D)
	$(PORT_VIEW_EARLY_ENV) VIEW=$* $(FLOW_OPENROAD) flow/frq_port/abstract.tcl > $(@D)/$*.log 2>&1 || { rm -f $@; exit 1; }
	$(PORT_VIEW_EARLY_ENV) VIEW=$* CHECK=flat $(FLOW_OPENROAD) flow/frq_port/view_check.tcl > $(@D)/check_$*.log 2>&1 && \
	  $(PORT_VIEW_EARLY_ENV) VIEW=$* CHECK=view sta -no_init -exit flow/frq_port/view_check.tcl >> $(@D)/check_$*.log 2>&1 || \
	  { rm -f $@; tail -3 $(@D)/check_$*.log; exit 1; }
	cat $(@D)/check_$*.txt

port-views-early: $(PORT_VIEWS_EARLY)/frq_port.lef $(foreach role,$(PORT_VIEW_ROLES),$(PORT_VIEWS_EARLY)/frq_port_$(role).lib)

# the whole partition, synthesis to GDS and views
port-all: port-final port-link port-views
