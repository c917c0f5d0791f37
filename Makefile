SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

DESIGN := pimc
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
BUILD_DIR ?= build/$(DESIGN)
FLOW_DIR := flow
# the derivative pimc_t2 builds in a folder of its own from its patched copy, with a flow folder
# in which each stage's settings are followed by the derivative's own (t2-flow below)
T2_BUILD_DIR := build/pimc_t2
T2_SRC := build/t2/src
T2_DESIGN := build/t2/design.json
T2_FLOW := build/t2/flow
T2_SETTINGS := flow/settings/pimc_t2.tcl
ifeq ($(BUILD_DIR),$(T2_BUILD_DIR))
DESIGN := pimc_t2
FLOW_DIR := $(T2_FLOW)
endif
SDC_FILE ?= constraints/pimc_flow.sdc
SDC_INPUTS := $(SDC_FILE) constraints/pimc_func.sdc
DESIGN_JSON := $(if $(filter $(T2_BUILD_DIR),$(BUILD_DIR)),$(T2_DESIGN),design.json)
# set here from the design file, never taken from the environment: make signoff's inner make of
# the derivative would otherwise inherit pimc's list; a command-line value still overrides
RTL_FILES := $(if $(wildcard $(DESIGN_JSON)),$(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))'),$(if $(filter $(T2_BUILD_DIR),$(BUILD_DIR)),,$(wildcard rtl/*.sv)))
PYTHON_EXE ?= python3
export FLOW_HOME BUILD_DIR FLOW_DIR SDC_FILE RTL_FILES THREADS

B := $(BUILD_DIR)
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
LIB_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIB_NAMES := $(foreach vt,LVT RVT SLVT,$(foreach corner,SS FF,\
  $(notdir $(basename $(wildcard $(LIB_NLDM)/asap7sc7p5t_*_$(vt)_$(corner)_nldm_2*.lib.gz))) \
  $(notdir $(wildcard $(LIB_NLDM)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_2*.lib))))
LIBS := $(addprefix $(B)/lib/,$(LIB_NAMES))

S := $(FLOW_DIR)/settings
COMMON := $(S)/common.tcl $(FLOW_DIR)/report.tcl $(FLOW_DIR)/liberty.tcl
SYNTH_INPUTS := $(RTL_FILES) $(FLOW_DIR)/synth.tcl $(FLOW_DIR)/abc_speed.script $(S)/common.tcl $(S)/synth.tcl
FLOORPLAN_INPUTS := $(B)/1_synth.v $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/scan_replace.tcl $(COMMON) $(S)/synth.tcl $(S)/floorplan.tcl $(SDC_INPUTS)
PDN_INPUTS := $(B)/2_floorplan.odb $(FLOW_DIR)/pdn.tcl $(COMMON) $(S)/synth.tcl $(S)/floorplan.tcl $(S)/pdn.tcl
GPL_INPUTS := $(B)/3_pdn.odb $(FLOW_DIR)/global_place.tcl $(FLOW_DIR)/scan_stitch.tcl $(COMMON) $(S)/synth.tcl $(S)/floorplan.tcl $(S)/pdn.tcl $(S)/place.tcl $(SDC_INPUTS)
DPL_INPUTS := $(B)/4_gpl.odb $(FLOW_DIR)/detail_place.tcl $(COMMON) $(S)/synth.tcl $(S)/floorplan.tcl $(S)/pdn.tcl $(S)/place.tcl $(SDC_INPUTS)
CTS_INPUTS := $(B)/5_dpl.odb $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/report_corners.tcl $(COMMON) $(S)/synth.tcl $(S)/floorplan.tcl $(S)/pdn.tcl $(S)/place.tcl $(S)/cts.tcl $(SDC_INPUTS)
GRT_INPUTS := $(B)/6_cts.odb $(FLOW_DIR)/global_route.tcl $(FLOW_DIR)/decap.tcl $(FLOW_DIR)/report_corners.tcl $(COMMON) $(S)/synth.tcl $(S)/floorplan.tcl $(S)/pdn.tcl $(S)/place.tcl $(S)/cts.tcl $(S)/route.tcl $(S)/finish.tcl $(SDC_INPUTS)
ROUTE_INPUTS := $(B)/7_grt.odb $(FLOW_DIR)/detail_route.tcl $(COMMON) $(S)/synth.tcl $(S)/floorplan.tcl $(S)/pdn.tcl $(S)/place.tcl $(S)/cts.tcl $(S)/route.tcl $(SDC_INPUTS)
ECO_INPUTS := $(B)/8_route.odb $(FLOW_DIR)/eco_extract.tcl $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/area_recover.tcl $(FLOW_DIR)/report_corners.tcl $(COMMON) $(S)/synth.tcl $(S)/floorplan.tcl $(S)/pdn.tcl $(S)/place.tcl $(S)/cts.tcl $(S)/route.tcl $(S)/finish.tcl $(S)/eco.tcl $(SDC_INPUTS)
FINISH_INPUTS := $(B)/8_eco.odb $(FLOW_DIR)/finish.tcl $(FLOW_DIR)/physical.tcl $(FLOW_DIR)/report_corners.tcl $(COMMON) $(S)/synth.tcl $(S)/floorplan.tcl $(S)/pdn.tcl $(S)/place.tcl $(S)/cts.tcl $(S)/route.tcl $(S)/finish.tcl $(SDC_INPUTS)

