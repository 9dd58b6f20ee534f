HANDOFF_DIR ?= build/handoff
HANDOFF_THREADS ?= 2
HANDOFF_OPENROAD := openroad -threads $(HANDOFF_THREADS) -no_init -exit
HANDOFF_STA := sta -no_init -threads $(HANDOFF_THREADS) -exit
HANDOFF_ROLES := slow typical fast

# The hand-off takes the final databases as they stand, from TOP_DIR and PORT_BUILD, and never starts a flow
# stage: run make port-all and make top-final first. A file that is missing stops it.
HANDOFF_PORT_VIEWS ?= $(PORT_BUILD)/views
HANDOFF_TOP_DB ?= $(TOP_DIR)/final.odb
HANDOFF_TOP_SPEF ?= $(TOP_DIR)/final.spef
TOP_VIEWS_SDC ?= constraints/gateway_frq_views.sdc
HANDOFF_DATASHEET ?= doc/port_datasheet.rst

.PHONY: handoff handoff-port handoff-top handoff-check-bad

# A copy is replaced only when its content differs from its source.
define handoff_copy
$(1): flow-stamp-force
	@test -f $(2) || { echo "$(2) is missing"; exit 1; }
	@mkdir -p $$(@D)
	@cmp -s $(2) $$@ || { cp $(2) $$@.part && mv $$@.part $$@ && echo "$$@ from $(2)"; }
endef

# partition
HANDOFF_PORT := $(HANDOFF_DIR)/frq_port
HANDOFF_PORT_FILES := frq_port.gds:$(PORT_BUILD)/final.gds frq_port.lef:$(HANDOFF_PORT_VIEWS)/frq_port.lef \
  $(foreach role,$(HANDOFF_ROLES),frq_port_$(role).lib:$(HANDOFF_PORT_VIEWS)/frq_port_$(role).lib) \
  frq_port.v:$(PORT_BUILD)/final.v frq_port.spef:$(PORT_BUILD)/final.spef \
  frq_port_func.sdc:constraints/frq_port_func.sdc frq_port_shift.sdc:constraints/frq_port_shift.sdc
$(foreach file,$(HANDOFF_PORT_FILES),$(eval $(call handoff_copy,$(HANDOFF_PORT)/$(word 1,$(subst :, ,$(file))),$(word 2,$(subst :, ,$(file))))))

handoff-port: $(foreach file,$(HANDOFF_PORT_FILES),$(HANDOFF_PORT)/$(word 1,$(subst :, ,$(file))))

# top, its layout and constraints as built
HANDOFF_TOP := $(HANDOFF_DIR)/gateway_frq
HANDOFF_TOP_FILES := gateway_frq.gds:$(TOP_DIR)/final.gds gateway_frq.v:$(TOP_DIR)/final.v \
  gateway_frq.spef:$(HANDOFF_TOP_SPEF) gateway_frq_func.sdc:constraints/gateway_frq_func.sdc \
  gateway_frq_shift.sdc:constraints/gateway_frq_shift.sdc port_datasheet.rst:$(HANDOFF_DATASHEET)
$(foreach file,$(HANDOFF_TOP_FILES),$(eval $(call handoff_copy,$(HANDOFF_TOP)/$(word 1,$(subst :, ,$(file))),$(word 2,$(subst :, ,$(file))))))

# top abstract and timing models, from its final database and extraction with the partitions as their views
HANDOFF_VIEW_INPUTS := $(HANDOFF_TOP_DB) $(HANDOFF_TOP_SPEF) $(foreach role,$(HANDOFF_ROLES),$(HANDOFF_PORT_VIEWS)/frq_port_$(role).lib) \
  $(TOP_VIEWS_SDC) constraints/gateway_frq_func.sdc flow/lib/asap7.tcl flow/lib/views/timing_model.tcl \
  flow/gateway_frq/abstract.tcl flow/gateway_frq/view_check.tcl
HANDOFF_VIEW_ENV := VIEW_SOURCE=$(HANDOFF_TOP_DB) VIEW_SPEF=$(HANDOFF_TOP_SPEF) PORT_VIEWS=$(HANDOFF_PORT_VIEWS) \
  TOP_VIEWS_SDC=$(TOP_VIEWS_SDC) VIEW_DIR=$(HANDOFF_TOP)

