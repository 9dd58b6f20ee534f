SCAN_SHIFT_BUILD := build/scan_shift
SCAN_SHIFT := $(FLOW_PYTHON) scripts/scan_shift/scan_shift.py --jobs 4
PORT_CHAINS := $(PORT_BUILD)/reports/scan_chains.txt
TOP_CHAINS := $(TOP_DIR)/scan_chains.txt
PORT_FINAL_NETLIST := $(PORT_BUILD)/final.v
TOP_FINAL_NETLIST := $(TOP_DIR)/final.v
TOP_SHIFT_OPTIONS := --model rtl/macros/fakeram7_256x256.sv --model rtl/macros/fakeregfile_128x64.sv \
  --clock cclk --clock aclk $(foreach port,0 1 2 3 4 5 6 7,--clock h$(port)_rxclk)

.PHONY: port-scan top-scan scan-shift scan-shift-port scan-shift-port-bad scan-shift-top scan-shift-port-final \
  scan-shift-top-final

# partition chains, stitched on the placed partition
$(PORT_BUILD)/scan.inputs: flow-stamp-force | $(PORT_BUILD)/place.odb
	$(call content_stamp,$(PORT_BUILD)/place.odb $(PORT_SDC) $(PORT_SCRIPTS) flow/frq_port/scan.tcl,)

$(PORT_BUILD)/scan.odb: $(PORT_BUILD)/scan.inputs
	$(PORT_STAGE_ENV) $(FLOW_OPENROAD) flow/frq_port/scan.tcl > $(PORT_BUILD)/scan.log 2>&1 || { rm -f $@; exit 1; }

port-scan: $(PORT_BUILD)/scan.odb

# The top's own chains, and the partitions' chains checked against the top scan ports. The partition's chain
# report is hashed as it stands, like its views, and is no prerequisite.
$(TOP_DIR)/scan.inputs: flow-stamp-force | $(TOP_DIR)/place.odb
	$(call content_stamp,$(TOP_DIR)/place.odb $(PORT_CHAINS) $(TOP_TIMED) flow/lib/scan.tcl flow/gateway_frq/scan.tcl,)

$(TOP_DIR)/scan.odb: $(TOP_DIR)/scan.inputs
	$(call top_stage,scan,PORT_CHAINS=$(abspath $(PORT_CHAINS)))

top-scan: $(TOP_DIR)/scan.odb

# shift through every chain of the stitched netlists
scan-shift-port: port-scan
	$(SCAN_SHIFT) --top frq_port --netlist $(PORT_BUILD)/scan.v --chains $(PORT_CHAINS) \
	  --clock cclk --clock rxclk --work $(SCAN_SHIFT_BUILD)/frq_port

# The same run on a copy with the first scan input in the netlist tied low must fail on exactly the chain that
# it cuts. SCAN_SHIFT_BAD_NETLIST=final cuts the final netlist instead of the stitched one.
SCAN_SHIFT_BAD_NETLIST ?= scan
ifeq ($(filter scan final,$(SCAN_SHIFT_BAD_NETLIST)),)
$(error SCAN_SHIFT_BAD_NETLIST is scan or final, not $(SCAN_SHIFT_BAD_NETLIST))
endif
SCAN_SHIFT_BAD := $(SCAN_SHIFT_BUILD)/frq_port_$(SCAN_SHIFT_BAD_NETLIST)_bad

scan-shift-port-bad: $(if $(filter final,$(SCAN_SHIFT_BAD_NETLIST)),$(PORT_FINAL_NETLIST) $(PORT_CHAINS),port-scan)
	@mkdir -p $(SCAN_SHIFT_BAD)
	sed -e "0,/\.SI([^)]*)/s//.SI(1'b0)/" $(PORT_BUILD)/$(SCAN_SHIFT_BAD_NETLIST).v > $(SCAN_SHIFT_BAD)/netlist.v
	@$(SCAN_SHIFT) --top frq_port --netlist $(SCAN_SHIFT_BAD)/netlist.v --chains $(PORT_CHAINS) \
	  --clock cclk --clock rxclk --work $(SCAN_SHIFT_BAD) > $(SCAN_SHIFT_BAD)/run.log 2>&1; \
	cat $(SCAN_SHIFT_BAD)/run.log | tail -n 5; \
	if grep -q '^FAIL scan shift: 1 of 2 chains' $(SCAN_SHIFT_BAD)/run.log; then \
	  echo "scan-shift-port-bad: the cut chain fails, as it must"; \
	else \
	  echo "scan-shift-port-bad: the cut chain was not found"; exit 1; \
	fi

scan-shift-top: top-scan port-scan
	$(SCAN_SHIFT) --top gateway_frq --netlist $(TOP_DIR)/scan.v --netlist $(PORT_BUILD)/scan.v \
	  --chains $(TOP_CHAINS) $(TOP_SHIFT_OPTIONS) --work $(SCAN_SHIFT_BUILD)/gateway_frq

scan-shift: scan-shift-port scan-shift-top

# The final netlists hold what came after stitching: clock trees, port buffers, hold repairs and fill. They
# have no rule here, so a missing one stops the target instead of starting the flow.
scan-shift-port-final: $(PORT_FINAL_NETLIST) $(PORT_CHAINS)
	$(SCAN_SHIFT) --top frq_port --netlist $(PORT_FINAL_NETLIST) --chains $(PORT_CHAINS) \
	  --clock cclk --clock rxclk --work $(SCAN_SHIFT_BUILD)/frq_port_final

scan-shift-top-final: $(TOP_FINAL_NETLIST) $(PORT_FINAL_NETLIST) $(TOP_CHAINS)
	$(SCAN_SHIFT) --top gateway_frq --netlist $(TOP_FINAL_NETLIST) --netlist $(PORT_FINAL_NETLIST) \
	  --chains $(TOP_CHAINS) $(TOP_SHIFT_OPTIONS) --work $(SCAN_SHIFT_BUILD)/gateway_frq_final