.PHONY: all synth floorplan pdn global_place gpl detail_place dpl place clock_tree cts global_route grt detail_route route eco finish gds clean FORCE

all: place
synth: $(B)/1_synth.v
floorplan: $(B)/2_floorplan.odb
pdn: $(B)/3_pdn.odb
global_place gpl: $(B)/4_gpl.odb
detail_place dpl: $(B)/5_dpl.odb
place: detail_place
clock_tree cts: $(B)/6_cts.odb
global_route grt: $(B)/7_grt.odb
detail_route route: $(B)/8_route.odb
eco: $(B)/8_eco.odb
finish: $(B)/9_final.odb
gds: $(B)/9_final.gds

# a stage reruns when the checksum of its inputs changes, not on dates alone
$(B)/%.inputs: FORCE
	@mkdir -p $(B)/reports $(B)/logs
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(B)/1_synth.inputs: $(SYNTH_INPUTS)
ifeq ($(B),$(T2_BUILD_DIR))
# every stage's checksum is taken after the derivative's flow folder is laid out
$(B)/%.inputs: | t2-flow
endif
$(B)/2_floorplan.inputs: $(FLOORPLAN_INPUTS)
$(B)/3_pdn.inputs: $(PDN_INPUTS)
$(B)/4_gpl.inputs: $(GPL_INPUTS)
$(B)/5_dpl.inputs: $(DPL_INPUTS)
$(B)/6_cts.inputs: $(CTS_INPUTS)
$(B)/7_grt.inputs: $(GRT_INPUTS)
$(B)/8_route.inputs: $(ROUTE_INPUTS)
$(B)/8_eco.inputs: $(ECO_INPUTS)
$(B)/9_final.inputs: $(FINISH_INPUTS)

$(B)/lib/%.lib: $(LIB_NLDM)/%.lib.gz
	@mkdir -p $(@D)
	@gunzip -c $< > $@

$(B)/lib/asap7sc7p5t_SEQ_%.lib: $(LIB_NLDM)/asap7sc7p5t_SEQ_%.lib
	@mkdir -p $(@D)
	@cp $< $@

define run_stage
	@echo "== $(1)"
	@start=$$(date +%s); \
	$(2) > $(B)/logs/$(1).log 2>&1 || { tail -40 $(B)/logs/$(1).log; exit 1; }; \
	echo "$(1): $$(( $$(date +%s) - start )) s" | tee $(B)/reports/$(1).time
endef