$(HANDOFF_TOP)/views.inputs: flow-stamp-force
	@for file in $(HANDOFF_VIEW_INPUTS); do test -f $$file || { echo "$$file is missing"; exit 1; }; done
	$(call content_stamp,$(HANDOFF_VIEW_INPUTS),$(shell openroad -version))

$(HANDOFF_TOP)/gateway_frq.lef: $(HANDOFF_TOP)/views.inputs
	$(HANDOFF_VIEW_ENV) VIEW=lef $(HANDOFF_OPENROAD) flow/gateway_frq/abstract.tcl > $(HANDOFF_TOP)/lef.log 2>&1 || \
	  { rm -f $@; tail -3 $(HANDOFF_TOP)/lef.log; exit 1; }

# Each model is checked against the block timed directly at once, and is removed when any of its arcs is more
# than 5 ps apart.
$(HANDOFF_TOP)/gateway_frq_%.lib: $(HANDOFF_TOP)/views.inputs
	$(HANDOFF_VIEW_ENV) VIEW=$* $(HANDOFF_OPENROAD) flow/gateway_frq/abstract.tcl > $(HANDOFF_TOP)/$*.log 2>&1 || \
	  { rm -f $@; tail -3 $(HANDOFF_TOP)/$*.log; exit 1; }
	$(HANDOFF_VIEW_ENV) VIEW=$* CHECK=direct $(HANDOFF_OPENROAD) flow/gateway_frq/view_check.tcl > $(HANDOFF_TOP)/check_$*.log 2>&1 && \
	  $(HANDOFF_VIEW_ENV) VIEW=$* CHECK=model $(HANDOFF_STA) flow/gateway_frq/view_check.tcl >> $(HANDOFF_TOP)/check_$*.log 2>&1 || \
	  { rm -f $@; tail -3 $(HANDOFF_TOP)/check_$*.log; exit 1; }
	cat $(HANDOFF_TOP)/check_$*.txt

handoff-top: $(foreach file,$(HANDOFF_TOP_FILES),$(HANDOFF_TOP)/$(word 1,$(subst :, ,$(file)))) $(HANDOFF_TOP)/gateway_frq.lef \
  $(foreach role,$(HANDOFF_ROLES),$(HANDOFF_TOP)/gateway_frq_$(role).lib)

handoff: handoff-port handoff-top

# The model check must fail on a bad input: the slow model with fab_rq0_valid's rising delay 20 ps later,
# against the direct figures of the good one.
HANDOFF_BAD := $(HANDOFF_TOP)/bad

handoff-check-bad:
	@test -f $(HANDOFF_TOP)/gateway_frq_slow.lib || { echo "run make handoff first"; exit 1; }
	@mkdir -p $(HANDOFF_BAD)
	cp $(HANDOFF_TOP)/check_slow_direct.txt $(HANDOFF_BAD)/
	$(FLOW_PYTHON) -c 'import sys; t = open(sys.argv[1]).read(); \
	  start = t.index("values(", t.index("cell_rise", t.index("pin(\"fab_rq0_valid\")"))) + 8; end = t.index("\"", start); \
	  shifted = ",".join("%.5f" % (float(value) + 20) for value in t[start:end].split(",")); \
	  open(sys.argv[2], "w").write(t[:start] + shifted + t[end:])' \
	  $(HANDOFF_TOP)/gateway_frq_slow.lib $(HANDOFF_BAD)/gateway_frq_slow.lib
	@if VIEW=slow CHECK=model VIEW_DIR=$(HANDOFF_BAD) $(HANDOFF_STA) flow/gateway_frq/view_check.tcl > $(HANDOFF_BAD)/check.log 2>&1; then \
	  cat $(HANDOFF_BAD)/check.log; echo "the model check passed a model with an arc 20 ps late"; exit 1; fi
	@grep -A9 '^slow' $(HANDOFF_BAD)/check.log
	@echo "the model check failed on its bad input, as it must"
