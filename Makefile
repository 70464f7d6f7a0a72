# ==============================================================================
# Makefile   Build, test and sign-off of Crescentmoon-OSD
# ==============================================================================

PROJECT := $(abspath .)
BUILD   := $(PROJECT)/build
THREADS ?= 4

include tools/tools.mk

design_files = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/$(1).json'))['files']))")

SLICE_SOURCES := $(addprefix $(PROJECT)/,$(call design_files,osd_slice))
TOP_SOURCES   := $(addprefix $(PROJECT)/,$(call design_files,osd_top))
SLICE_SDC     := $(PROJECT)/flow/osd_slice/osd_slice.sdc
TOP_SDC       := $(PROJECT)/flow/osd_top/osd_top.sdc

SLICE_NETLIST := $(BUILD)/osd_slice/synth/osd_slice.v
TOP_NETLIST   := $(BUILD)/osd_top/synth/osd_top.v
SLICE_PLACED  := $(BUILD)/osd_slice/place/osd_slice.def
TOP_PLACED    := $(BUILD)/osd_top/place/osd_top.def

# Equivalence runs on the placed slice, or on the synthesized one with EQ_STAGE=synth
EQ_STAGE ?= place

.PHONY: all synth-slice synth-top place-slice place-top final-slice final-top views-slice views-top equiv-slice early-slice early-top \
        window-depths lint test test-model check-regs bench bench-ci-slice bench-ci-top mutants-ci-slice mutants-ci-top design-ci-slice design-ci-top floorplan-check ci \
        checks check-scan-shift-slice check-scan-shift-top check-reset-x check-bist-netlist check-bump-sources \
        bump-sources pictures scan-descriptions signoff clean
.DELETE_ON_ERROR:

all: synth-slice synth-top

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synth-slice: $(SLICE_NETLIST)
synth-top: $(TOP_NETLIST)

$(SLICE_NETLIST): $(SLICE_SOURCES) $(SLICE_SDC) $(TOOLS)/synth.tcl
	$(call synthesize,osd_slice,$(SLICE_SOURCES),$(SLICE_SDC),$(@D))

# The slice is a black box here, with its RTL ports, because its own layout
# gives the top its LEF and Liberty views.
$(TOP_NETLIST): $(TOP_SOURCES) $(TOP_SDC) $(TOOLS)/synth.tcl
	$(call synthesize,osd_top,$(TOP_SOURCES),$(TOP_SDC),$(@D),osd_slice)

# Trial builds of the slice at each window depth, outside the build of record
WINDOW_DEPTHS := 4 8 16

window-depths: $(foreach depth,$(WINDOW_DEPTHS),$(BUILD)/flow1/depth$(depth)/osd_slice.v)
	@for depth in $(WINDOW_DEPTHS); do \
	    printf 'WINDOW_DEPTH %s\n' $$depth; cat $(BUILD)/flow1/depth$$depth/counts.txt; done

$(BUILD)/flow1/depth%/osd_slice.v: $(SLICE_SOURCES) $(SLICE_SDC) $(TOOLS)/synth.tcl
	$(call synthesize,osd_slice,$(SLICE_SOURCES),$(SLICE_SDC),$(@D),,WINDOW_DEPTH=$*)

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

place-slice: $(SLICE_PLACED)
place-top: $(TOP_PLACED)
final-slice: $(BUILD)/osd_slice/final/osd_slice.def
final-top: $(BUILD)/osd_top/final/osd_top.def

# A new netlist restarts the layout at the floorplan. The flow then runs
# through detailed placement, with the scan chains stitched.
define layout_stages
$(BUILD)/$(1)/layout/installed: $(BUILD)/$(1)/synth/$(1).v
	$$(call install_netlist,$(1))
	touch $$@