$(B)/1_synth.v: $(B)/1_synth.inputs $(LIBS)
	@test -n "$(RTL_FILES)" || { echo "no RTL files"; exit 1; }
	@if [ "$(B)" = "$(T2_BUILD_DIR)" ]; then for file in $(RTL_FILES); do \
	  case $$file in $(T2_SRC)/*) ;; *) echo "pimc_t2 synthesis reads $$file, outside $(T2_SRC)"; exit 1;; esac; \
	done; fi
	$(call run_stage,1_synth,TMPDIR=/tmp yosys -c $(FLOW_DIR)/synth.tcl)
	@grep -E "Number of cells|Chip area" $(B)/reports/synth_stat.txt | tail -2

$(B)/2_floorplan.odb: $(B)/2_floorplan.inputs
	$(call run_stage,2_floorplan,$(OPENROAD) $(FLOW_DIR)/floorplan.tcl)
	@cat $(B)/reports/2_floorplan.rpt

$(B)/3_pdn.odb: $(B)/3_pdn.inputs
	$(call run_stage,3_pdn,$(OPENROAD) $(FLOW_DIR)/pdn.tcl)
	@cat $(B)/reports/3_pdn.rpt

$(B)/4_gpl.odb: $(B)/4_gpl.inputs
	$(call run_stage,4_gpl,$(OPENROAD) $(FLOW_DIR)/global_place.tcl)
	@cat $(B)/reports/4_gpl.rpt

$(B)/5_dpl.odb: $(B)/5_dpl.inputs
	$(call run_stage,5_dpl,$(OPENROAD) $(FLOW_DIR)/detail_place.tcl)
	@cat $(B)/reports/5_dpl.rpt

$(B)/6_cts.odb: $(B)/6_cts.inputs
	$(call run_stage,6_cts,$(OPENROAD) $(FLOW_DIR)/cts.tcl)
	@cat $(B)/reports/6_cts.rpt

$(B)/7_grt.odb: $(B)/7_grt.inputs
	$(call run_stage,7_grt,$(OPENROAD) $(FLOW_DIR)/global_route.tcl)
	@cat $(B)/reports/7_grt.rpt

$(B)/8_route.odb: $(B)/8_route.inputs
	$(call run_stage,8_route,$(OPENROAD) $(FLOW_DIR)/detail_route.tcl)
	@cat $(B)/reports/8_route.rpt

$(B)/8_eco.odb: $(B)/8_eco.inputs
	$(call run_stage,8_eco_extract,$(OPENROAD) $(FLOW_DIR)/eco_extract.tcl)
	$(call run_stage,8_eco,$(OPENROAD) $(FLOW_DIR)/eco.tcl)
	@cat $(B)/reports/8_eco.change.rpt


$(B)/9_final.odb: $(B)/9_final.inputs
	$(call run_stage,9_final,$(OPENROAD) $(FLOW_DIR)/finish.tcl)
	@cat $(B)/reports/9_final.rpt

$(B)/9_final.v $(B)/9_final.def $(B)/9_final.spef: $(B)/9_final.odb ;

$(B)/9_final.gds: $(B)/9_final.def $(FLOW_DIR)/stream.py
	$(call run_stage,9_gds,$(PYTHON_EXE) $(FLOW_DIR)/stream.py $(B)/9_final.def $@ $(DESIGN))

clean:
	rm -rf $(B)

# own checks on the placed design
PLACED ?= $(B)/4_gpl.odb
.PHONY: checks check-utilization check-vt check-floorplan check-fanout stage-balance check-cases

checks: check-utilization check-vt check-floorplan check-fanout stage-balance

check-utilization check-vt check-floorplan: check-%:
	@CHECK_INPUT=$(PLACED) openroad -no_init -no_splash -exit -threads $(THREADS) scripts/check_$(subst vt,vt_mix,$*).tcl \
	  > $(B)/reports/check_$*.txt 2>&1 || { grep -E "^(FAIL|  )" $(B)/reports/check_$*.txt || tail -5 $(B)/reports/check_$*.txt; exit 1; }
	@grep -E "^PASS" $(B)/reports/check_$*.txt

# the branch-tag, phase and coefficient registers and the other select and operand registers,
# found in the level's own RTL and looked up in its synthesized netlist, then counted on the database
SELECT_TOP = $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["top"])')
check-fanout:
	@mkdir -p $(B)/reports $(B)/logs
	@SELECT_TOP=$(SELECT_TOP) SELECT_NETLIST=$(B)/reports/select_netlist.json yosys -c scripts/select_registers.tcl \
	  > $(B)/logs/select_registers.log 2>&1 || { echo "FAIL: select registers: yosys failed"; tail -5 $(B)/logs/select_registers.log; exit 1; }
	@python3 scripts/select_registers.py $(B)/reports/select_netlist.json $(B)/1_synth.v $(B)/reports/select_registers.tsv
	@CHECK_INPUT=$(PLACED) CHECK_SELECT=$(B)/reports/select_registers.tsv openroad -no_init -no_splash -exit -threads $(THREADS) \
	  scripts/check_fanout.tcl > $(B)/reports/check_fanout.txt 2>&1 || \
	  { grep -E "^(FAIL|INFO|  )" $(B)/reports/check_fanout.txt | grep -v "removed in synthesis" || tail -5 $(B)/reports/check_fanout.txt; exit 1; }
	@grep -E "^(INFO|PASS)" $(B)/reports/check_fanout.txt

stage-balance:
	@CHECK_INPUT=$(PLACED) CHECK_SDC=constraints/pimc_func.sdc CHECK_PLACED=1 openroad -no_init -no_splash -exit -threads $(THREADS) \
	  scripts/report_stage_balance.tcl > $(B)/reports/stage_balance.txt 2>&1 || \
	  { grep -E "^(FAIL|[0-9]|stage)" $(B)/reports/stage_balance.txt || tail -5 $(B)/reports/stage_balance.txt; exit 1; }
	@grep -E "^(PASS|[0-9]|stage)" $(B)/reports/stage_balance.txt

# the same checks on the final database; stage balance with its extracted parasitics and
# propagated clocks, and the stage-balance and fanout reports as hand-off views
.PHONY: final-checks stage-balance-final
# every check runs when one fails, and the target fails after the reports are copied
final-checks: $(B)/views/done
	@status=0; make --no-print-directory -k check-utilization check-vt check-floorplan check-fanout stage-balance-final \
	  PLACED=$(FINAL_DB) || status=$$?; \
	cp $(B)/reports/check_fanout.txt $(B)/views/fanout.txt && \
	cp $(B)/reports/stage_balance_final.txt $(B)/views/stage_balance.txt || status=1; \
	exit $$status

stage-balance-final:
	@CHECK_INPUT=$(FINAL_DB) CHECK_SDC=constraints/pimc_func.sdc CHECK_SPEF=$(FINAL_SPEF) openroad -no_init -no_splash -exit -threads $(THREADS) \
	  scripts/report_stage_balance.tcl > $(B)/reports/stage_balance_final.txt 2>&1 || \
	  { grep -E "^(FAIL|[0-9]|stage|timing)" $(B)/reports/stage_balance_final.txt || tail -5 $(B)/reports/stage_balance_final.txt; exit 1; }
	@grep -E "^(PASS|[0-9]|stage|timing)" $(B)/reports/stage_balance_final.txt

# each check must fail on its bad case
CASES := tests/cases/checks
CASES_BUILD := build/check-cases
LIB_CASE := $(FLOW_HOME)/platforms/asap7/lib/NLDM
check-cases: $(foreach case,branch coefficient,$(CASES_BUILD)/fanout_$(case).v $(CASES_BUILD)/fanout_$(case).tsv)
	@for run in "check_utilization $(CASES)/floorplan_square.def" "check_floorplan $(CASES)/floorplan_square.def" \
	    "check_vt_mix $(CASES)/vt_slvt.v" "check_fanout $(CASES)/fanout_wide.v $(CASES)/fanout_wide.tsv" \
	    "check_fanout $(CASES_BUILD)/fanout_branch.v $(CASES_BUILD)/fanout_branch.tsv" \
	    "check_fanout $(CASES_BUILD)/fanout_coefficient.v $(CASES_BUILD)/fanout_coefficient.tsv" \
	    "check_fanout $(CASES)/fanout_wide.v $(CASES_BUILD)/fanout_branch.tsv" \
	    "report_stage_balance $(CASES)/stage_short.v"; do \
	  set -- $$run; \
	  if CHECK_INPUT=$$2 CHECK_SELECT=$${3:-} CHECK_SDC=$(CASES)/stage_short.sdc CHECK_STAGES=2 openroad -no_init -no_splash -exit scripts/$$1.tcl > /tmp/pimc_case.$$$$ 2>&1; then \
	    echo "$$1 passed on $$2 $${3:-}"; exit 1; \
	  fi; \
	  grep -q "^FAIL" /tmp/pimc_case.$$$$ || { echo "$$1 crashed on $$2"; tail -5 /tmp/pimc_case.$$$$; exit 1; }; \
	  echo "$$1 on $$2$${3:+ with $$(basename $$3)}: $$(grep '^FAIL' /tmp/pimc_case.$$$$)"; \
	done; rm -f /tmp/pimc_case.*
	@if CHECK_INPUT=$(CASES)/floorplan_grown.def openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > /tmp/pimc_grown.$$$$ 2>&1; then \
	  echo "check_floorplan passed on floorplan_grown.def"; exit 1; fi; \
	grep -q "^  die .* is not the frozen" /tmp/pimc_grown.$$$$ || { echo "check_floorplan did not name the outline"; tail -5 /tmp/pimc_grown.$$$$; exit 1; }; \
	echo "check_floorplan on $(CASES)/floorplan_grown.def: $$(grep 'is not the frozen' /tmp/pimc_grown.$$$$ | head -1 | sed 's/^ *//')"; \
	rm -f /tmp/pimc_grown.$$$$
	@SCAN_BUILD=build/scan-shift/cases scripts/scan_shift.sh $(CASES)/scan_small.v $(CASES)/scan_small.tsv | tail -1
	@for chains in scan_small_length scan_small_order; do \
	  if SCAN_BUILD=build/scan-shift/cases scripts/scan_shift.sh $(CASES)/scan_small.v $(CASES)/$$chains.tsv \
	      > build/scan-shift/cases.log 2>&1; then echo "scan_shift passed on $$chains.tsv"; exit 1; fi; \
	  echo "scan_shift on $$chains.tsv: $$(tail -1 build/scan-shift/cases.log)"; \
	done

