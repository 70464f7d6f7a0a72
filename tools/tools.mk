# ==============================================================================
# tools.mk   Tool commands behind the Makefile stages
# ==============================================================================

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
TOOLS        := $(PROJECT)/tools
export FLOW_HOME

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# Slow corner of every flavour, then the macros
SLOW_CELL_LIBS := $(foreach flavour,RVT LVT SLVT, \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(flavour)_SS_nldm_211120.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(flavour)_SS_nldm_211120.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(flavour)_SS_nldm_211120.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib)
MACRO_LIBS := $(foreach macro,fakeregfile_64x64 fakeram7_2048x39 fakeram7_256x32 fakeram7_64x21, \
    $(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# $(call synthesize,TOP,SOURCES,SDC,OUT,BLACKBOX,PARAMETERS)
define synthesize
	rm -rf $(4)
	mkdir -p $(4)
	SYNTH_TOP=$(1) SYNTH_FILES="$(2)" SYNTH_SDC=$(3) SYNTH_OUT=$(4) \
	SYNTH_BLACKBOX="$(5)" SYNTH_PARAMETERS="$(6)" SYNTH_THREADS=$(THREADS) MODE=func \
	    gatesyn $(TOOLS)/synth.tcl > $(4)/synth.log 2>&1 || { tail -20 $(4)/synth.log; exit 1; }
	grep -h "FLOW-040\|FLOW-042\|SDC-002\|PROOF-001" $(4)/synth.log || true
	cp $(3) $(4)/$(1).sdc
	cat $(4)/counts.txt
endef

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# The stock flow runs on the router with the level's own config.mk. The
# synthesized netlist is installed as the flow's synthesis result, and make
# gets -o on it, because the flow's own copy keeps the old time stamp and would
# redo every stage on each call.
# A second argument gives the layout another work folder, as for an ECO.
layout_home    = $(or $(2),$(BUILD)/$(1)/layout)
layout_results = $(call layout_home,$(1),$(2))/results/asap7/$(1)/base
layout_flow    = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(PROJECT)/flow/$(1)/config.mk WORK_HOME=$(call layout_home,$(1),$(2)) \
    OPENROAD_EXE=$(shell command -v laypnr) NUM_CORES=$(THREADS) \
    SYNTH_NETLIST_FILES=$(BUILD)/$(1)/synth/$(1).v \
    -o $(call layout_results,$(1),$(2))/1_2_yosys.v -o $(call layout_results,$(1),$(2))/1_2_yosys.sdc

# $(call install_netlist,LEVEL): a new netlist restarts the layout at the floorplan
define install_netlist
	mkdir -p $(call layout_results,$(1))
	rm -f $(call layout_results,$(1))/[1-6]_*
	cp $(BUILD)/$(1)/synth/$(1).v $(call layout_results,$(1))/1_2_yosys.v
	cp $(BUILD)/$(1)/synth/$(1).sdc $(call layout_results,$(1))/1_2_yosys.sdc
	touch $(call layout_results,$(1))/1_2_yosys.v $(call layout_results,$(1))/1_2_yosys.sdc
endef

# $(call export_layout,ODB,OUT,NAME): DEF and netlist of a saved stage
define export_layout
	mkdir -p $(2)
	printf 'read_db %s\nwrite_def %s\nwrite_verilog %s\n' $(1) $(2)/$(3).def $(2)/$(3).v > $(2)/export.tcl
	laypnr -no_init -no_splash -exit -threads $(THREADS) -log $(2)/export.log $(2)/export.tcl > /dev/null
endef

# $(call write_views,LEVEL,STAGE,OUT[,WORK]): abstract LEF and one Liberty
# view a corner, on the stage's extracted parasitics where it has them. Each corner
# gets a session of its own, because with several loaded the fast view takes
# the slow clock-to-output. The stage's SDC is copied
# without its driving cells, which name the slow library and would otherwise
# be counted into every arc.
define write_views
	rm -rf $(3)
	mkdir -p $(3)/work/logs
	cp $(call layout_results,$(1),$(4))/$(2).odb $(3)/work/
	[ ! -f $(call layout_results,$(1),$(4))/$(2).spef ] || cp $(call layout_results,$(1),$(4))/$(2).spef $(3)/work/
	grep -v '^set_driving_cell' $(call layout_results,$(1),$(4))/$(2).sdc > $(3)/work/$(2).sdc
	for corner in slow fast typical; do \
	    $(call layout_flow,$(1),$(4)) RESULTS_DIR=$(3)/work LOG_DIR=$(3)/work/logs \
	        CORNERS=$$corner ABSTRACT_SOURCE=$(2) \
	        TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
	        do-generate_abstract > $(3)/$$corner.log 2>&1 || { tail -20 $(3)/$$corner.log; exit 1; }; \
	    cp $(3)/work/$(1)_$$corner.lib $(3)/$(1)_$$corner.lib; \
	done
	cp $(3)/work/$(1).lef $(3)/$(1).lef
endef

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# $(call equivalence,TOP,NETLIST,SOURCES,STAGES,OUT)
# The checker refuses inputs in its working folder and paths through links,
# so it runs in the resolved folder with its inputs one level below.
define equivalence
	rm -rf $(5)
	mkdir -p $(5)/in
	gatesyn ref --top $(1) $(foreach lib,$(SLOW_CELL_LIBS) $(MACRO_LIBS),--lib $(lib)) \
	    --remove-port scan_out --findings $(5)/in/ref.found -o $(5)/in/ref.v $(3) \
	    > $(5)/ref.log 2>&1 || { tail -20 $(5)/ref.log; exit 1; }
	python3 $(TOOLS)/remove_output.py scan_out < $(2) > $(5)/in/net.v
	cp -r $(4) $(5)/in/stages
	sed -e 's|@TOP@|$(1)|g' -e 's|@THREADS@|$(THREADS)|g' -e "s|@LIBS@|$(EQUIVALENCE_LIBS)|" \
	    -e "s|@GOLDEN_X@|$$(grep -qE '^(x|undriven|full_case|parallel_case)\b' $(5)/in/ref.found && echo dont_care || echo free)|" \
	    $(TOOLS)/eqcheck.yaml.in > $(5)/job.yaml
	cd $$(realpath $(5)) && eqcheck --config job.yaml > check.log 2>&1; \
	    status=$$?; tail -5 check.log; echo "equivalence exit $$status"; exit $$status
endef

empty :=
space := $(empty) $(empty)
comma := ,
EQUIVALENCE_LIBS := $(subst $(space),$(comma)$(space),$(strip \
    $(foreach lib,$(SLOW_CELL_LIBS) $(MACRO_LIBS),'$(lib)')))

# ------------------------------------------------------------------------------
# Lint
# ------------------------------------------------------------------------------

# $(call lint,TOP,SOURCES)
define lint
	gatesyn lint --top $(1) --rules chip --empty-blackboxes --ours $(TOOLS)/lint_cells.sv $(2)
endef


# ------------------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------------------

# The check scripts take their simulator and layout shell from these, so that
# they name no tool themselves.
SIMULATE     := poppy sim -nospecify --threads 1 --build-threads 1 -f {files} --top {top}
LAYOUT_SHELL := laypnr -no_init -no_splash -exit -threads 1
export SIMULATE LAYOUT_SHELL

# ------------------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------------------

# $(call eco,LEVEL,OUT[,WORK]): repair of the routed database in the flow's
# environment. The router's database (5_3_fillcell.odb, which the flow copies
# to 5_route.odb) is read, and the result is written as 5_route.odb, the input
# of fill, the final report and the GDS. The copy of a clean database keeps its
# old time stamp, so it is touched to make the finish steps run again.
define eco
	mkdir -p $(2)
	ECO_INPUT=$(call layout_results,$(1),$(3))/5_3_fillcell.odb \
	ECO_OUTPUT=$(call layout_results,$(1),$(3))/5_route.odb \
	ECO_SDC=$(call layout_results,$(1),$(3))/5_route.sdc ECO_REPORTS=$(2) \
	    $(call layout_flow,$(1),$(3)) run RUN_SCRIPT=$(PROJECT)/flow/eco.tcl LOG_DIR=$(2) RUN_LOG_NAME_STEM=eco \
	    > /dev/null 2>&1 || { tail -20 $(2)/eco.log; exit 1; }
	touch $(call layout_results,$(1),$(3))/5_route.odb
	cat $(2)/eco.rpt
endef