# The flow's own make sees no change in the level's scripts, so its stages
# after synthesis are removed first. The top shares the slice's hooks.
$(BUILD)/$(1)/place/$(1).def: $(BUILD)/$(1)/layout/installed $(PROJECT)/flow/$(1)/config.mk \
                              $(wildcard $(PROJECT)/flow/$(1)/*.tcl $(PROJECT)/flow/osd_slice/*.tcl)
	rm -f $$(call layout_results,$(1))/[2-6]_*
	$$(call layout_flow,$(1)) place
	$$(call export_layout,$$(call layout_results,$(1))/3_place.odb,$$(@D),$(1))

$(BUILD)/$(1)/place/$(1).v: $(BUILD)/$(1)/place/$(1).def

# The final stage fills the database of the ECO stage and streams the GDS.
# Its SPEF, SDC and scan description go with the DEF for the project checks.
$(BUILD)/$(1)/final/$(1).def: $(BUILD)/$(1)/eco/eco.rpt
	$$(call layout_flow,$(1)) finish
	$$(call export_layout,$$(call layout_results,$(1))/6_final.odb,$$(@D),$(1))
	cp $$(call layout_results,$(1))/6_final.gds $$(@D)/$(1).gds
	cp $$(call layout_results,$(1))/6_final.spef $$(@D)/$(1).spef
	cp $$(call layout_results,$(1))/6_final.sdc $$(@D)/$(1).sdc
	cp $(BUILD)/$(1)/scan/$(1)_scan.json $$(@D)/$(1)_scan.json
endef

$(foreach level,osd_slice osd_top,$(eval $(call layout_stages,$(level))))

# The top reads the slice as a macro, with views of the routed slice and its
# GDS merged into the top's. SLICE_VIEW_STAGE=3_place gives early views of the
# placed slice instead.
SLICE_VIEWS := $(BUILD)/osd_slice/views
SLICE_VIEW_STAGE ?= 6_final

views-slice: $(SLICE_VIEWS)/osd_slice.lef

$(SLICE_VIEWS)/osd_slice.lef: $(if $(filter 3_place,$(SLICE_VIEW_STAGE)),$(SLICE_PLACED),$(BUILD)/osd_slice/final/osd_slice.def)
	$(call write_views,osd_slice,$(SLICE_VIEW_STAGE),$(SLICE_VIEWS))

$(TOP_PLACED): $(SLICE_VIEWS)/osd_slice.lef

# Hand-off views of the routed top for chip integration
TOP_FINAL := $(BUILD)/osd_top/final/osd_top
TOP_VIEWS := $(BUILD)/osd_top/views

views-top: $(TOP_VIEWS)/osd_top.lef

$(TOP_VIEWS)/osd_top.lef: $(TOP_FINAL).def
	$(call write_views,osd_top,6_final,$(TOP_VIEWS))
$(BUILD)/osd_top/final/osd_top.def: $(BUILD)/osd_slice/final/osd_slice.def

# ------------------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------------------

# The clock tree and routing of a level, then sizing and buffering on its
# routed database where the extracted timing or the slew and load limits
# fail, hold counting as failed below its floor. A clean database passes
# through unchanged. The margins are derived in the floorplan document
# (Crescentmoon-OSD floorplan and clocks, section 6).
ECO_SETUP_MARGIN ?= 0
ECO_HOLD_MARGIN  ?= 10
ECO_HOLD_FLOOR   ?= 3
export ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_HOLD_FLOOR

.PHONY: eco-slice eco-top

eco-slice: $(BUILD)/osd_slice/eco/eco.rpt
eco-top: $(BUILD)/osd_top/eco/eco.rpt

define eco_stage
$(BUILD)/$(1)/eco/eco.rpt: $(BUILD)/$(1)/place/$(1).def $(PROJECT)/flow/eco.tcl
	$$(call layout_flow,$(1)) route
	$$(call eco,$(1),$$(@D))
endef

$(foreach level,osd_slice osd_top,$(eval $(call eco_stage,$(level))))

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

equiv-slice: $(BUILD)/osd_slice/$(EQ_STAGE)/osd_slice.v
	$(call equivalence,osd_slice,$<,$(SLICE_SOURCES),$(BUILD)/osd_slice/synth/stages,$(BUILD)/osd_slice/equiv)

# ------------------------------------------------------------------------------
# Early sign-off of the constraints
# ------------------------------------------------------------------------------

# The slice is judged on its placed DEF, the top on its netlist, both at the
# 1 GHz grade that the layout is built for
early-slice: $(SLICE_PLACED)
	signoff run signoff/osd_slice_1ghz.toml --early $< --out $(BUILD)/signoff/osd_slice_1ghz.early -j $(THREADS)

early-top: $(TOP_NETLIST)
	signoff run signoff/osd_top_1ghz.toml --early $< --out $(BUILD)/signoff/osd_top_1ghz.early -j $(THREADS)

# ------------------------------------------------------------------------------
# Tests
# ------------------------------------------------------------------------------

test: test-model lint check-regs bench

test-model:
	python3 -m unittest discover -s tests -p "test_*.py"

# MAX_CYCLES on the register file alone, in cases that the bench of
# release 1.1 does not reach
check-regs:
	python3 scripts/sim_regs.py --work $(BUILD)/regs

lint:
	$(call lint,osd_slice,$(SLICE_SOURCES))
	$(call lint,osd_top,$(TOP_SOURCES))

# The testbench in Verilator, on the RTL of each level
bench:
	signoff run signoff/osd_slice.toml --only design,bench --out $(BUILD)/signoff/osd_slice.bench -j $(THREADS)
	signoff run signoff/osd_top.toml --only design,bench --out $(BUILD)/signoff/osd_top.bench -j $(THREADS)

# ------------------------------------------------------------------------------
# Project checks
# ------------------------------------------------------------------------------

# Scan, reset, memory test, clock tree, memory path and flat timing targets
# that the sign-off command does not measure, on the final layouts. ASAP7 has
# one set of extraction rules, so each level's SPEF serves both corners. The
# timing checks run at both grades, the others once.
GRADES := 850mhz 1ghz

SLICE_FINAL := $(BUILD)/osd_slice/final/osd_slice
SLICE_BLOCK := --block-lef $(SLICE_VIEWS)/osd_slice.lef \
               --block-lib slow=$(SLICE_VIEWS)/osd_slice_slow.lib --block-lib fast=$(SLICE_VIEWS)/osd_slice_fast.lib

GRADE_CHECKS := check-clocks-slice check-clocks-top check-macro-paths-slice check-macro-paths-top check-flat-timing
CHECKS := check-scan-shift-slice check-scan-shift-top check-reset-x check-bist-netlist \
          $(foreach check,$(GRADE_CHECKS),$(addprefix $(check)-,$(GRADES))) \
          check-bump-sources check-floorplan-slice

checks:
	scripts/ci_steps.sh $(CHECKS)

check-floorplan-slice:
	python3 scripts/check_floorplan.py --stage final

check-scan-shift-slice:
	python3 scripts/sim_scan_shift.py $(SLICE_FINAL).v $(SLICE_FINAL)_scan.json

check-scan-shift-top:
	python3 scripts/sim_scan_shift.py $(TOP_FINAL).v $(TOP_FINAL)_scan.json \
	    --slice-netlist $(SLICE_FINAL).v --slice-scan $(SLICE_FINAL)_scan.json

check-reset-x:
	python3 scripts/sim_reset_x.py --work $(BUILD)/reset_x

check-bist-netlist:
	python3 scripts/sim_bist_netlist.py $(TOP_FINAL).v --slice-netlist $(SLICE_FINAL).v --threads $(THREADS)

check-clocks-slice-%:
	python3 scripts/check_clocks.py osd_slice --grade $* --def $(SLICE_FINAL).def \
	    --spef slow=$(SLICE_FINAL).spef --spef fast=$(SLICE_FINAL).spef --threads $(THREADS)

check-clocks-top-%:
	python3 scripts/check_clocks.py osd_top --grade $* --def $(TOP_FINAL).def $(SLICE_BLOCK) \
	    --spef slow=$(TOP_FINAL).spef --spef fast=$(TOP_FINAL).spef --threads $(THREADS)

check-macro-paths-slice-%:
	python3 scripts/check_macro_paths.py osd_slice --grade $* --def $(SLICE_FINAL).def --spef $(SLICE_FINAL).spef

check-macro-paths-top-%:
	python3 scripts/check_macro_paths.py osd_top --grade $* --def $(TOP_FINAL).def $(SLICE_BLOCK) \
	    --spef $(TOP_FINAL).spef

check-flat-timing-%:
	python3 scripts/check_flat_timing.py $(TOP_FINAL).v $(SLICE_FINAL).v --grade $* \
	    --top-spef slow=$(TOP_FINAL).spef --top-spef fast=$(TOP_FINAL).spef \
	    --slice-spef slow=$(SLICE_FINAL).spef --slice-spef fast=$(SLICE_FINAL).spef --threads $(THREADS)

# The top's drop analysis is fed at the bumps. Their feed points come from the
# plan's bump sites and the routed top's M9 straps, and are committed.
bump-sources: $(BUILD)/osd_top/final/osd_top.def
	python3 scripts/bump_sources.py $< signoff/osd_top.bumps.toml

check-bump-sources:
	python3 scripts/bump_sources.py $(TOP_FINAL).def signoff/osd_top.bumps.toml --check

# Scan descriptions of both routed levels for runs/, as the stitching step
# wrote them
scan-descriptions: $(BUILD)/osd_slice/final/osd_slice.def $(BUILD)/osd_top/final/osd_top.def
	mkdir -p runs/scan
	cp $(SLICE_FINAL)_scan.json $(TOP_FINAL)_scan.json runs/scan/

# Pictures drawn by KLayout: both routed levels from their GDS, both placed
# levels from their DEF for runs/, and the top's floorplan for the README
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

pictures: $(BUILD)/osd_slice/final/osd_slice.def $(BUILD)/osd_top/final/osd_top.def $(SLICE_VIEWS)/osd_slice.lef
	$(KLAYOUT_PYTHON) scripts/layout_picture.py route $(SLICE_FINAL).gds runs/osd_slice-route.png
	$(KLAYOUT_PYTHON) scripts/layout_picture.py route $(TOP_FINAL).gds runs/osd_top-route.png
	$(KLAYOUT_PYTHON) scripts/layout_picture.py place $(SLICE_PLACED) runs/osd_slice-place.png
	$(KLAYOUT_PYTHON) scripts/layout_picture.py place $(TOP_PLACED) runs/osd_top-place.png \
	    --lef $(SLICE_VIEWS)/osd_slice.lef --block-def osd_slice=$(SLICE_PLACED)
	$(KLAYOUT_PYTHON) scripts/layout_picture.py floorplan $(TOP_PLACED) doc/floorplan-top.png \
	    --slice-def $(SLICE_PLACED) --lef $(SLICE_VIEWS)/osd_slice.lef

# ------------------------------------------------------------------------------
# Hand-off
# ------------------------------------------------------------------------------

# One folder for chip integration, built from the final layouts and views of
# both levels. Trials give HANDOFF a folder of their own. A flat timing miss
# fails the check of its own in make signoff, so here it is only reported,
# but every mode and corner must leave a complete report.
HANDOFF      ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(HANDOFF).work
RELEASE      ?=

.PHONY: handoff

handoff: $(BUILD)/osd_slice/final/osd_slice.def $(TOP_FINAL).def \
         $(SLICE_VIEWS)/osd_slice.lef $(TOP_VIEWS)/osd_top.lef
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(addprefix $(HANDOFF)/,gds lef lib netlist spef sdc scan timing)
	$(KLAYOUT_PYTHON) scripts/handoff_gds.py $(TOP_FINAL).gds $(SLICE_FINAL).gds $(HANDOFF)/gds/osd_top.gds
	cp $(SLICE_VIEWS)/osd_slice.lef $(TOP_VIEWS)/osd_top.lef $(HANDOFF)/lef/
	cp $(foreach corner,slow fast typical,$(SLICE_VIEWS)/osd_slice_$(corner).lib $(TOP_VIEWS)/osd_top_$(corner).lib) \
	    $(HANDOFF)/lib/
	cp $(SLICE_FINAL).v $(TOP_FINAL).v $(HANDOFF)/netlist/
	cp $(SLICE_FINAL).spef $(TOP_FINAL).spef $(HANDOFF)/spef/
	cp $(SLICE_FINAL)_scan.json $(TOP_FINAL)_scan.json $(HANDOFF)/scan/
	for grade in $(GRADES); do \
	    python3 scripts/write_mode_sdc.py osd_slice --grade $$grade --def $(SLICE_FINAL).def --spef $(SLICE_FINAL).spef \
	        --budget --out $(HANDOFF)/sdc --work $(HANDOFF_WORK)/sdc/$$grade --threads $(THREADS) || exit 1; \
	    python3 scripts/write_mode_sdc.py osd_top --grade $$grade --def $(TOP_FINAL).def --spef $(TOP_FINAL).spef \
	        $(SLICE_BLOCK) --out $(HANDOFF)/sdc --work $(HANDOFF_WORK)/sdc/$$grade --threads $(THREADS) || exit 1; \
	done
	for grade in $(GRADES); do \
	    python3 scripts/check_flat_timing.py $(TOP_FINAL).v $(SLICE_FINAL).v --grade $$grade \
	        --top-spef slow=$(TOP_FINAL).spef --top-spef fast=$(TOP_FINAL).spef \
	        --slice-spef slow=$(SLICE_FINAL).spef --slice-spef fast=$(SLICE_FINAL).spef \
	        --work $(HANDOFF_WORK)/flat_timing/$$grade --threads $(THREADS) > $(HANDOFF)/timing/flat_timing_$$grade.txt; \
	    tail -1 $(HANDOFF)/timing/flat_timing_$$grade.txt; \
	    for log in $(HANDOFF_WORK)/flat_timing/$$grade/*_*.log; do \
	        if grep -q '^CHECK DONE' $$log; then \
	            cp $$log $(HANDOFF)/timing/flat_$${grade}_$$(basename $$log .log).rpt; \
	        fi; \
	    done; \
	done
	python3 scripts/handoff_manifest.py $(HANDOFF) --top-gds $(TOP_FINAL).gds $(if $(RELEASE),--release $(RELEASE))

# ------------------------------------------------------------------------------
# Continuous integration and sign-off
# ------------------------------------------------------------------------------

# The bench, coverage and mutants run under the 850 MHz configurations only,
# because both grades share one RTL and a zero-delay simulation does not see
# the period. The 1 GHz configurations take the lock and design groups here
# and their early runs.
bench-ci-slice:
	signoff run signoff/osd_slice.toml --only lock,design,bench,coverage --out $(BUILD)/signoff/osd_slice.ci -j $(THREADS)

bench-ci-top:
	signoff run signoff/osd_top.toml --only lock,design,bench,coverage --out $(BUILD)/signoff/osd_top.ci -j $(THREADS)

# The mutants need only the sources, so they run beside the bench
mutants-ci-slice:
	signoff run signoff/osd_slice.toml --only mutants --out $(BUILD)/signoff/osd_slice.mutants -j $(THREADS)

mutants-ci-top:
	signoff run signoff/osd_top.toml --only mutants --out $(BUILD)/signoff/osd_top.mutants -j $(THREADS)

design-ci-slice:
	signoff run signoff/osd_slice_1ghz.toml --only lock,design --out $(BUILD)/signoff/osd_slice_1ghz.ci -j $(THREADS)

design-ci-top:
	signoff run signoff/osd_top_1ghz.toml --only lock,design --out $(BUILD)/signoff/osd_top_1ghz.ci -j $(THREADS)

floorplan-check: $(SLICE_PLACED)
	python3 scripts/check_floorplan.py

# Four lanes side by side on the 15 cores. Each bench and each mutant draw
# first builds its simulator, in a compile whose largest file takes about
# eight minutes on one core, so the four builds go side by side. The top's
# mutants, which take longest, get seven threads, and the other lanes three
# each; the early runs and the placed slice's checks follow the slice's
# mutants, which end first.
ci:
	scripts/ci_steps.sh --lane 7 mutants-ci-top --lane 3 bench-ci-top \
	    --lane 3 mutants-ci-slice early-top early-slice equiv-slice floorplan-check \
	    --lane 3 test-model lint check-regs bench-ci-slice design-ci-slice design-ci-top

# Both levels to GDS, the four sign-off runs (two grades of each level on the
# one layout), the project checks and the hand-off. The slice's two runs go
# side by side, then the top's two, because the top's levels check needs a
# passing run of the slice on the same GDS. Each run's output is printed
# when its pair has ended. Every level and every own check runs even after a
# failure, and the target fails at the end if any of them did.
SIGNOFF_THREADS ?= $(shell echo $$(( ($(THREADS) + 1) / 2 )))

signoff: final-slice views-slice final-top views-top
	mkdir -p $(BUILD)/signoff
	status=0; \
	for level in osd_slice osd_top; do \
	    signoff run signoff/$$level.toml --out $(BUILD)/signoff/$$level -j $(SIGNOFF_THREADS) \
	        > $(BUILD)/signoff/$$level.log 2>&1 & \
	    first=$$!; \
	    signoff run signoff/$${level}_1ghz.toml --out $(BUILD)/signoff/$${level}_1ghz -j $(SIGNOFF_THREADS) \
	        > $(BUILD)/signoff/$${level}_1ghz.log 2>&1 & \
	    second=$$!; \
	    wait $$first || status=1; \
	    wait $$second || status=1; \
	    cat $(BUILD)/signoff/$$level.log $(BUILD)/signoff/$${level}_1ghz.log; \
	done; \
	scripts/ci_steps.sh $(CHECKS) || status=1; \
	$(MAKE) --no-print-directory handoff RELEASE=$(RELEASE) || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/osd_slice $(BUILD)/osd_top $(BUILD)/signoff