# the fanout check's bad cases, synthesized from their RTL, and their register lists
$(CASES_BUILD)/fanout_%.v: $(CASES)/fanout_%.sv flow/abc_speed.script
	@mkdir -p $(@D)
	@for lib in $(foreach group,INVBUF SIMPLE AO OA,$(foreach flavour,L R SL,$(group)_$(flavour)VT)); do \
	  gunzip -c $(LIB_CASE)/asap7sc7p5t_$${lib}_SS_nldm_2*.lib.gz > $(@D)/$$lib.lib; done
	@TMPDIR=/tmp yosys -q -p "read_slang $<; synth -top fanout_$* -flatten; splitnets; rename -wire -suffix _reg t:\$$_*DFF*; \
	  dfflibmap -liberty $(LIB_CASE)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib -dont_use *DFFL* -dont_use *ASRHQN* -dont_use DFFHQx4* -dont_use SDF*; \
	  abc -script flow/abc_speed.script -D 1000 $(foreach flavour,L R SL,$(foreach group,INVBUF SIMPLE AO OA,-liberty $(@D)/$(group)_$(flavour)VT.lib)); \
	  opt_clean -purge; write_verilog -noattr -noexpr -nohex -nodec $@" > $(@D)/fanout_$*.log 2>&1 || { tail -5 $(@D)/fanout_$*.log; exit 1; }

$(CASES_BUILD)/fanout_%.tsv: $(CASES_BUILD)/fanout_%.v scripts/select_registers.tcl scripts/select_registers.py
	@RTL_FILES=$(CASES)/fanout_$*.sv SELECT_TOP=fanout_$* SELECT_NETLIST=$(CASES_BUILD)/fanout_$*.json \
	  yosys -c scripts/select_registers.tcl > $(CASES_BUILD)/select_registers_$*.log 2>&1 || { tail -5 $(CASES_BUILD)/select_registers_$*.log; exit 1; }
	@python3 scripts/select_registers.py $(CASES_BUILD)/fanout_$*.json $< $@

# the test command: model, bench and mutants, coverage, flow and early sign-off, for pimc through
# detailed placement and for pimc_t2 through global placement. .ci/run lays the same targets out
# on the cores and fails on any that it leaves out.
TEST_TARGETS := test-model test-model-t2 test-function test-coverage test-function-t2 \
  test-coverage-t2 test-converge test-converge-t2 test-place test-flow test-flow-t2 test-flow-t2-early
.PHONY: test test-model test-model-t2 test-function test-coverage test-place test-flow
test: $(TEST_TARGETS)

test-model:
	python3 model/test_model.py
	python3 model/cases.py --check

# the derivative's model and its cases at two taps, in its copy
test-model-t2: $(T2_DESIGN)
	python3 -B $(T2_SRC)/model/test_model.py
	python3 -B $(T2_SRC)/model/cases.py --check

test-function:
	signoff run signoff/pimc.toml --only lock,design,bench,mutants -j $(THREADS) --out build/signoff/function

test-coverage:
	COVERAGE_BUILD=build/coverage tb/coverage.sh

# the derivative's design and bench at two taps, with mutants and coverage drawn on its RTL
.PHONY: test-function-t2 test-coverage-t2
test-function-t2: $(T2_DESIGN)
	signoff run signoff/pimc_t2.toml --only lock,design,bench,mutants -j $(THREADS) --out build/signoff/function_t2

test-coverage-t2: $(T2_DESIGN)
	COVERAGE_DESIGN=$(T2_DESIGN) COVERAGE_BUILD=build/coverage_t2 tb/coverage.sh

# convergence of pimc at one tap and of the derivative's source at two and three taps, on the
# cases of tests/cases/converge.cases and the generated held-out table
.PHONY: test-converge test-converge-t2
test-converge:
	python3 -B tb/converge_cases.py --check
	CONVERGE_BUILD=build/converge bash tb/converge.sh . 1

test-converge-t2: $(T2_DESIGN)
	CONVERGE_BUILD=build/converge bash $(T2_SRC)/tb/converge.sh $(T2_SRC) 2 3

# the flow through detailed placement, as CI runs it; the checks on that
# database run side by side, two threads each
CI_PLACED := $(B)/5_dpl
FLOW_CHECKS := test-flow-constraints test-flow-early test-flow-placed test-flow-scan test-flow-reset test-flow-reset-early check-cases
.PHONY: $(FLOW_CHECKS)
test-flow: $(CI_PLACED).odb $(CI_PLACED).v
	$(MAKE) --no-print-directory -j7 --output-sync=target $(FLOW_CHECKS) THREADS=2

# the placed database and netlist alone, so that CI can hold the checks' seven two-thread jobs
# until the cores are free
test-place: $(CI_PLACED).odb $(CI_PLACED).v

test-flow-constraints:
	@for sdc in constraints/pimc_func.sdc constraints/pimc_shift.sdc; do \
	  CHECK_INPUT=$(CI_PLACED).odb CHECK_SDC=$$sdc $(OPENROAD) scripts/check_constraints.tcl > $(B)/reports/check_constraints_$$(basename $$sdc .sdc).txt 2>&1 || \
	    { grep -E "^(FAIL|  )" $(B)/reports/check_constraints_$$(basename $$sdc .sdc).txt; exit 1; }; \
	  grep -E "^PASS" $(B)/reports/check_constraints_$$(basename $$sdc .sdc).txt; \
	done
	@if CHECK_INPUT=$(CI_PLACED).odb CHECK_SDC=tests/cases/checks/unmatched.sdc $(OPENROAD) scripts/check_constraints.tcl \
	    > $(B)/reports/check_constraints_unmatched.txt 2>&1; then echo "check_constraints passed on unmatched.sdc"; exit 1; fi
	@grep -q "constraint:.*tx_tready" $(B)/reports/check_constraints_unmatched.txt || \
	  { echo "check_constraints did not name the unmatched port"; tail -5 $(B)/reports/check_constraints_unmatched.txt; exit 1; }
	@echo "check_constraints on unmatched.sdc: FAIL as expected"

test-flow-early:
	signoff run signoff/pimc.toml --early $(CI_PLACED).odb -j $(THREADS) --out build/signoff/early

test-flow-placed:
	make --no-print-directory check-floorplan check-vt check-fanout PLACED=$(CI_PLACED).odb

# the scripts are called directly: a make of their netlist in each job would race on the
# stage checksums
test-flow-scan:
	SCAN_BUILD=build/scan-shift scripts/scan_shift.sh $(CI_PLACED).v $(B)/reports/scan_chains.tsv

test-flow-reset:
	RESET_BUILD=build/reset-x scripts/reset_x.sh $(CI_PLACED).v

test-flow-reset-early:
	@if RESET_BUILD=build/reset-x/early RESET_X_FAULT=early-core-release scripts/reset_x.sh $(CI_PLACED).v \
	    > $(B)/reports/reset_x_early.txt 2>&1; then echo "reset_x passed with an early core release"; exit 1; fi
	@echo "reset_x with an early core release: $$(tail -1 $(B)/reports/reset_x_early.txt)"

# the derivative through global placement, then its early sign-off there; the floorplan check
# wants a legal placement, and on the global one it fails on repair buffers inside the macros'
# keep-out, so it runs on the derivative's detailed placement and final database instead
T2_PLACED := $(T2_BUILD_DIR)/4_gpl.odb
.PHONY: test-flow-t2 test-flow-t2-early
test-flow-t2: t2-src
	make --no-print-directory BUILD_DIR=$(T2_BUILD_DIR) global_place

test-flow-t2-early: test-flow-t2

test-flow-t2-early:
	signoff run signoff/pimc_t2.toml --early $(T2_PLACED) -j $(THREADS) --out build/signoff/early_t2

# placement picture, cells of each unit in their own colour
IMAGE_DB ?= $(B)/5_dpl.odb
IMAGE ?= $(B)/reports/layout.png
.PHONY: image
image: $(FLOW_DIR)/write_def.tcl $(FLOW_DIR)/layout_image.py
	@IMAGE_DB=$(IMAGE_DB) IMAGE_DEF=$(B)/image.def $(OPENROAD) $(FLOW_DIR)/write_def.tcl > $(B)/logs/image.log 2>&1
	$(PYTHON_EXE) $(FLOW_DIR)/layout_image.py $(B)/image.def $(IMAGE)

# routed picture from the GDS, wires by metal
.PHONY: route-image
route-image: $(B)/9_final.gds $(FLOW_DIR)/route_image.py
	$(PYTHON_EXE) $(FLOW_DIR)/route_image.py $(B)/9_final.gds $(B)/reports/routed.png

$(B)/%.v: $(B)/%.odb $(FLOW_DIR)/write_netlist.tcl
	@NETLIST_DB=$< NETLIST_OUT=$@ $(OPENROAD) $(FLOW_DIR)/write_netlist.tcl > $(B)/logs/$*.netlist.log 2>&1 || \
	  { tail -5 $(B)/logs/$*.netlist.log; exit 1; }

# hand-off views: netlist, abstract, parasitics, constraints per mode, and a timing model
# for each corner, each written in a session with only that corner loaded
VIEWS_INPUTS := $(B)/9_final.odb $(FLOW_DIR)/views.tcl $(FLOW_DIR)/view_sdc.tcl $(FLOW_DIR)/view_liberty.tcl $(FLOW_DIR)/physical.tcl \
  $(COMMON) $(S)/synth.tcl $(S)/floorplan.tcl $(S)/pdn.tcl $(S)/place.tcl $(S)/cts.tcl $(S)/route.tcl $(S)/finish.tcl \
  constraints/pimc_func.sdc constraints/pimc_shift.sdc
.PHONY: views
views: $(B)/views/done
$(B)/views.inputs: $(VIEWS_INPUTS)
# The SDC and timing views are named after the mode file, so the derivative's are written from
# copies named after it, which keeps both macros' models apart in one library.
VIEW_SDC_DIR := $(if $(filter pimc,$(DESIGN)),constraints,$(B)/constraints)
VIEW_FUNC_SDC := $(VIEW_SDC_DIR)/$(DESIGN)_func.sdc
VIEW_SHIFT_SDC := $(VIEW_SDC_DIR)/$(DESIGN)_shift.sdc
ifneq ($(DESIGN),pimc)
$(B)/constraints/$(DESIGN)_%.sdc: constraints/pimc_%.sdc
	@mkdir -p $(@D)
	@{ echo "# copied by make (views) from $<"; cat $<; } > $@
endif
$(B)/views/done: $(B)/views.inputs $(B)/9_final.gds | $(VIEW_FUNC_SDC) $(VIEW_SHIFT_SDC)
	$(call run_stage,10_views,$(OPENROAD) $(FLOW_DIR)/views.tcl)
	$(call run_stage,10_views_func_sdc,VIEW_SDC=$(VIEW_FUNC_SDC) $(OPENROAD) $(FLOW_DIR)/view_sdc.tcl)
	$(call run_stage,10_views_shift_sdc,VIEW_SDC=$(VIEW_SHIFT_SDC) $(OPENROAD) $(FLOW_DIR)/view_sdc.tcl)
	$(call run_stage,10_views_func_slow,VIEW_SDC=$(VIEW_FUNC_SDC) VIEW_CORNER=slow $(OPENROAD) $(FLOW_DIR)/view_liberty.tcl)
	$(call run_stage,10_views_func_fast,VIEW_SDC=$(VIEW_FUNC_SDC) VIEW_CORNER=fast $(OPENROAD) $(FLOW_DIR)/view_liberty.tcl)
	$(call run_stage,10_views_shift_slow,VIEW_SDC=$(VIEW_SHIFT_SDC) VIEW_CORNER=slow $(OPENROAD) $(FLOW_DIR)/view_liberty.tcl)
	$(call run_stage,10_views_shift_fast,VIEW_SDC=$(VIEW_SHIFT_SDC) VIEW_CORNER=fast $(OPENROAD) $(FLOW_DIR)/view_liberty.tcl)
	@cp $(B)/9_final.gds $(B)/views/$(DESIGN).gds
	@ls $(B)/views
	@touch $@

# the views read back: a top of four instances on the abstract and each model against the block
.PHONY: view-readback
view-readback: $(B)/views/done
	@for mode in func shift; do for corner in slow fast; do \
	  READBACK_MODE=$$mode READBACK_STEP=block READBACK_CORNER=$$corner $(OPENROAD) scripts/view_readback.tcl \
	    > $(B)/reports/view_readback_block_$${mode}_$$corner.log 2>&1 || { tail -5 $(B)/reports/view_readback_block_$${mode}_$$corner.log; exit 1; }; \
	  READBACK_MODE=$$mode READBACK_STEP=top READBACK_CORNER=$$corner $(OPENROAD) scripts/view_readback.tcl \
	    > $(B)/reports/view_readback_$${mode}_$$corner.txt 2>&1 || { grep -E "^(FAIL|not compared)" $(B)/reports/view_readback_$${mode}_$$corner.txt | head -20; exit 1; }; \
	  echo "== $$mode $$corner"; sed -n '/^group/,$$p' $(B)/reports/view_readback_$${mode}_$$corner.txt; \
	done; done
	@for break in drop shift late; do \
	  if READBACK_BREAK=$$break READBACK_STEP=top READBACK_CORNER=slow $(OPENROAD) scripts/view_readback.tcl > $(B)/reports/view_readback_$$break.txt 2>&1; then \
	    echo "view_readback passed on a model broken by $$break"; exit 1; fi; \
	  grep -qE "^FAIL: (hold|setup) at" $(B)/reports/view_readback_$$break.txt || { echo "view_readback stopped on $$break"; tail -5 $(B)/reports/view_readback_$$break.txt; exit 1; }; \
	  echo "view_readback on a model broken by $$break: $$(grep -m1 '^FAIL' $(B)/reports/view_readback_$$break.txt)"; \
	done

# own scripts on the final database and netlist
FINAL_DB ?= $(B)/9_final.odb
FINAL_NETLIST ?= $(B)/9_final.v
FINAL_SPEF ?= $(B)/views/$(DESIGN).spef
# the derivative simulates in folders of its own, since make signoff runs it beside release 1.1
SCAN_BUILD_DIR := build/scan-shift$(if $(filter-out pimc,$(DESIGN)),/$(DESIGN))
RESET_BUILD_DIR := build/reset-x$(if $(filter-out pimc,$(DESIGN)),/$(DESIGN))
.PHONY: clock-report scan-shift reset-x
clock-report:
	@for corner in SS FF; do \
	  CHECK_INPUT=$(FINAL_DB) CHECK_SDC=constraints/pimc_func.sdc CHECK_CORNER=$$corner \
	    CHECK_SPEF=$(if $(wildcard $(FINAL_SPEF)),$(FINAL_SPEF)) $(OPENROAD) scripts/report_clock_tree.tcl \
	    > $(B)/reports/clock_tree_$$corner.log 2>&1 || { tail -5 $(B)/reports/clock_tree_$$corner.log; exit 1; }; \
	  sed -n '/^clock tree at/,$$p' $(B)/reports/clock_tree_$$corner.log | tee $(B)/reports/clock_tree_$$corner.txt; \
	done

scan-shift: $(FINAL_NETLIST)
	SCAN_BUILD=$(SCAN_BUILD_DIR) scripts/scan_shift.sh $(FINAL_NETLIST) $(B)/reports/scan_chains.tsv

reset-x: $(FINAL_NETLIST)
	RESET_BUILD=$(RESET_BUILD_DIR) scripts/reset_x.sh $(FINAL_NETLIST)

# the whole sign-off: every stage of pimc and of the derivative pimc_t2 from a clean checkout to
# GDS and views, each with its sign-off and the project's own scripts on its final database.
# Each one's last lines go into the summary.
SIGNOFF_OUT ?= build/signoff/pimc
T2_SIGNOFF_OUT ?= build/signoff/pimc_t2
# SIGNOFF_ARGS=--record writes the runs' figures to runs/signoff.csv
SIGNOFF_ARGS ?=
# two lanes share the cores, pimc at THREADS and the derivative at T2_THREADS
T2_THREADS := 7
SUMMARY := $(B)/reports/signoff_summary.txt
# the inner makes are named plainly, since make -n would run a recipe line that names $(MAKE)
RELEASE_MAKE := make --no-print-directory BUILD_DIR=$(B)
T2_MAKE := make --no-print-directory BUILD_DIR=$(T2_BUILD_DIR) THREADS=$(T2_THREADS)
.PHONY: signoff
signoff:
	@[ $$(( $(THREADS) + $(T2_THREADS) )) -le $$(nproc) ] || \
	  { echo "THREADS $(THREADS) and T2_THREADS $(T2_THREADS) do not fit in two lanes on $$(nproc) cores"; exit 1; }
	@mkdir -p $(B)/reports; rm -f $(B)/reports/signoff_*.status; : > $(SUMMARY); failed=0; blocked=; \
	judge() { local name=$$1 report=$(B)/reports/signoff_$$1.txt status result; \
	  status=$$(cat $(B)/reports/signoff_$$name.status 2> /dev/null || echo 1); \
	  [ -f $$report ] || echo "not run: no report" > $$report; \
	  if [ $$status -eq 0 ]; then result=PASS; else result=FAIL; fi; \
	  verdict=$$(sed -n 's/^SIGNOFF \([A-Z]*\) .*/\1/p' $$report | tail -1); \
	  [ -z "$$verdict" ] || result=$$verdict; \
	  [ $$result = PASS ] || failed=$$((failed + 1)); \
	  { echo "$$result  $$name"; { grep -E "$${pattern:-.}|^not run: " $$report || :; } | tail -$${lines:-3} | sed 's/^/      /'; } | tee -a $(SUMMARY); }; \
	run() { local name=$$1; shift; echo "== $$name"; last=0; \
	  if [ -n "$$blocked" ]; then echo "not run: $$blocked" > $(B)/reports/signoff_$$name.txt; last=1; \
	  else "$$@" > $(B)/reports/signoff_$$name.txt 2>&1 || last=$$?; fi; \
	  echo $$last > $(B)/reports/signoff_$$name.status; }; \
	t2_build() { make --no-print-directory t2-src && $(T2_MAKE) gds views $(T2_BUILD_DIR)/9_final.v; }; \
	echo "== pimc at $(THREADS) threads beside pimc_t2 at $(T2_THREADS)"; \
	( run build_t2 t2_build; \
	  [ $$last -eq 0 ] || blocked="the build of pimc_t2 failed"; \
	  run signoff_t2 signoff run signoff/pimc_t2.toml -j $(T2_THREADS) --out $(T2_SIGNOFF_OUT) $(SIGNOFF_ARGS); \
	  run final-checks_t2 $(T2_MAKE) final-checks; \
	  run view-readback_t2 $(T2_MAKE) view-readback; \
	  run clock-report_t2 $(T2_MAKE) clock-report; \
	  run scan-shift_t2 $(T2_MAKE) scan-shift; \
	  run reset-x_t2 $(T2_MAKE) reset-x ) & derivative=$$!; \
	run build $(RELEASE_MAKE) gds views $(B)/9_final.v; \
	[ $$last -eq 0 ] || blocked="the build of pimc failed"; \
	run signoff signoff run signoff/pimc.toml -j $(THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS); \
	run final-checks $(RELEASE_MAKE) final-checks; \
	run view-readback $(RELEASE_MAKE) view-readback; \
	run clock-report $(RELEASE_MAKE) clock-report; \
	run scan-shift $(RELEASE_MAKE) scan-shift; \
	run reset-x $(RELEASE_MAKE) reset-x; \
	blocked=; run check-cases make --no-print-directory check-cases; \
	wait $$derivative || :; \
	pattern='^[0-9]+_[a-z_]+: [0-9]+ s$$|^make(\[[0-9]+\])?: \*\*\*' lines=24 judge build; \
	pattern='^(PASS|FAIL|ERROR|SIGNOFF)' lines=60 judge signoff; \
	lines=30 judge final-checks; \
	lines=20 judge view-readback; \
	lines=14 judge clock-report; \
	judge scan-shift; \
	judge reset-x; \
	judge check-cases; \
	pattern='^[0-9]+_[a-z_]+: [0-9]+ s$$|^make(\[[0-9]+\])?: \*\*\*' lines=24 judge build_t2; \
	pattern='^(PASS|FAIL|ERROR|SIGNOFF)' lines=60 judge signoff_t2; \
	lines=30 judge final-checks_t2; \
	lines=20 judge view-readback_t2; \
	lines=14 judge clock-report_t2; \
	judge scan-shift_t2; \
	judge reset-x_t2; \
	echo "$$failed failed" | tee -a $(SUMMARY); \
	[ $$failed -eq 0 ]

# the RTL, model, bench and cases copied for the derivative
SOURCE_COPIED := design.json $(shell find rtl model tb tests/cases macros -type f -not -name '*.pyc')

# derivative pimc_t2: a copy of pimc's source with the derivative patch on top, two memory taps
# per term; its cases are generated by the patched model at two taps
T2_PATCH := derivative/pimc_t2.patch
.PHONY: t2-src t2-flow
t2-src: $(T2_DESIGN)
$(T2_DESIGN): $(T2_PATCH) $(SOURCE_COPIED) scripts/eco_design.py
	@rm -rf $(T2_SRC) && mkdir -p $(T2_SRC)
	@cp -r --parents design.json rtl model tb tests/cases macros $(T2_SRC)/
	@find $(T2_SRC) -name __pycache__ -prune -exec rm -rf {} +
	patch -s -d $(T2_SRC) -p1 --no-backup-if-mismatch < $(T2_PATCH)
	python3 $(T2_SRC)/model/cases.py
	@find $(T2_SRC) -name __pycache__ -prune -exec rm -rf {} +
	@python3 scripts/eco_design.py $(T2_SRC)/design.json $(T2_SRC) $@

# the derivative's flow folder: copies of the project's flow scripts, and each stage's settings
# followed by the derivative's own, so that the same scripts build it and its checksums see both;
# a file is rewritten only when its content differs
T2_FLOW_SOURCES := $(filter-out $(T2_SETTINGS),$(wildcard flow/*.tcl flow/*.py flow/*.script flow/settings/*.tcl))
t2-flow:
	@mkdir -p $(T2_FLOW)/settings
	@for source in $(T2_FLOW_SOURCES); do \
	  target=$(T2_FLOW)/$${source#flow/}; \
	  case $$source in \
	    flow/settings/*) { echo "# generated by make (t2-flow) from $$source and $(T2_SETTINGS)"; cat $$source; echo; \
	      cat $(T2_SETTINGS); } > $$target.new;; \
	    *) cp $$source $$target.new;; \
	  esac; \
	  if cmp -s $$target.new $$target; then rm $$target.new; else mv $$target.new $$target; fi; \
	done
$(T2_FLOW)/%: | t2-flow ;
